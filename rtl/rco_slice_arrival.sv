// Two ping-pong arrival buffers of two banks, SRAM pins driven from flops
module rco_slice_arrival
  import rco_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  write_enable,
  input  logic                  write_buffer,
  input  logic                  write_bank,
  input  logic [7:0]            write_row,
  input  logic [REC_W-1:0]      write_data,
  input  logic                  read_enable,
  input  logic                  read_buffer,
  input  logic [7:0]            read_row,
  output logic [1:0][1:0][63:0] rdata
);

  logic [REC_W-1:0] sram_wdata;

  // the intake writes only one bank a cycle, so all four banks share the data flops
  always_ff @(posedge clk) begin
    if (write_enable) begin
      sram_wdata <= write_data;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_buffer
    logic       writing;
    logic       reading;
    logic       sram_we;
    logic [7:0] sram_addr;

    assign writing = write_enable & (write_buffer == k);
    assign reading = read_enable & (read_buffer == k);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sram_we <= 1'b0;
      end else begin
        sram_we <= writing;
      end
    end

    always_ff @(posedge clk) begin
      if (writing) begin
        sram_addr <= write_row;
      end else if (reading) begin
        sram_addr <= read_row;
      end
    end

    for (genvar j = 0; j < 2; j++) begin : g_bank
      logic sram_ce;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          sram_ce <= 1'b0;
        end else begin
          sram_ce <= (writing & (write_bank == j)) | reading;
        end
      end

      rco_sram_256x64 u_sram (
        .clk   (clk),
        .ce    (sram_ce),
        .we    (sram_we),
        .addr  (sram_addr),
        .wdata ({{(64 - REC_W){1'b0}}, sram_wdata}),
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

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(write_enable & read_enable & (write_buffer == read_buffer)));

endmodule
