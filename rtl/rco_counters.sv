// Status counters and their snapshot for the AHB side. Events are registered
// before they are counted. A snapshot of all counters is taken when the hclk
// side's request is seen and is held, without reset, until the next request.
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

  logic [PORTS-1:0]    accept_event;
  logic [PORTS-1:0]    drop_event;
  logic [SLICES-1:0]   batch_event;
  logic [PORTS-1:0]    launch_event;
  logic [PORTS-1:0]    wave_event;
  logic [4:0][3:0]     increment;
  logic [4:0][8:0]     low_sum;
  logic [4:0][31:0]    counter;
  logic                request_sync;
  logic                load;
  logic                snapshot_clk;

  // Event registers
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      accept_event <= '0;
      drop_event <= '0;
      batch_event <= '0;
      launch_event <= '0;
      wave_event <= '0;
    end else begin
      accept_event <= accept;
      drop_event <= drop;
      batch_event <= sts_batch_closed;
      launch_event <= launch;
      wave_event <= launch_last;
    end
  end

  // Counters in register order: accepted, dropped, batches, waves, launched.
  // The low byte adds the events and its carry increments the upper bits,
  // whose all-ones terms come from flops and are ready before the carry.
  always_comb begin
    increment[0] = 4'($countones(accept_event));
    increment[1] = 4'($countones(drop_event));
    increment[2] = 4'($countones(batch_event));
    increment[3] = 4'($countones(wave_event));
    increment[4] = 4'($countones(launch_event));
    for (int i = 0; i < 5; i++) begin
      low_sum[i] = {1'b0, counter[i][7:0]} + 9'(increment[i]);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 5; i++) begin
      if (!reset_n) begin
        counter[i] <= '0;
      end else begin
        counter[i][7:0] <= low_sum[i][7:0];
        counter[i][31:8] <= counter[i][31:8] + 24'(low_sum[i][8]);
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
    snapshot <= counter;
  end

endmodule
