// The slice's launch promise that idle_proof_slice takes for granted, as a
// monitor on the emitter: broken rises when sts_empty is high while out_valid
// is high, in the cycle after, or while a wave is open. sts_empty is built as
// rco_slice builds it, with the other units' idle flags as one free input.
module idle_proof_contract
  import rco_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic [1:0]            sorted,
  input  logic [1:0][8:0]       sorted_last,
  input  logic [1:0][1:0][63:0] sorted_rdata,
  input  logic                  out_credit,
  input  logic                  others_idle,
  output logic                  broken
);

  logic              drained_valid;
  logic              drained_buffer;
  logic              read_enable;
  logic              read_buffer;
  logic              read_bank;
  logic [7:0]        read_row;
  logic              out_valid;
  logic [REC_W-1:0]  out_data;
  logic              out_last;
  logic              emitter_idle;
  logic              sts_empty;
  logic              sent;
  logic              wave_open;

  rco_slice_emitter u_emitter (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .sorted         (sorted),
    .sorted_last    (sorted_last),
    .drained_valid  (drained_valid),
    .drained_buffer (drained_buffer),
    .read_enable    (read_enable),
    .read_buffer    (read_buffer),
    .read_bank      (read_bank),
    .read_row       (read_row),
    .sorted_rdata   (sorted_rdata),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_last       (out_last),
    .out_credit     (out_credit),
    .idle           (emitter_idle)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sts_empty <= 1'b1;
    end else begin
      sts_empty <= others_idle & emitter_idle;
    end
  end

  // Monitor
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sent <= 1'b0;
      wave_open <= 1'b0;
    end else begin
      sent <= out_valid;
      if (out_valid) begin
        wave_open <= ~out_last;
      end
    end
  end

  assign broken = sts_empty & (out_valid | sent | wave_open);

endmodule
