// Slice input register and credit-backed input buffer
module rco_slice_input_buffer
  import rco_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic             in_flush,
  input  logic [REC_W-1:0] in_data,
  output logic             in_credit,
  output logic             head_valid,
  output logic             head_flush,
  output logic [REC_W-1:0] head_data,
  input  logic             pop,
  output logic             idle
);

  localparam int PTR_W = $clog2(SLICE_IN_DEPTH);

  logic             input_valid;
  logic             input_flush;
  logic [REC_W-1:0] input_data;
  logic             entry_flush [SLICE_IN_DEPTH];
  logic [REC_W-1:0] entry_data [SLICE_IN_DEPTH];
  logic [PTR_W-1:0] read_pointer;
  logic [PTR_W-1:0] write_pointer;
  logic [PTR_W:0]   count;
  logic             buffered;
  logic             store;
  logic             take;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_flush <= in_flush;
    input_data <= in_data;
  end

  // head falls through from the input register when the buffer is empty
  assign buffered = (count != '0);
  assign head_valid = buffered | input_valid;
  assign head_flush = buffered ? entry_flush[read_pointer] : input_flush;
  assign head_data = buffered ? entry_data[read_pointer] : input_data;
  assign take = pop & buffered;
  assign store = input_valid & ~(pop & ~buffered);

  // buffer entries
  always_ff @(posedge clk) begin
    if (store) begin
      entry_flush[write_pointer] <= input_flush;
      entry_data[write_pointer] <= input_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      in_credit <= 1'b0;
    end else begin
      if (store) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (take) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (store & ~take) begin
        count <= count + 1'b1;
      end else if (take & ~store) begin
        count <= count - 1'b1;
      end
      in_credit <= pop;
    end
  end

  assign idle = ~head_valid;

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

  // the top never sends more entries than it holds credits for
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(store & ~take & (count == SLICE_IN_DEPTH)));

endmodule
