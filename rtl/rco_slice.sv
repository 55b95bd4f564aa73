// Riez-RCO slice, which sorts its records by node bucket and emits them as waves
module rco_slice
  import rco_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,

  input  logic                 in_valid,
  input  logic                 in_flush,
  input  logic [REC_W-1:0]     in_data,
  output logic                 in_credit,

  output logic                 out_valid,
  output logic [REC_W-1:0]     out_data,
  output logic                 out_last,
  input  logic                 out_credit,

  input  logic [TIMEOUT_W-1:0] cfg_timeout,
  output logic                 sts_batch_closed,
  output logic                 sts_empty,

  input  logic                 scan_en,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out
);

  // input buffer to intake
  logic                    head_valid;
  logic                    head_flush;
  logic [REC_W-1:0]        head_data;
  logic                    pop;

  // arrival buffers
  logic                    arrival_write_enable;
  logic                    arrival_write_buffer;
  logic                    arrival_write_bank;
  logic [7:0]              arrival_write_row;
  logic [REC_W-1:0]        arrival_write_data;
  logic                    arrival_read_enable;
  logic                    arrival_read_buffer;
  logic [7:0]              arrival_read_row;
  logic [1:0][1:0][63:0]   arrival_rdata;
  logic [1:0]              arrival_full;
  logic [1:0][8:0]         arrival_last;
  logic                    release_valid;
  logic                    release_buffer;

  // scan
  logic                    copy_load;
  logic [BUCKETS-2:0][9:0] copy_counts;
  logic [8:0]              copy_last;
  logic                    copy_ready;
  logic [BUCKETS-1:0][9:0] base;
  logic                    base_valid;
  logic [8:0]              base_last;
  logic                    base_take;

  // sorted buffers
  logic [1:0]              sorted_write_enable;
  logic [1:0]              sorted_write_buffer;
  logic [1:0][7:0]         sorted_write_row;
  logic [1:0][REC_W-1:0]   sorted_write_data;
  logic                    sorted_read_enable;
  logic                    sorted_read_buffer;
  logic                    sorted_read_bank;
  logic [7:0]              sorted_read_row;
  logic [1:0][1:0][63:0]   sorted_rdata;
  logic [1:0]              sorted;
  logic [1:0][8:0]         sorted_last;
  logic                    drained_valid;
  logic                    drained_buffer;

  // status
  logic                    input_idle;
  logic                    intake_idle;
  logic                    scan_idle;
  logic                    scatter_idle;
  logic                    emitter_idle;

  rco_slice_input_buffer u_input_buffer (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .in_valid   (in_valid),
    .in_flush   (in_flush),
    .in_data    (in_data),
    .in_credit  (in_credit),
    .head_valid (head_valid),
    .head_flush (head_flush),
    .head_data  (head_data),
    .pop        (pop),
    .idle       (input_idle)
  );

  rco_slice_intake u_intake (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .cfg_timeout    (cfg_timeout),
    .head_valid     (head_valid),
    .head_flush     (head_flush),
    .head_data      (head_data),
    .pop            (pop),
    .write_enable   (arrival_write_enable),
    .write_buffer   (arrival_write_buffer),
    .write_bank     (arrival_write_bank),
    .write_row      (arrival_write_row),
    .write_data     (arrival_write_data),
    .arrival_full   (arrival_full),
    .arrival_last   (arrival_last),
    .release_valid  (release_valid),
    .release_buffer (release_buffer),
    .copy_ready     (copy_ready),
    .copy_load      (copy_load),
    .copy_counts    (copy_counts),
    .copy_last      (copy_last),
    .batch_closed   (sts_batch_closed),
    .idle           (intake_idle)
  );

  rco_slice_arrival u_arrival (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .write_enable (arrival_write_enable),
    .write_buffer (arrival_write_buffer),
    .write_bank   (arrival_write_bank),
    .write_row    (arrival_write_row),
    .write_data   (arrival_write_data),
    .read_enable  (arrival_read_enable),
    .read_buffer  (arrival_read_buffer),
    .read_row     (arrival_read_row),
    .rdata        (arrival_rdata)
  );

  rco_slice_scan u_scan (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .load        (copy_load),
    .load_counts (copy_counts),
    .load_last   (copy_last),
    .ready       (copy_ready),
    .base        (base),
    .base_valid  (base_valid),
    .base_last   (base_last),
    .take        (base_take),
    .idle        (scan_idle)
  );

  rco_slice_scatter u_scatter (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .arrival_full   (arrival_full),
    .arrival_last   (arrival_last),
    .release_valid  (release_valid),
    .release_buffer (release_buffer),
    .read_enable    (arrival_read_enable),
    .read_buffer    (arrival_read_buffer),
    .read_row       (arrival_read_row),
    .arrival_rdata  (arrival_rdata),
    .base           (base),
    .base_valid     (base_valid),
    .base_last      (base_last),
    .base_take      (base_take),
    .write_enable   (sorted_write_enable),
    .write_buffer   (sorted_write_buffer),
    .write_row      (sorted_write_row),
    .write_data     (sorted_write_data),
    .sorted         (sorted),
    .sorted_last    (sorted_last),
    .drained_valid  (drained_valid),
    .drained_buffer (drained_buffer),
    .idle           (scatter_idle)
  );

  rco_slice_sorted u_sorted (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .write_enable (sorted_write_enable),
    .write_buffer (sorted_write_buffer),
    .write_row    (sorted_write_row),
    .write_data   (sorted_write_data),
    .read_enable  (sorted_read_enable),
    .read_buffer  (sorted_read_buffer),
    .read_bank    (sorted_read_bank),
    .read_row     (sorted_read_row),
    .rdata        (sorted_rdata)
  );

  rco_slice_emitter u_emitter (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .sorted         (sorted),
    .sorted_last    (sorted_last),
    .drained_valid  (drained_valid),
    .drained_buffer (drained_buffer),
    .read_enable    (sorted_read_enable),
    .read_buffer    (sorted_read_buffer),
    .read_bank      (sorted_read_bank),
    .read_row       (sorted_read_row),
    .sorted_rdata   (sorted_rdata),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_last       (out_last),
    .out_credit     (out_credit),
    .idle           (emitter_idle)
  );

  // slice status
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sts_empty <= 1'b1;
    end else begin
      sts_empty <= input_idle & intake_idle & scan_idle & scatter_idle & emitter_idle;
    end
  end

  // chains are stitched in layout
  assign scan_out = '0;

endmodule
