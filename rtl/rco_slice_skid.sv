// Eight-entry skid for one sorted bank, tagged with the sorted buffer
module rco_slice_skid
  import rco_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [7:0]       push_row,
  input  logic [REC_W-1:0] push_data,
  input  logic             push_buffer,
  input  logic             pop,
  output logic             head_valid,
  output logic [7:0]       head_row,
  output logic [REC_W-1:0] head_data,
  output logic             head_buffer,
  output logic             full,
  output logic             full_next,
  output logic [1:0]       pending
);

  localparam int PTR_W = $clog2(SKID_DEPTH);

  logic [SKID_DEPTH-1:0] valid;
  logic [SKID_DEPTH-1:0] buffer;
  logic [7:0]            row [SKID_DEPTH];
  logic [REC_W-1:0]      data [SKID_DEPTH];
  logic [PTR_W-1:0]      read_pointer;
  logic [PTR_W-1:0]      write_pointer;
  logic [PTR_W-1:0]      write_next;

  assign head_valid = valid[read_pointer];
  assign head_row = row[read_pointer];
  assign head_data = data[read_pointer];
  assign head_buffer = buffer[read_pointer];

  assign write_next = write_pointer + 1'b1;

  always_comb begin
    full_next = full;
    if (push) begin
      full_next = valid[write_next];
    end else if (pop) begin
      full_next = 1'b0;
    end
  end

  // entries still owed to each sorted buffer
  assign pending[0] = |(valid & ~buffer);
  assign pending[1] = |(valid & buffer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      full <= 1'b0;
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      full <= full_next;
      if (push) begin
        valid[write_pointer] <= 1'b1;
        write_pointer <= write_next;
      end
      if (pop) begin
        valid[read_pointer] <= 1'b0;
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      buffer[write_pointer] <= push_buffer;
      row[write_pointer] <= push_row;
      data[write_pointer] <= push_data;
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

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(push & full));
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(pop & ~head_valid));

endmodule
