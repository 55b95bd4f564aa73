// Accesses at the SRAM models' pins, which the testbench takes at every
// falling edge of the clock. They are collected only while enabled is 1.
package rco_sram_log;

  typedef struct {
    bit        write;
    bit [63:0] data;
  } access_t;

  bit      enabled = 1'b0;
  access_t accesses[$];

endpackage

// Simulation model of the kit's 256x64 single-port SRAM
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:255];

  // A write returns the word that the row held before it.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

  // Access log, with the word written or the word read
  always @(posedge clk) begin
    if (rco_sram_log::enabled && ce_in === 1'b1 && !$isunknown(addr_in)) begin
      if (we_in === 1'b1 && !$isunknown(wd_in))
        rco_sram_log::accesses.push_back('{1'b1, wd_in});
      else if (we_in === 1'b0 && !$isunknown(mem[addr_in]))
        rco_sram_log::accesses.push_back('{1'b0, mem[addr_in]});
    end
  end

endmodule
