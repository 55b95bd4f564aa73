// Flush requests and the in-band marker. A request holds the record ports
// closed until every port skid has drained into its queue, then writes a
// marker into all eight queues in one cycle behind those records. The
// insertion is registered: once the skids are empty and every queue has room
// they stay so, because no port can accept and nothing else writes a queue.
module rco_flush_control
  import rco_pkg::*;
(
  input  logic              core_clk,
  input  logic              reset_n,
  input  logic              sb_flush,
  input  logic              config_flush,
  input  logic              configured,
  input  logic              enable,
  input  logic [PORTS-1:0]  skid_empty,
  input  logic [SLICES-1:0] queue_space,
  output logic              insert_marker,
  output logic              admit,
  output logic              flush_pending,
  output logic              flush_request
);

  logic flush_pending_next;

  assign flush_request = sb_flush | config_flush;
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      insert_marker <= 1'b0;
    end else begin
      insert_marker <= flush_pending & ~insert_marker & (&skid_empty) & (&queue_space);
    end
  end

  // A request in the cycle of the insertion merges into it, because the
  // ports were already closed and every record accepted so far is ahead of
  // the marker.
  assign flush_pending_next = flush_pending ? ~insert_marker : flush_request;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      flush_pending <= 1'b0;
    end else begin
      flush_pending <= flush_pending_next;
    end
  end

  assign admit = configured & enable & ~flush_pending_next;

endmodule
