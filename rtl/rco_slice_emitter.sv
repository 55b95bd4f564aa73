// Emitter reading sorted batches in address order and cutting them into waves
//
// A sorted batch is read one record a cycle, address a from bank a[0] row a[8:1], into
// a short queue sized so that a read is issued only when its record has room. The
// queue head is sent when a launch credit is held and the record behind it is known,
// since the wave ends when that record's bucket differs, at 32 records, or at the
// batch's last record. Consecutive batches follow each other with no gap.
module rco_slice_emitter
  import rco_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // sorted buffers
  input  logic [1:0]            sorted,
  input  logic [1:0][8:0]       sorted_last,
  output logic                  drained_valid,
  output logic                  drained_buffer,
  output logic                  read_enable,
  output logic                  read_buffer,
  output logic                  read_bank,
  output logic [7:0]            read_row,
  input  logic [1:0][1:0][63:0] sorted_rdata,

  // launch
  output logic                  out_valid,
  output logic [REC_W-1:0]      out_data,
  output logic                  out_last,
  input  logic                  out_credit,

  output logic                  idle
);

  localparam int QUEUE = 4;
  localparam int COUNT_W = $clog2(QUEUE + 1);
  localparam int CREDIT_W = $clog2(LAUNCH_DEPTH + 1);
  localparam int WAVE_W = $clog2(WAVE_MAX);

  logic                   current;
  logic [8:0]             address;
  logic                   issue;
  logic                   issue_last;
  logic [COUNT_W-1:0]     owed;
  logic                   stage1_valid;
  logic                   stage1_buffer;
  logic                   stage1_bank;
  logic                   stage1_last;
  logic                   stage2_valid;
  logic                   stage2_buffer;
  logic                   stage2_bank;
  logic                   stage2_last;
  logic [QUEUE-1:0]       entry_valid;
  logic                   entry_last [QUEUE];
  logic [REC_W-1:0]       entry_data [QUEUE];
  logic [COUNT_W-1:0]     held;
  logic [COUNT_W-1:0]     held_after;
  logic                   credit_return;
  logic [CREDIT_W-1:0]    credits;
  logic [WAVE_W-1:0]      wave_count;
  logic                   send;
  logic                   wave_end;

  // read issue
  assign issue_last = (address == sorted_last[current]);
  assign owed = held + stage1_valid + stage2_valid - send;
  assign issue = sorted[current] & (owed < QUEUE);

  assign read_enable = issue;
  assign read_buffer = current;
  assign read_bank = address[0];
  assign read_row = address[8:1];
  assign drained_valid = issue & issue_last;
  assign drained_buffer = current;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current <= 1'b0;
      address <= '0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      if (issue & issue_last) begin
        current <= ~current;
        address <= '0;
      end else if (issue) begin
        address <= address + 1'b1;
      end
      stage1_valid <= issue;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_buffer <= current;
    stage1_bank <= address[0];
    stage1_last <= issue_last;
    stage2_buffer <= stage1_buffer;
    stage2_bank <= stage1_bank;
    stage2_last <= stage1_last;
  end

  // record queue, entry 0 first
  always_comb begin
    held = '0;
    for (int i = 0; i < QUEUE; i++) begin
      held = held + entry_valid[i];
    end
  end

  assign held_after = held - send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < QUEUE; i++) begin
        entry_valid[i] <= (i < held_after) | (stage2_valid & (i == held_after));
      end
    end
  end

  for (genvar i = 0; i < QUEUE; i++) begin : g_entry
    logic fill;

    assign fill = stage2_valid & (i == held_after);

    if (i + 1 < QUEUE) begin : g_shift
      logic shift;

      assign shift = send & (i < held_after);

      always_ff @(posedge clk) begin
        if (fill) begin
          entry_last[i] <= stage2_last;
          entry_data[i] <= sorted_rdata[stage2_buffer][stage2_bank][REC_W-1:0];
        end else if (shift) begin
          entry_last[i] <= entry_last[i + 1];
          entry_data[i] <= entry_data[i + 1];
        end
      end
    end else begin : g_tail
      always_ff @(posedge clk) begin
        if (fill) begin
          entry_last[i] <= stage2_last;
          entry_data[i] <= sorted_rdata[stage2_buffer][stage2_bank][REC_W-1:0];
        end
      end
    end
  end

  // wave cut
  assign send = entry_valid[0] & (credits != '0) & (entry_last[0] | entry_valid[1]);
  assign wave_end = entry_last[0] | (entry_data[1][REC_W-1 -: BUCKET_W] != entry_data[0][REC_W-1 -: BUCKET_W]) | (wave_count == WAVE_MAX - 1);

  // launch output and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      credit_return <= 1'b0;
      credits <= CREDIT_W'(LAUNCH_DEPTH);
      wave_count <= '0;
    end else begin
      out_valid <= send;
      credit_return <= out_credit;
      if (send & ~credit_return) begin
        credits <= credits - 1'b1;
      end else if (credit_return & ~send) begin
        credits <= credits + 1'b1;
      end
      if (send & wave_end) begin
        wave_count <= '0;
      end else if (send) begin
        wave_count <= wave_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      out_data <= entry_data[0];
      out_last <= wave_end;
    end
  end

  assign idle = ~stage1_valid & ~stage2_valid & (entry_valid == '0) & ~out_valid;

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

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(credit_return & (credits == LAUNCH_DEPTH)));

endmodule
