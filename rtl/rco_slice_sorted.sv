// Two ping-pong sorted buffers of two banks, SRAM pins driven from flops
module rco_slice_sorted
  import rco_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            write_enable,
  input  logic [1:0]            write_buffer,
  input  logic [1:0][7:0]       write_row,
  input  logic [1:0][REC_W-1:0] write_data,
  input  logic                  read_enable,
  input  logic                  read_buffer,
  input  logic                  read_bank,
  input  logic [7:0]            read_row,
  output logic [1:0][1:0][63:0] rdata
);

  logic [1:0][REC_W-1:0] sram_wdata;

  // bank j of both buffers shares data flops, since a bank takes one write a cycle
  for (genvar j = 0; j < 2; j++) begin : g_data
    always_ff @(posedge clk) begin
      if (write_enable[j]) begin
        sram_wdata[j] <= write_data[j];
      end
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_buffer
    for (genvar j = 0; j < 2; j++) begin : g_bank
      logic       writing;
      logic       reading;
      logic       sram_ce;
      logic       sram_we;
      logic [7:0] sram_addr;

      assign writing = write_enable[j] & (write_buffer[j] == k);
      assign reading = read_enable & (read_buffer == k) & (read_bank == j);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          sram_ce <= 1'b0;
          sram_we <= 1'b0;
        end else begin
          sram_ce <= writing | reading;
          sram_we <= writing;
        end
      end

      always_ff @(posedge clk) begin
        if (writing) begin
          sram_addr <= write_row[j];
        end else if (reading) begin
          sram_addr <= read_row;
        end
      end

      rco_sram_256x64 u_sram (
        .clk   (clk),
        .ce    (sram_ce),
        .we    (sram_we),
        .addr  (sram_addr),
        .wdata ({{(64 - REC_W){1'b0}}, sram_wdata[j]}),
        .rdata (rdata[k][j])
      );
    end
  end

  // The checks start once the reset has been held for its specified minimum of 16 cycles,
  // because the top's reset stages start at random and can first give a shorter low level.
  logic [15:0] reset_history = '0;
  logic        reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[14:0], ~rst_n};
    if (&reset_history) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_check
    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(read_enable & (read_buffer == k) & ((write_enable[0] & (write_buffer[0] == k)) | (write_enable[1] & (write_buffer[1] == k)))));
  end

endmodule
