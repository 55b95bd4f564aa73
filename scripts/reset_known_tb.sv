// Control outputs of riez_rco after the reset sequence, in four states from an unknown start
`timescale 1ns/1ps
module reset_known_tb;
  localparam real CORE_PERIOD = 0.909;
  localparam real AHB_PERIOD = 2.5;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AHB_RESET_CYCLES = 4;
  localparam int CHECKED_CYCLES = 400;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;

  wire [3:0] rec_ready;
  wire [3:0] lch_valid;
  wire [3:0] lch_last;
  wire [255:0] lch_data;
  wire [31:0] ahb_hrdata;
  wire [15:0] scan_out;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire sb_idle;

  // Every input idle and known: no records, launch ports ready, no AHB transfer, scan off
  riez_rco dut (
    .core_clk(core_clk),
    .hclk(hclk),
    .core_rst_n(core_rst_n),
    .ahb_hresetn(ahb_hresetn),
    .rec_valid(4'h0),
    .rec_ready(rec_ready),
    .rec_data(256'h0),
    .lch_valid(lch_valid),
    .lch_ready(4'hf),
    .lch_data(lch_data),
    .lch_last(lch_last),
    .ahb_hsel(1'b0),
    .ahb_haddr(32'h0),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'h3),
    .ahb_hwdata(32'h0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .sb_flush(1'b0),
    .sb_idle(sb_idle),
    .scan_en(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(AHB_PERIOD / 2) hclk = ~hclk;

  // Both resets from the start for their minimum length. ahb_hresetn is released just after an hclk edge,
  // and core_rst_n, which is asynchronous at the pin, between core_clk edges.
  initial begin
    repeat (AHB_RESET_CYCLES) @(posedge hclk);
    #0.1 ahb_hresetn = 1'b1;
  end

  initial begin
    automatic int unknown = 0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #0.2 core_rst_n = 1'b1;

    // Sampled half a cycle after each core_clk edge, from the release on
    repeat (CHECKED_CYCLES) begin
      @(negedge core_clk);
      if ($isunknown({rec_ready, lch_valid, lch_last, ahb_hreadyout, ahb_hresp, sb_idle})) begin
        if (unknown < 10)
          $display("%t: unknown control output: rec_ready %b lch_valid %b lch_last %b hreadyout %b hresp %b sb_idle %b",
                   $realtime, rec_ready, lch_valid, lch_last, ahb_hreadyout, ahb_hresp, sb_idle);
        unknown++;
      end
    end

    if (unknown == 0)
      $display("RESET KNOWN PASS: control outputs known in %0d core_clk cycles after reset", CHECKED_CYCLES);
    else
      $error("RESET KNOWN FAIL: control outputs unknown in %0d of %0d cycles", unknown, CHECKED_CYCLES);
    $finish;
  end
endmodule
