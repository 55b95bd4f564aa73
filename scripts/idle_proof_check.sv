// Formal harness of the idle proof: the launch side with both idle flags, the
// one of rco_idle and the one without launch_drained (rco_idle_candidate),
// which must agree once the first reset has been held for RESET_CYCLES.
module idle_proof_check
  import rco_pkg::*;
(
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic [SLICES-1:0]  offer,
  input  logic [SLICES-1:0]  offer_last,
  input  logic [SLICES-1:0]  quiet,
  input  logic [PORTS-1:0]   lch_ready,
`ifdef LAUNCH_MASK
  input  logic [PORTS-1:0]   launch_mask,
`endif
  input  logic [PORTS-1:0]   accept,
  input  logic [PORTS-1:0]   skid_empty,
  input  logic [SLICES-1:0]  queue_drained,
  input  logic               flush_pending,
  input  logic               flush_request
);

  localparam int RESET_CYCLES = 6;

  logic        sb_idle;
  logic        sb_idle_candidate;
  logic [2:0]  cycle = '0;

  idle_proof_launch u_launch (.*);

  always_ff @(posedge core_clk) begin
    if (cycle != 3'(RESET_CYCLES)) begin
      cycle <= cycle + 1'b1;
    end
  end

  always_comb begin
    if (cycle < 3'(RESET_CYCLES)) begin
      assume (!core_rst_n);
    end else begin
      assert (sb_idle == sb_idle_candidate);
    end
  end

endmodule
