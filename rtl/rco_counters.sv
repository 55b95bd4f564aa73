// Status counters and their snapshot for the AHB side. The events of each
// cycle are counted into small registers near their sources and added in the
// next cycle. A snapshot of all counters is taken when the hclk side's
// request is seen and is held, without reset, until the next request.
module rco_counters
  import rco_pkg::*;
(
  input  logic               core_clk,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic [PORTS-1:0]   accept,
  input  logic [PORTS-1:0]   drop,
  input  logic [SLICES-1:0]  sts_batch_closed,
  input  logic [PORTS-1:0]   launch,
  input  logic [PORTS-1:0]   launch_last,
  input  logic               snapshot_request,
  output logic               snapshot_acknowledge,
  output logic [4:0][31:0]   snapshot
);

  logic [SLICES-1:0]   batch_event;
  logic [4:0][3:0]     increment;
  logic [4:0][8:0]     low_sum;
  logic [4:0][7:0]     counter_low;
  logic [4:0][23:0]    counter_high;
  logic [4:0]          carry;
  logic [4:0][31:0]    value;
  logic                request_sync;
  logic                load;
  logic                snapshot_clk;

  // Batch events at the slices' corridor taps
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      batch_event <= '0;
    end else begin
      batch_event <= sts_batch_closed;
    end
  end

  // Events per cycle, in register order: accepted, dropped, batches, waves,
  // launched
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      increment <= '0;
    end else begin
      increment[0] <= 4'($countones(accept));
      increment[1] <= 4'($countones(drop));
      increment[2] <= 4'($countones(batch_event));
      increment[3] <= 4'($countones(launch_last));
      increment[4] <= 4'($countones(launch));
    end
  end

  // The low byte adds the events, and its carry is registered before it
  // increments the upper bits. The true count is therefore the upper bits
  // plus that carry, which is what the snapshot takes.
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      low_sum[i] = {1'b0, counter_low[i]} + 9'(increment[i]);
      value[i] = {counter_high[i] + 24'(carry[i]), counter_low[i]};
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 5; i++) begin
      if (!reset_n) begin
        counter_low[i] <= '0;
        counter_high[i] <= '0;
        carry[i] <= 1'b0;
      end else begin
        counter_low[i] <= low_sum[i][7:0];
        carry[i] <= low_sum[i][8];
        counter_high[i] <= counter_high[i] + 24'(carry[i]);
      end
    end
  end

  // Snapshot handshake
  rco_sync u_snapshot_request_sync (
    .clk (core_clk),
    .d   (snapshot_request),
    .q   (request_sync)
  );

  assign load = request_sync & ~snapshot_acknowledge;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      snapshot_acknowledge <= 1'b0;
    end else if (load) begin
      snapshot_acknowledge <= 1'b1;
    end else if (!request_sync) begin
      snapshot_acknowledge <= 1'b0;
    end
  end

  rco_clock_gate u_snapshot_gate (
    .clk     (core_clk),
    .enable  (reset_n & load),
    .scan_en (scan_en),
    .gclk    (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= value;
  end

endmodule
