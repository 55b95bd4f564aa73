// Launch side of the top around the idle flag: the top's reset stages, eight
// slices as their launch promise (idle_proof_slice), the launch FIFOs, the
// wave arbiter, the launch ports and rco_idle, wired as in riez_rco. The idle
// terms of the record side are free inputs, and core_rst_n keeps to its
// specified minimum length. IDLE_MITER adds a second flag from
// rco_idle_candidate, the idle flag without launch_drained, and LAUNCH_MASK
// gives the launch revision's arbiter its port mask.
module idle_proof_launch
  import rco_pkg::*;
(
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic [SLICES-1:0]  offer,
  input  logic [SLICES-1:0]  offer_last,
  input  logic [SLICES-1:0]  quiet,
  input  logic [PORTS-1:0]   lch_ready,
`ifdef LAUNCH_MASK
  input  logic [PORTS-1:0]   launch_mask,
`endif
  input  logic [PORTS-1:0]   accept,
  input  logic [PORTS-1:0]   skid_empty,
  input  logic [SLICES-1:0]  queue_drained,
  input  logic               flush_pending,
  input  logic               flush_request,
  output logic               sb_idle
`ifdef IDLE_MITER
  ,
  output logic               sb_idle_candidate
`endif
);

  localparam int RESET_MIN = 16;

  logic [4:0]                       reset_age;
  logic                             legal_reset_n;
  logic                             port_reset_n;
  logic                             reset_n;
  logic [SLICES-1:0]                segment_reset_n;
  logic [SLICES-1:0]                slice_reset_n;

  logic [SLICES-1:0]                out_valid;
  logic [SLICES-1:0][REC_W-1:0]     out_data;
  logic [SLICES-1:0]                out_last;
  logic [SLICES-1:0]                out_credit;
  logic [SLICES-1:0]                sts_empty;

  logic [SLICES-1:0]                incoming;
  logic [SLICES-1:0]                not_empty;
  logic [SLICES-1:0]                has_second;
  logic [SLICES-1:0]                head_last;
  logic [SLICES-1:0][REC_W-1:0]     launch_record;
  logic [SLICES-1:0]                launch_drained;
  logic [SLICES-1:0]                pop;
  logic [PORTS-1:0][SLICES-1:0]     owner;
  logic [PORTS-1:0]                 push;
  logic [PORTS-1:0]                 space;
  logic [PORTS-1:0]                 last_waiting;
  logic [PORTS-1:0]                 port_drained;
  logic [PORTS-1:0]                 lch_valid;
  logic [PORTS-1:0][63:0]           lch_data;
  logic [PORTS-1:0]                 lch_last;

  // A shorter pulse resets a slice but not its launch FIFO, which the
  // specification rules out, so every reset is stretched to RESET_MIN cycles.
  // Longer resets pass unchanged.
  always_ff @(posedge core_clk) begin
    if (legal_reset_n) begin
      reset_age <= '0;
    end else if (reset_age < 5'(RESET_MIN)) begin
      reset_age <= reset_age + 1'b1;
    end
  end

  assign legal_reset_n = core_rst_n & ((reset_age == '0) | (reset_age >= 5'(RESET_MIN)));

  rco_reset u_reset (
    .core_clk        (core_clk),
    .core_rst_n      (legal_reset_n),
    .port_reset_n    (port_reset_n),
    .reset_n         (reset_n),
    .segment_reset_n (segment_reset_n),
    .slice_reset_n   (slice_reset_n)
  );

  // Slices and their launch FIFOs
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    idle_proof_slice u_slice (
      .core_clk   (core_clk),
      .core_rst_n (slice_reset_n[s]),
      .offer      (offer[s]),
      .offer_last (offer_last[s]),
      .quiet      (quiet[s]),
      .out_valid  (out_valid[s]),
      .out_data   (out_data[s]),
      .out_last   (out_last[s]),
      .out_credit (out_credit[s]),
      .sts_empty  (sts_empty[s])
    );

    rco_launch_fifo u_launch_fifo (
      .core_clk    (core_clk),
      .reset_n     (reset_n),
      .out_valid   (out_valid[s]),
      .out_data    (out_data[s]),
      .out_last    (out_last[s]),
      .out_credit  (out_credit[s]),
      .pop         (pop[s]),
      .incoming    (incoming[s]),
      .not_empty   (not_empty[s]),
      .has_second  (has_second[s]),
      .head_last   (head_last[s]),
      .head_record (launch_record[s]),
      .drained     (launch_drained[s])
    );
  end

  // Arbiter and launch ports
  rco_launch_arbiter u_launch_arbiter (
    .core_clk   (core_clk),
    .reset_n    (reset_n),
    .incoming   (incoming),
    .not_empty  (not_empty),
    .has_second (has_second),
    .head_last  (head_last),
    .space      (space),
`ifdef LAUNCH_MASK
    .last_waiting (last_waiting),
    .mask       (launch_mask),
`endif
    .owner      (owner),
    .pop        (pop),
    .push       (push)
  );

  for (genvar p = 0; p < PORTS; p++) begin : g_launch
    rco_launch_port u_port (
      .core_clk    (core_clk),
      .reset_n     (port_reset_n),
      .owner       (owner[p]),
      .head_record (launch_record),
      .head_last   (head_last),
      .push        (push[p]),
      .space       (space[p]),
      .lch_valid   (lch_valid[p]),
      .lch_data    (lch_data[p]),
      .lch_last    (lch_last[p]),
      .lch_ready   (lch_ready[p]),
`ifdef LAUNCH_MASK
      .last_waiting (last_waiting[p]),
`endif
      .drained     (port_drained[p])
    );
  end

  rco_idle u_idle (
    .core_clk       (core_clk),
    .reset_n        (reset_n),
    .accept         (accept),
    .skid_empty     (skid_empty),
    .queue_drained  (queue_drained),
    .sts_empty      (sts_empty),
    .launch_drained (launch_drained),
    .port_drained   (port_drained),
    .flush_pending  (flush_pending),
    .flush_request  (flush_request),
    .sb_idle        (sb_idle)
  );

`ifdef IDLE_MITER
  rco_idle_candidate u_idle_candidate (
    .core_clk       (core_clk),
    .reset_n        (reset_n),
    .accept         (accept),
    .skid_empty     (skid_empty),
    .queue_drained  (queue_drained),
    .sts_empty      (sts_empty),
    .launch_drained (launch_drained),
    .port_drained   (port_drained),
    .flush_pending  (flush_pending),
    .flush_request  (flush_request),
    .sb_idle        (sb_idle_candidate)
  );
`endif

endmodule
