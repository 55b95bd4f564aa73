// Scatter of a closed batch from the arrival banks into a sorted buffer
//
// Each cycle a row of both arrival banks is read, so lane 0 carries record 2r and
// lane 1 record 2r+1, and the two lanes take their sorted addresses from the bucket
// write pointers, ptr[b0] and ptr[b1] + (b0 == b1), while every pointer adds the
// lanes that match it. Sorted bank a[0] takes one write a cycle: lane 0 first, then
// lane 1, then the bank's skid, and lane 1 is parked in the skid when both lanes
// meet on one bank. The pointers hold for a cycle only when that skid is full, and
// the hold is a register, set from the lane addresses and the skids' next state.
module rco_slice_scatter
  import rco_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // closed arrival buffers
  input  logic [1:0]                  arrival_full,
  input  logic [1:0][8:0]             arrival_last,
  output logic                        release_valid,
  output logic                        release_buffer,
  output logic                        read_enable,
  output logic                        read_buffer,
  output logic [7:0]                  read_row,
  input  logic [1:0][1:0][63:0]       arrival_rdata,

  // scan result
  input  logic [BUCKETS-1:0][9:0]     base,
  input  logic                        base_valid,
  input  logic [8:0]                  base_last,
  output logic                        base_take,

  // sorted writes, one per bank
  output logic [1:0]                  write_enable,
  output logic [1:0]                  write_buffer,
  output logic [1:0][7:0]             write_row,
  output logic [1:0][REC_W-1:0]       write_data,

  // sorted buffers handed to the emitter
  output logic [1:0]                  sorted,
  output logic [1:0][8:0]             sorted_last,
  input  logic                        drained_valid,
  input  logic                        drained_buffer,

  output logic                        idle
);

  localparam int BUCKET_BITS = $clog2(BUCKETS);
  localparam int ROWS_HELD = 3;
  localparam int LOW_BITS = 3;
  localparam int HIGH_BITS = BUCKET_BITS - LOW_BITS;

  // read issue
  logic                   issue_buffer;
  logic [7:0]             issue_row;
  logic                   issue;
  logic                   issue_last;
  logic                   issue_pair;
  logic [2:0]             rows_owed;
  logic                   stage1_valid;
  logic                   stage1_buffer;
  logic                   stage1_first;
  logic                   stage1_last;
  logic                   stage1_pair;
  logic                   stage2_valid;
  logic                   stage2_buffer;
  logic                   stage2_first;
  logic                   stage2_last;
  logic                   stage2_pair;

  // rows read and waiting for the match, entry 0 first
  logic [ROWS_HELD-1:0]   row_valid;
  logic                   row_buffer [ROWS_HELD];
  logic                   row_first [ROWS_HELD];
  logic                   row_last [ROWS_HELD];
  logic                   row_pair [ROWS_HELD];
  logic [REC_W-1:0]       row_lane0 [ROWS_HELD];
  logic [REC_W-1:0]       row_lane1 [ROWS_HELD];
  logic [1:0]             held;
  logic [1:0]             held_after;

  // match
  logic                   head_load;
  logic [BUCKET_BITS-1:0] head_bucket0_next;
  logic [BUCKET_BITS-1:0] head_bucket1_next;
  logic                   head_pair_next;
  logic [(1 << LOW_BITS)-1:0]  low0;
  logic [(1 << LOW_BITS)-1:0]  low1;
  logic [(1 << HIGH_BITS)-1:0] high0;
  logic [(1 << HIGH_BITS)-1:0] high1;
  logic [BUCKET_BITS-1:0] bucket0;
  logic [BUCKET_BITS-1:0] bucket1;
  logic                   same;
  logic                   reloaded;
  logic                   reload;
  logic                   match;
  logic                   hold;
  logic                   hold_next;
  logic [9:0]             pointer [BUCKETS];
  logic [9:0]             address0;
  logic [9:0]             address1;

  // write stage
  logic                   write0_valid;
  logic                   write1_valid;
  logic                   write_stage_buffer;
  logic [8:0]             write0_address;
  logic [8:0]             write1_address;
  logic [REC_W-1:0]       write0_data;
  logic [REC_W-1:0]       write1_data;

  // skids and sorted buffers
  logic [1:0]             skid_push;
  logic [1:0]             skid_pop;
  logic [1:0]             skid_valid;
  logic [1:0]             skid_full;
  logic [1:0]             skid_full_next;
  logic [1:0][7:0]        skid_row;
  logic [1:0][REC_W-1:0]  skid_data;
  logic [1:0]             skid_buffer;
  logic [1:0][1:0]        skid_pending;
  logic [1:0]             busy;
  logic [1:0]             matched;
  logic [1:0]             pending;

  // read issue
  assign issue_last = (issue_row == arrival_last[issue_buffer][8:1]);
  assign issue_pair = ~issue_last | arrival_last[issue_buffer][0];
  assign rows_owed = held + stage1_valid + stage2_valid - match;
  assign issue = arrival_full[issue_buffer] & (rows_owed < ROWS_HELD);

  assign read_enable = issue;
  assign read_buffer = issue_buffer;
  assign read_row = issue_row;
  assign release_valid = issue & issue_last;
  assign release_buffer = issue_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_buffer <= 1'b0;
      issue_row <= '0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      if (issue & issue_last) begin
        issue_buffer <= ~issue_buffer;
        issue_row <= '0;
      end else if (issue) begin
        issue_row <= issue_row + 1'b1;
      end
      stage1_valid <= issue;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_buffer <= issue_buffer;
    stage1_first <= (issue_row == '0);
    stage1_last <= issue_last;
    stage1_pair <= issue_pair;
    stage2_buffer <= stage1_buffer;
    stage2_first <= stage1_first;
    stage2_last <= stage1_last;
    stage2_pair <= stage1_pair;
  end

  // held rows shift toward entry 0 as the match takes them
  assign held = row_valid[0] + row_valid[1] + row_valid[2];
  assign held_after = held - match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= '0;
    end else begin
      for (int i = 0; i < ROWS_HELD; i++) begin
        row_valid[i] <= (i < held_after) | (stage2_valid & (i == held_after));
      end
    end
  end

  for (genvar i = 0; i < ROWS_HELD; i++) begin : g_row
    logic fill;

    assign fill = stage2_valid & (i == held_after);

    if (i + 1 < ROWS_HELD) begin : g_shift
      logic shift;

      assign shift = match & (i < held_after);

      always_ff @(posedge clk) begin
        if (fill) begin
          row_buffer[i] <= stage2_buffer;
          row_first[i] <= stage2_first;
          row_last[i] <= stage2_last;
          row_pair[i] <= stage2_pair;
          row_lane0[i] <= arrival_rdata[stage2_buffer][0][REC_W-1:0];
          row_lane1[i] <= arrival_rdata[stage2_buffer][1][REC_W-1:0];
        end else if (shift) begin
          row_buffer[i] <= row_buffer[i + 1];
          row_first[i] <= row_first[i + 1];
          row_last[i] <= row_last[i + 1];
          row_pair[i] <= row_pair[i + 1];
          row_lane0[i] <= row_lane0[i + 1];
          row_lane1[i] <= row_lane1[i + 1];
        end
      end
    end else begin : g_tail
      always_ff @(posedge clk) begin
        if (fill) begin
          row_buffer[i] <= stage2_buffer;
          row_first[i] <= stage2_first;
          row_last[i] <= stage2_last;
          row_pair[i] <= stage2_pair;
          row_lane0[i] <= arrival_rdata[stage2_buffer][0][REC_W-1:0];
          row_lane1[i] <= arrival_rdata[stage2_buffer][1][REC_W-1:0];
        end
      end
    end
  end

  // head row buckets, predecoded as they load so that a pointer match is one gate
  assign head_load = (stage2_valid & (held_after == 0)) | (match & (held_after != 0));

  always_comb begin
    if (stage2_valid & (held_after == 0)) begin
      head_bucket0_next = arrival_rdata[stage2_buffer][0][REC_W-BUCKET_W +: BUCKET_BITS];
      head_bucket1_next = arrival_rdata[stage2_buffer][1][REC_W-BUCKET_W +: BUCKET_BITS];
      head_pair_next = stage2_pair;
    end else begin
      head_bucket0_next = row_lane0[1][REC_W-BUCKET_W +: BUCKET_BITS];
      head_bucket1_next = row_lane1[1][REC_W-BUCKET_W +: BUCKET_BITS];
      head_pair_next = row_pair[1];
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      for (int i = 0; i < (1 << LOW_BITS); i++) begin
        low0[i] <= (head_bucket0_next[LOW_BITS-1:0] == i);
        low1[i] <= (head_bucket1_next[LOW_BITS-1:0] == i);
      end
      for (int i = 0; i < (1 << HIGH_BITS); i++) begin
        high0[i] <= (head_bucket0_next[BUCKET_BITS-1:LOW_BITS] == i);
        high1[i] <= head_pair_next & (head_bucket1_next[BUCKET_BITS-1:LOW_BITS] == i);
      end
    end
  end

  // match control
  assign bucket0 = row_lane0[0][REC_W-BUCKET_W +: BUCKET_BITS];
  assign bucket1 = row_lane1[0][REC_W-BUCKET_W +: BUCKET_BITS];
  assign same = row_pair[0] & (bucket0 == bucket1);
  assign reload = row_valid[0] & row_first[0] & ~reloaded & base_valid & ~busy[row_buffer[0]];
  assign match = row_valid[0] & (~row_first[0] | reloaded) & ~hold;
  assign base_take = reload;

  // bucket write pointers
  // Both sums are formed ahead of the bucket match, so the match only selects.
  for (genvar b = 0; b < BUCKETS; b++) begin : g_pointer
    logic       hit0;
    logic       hit1;
    logic [9:0] plus_one;
    logic [9:0] plus_two;

    assign hit0 = low0[b % (1 << LOW_BITS)] & high0[b >> LOW_BITS];
    assign hit1 = low1[b % (1 << LOW_BITS)] & high1[b >> LOW_BITS];
    assign plus_one = pointer[b] + 10'd1;
    assign plus_two = pointer[b] + 10'd2;

    always_ff @(posedge clk) begin
      if (reload) begin
        pointer[b] <= base[b];
      end else if (match & hit0 & hit1) begin
        pointer[b] <= plus_two;
      end else if (match & (hit0 | hit1)) begin
        pointer[b] <= plus_one;
      end
    end
  end

  // lane addresses
  assign address0 = pointer[bucket0];
  assign address1 = pointer[bucket1] + same;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reloaded <= 1'b0;
    end else if (reload) begin
      reloaded <= 1'b1;
    end else if (match & row_first[0]) begin
      reloaded <= 1'b0;
    end
  end

  // the next write stage holds two lanes for one bank whose skid will be full
  assign hold_next = match & row_pair[0] & (address0[0] == address1[0]) & skid_full_next[address0[0]];

  // write stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= hold_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write0_valid <= 1'b0;
      write1_valid <= 1'b0;
    end else if (hold) begin
      write0_valid <= 1'b0;
    end else begin
      write0_valid <= match;
      write1_valid <= match & row_pair[0];
    end
  end

  always_ff @(posedge clk) begin
    if (match) begin
      write_stage_buffer <= row_buffer[0];
      write0_address <= address0[8:0];
      write1_address <= address1[8:0];
      write0_data <= row_lane0[0];
      write1_data <= row_lane1[0];
    end
  end

  // sorted bank writes
  for (genvar j = 0; j < 2; j++) begin : g_bank
    logic lane0_here;
    logic lane1_here;

    assign lane0_here = write0_valid & (write0_address[0] == j);
    assign lane1_here = write1_valid & (write1_address[0] == j);
    assign write_enable[j] = lane0_here | lane1_here | skid_valid[j];
    assign skid_push[j] = lane0_here & lane1_here & ~skid_full[j];
    assign skid_pop[j] = ~lane0_here & ~lane1_here & skid_valid[j];

    always_comb begin
      if (lane0_here) begin
        write_buffer[j] = write_stage_buffer;
        write_row[j] = write0_address[8:1];
        write_data[j] = write0_data;
      end else if (lane1_here) begin
        write_buffer[j] = write_stage_buffer;
        write_row[j] = write1_address[8:1];
        write_data[j] = write1_data;
      end else begin
        write_buffer[j] = skid_buffer[j];
        write_row[j] = skid_row[j];
        write_data[j] = skid_data[j];
      end
    end

    rco_slice_skid u_skid (
      .clk         (clk),
      .rst_n       (rst_n),
      .push        (skid_push[j]),
      .push_row    (write1_address[8:1]),
      .push_data   (write1_data),
      .push_buffer (write_stage_buffer),
      .pop         (skid_pop[j]),
      .head_valid  (skid_valid[j]),
      .head_row    (skid_row[j]),
      .head_data   (skid_data[j]),
      .head_buffer (skid_buffer[j]),
      .full        (skid_full[j]),
      .full_next   (skid_full_next[j]),
      .pending     (skid_pending[j])
    );
  end

  // sorted buffer state
  for (genvar k = 0; k < 2; k++) begin : g_sorted
    assign pending[k] = ((write0_valid | write1_valid) & (write_stage_buffer == k)) | skid_pending[0][k] | skid_pending[1][k];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[k] <= 1'b0;
        matched[k] <= 1'b0;
        sorted[k] <= 1'b0;
      end else begin
        if (reload & (row_buffer[0] == k)) begin
          busy[k] <= 1'b1;
        end else if (drained_valid & (drained_buffer == k)) begin
          busy[k] <= 1'b0;
        end
        if (match & row_last[0] & (row_buffer[0] == k)) begin
          matched[k] <= 1'b1;
        end else if (matched[k] & ~pending[k]) begin
          matched[k] <= 1'b0;
        end
        if (matched[k] & ~pending[k]) begin
          sorted[k] <= 1'b1;
        end else if (drained_valid & (drained_buffer == k)) begin
          sorted[k] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reload & (row_buffer[0] == k)) begin
        sorted_last[k] <= base_last;
      end
    end
  end

  assign idle = ~stage1_valid & ~stage2_valid & ~row_valid[0] & (busy == '0);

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

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(stage2_valid & (held_after == ROWS_HELD)));
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) hold == (write0_valid & write1_valid & (write0_address[0] == write1_address[0]) & skid_full[write0_address[0]]));

endmodule
