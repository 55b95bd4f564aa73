// Rotating port order shared by the ingress queues
module rco_ingress_order
  import rco_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          reset_n,
  output logic [PORTS-1:0][PORTS-1:0]   ahead
);

  logic [1:0]                     rotation;
  logic [1:0]                     rotation_next;
  logic [PORTS-1:0][PORTS-1:0]    ahead_next;

  assign rotation_next = reset_n ? rotation + 2'd1 : 2'd0;

  // ahead[p][q] is set when port q is served before port p. It is kept in
  // flops so that the queues' grant logic starts from a register.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < PORTS; q++) begin
        ahead_next[p][q] = (2'(q - rotation_next) < 2'(p - rotation_next));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    rotation <= rotation_next;
    ahead <= ahead_next;
  end

endmodule
