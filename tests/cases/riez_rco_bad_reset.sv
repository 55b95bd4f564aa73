// riez_rco whose sb_idle comes from a flop that no reset reaches
module riez_rco (
  input  logic         core_clk,
  input  logic         hclk,
  input  logic         core_rst_n,
  input  logic         ahb_hresetn,
  input  logic [3:0]   rec_valid,
  output logic [3:0]   rec_ready,
  input  logic [255:0] rec_data,
  output logic [3:0]   lch_valid,
  input  logic [3:0]   lch_ready,
  output logic [255:0] lch_data,
  output logic [3:0]   lch_last,
  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  input  logic         sb_flush,
  output logic         sb_idle,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic idle;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rec_ready <= '0;
      lch_valid <= '0;
      lch_last <= '0;
    end
  end

  always_ff @(posedge core_clk) idle <= idle & ~sb_flush;

  assign sb_idle = idle;
  assign lch_data = '0;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;
  assign ahb_hrdata = '0;
  assign scan_out = '0;

endmodule
