// Batch timeout copy at one slice's corridor tap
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

  logic tap_clk;

  rco_clock_gate u_tap_gate (
    .clk     (core_clk),
    .enable  (~reset_n | load),
    .scan_en (scan_en),
    .gclk    (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    if (!reset_n) begin
      cfg_timeout <= '0;
    end else begin
      cfg_timeout <= timeout;
    end
  end

endmodule
