// Formal harness of the slice's launch promise: from one reset cycle on,
// idle_proof_contract never reports it broken.
module idle_proof_contract_check (
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic [1:0]            sorted,
  input  logic [1:0][8:0]       sorted_last,
  input  logic [1:0][1:0][63:0] sorted_rdata,
  input  logic                  out_credit,
  input  logic                  others_idle
);

  logic broken;
  logic started = 1'b0;

  idle_proof_contract u_contract (.*);

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!core_rst_n);
    end else begin
      assert (!broken);
    end
  end

endmodule
