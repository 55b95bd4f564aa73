// Batch timeout copy for one slice, relayed once along the corridor
module rco_timeout_tap
  import rco_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  load,
  input  logic [TIMEOUT_W-1:0]  timeout,
  output logic [TIMEOUT_W-1:0]  cfg_timeout
);

  logic                 relay_clk;
  logic                 relay_load;
  logic [TIMEOUT_W-1:0] relay_timeout;
  logic                 tap_clk;

  // Relay stage. The far taps lie about 600 um from the configuration
  // receiver, so every slice takes its copy one edge later through this
  // stage, which placement puts partway along the corridor.
  rco_clock_gate u_relay_gate (
    .clk     (core_clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (relay_clk)
  );

  always_ff @(posedge relay_clk) begin
    relay_timeout <= timeout;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      relay_load <= 1'b0;
    end else begin
      relay_load <= load;
    end
  end

  // Tap register
  rco_clock_gate u_tap_gate (
    .clk     (core_clk),
    .enable  (~reset_n | relay_load),
    .scan_en (scan_en),
    .gclk    (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    if (!reset_n) begin
      cfg_timeout <= '0;
    end else begin
      cfg_timeout <= relay_timeout;
    end
  end

endmodule
