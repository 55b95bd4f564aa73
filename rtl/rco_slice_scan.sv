// Exclusive prefix scan of a closed batch's bucket counts
//
// The counts are copied at close into their own register. The first stage forms the
// prefix inside each block of eight buckets with a Sklansky tree, and the second adds
// to it the sum of all earlier block totals, which is kept in carry-save form so that
// each bucket needs only one carry-propagate add. The exclusive result waits in the
// base register until the scatter takes it for the batch reload. The three wide
// registers load rarely, so each has its own clock gate.
module rco_slice_scan
  import rco_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    load,
  input  logic [BUCKETS-2:0][9:0] load_counts,
  input  logic [8:0]              load_last,
  output logic                    ready,

  output logic [BUCKETS-1:0][9:0] base,
  output logic                    base_valid,
  output logic [8:0]              base_last,
  input  logic                    take,

  output logic                    idle
);

  localparam int LEVELS = 3;
  localparam int BLOCK = 1 << LEVELS;
  localparam int BLOCKS = BUCKETS / BLOCK;

  logic                    copy_valid;
  logic                    partial_valid;
  logic                    partial_load;
  logic                    base_load;
  logic                    copy_clock;
  logic                    partial_clock;
  logic                    base_clock;
  logic [BUCKETS-2:0][9:0] copy;
  logic [BUCKETS-2:0][9:0] partial;
  logic [8:0]              copy_last;
  logic [8:0]              partial_last;
  logic [BUCKETS-1:1][9:0] base_upper;
  logic [BUCKETS-2:0][9:0] level [LEVELS + 1];
  logic [BLOCKS-1:0][9:0]  offset_sum;
  logic [BLOCKS-1:0][9:0]  offset_carry;
  logic [BUCKETS-2:0][9:0] inclusive;

  assign ready = ~copy_valid;
  assign partial_load = copy_valid & ~partial_valid;
  assign base_load = partial_valid & ~base_valid;

  // stage occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_valid <= 1'b0;
      partial_valid <= 1'b0;
      base_valid <= 1'b0;
    end else begin
      copy_valid <= load | (copy_valid & ~partial_load);
      partial_valid <= partial_load | (partial_valid & ~base_load);
      base_valid <= base_load | (base_valid & ~take);
    end
  end

  // clock gates
  rco_clock_gate u_copy_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (copy_clock)
  );

  rco_clock_gate u_partial_gate (
    .clk     (clk),
    .enable  (partial_load),
    .scan_en (scan_en),
    .gclk    (partial_clock)
  );

  rco_clock_gate u_base_gate (
    .clk     (clk),
    .enable  (base_load),
    .scan_en (scan_en),
    .gclk    (base_clock)
  );

  // prefix inside each block
  assign level[0] = copy;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar i = 0; i < BUCKETS - 1; i++) begin : g_bucket
      if (((i >> l) & 1) == 1) begin : g_add
        localparam int SOURCE = ((i >> (l + 1)) << (l + 1)) + (1 << l) - 1;
        assign level[l + 1][i] = level[l][i] + level[l][SOURCE];
      end else begin : g_pass
        assign level[l + 1][i] = level[l][i];
      end
    end
  end

  // earlier blocks, three rows reduced to two at a time
  // Every sum is below 1024, so carries out of bit 9 are dropped.
  for (genvar g = 0; g < BLOCKS; g++) begin : g_block
    always_comb begin
      logic [9:0] rows [3 * BLOCKS];
      int         next;
      int         first;

      for (int h = 0; h < 3 * BLOCKS; h++) begin
        rows[h] = '0;
      end
      for (int h = 0; h < g; h++) begin
        rows[h] = partial[h * BLOCK + BLOCK - 1];
      end
      next = g;
      first = 0;
      for (int step = 0; step < BLOCKS; step++) begin
        if (next - first > 2) begin
          rows[next] = rows[first] ^ rows[first + 1] ^ rows[first + 2];
          rows[next + 1] = {(rows[first][8:0] & rows[first + 1][8:0]) | (rows[first][8:0] & rows[first + 2][8:0]) | (rows[first + 1][8:0] & rows[first + 2][8:0]), 1'b0};
          next = next + 2;
          first = first + 3;
        end
      end
      offset_sum[g] = rows[first];
      offset_carry[g] = rows[first + 1];
    end

    for (genvar i = 0; i < BLOCK && g * BLOCK + i < BUCKETS - 1; i++) begin : g_bucket
      assign inclusive[g * BLOCK + i] = partial[g * BLOCK + i] + offset_sum[g] + offset_carry[g];
    end
  end

  // stage registers
  always_ff @(posedge copy_clock) begin
    copy <= load_counts;
    copy_last <= load_last;
  end

  always_ff @(posedge partial_clock) begin
    partial <= level[LEVELS];
    partial_last <= copy_last;
  end

  always_ff @(posedge base_clock) begin
    base_upper <= inclusive;
    base_last <= partial_last;
  end

  assign base = {base_upper, 10'd0};

  assign idle = ~copy_valid & ~partial_valid & ~base_valid;

endmodule
