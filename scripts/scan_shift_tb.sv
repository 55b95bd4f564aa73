// Scan shift through every chain of a final netlist
`timescale 1ns/1ps
module scan_shift_tb;
  `include "scan_chains.svh"

  localparam int EXTRA = 64;

  function automatic int longest();
    int result = 0;
    foreach (LENGTHS[chain]) result = LENGTHS[chain] > result ? LENGTHS[chain] : result;
    return result;
  endfunction

  localparam int CYCLES = longest() + EXTRA;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  bit pattern [CHAINS][CYCLES];

`ifdef TOP_LEVEL
  riez_rco dut (
    .core_clk(clock),
    .hclk(clock),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  rco_slice dut (
    .core_clk(clock),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  always #5 clock = ~clock;

  initial begin
    automatic int unsigned state = 32'h1d872b41;
    automatic int checked [CHAINS];
    automatic int errors = 0;

    // Pseudo-random pattern, a different one on each chain
    foreach (pattern[chain, cycle]) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      pattern[chain][cycle] = state[0];
    end

    // Drive bit t before rising edge t, and after edge t expect bit t - length + 1 at the output
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][cycle];
      @(posedge clock);
      #2;
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int bit_index = cycle - LENGTHS[chain] + 1;
        if (bit_index < 0) continue;
        checked[chain]++;
        if (scan_out[chain] !== (pattern[chain][bit_index] ^ INVERTS[chain])) begin
          if (errors < 10)
            $display("chain %0d: bit %0d came out %b after %0d edges, expected %b", chain, bit_index,
                     scan_out[chain], cycle + 1, pattern[chain][bit_index] ^ INVERTS[chain]);
          errors++;
        end
      end
    end

    foreach (checked[chain]) begin
      $display("chain %0d: %0d flops, %0d bits checked", chain, LENGTHS[chain], checked[chain]);
      if (checked[chain] < EXTRA) errors++;
    end
    if (errors == 0)
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    else
      $display("SCAN SHIFT FAIL: %0d mismatches", errors);
    $finish;
  end
endmodule
