// Idle sideband: high only when no accepted record is anywhere in the block
module rco_idle
  import rco_pkg::*;
(
  input  logic               core_clk,
  input  logic               reset_n,
  input  logic [PORTS-1:0]   accept,
  input  logic [PORTS-1:0]   skid_empty,
  input  logic [SLICES-1:0]  queue_drained,
  input  logic [SLICES-1:0]  sts_empty,
  input  logic [SLICES-1:0]  launch_drained,
  input  logic [PORTS-1:0]   port_drained,
  input  logic               flush_pending,
  input  logic               flush_request,
  output logic               sb_idle
);

  logic [SLICES-1:0] slice_empty;

  // Corridor tap of the slices' status
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      slice_empty <= '0;
    end else begin
      slice_empty <= sts_empty;
    end
  end

  // A record accepted at this edge counts already, so that the flop never
  // shows idle in the cycle after an acceptance.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      sb_idle <= 1'b0;
    end else begin
      sb_idle <= ~(|accept) & (&skid_empty) & (&queue_drained) & (&slice_empty)
               & (&launch_drained) & (&port_drained) & ~flush_pending & ~flush_request;
    end
  end

endmodule
