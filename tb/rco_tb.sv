`timescale 1ns/1ps

// Top-level testbench of riez_rco
module rco_tb;

  import rco_pkg::*;
  import rco_model::*;
  import rco_scoreboard::*;

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real core_period_ns = 0.909;
  localparam real HCLK_PERIOD_NS = 2.5;

  // Figures from the interface document
  localparam int CORE_RESET_MIN_CYCLES = 16;
  localparam int CORE_RESET_MIN_HCLK = 4;
  localparam int AHB_RESET_MIN_CYCLES = 4;
  localparam int COUNTER_WAIT_RESET_MAX = 4;
  localparam int RESET_TAKES_EFFECT = 5;
  localparam int IDLE_RISE_MAX = 16;
  localparam int COUNTER_LAG = 16;

  // Bounds that mix both clocks, in cycles of the clock that counts them
  int COUNTER_WAIT_MAX = 0;
  int CONFIG_DELAY_MAX = 0;
  int READY_AFTER_RESET_MAX = 0;

  localparam bit [7:0] ADDR_CTRL = 8'h00;
  localparam bit [7:0] ADDR_TIMEOUT = 8'h04;
  localparam bit [7:0] ADDR_STATUS = 8'h08;
  localparam bit [7:0] ADDR_PARAMS = 8'h0C;
  localparam bit [7:0] ADDR_ACCEPTED = 8'h10;
  localparam bit [7:0] ADDR_DROPPED = 8'h14;
  localparam bit [7:0] ADDR_BATCHES = 8'h18;
  localparam bit [7:0] ADDR_WAVES = 8'h1C;
  localparam bit [7:0] ADDR_LAUNCHED = 8'h20;
  localparam bit [31:0] TIMEOUT_RESET = 32'h800;

  // Throughput window
  localparam int WINDOW_CYCLES = 4096;
  localparam int WINDOW_BATCHES = 3;

  // Bounds used by the idle-port check
  localparam int IDLE_RUN = 3;
  localparam int STALL_QUIET = 64;
  localparam int CLOSE_DELAY = 64;
  localparam int SCAN_DELAY = 8;
  localparam int FREE_DELAY = 8;
  localparam int SCATTER_BOUND = BATCH + 32;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;

  // Record ports
  logic [PORTS-1:0]    rec_valid = '0;
  logic [PORTS*64-1:0] rec_data = '0;
  wire  [PORTS-1:0]    rec_ready;

  // Launch ports
  wire  [PORTS-1:0]    lch_valid;
  logic [PORTS-1:0]    lch_ready = '1;
  wire  [PORTS*64-1:0] lch_data;
  wire  [PORTS-1:0]    lch_last;

  // AHB-Lite
  logic        ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = 3'd0;
  logic [3:0]  ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;

  // Sideband and scan
  logic        sb_flush = 1'b0;
  wire         sb_idle;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  riez_rco dut (
    .core_clk      (core_clk),
    .hclk          (hclk),
    .core_rst_n    (core_rst_n),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (rec_data),
    .lch_valid     (lch_valid),
    .lch_ready     (lch_ready),
    .lch_data      (lch_data),
    .lch_last      (lch_last),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .sb_flush      (sb_flush),
    .sb_idle       (sb_idle),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  rco_checker check = new();
  rco_score sb = new(check);

  // Clock generation
  //
  // Both half periods are whole picoseconds so that the period given on the
  // command line is kept exactly.
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    COUNTER_WAIT_MAX = 8 + $rtoi($ceil(8.0 * core_period_ns / HCLK_PERIOD_NS));
    CONFIG_DELAY_MAX = $rtoi($ceil(16.0 * HCLK_PERIOD_NS / core_period_ns)) + 16 + 4;
    READY_AFTER_RESET_MAX = CONFIG_DELAY_MAX + RESET_TAKES_EFFECT + 4;
    forever begin
      #(real'($rtoi(core_period_ns * 500.0 + 0.5)) / 1000.0) core_clk = 1'b1;
      #(core_period_ns - real'($rtoi(core_period_ns * 500.0 + 0.5)) / 1000.0) core_clk = 1'b0;
    end
  end

  initial begin
    #0.313;
    forever begin
      #(HCLK_PERIOD_NS / 2.0) hclk = 1'b1;
      #(HCLK_PERIOD_NS / 2.0) hclk = 1'b0;
    end
  end

  `include "rco_tb_core.svh"
  `include "rco_tb_ahb.svh"
  `include "rco_tb_resets.svh"
  `include "rco_tb_tests.svh"
  `include "rco_tb_slices.svh"
  `include "rco_tb_latency.svh"
  `include "rco_tb_launch.svh"

endmodule
