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

  // Access counts for the testbench
  //
  // A row holds an unread record from its write until its next read. The
  // testbench starts a new epoch in every core reset, which drops the records
  // that the reset lost.
  bit          unread [0:255];
  int unsigned unread_epoch [0:255];
  logic [72:0] held_pins;
  bit          holding;

  initial begin
    holding = 1'b0;
    for (int row = 0; row < 256; row++)
      unread[row] = 1'b0;
  end

  always @(posedge clk) begin
    if (ce_in === 1'b1 && !$isunknown(addr_in)) begin
      if (we_in === 1'b1) begin
        if (unread[addr_in] && unread_epoch[addr_in] == rco_tb_sram::epoch)
          rco_tb_sram::overwrites++;
        unread[addr_in] = 1'b1;
        unread_epoch[addr_in] = rco_tb_sram::epoch;
        rco_tb_sram::writes++;
      end else if (unread[addr_in] && unread_epoch[addr_in] == rco_tb_sram::epoch) begin
        unread[addr_in] = 1'b0;
        rco_tb_sram::record_reads++;
        rco_tb_sram::record_rows[addr_in] = 1'b1;
      end else begin
        rco_tb_sram::other_reads++;
        rco_tb_sram::other_rows[addr_in] = 1'b1;
      end
    end

    // pins held still while the testbench asks for it
    if (rco_tb_sram::hold) begin
      if (ce_in !== 1'b0 || (holding && {we_in, addr_in, wd_in} !== held_pins))
        rco_tb_sram::moves++;
      held_pins = {we_in, addr_in, wd_in};
      holding = 1'b1;
    end else begin
      holding = 1'b0;
    end
  end

  // Word log, with the word written or the word read
  always @(posedge clk) begin
    if (rco_tb_sram::logging && ce_in === 1'b1 && !$isunknown(addr_in)) begin
      if (we_in === 1'b1 && !$isunknown(wd_in))
        rco_tb_sram::accesses.push_back('{1'b1, wd_in});
      else if (we_in === 1'b0 && !$isunknown(mem[addr_in]))
        rco_tb_sram::accesses.push_back('{1'b0, mem[addr_in]});
    end
  end

endmodule
