// Batch intake with arrival writes, bucket counts and batch close
//
// Records popped from the input buffer are written in arrival order into the open
// arrival buffer, record i to bank i[0] row i[8:1], and counted per bucket. A batch
// closes at its 512th record, at the timeout after its first record, or on a flush
// marker, and the other arrival buffer opens. Counting runs one cycle behind the pop,
// so the batch's counts, the closing cycle's record included, go to the scan in the
// cycle after the close. We stop popping while a close is due but the scan input is
// still occupied, and while the next buffer is still being read.
module rco_slice_intake
  import rco_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [TIMEOUT_W-1:0]           cfg_timeout,

  // input buffer head
  input  logic                           head_valid,
  input  logic                           head_flush,
  input  logic [REC_W-1:0]               head_data,
  output logic                           pop,

  // arrival write request
  output logic                           write_enable,
  output logic                           write_buffer,
  output logic                           write_bank,
  output logic [7:0]                     write_row,
  output logic [REC_W-1:0]               write_data,

  // closed arrival buffers
  output logic [1:0]                     arrival_full,
  output logic [1:0][8:0]                arrival_last,
  input  logic                           release_valid,
  input  logic                           release_buffer,

  // scan input
  input  logic                           copy_ready,
  output logic                           copy_load,
  output logic [BUCKETS-2:0][9:0]        copy_counts,
  output logic [8:0]                     copy_last,

  output logic                           batch_closed,
  output logic                           idle
);

  localparam int BUCKET_BITS = $clog2(BUCKETS);

  logic                  current;
  logic [8:0]            fill;
  logic [TIMEOUT_W-1:0]  timeout;
  logic [TIMEOUT_W-1:0]  remaining;
  logic                  timeout_armed;
  logic                  timeout_due;
  logic                  close;
  logic                  can_close;
  logic [8:0]            close_last;
  logic                  counted;
  logic [BUCKET_BITS-1:0] counted_bucket;
  logic                  pop_record;
  logic                  pop_marker;
  logic                  last_record;
  logic                  open;
  logic [BUCKET_BITS-1:0] bucket;
  logic [9:0]            count [BUCKETS-1];

  assign open = (fill != '0);
  assign last_record = &fill;
  assign bucket = head_data[REC_W-BUCKET_W +: BUCKET_BITS];

  // pop and close
  always_comb begin
    pop_record = 1'b0;
    pop_marker = 1'b0;
    if (head_valid & ~head_flush & ~arrival_full[current]) begin
      pop_record = can_close | (~timeout_due & ~last_record);
    end
    if (head_valid & head_flush) begin
      pop_marker = ~open | can_close;
    end
  end

  assign can_close = copy_ready & ~copy_load;
  assign pop = pop_record | pop_marker;
  assign close = can_close & (timeout_due | (pop_record & last_record) | (pop_marker & open));
  assign close_last = pop_record ? fill : fill - 1'b1;

  // arrival write
  assign write_enable = pop_record;
  assign write_buffer = current;
  assign write_bank = fill[0];
  assign write_row = fill[8:1];
  assign write_data = head_data;

  // bucket counts, one cycle behind the pop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted <= 1'b0;
      copy_load <= 1'b0;
    end else begin
      counted <= pop_record;
      copy_load <= close;
    end
  end

  always_ff @(posedge clk) begin
    counted_bucket <= bucket;
    copy_last <= close_last;
  end

  // the last bucket needs no count, since no base depends on it
  for (genvar b = 0; b < BUCKETS - 1; b++) begin : g_count
    logic       hit;
    logic [9:0] count_plus_one;

    assign hit = counted & (counted_bucket == b);
    assign count_plus_one = count[b] + 1'b1;
    assign copy_counts[b] = hit ? count_plus_one : count[b];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[b] <= '0;
      end else if (copy_load) begin
        count[b] <= '0;
      end else if (hit) begin
        count[b] <= count_plus_one;
      end
    end
  end

  // batch timeout, counted down from the first record
  always_ff @(posedge clk) begin
    timeout <= cfg_timeout;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_armed <= 1'b0;
      timeout_due <= 1'b0;
    end else if (close) begin
      timeout_armed <= 1'b0;
      timeout_due <= 1'b0;
    end else if (~open & pop_record) begin
      timeout_armed <= (timeout != '0);
      timeout_due <= (timeout == 1);
    end else if (open & (remaining != '0)) begin
      timeout_due <= timeout_armed & (remaining == 1);
    end
  end

  always_ff @(posedge clk) begin
    if (~open & pop_record) begin
      remaining <= timeout - 1'b1;
    end else if (open & (remaining != '0)) begin
      remaining <= remaining - 1'b1;
    end
  end

  // open batch and arrival buffer state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current <= 1'b0;
      fill <= '0;
      arrival_full <= '0;
      batch_closed <= 1'b0;
    end else begin
      batch_closed <= close;
      if (close) begin
        fill <= '0;
        current <= ~current;
      end else if (pop_record) begin
        fill <= fill + 1'b1;
      end
      for (int k = 0; k < 2; k++) begin
        if (close & (current == k)) begin
          arrival_full[k] <= 1'b1;
        end else if (release_valid & (release_buffer == k)) begin
          arrival_full[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (close & (current == k)) begin
        arrival_last[k] <= close_last;
      end
    end
  end

  assign idle = ~open & (arrival_full == '0) & ~copy_load;

endmodule
