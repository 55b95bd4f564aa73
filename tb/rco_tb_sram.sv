// SRAM accesses, counted by the SRAM model for the testbench
package rco_tb_sram;

  // set by the testbench
  int unsigned epoch = 0;
  bit          hold = 1'b0;

  // totals over every SRAM
  longint writes = 0;
  longint record_reads = 0;
  longint other_reads = 0;
  longint overwrites = 0;
  longint moves = 0;

  // rows read at the last edge, cleared by the testbench
  bit [255:0] record_rows = '0;
  bit [255:0] other_rows = '0;

  // words written and read, while the testbench sets logging, taken by it at
  // every falling edge of the clock
  typedef struct {
    bit        write;
    bit [63:0] data;
  } access_t;

  bit      logging = 1'b0;
  access_t accesses[$];

endpackage
