// Core side of the configuration handshake. A word is taken only from a
// request that began after the core left reset: a request already standing
// at that point is acknowledged without being taken, and the hclk side sends
// again because the core still reports that it is not configured. A register
// write made while the core was in reset therefore always reaches it.
module rco_config_receive
  import rco_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  ahb_hresetn,
  input  logic                  config_request,
  input  logic                  hold_enable,
  input  logic [TIMEOUT_W-1:0]  hold_timeout,
  input  logic                  hold_flush,
  output logic                  config_acknowledge,
  output logic                  configured,
  output logic                  enable,
  output logic [TIMEOUT_W-1:0]  timeout,
  output logic                  timeout_load,
  output logic                  config_flush
);

  logic request_sync;
  logic ahb_active_sync;
  logic request_seen_low;
  logic take;
  logic capture;
  logic capture_clk;

  rco_sync u_request_sync (
    .clk (core_clk),
    .d   (config_request),
    .q   (request_sync)
  );

  rco_sync u_ahb_reset_sync (
    .clk (core_clk),
    .d   (ahb_hresetn),
    .q   (ahb_active_sync)
  );

  // Four-phase acknowledge
  assign take = request_sync & ~config_acknowledge & ahb_active_sync;
  assign capture = take & request_seen_low;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      config_acknowledge <= 1'b0;
      request_seen_low <= 1'b0;
      configured <= 1'b0;
      timeout_load <= 1'b0;
      config_flush <= 1'b0;
    end else begin
      if (take) begin
        config_acknowledge <= 1'b1;
      end else if (!request_sync) begin
        config_acknowledge <= 1'b0;
      end
      if (!request_sync) begin
        request_seen_low <= 1'b1;
      end
      if (capture) begin
        configured <= 1'b1;
      end
      timeout_load <= capture;
      config_flush <= capture & hold_flush;
    end
  end

  // Holding registers without reset, loaded only while out of reset
  rco_clock_gate u_capture_gate (
    .clk     (core_clk),
    .enable  (reset_n & capture),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    enable <= hold_enable;
    timeout <= hold_timeout;
  end

endmodule
