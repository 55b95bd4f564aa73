// Core reset synchronizer and the register stages behind it
module rco_reset
  import rco_pkg::*;
(
  input  logic              core_clk,
  input  logic              core_rst_n,
  output logic              port_reset_n,
  output logic              reset_n,
  output logic [SLICES-1:0] segment_reset_n,
  output logic [SLICES-1:0] slice_reset_n
);

  rco_sync u_core_reset_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (port_reset_n)
  );

  // One stage for the top logic at mid-strip and one for each slice's
  // corridor segment (its ingress queue and timeout tap), so that these leave
  // reset at the same edge. Each slice takes its reset from its segment,
  // one edge later, because the far taps are too far for one cycle from the
  // synchronizer.
  always_ff @(posedge core_clk) begin
    reset_n <= port_reset_n;
    segment_reset_n <= {SLICES{port_reset_n}};
    slice_reset_n <= segment_reset_n;
  end

endmodule
