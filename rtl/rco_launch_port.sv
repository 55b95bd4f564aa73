// Launch port: the owning slice's head rebuilt as a descriptor, and a
// two-entry output skid so that lch_valid, lch_data and lch_last are flops.
module rco_launch_port
  import rco_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          reset_n,
  input  logic [SLICES-1:0]             owner,
  input  logic [SLICES-1:0][REC_W-1:0]  head_record,
  input  logic [SLICES-1:0]             head_last,
  input  logic                          push,
  output logic                          space,
  output logic                          lch_valid,
  output logic [63:0]                   lch_data,
  output logic                          lch_last,
  input  logic                          lch_ready,
  output logic                          drained
);

  logic [REC_W-1:0]  record;
  logic [2:0]        slice;
  logic              last;
  logic [63:0]       descriptor;
  logic              skid_valid;
  logic [63:0]       skid_data;
  logic              skid_last;
  logic              advance;
  logic              lch_valid_next;
  logic              skid_valid_next;

  // Owning slice's head
  always_comb begin
    record = '0;
    slice = '0;
    last = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      record = record | (head_record[s] & {REC_W{owner[s]}});
      slice = slice | (3'(s) & {3{owner[s]}});
      last = last | (head_last[s] & owner[s]);
    end
  end

  assign descriptor = {record[60:54], slice, record[53:0]};

  // Output stage moves when empty or when the dispatcher takes it. A push is
  // offered only while the skid is empty, so lch_ready never steers the skid
  // register's load.
  assign advance = ~lch_valid | lch_ready;
  assign lch_valid_next = advance ? (skid_valid | push) : 1'b1;
  assign skid_valid_next = ~advance & (skid_valid | push);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      lch_valid <= 1'b0;
      skid_valid <= 1'b0;
      space <= 1'b0;
    end else begin
      lch_valid <= lch_valid_next;
      skid_valid <= skid_valid_next;
      space <= ~skid_valid_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance & (skid_valid | push)) begin
      lch_data <= skid_valid ? skid_data : descriptor;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      lch_last <= 1'b0;
    end else if (advance & (skid_valid | push)) begin
      lch_last <= skid_valid ? skid_last : last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (push & ~skid_valid) begin
      skid_data <= descriptor;
      skid_last <= last;
    end
  end

  assign drained = ~lch_valid & ~skid_valid;

endmodule
