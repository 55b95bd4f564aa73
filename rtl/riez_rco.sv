// Riez-RCO record coalescer: record ports, ingress queues, eight slices,
// launch FIFOs, wave arbiter, launch ports and the AHB-Lite control block.
module riez_rco
  import rco_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  hclk,

  input  logic [PORTS-1:0]      rec_valid,
  output logic [PORTS-1:0]      rec_ready,
  input  logic [PORTS*64-1:0]   rec_data,

  output logic [PORTS-1:0]      lch_valid,
  input  logic [PORTS-1:0]      lch_ready,
  output logic [PORTS*64-1:0]   lch_data,
  output logic [PORTS-1:0]      lch_last,

  input  logic                  ahb_hresetn,
  input  logic                  ahb_hsel,
  input  logic [31:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [2:0]            ahb_hburst,
  input  logic [3:0]            ahb_hprot,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,
  output logic [31:0]           ahb_hrdata,

  input  logic                  sb_flush,
  output logic                  sb_idle,

  input  logic                  scan_en,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out
);

  // Resets
  logic                             port_reset_n;
  logic                             reset_n;
  logic [SLICES-1:0]                segment_reset_n;
  logic [SLICES-1:0]                slice_reset_n;

  // Record ports and ingress
  logic                             admit;
  logic [PORTS-1:0]                 accept;
  logic [PORTS-1:0]                 drop;
  logic [PORTS-1:0]                 consume;
  logic [PORTS-1:0]                 skid_empty;
  logic [PORTS-1:0][PORTS-1:0]      consume_rank;
  logic [PORTS-1:0][SLICES-1:0]     head_target;
  logic [PORTS-1:0][SLICES-1:0]     transfer_target;
  logic [PORTS-1:0][PORTS-1:0]      transfer_rank;
  logic [PORTS-1:0][REC_W-1:0]      transfer_record;
  logic [SLICES-1:0][PORTS-1:0]     request;
  logic [SLICES-1:0][PORTS-1:0]     grant;
  logic [SLICES-1:0][PORTS-1:0][PORTS-1:0] rank;
  logic [SLICES-1:0][PORTS-1:0]     queue_incoming;
  logic [SLICES-1:0]                queue_pop;
  logic [SLICES-1:0]                queue_space;
  logic [SLICES-1:0]                queue_drained;
  logic                             insert_marker;
  logic                             flush_pending;
  logic                             flush_request;

  // Slice interfaces
  logic [SLICES-1:0]                in_valid;
  logic [SLICES-1:0]                in_flush;
  logic [SLICES-1:0][REC_W-1:0]     in_data;
  logic [SLICES-1:0]                in_credit;
  logic [SLICES-1:0]                out_valid;
  logic [SLICES-1:0][REC_W-1:0]     out_data;
  logic [SLICES-1:0]                out_last;
  logic [SLICES-1:0]                out_credit;
  logic [SLICES-1:0][TIMEOUT_W-1:0] cfg_timeout;
  logic [SLICES-1:0]                sts_batch_closed;
  logic [SLICES-1:0]                sts_empty;
  logic [SLICES-1:0][3:0]           slice_scan_in;
  logic [SLICES-1:0][3:0]           slice_scan_out;

  // Launch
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
  logic [PORTS-1:0]                 port_drained;

  // Control and status
  logic                             config_request;
  logic                             config_acknowledge;
  logic                             hold_enable;
  logic [TIMEOUT_W-1:0]             hold_timeout;
  logic                             hold_flush;
  logic                             configured;
  logic                             enable;
  logic [TIMEOUT_W-1:0]             timeout;
  logic                             timeout_load;
  logic                             config_flush;
  logic                             snapshot_request;
  logic                             snapshot_acknowledge;
  logic [4:0][31:0]                 snapshot;

  rco_reset u_reset (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .port_reset_n    (port_reset_n),
    .reset_n         (reset_n),
    .segment_reset_n (segment_reset_n),
    .slice_reset_n   (slice_reset_n)
  );

  // Record ports
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    rco_port_skid u_skid (
      .core_clk        (core_clk),
      .reset_n         (reset_n),
      .port_reset_n    (port_reset_n),
      .admit           (admit),
      .rec_valid       (rec_valid[p]),
      .rec_data        (rec_data[64*p +: 64]),
      .rec_ready       (rec_ready[p]),
      .consume         (consume[p]),
      .consume_rank    (consume_rank[p]),
      .head_target     (head_target[p]),
      .transfer_target (transfer_target[p]),
      .transfer_rank   (transfer_rank[p]),
      .transfer_record (transfer_record[p]),
      .empty           (skid_empty[p]),
      .accept          (accept[p]),
      .drop            (drop[p])
    );
  end

  // Requests from the skid heads, and the grants of all queues back to them.
  // A port requests one queue at a time, so its rank comes from that queue.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int p = 0; p < PORTS; p++) begin
        request[s][p] = head_target[p][s];
        queue_incoming[s][p] = transfer_target[p][s];
      end
    end
    consume = '0;
    consume_rank = '0;
    for (int s = 0; s < SLICES; s++) begin
      consume = consume | grant[s];
      consume_rank = consume_rank | rank[s];
    end
  end

  rco_flush_control u_flush_control (
    .core_clk      (core_clk),
    .reset_n       (reset_n),
    .sb_flush      (sb_flush),
    .config_flush  (config_flush),
    .configured    (configured),
    .enable        (enable),
    .skid_empty    (skid_empty),
    .queue_space   (queue_space),
    .insert_marker (insert_marker),
    .admit         (admit),
    .flush_pending (flush_pending),
    .flush_request (flush_request)
  );

  // Slices with their ingress queues, launch FIFOs and timeout taps
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    rco_ingress_order u_order (
      .core_clk      (core_clk),
      .reset_n       (reset_n),
      .request       (request[s]),
      .insert_marker (insert_marker),
      .pop           (queue_pop[s]),
      .grant         (grant[s]),
      .rank          (rank[s]),
      .has_space     (queue_space[s])
    );

    rco_ingress_queue u_queue (
      .core_clk        (core_clk),
      .reset_n         (segment_reset_n[s]),
      .incoming        (queue_incoming[s]),
      .incoming_rank   (transfer_rank),
      .incoming_record (transfer_record),
      .insert_marker   (insert_marker),
      .pop             (queue_pop[s]),
      .drained         (queue_drained[s]),
      .in_valid        (in_valid[s]),
      .in_flush        (in_flush[s]),
      .in_data         (in_data[s]),
      .in_credit       (in_credit[s])
    );

    rco_timeout_tap u_timeout_tap (
      .core_clk    (core_clk),
      .reset_n     (segment_reset_n[s]),
      .scan_en     (scan_en),
      .load        (timeout_load),
      .timeout     (timeout),
      .cfg_timeout (cfg_timeout[s])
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

  // Scan chains. Top chain 2s runs through chains 0 and 1 of slice s, and
  // chain 2s+1 through its chains 2 and 3, for slices 0 to 6. Chain 14 runs
  // through all four chains of slice 7. Chain 15 holds the hclk flops alone,
  // which layout stitches, because a chain never mixes clock domains.
  for (genvar s = 0; s < SLICES - 1; s++) begin : g_scan
    assign slice_scan_in[s][0] = scan_in[2*s];
    assign slice_scan_in[s][1] = slice_scan_out[s][0];
    assign slice_scan_in[s][2] = scan_in[2*s+1];
    assign slice_scan_in[s][3] = slice_scan_out[s][2];
    assign scan_out[2*s] = slice_scan_out[s][1];
    assign scan_out[2*s+1] = slice_scan_out[s][3];
  end

  assign slice_scan_in[SLICES-1][0] = scan_in[14];
  assign slice_scan_in[SLICES-1][1] = slice_scan_out[SLICES-1][0];
  assign slice_scan_in[SLICES-1][2] = slice_scan_out[SLICES-1][1];
  assign slice_scan_in[SLICES-1][3] = slice_scan_out[SLICES-1][2];
  assign scan_out[14] = slice_scan_out[SLICES-1][3];
  assign scan_out[15] = 1'b0;

  rco_slice u_slice0 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_reset_n[0]),
    .in_valid         (in_valid[0]),
    .in_flush         (in_flush[0]),
    .in_data          (in_data[0]),
    .in_credit        (in_credit[0]),
    .out_valid        (out_valid[0]),
    .out_data         (out_data[0]),
    .out_last         (out_last[0]),
    .out_credit       (out_credit[0]),
    .cfg_timeout      (cfg_timeout[0]),
    .sts_batch_closed (sts_batch_closed[0]),
    .sts_empty        (sts_empty[0]),
    .scan_en          (scan_en),
    .scan_in          (slice_scan_in[0]),
    .scan_out         (slice_scan_out[0])
  );

  rco_slice u_slice1 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_reset_n[1]),
    .in_valid         (in_valid[1]),
    .in_flush         (in_flush[1]),
    .in_data          (in_data[1]),
    .in_credit        (in_credit[1]),
    .out_valid        (out_valid[1]),
    .out_data         (out_data[1]),
    .out_last         (out_last[1]),
    .out_credit       (out_credit[1]),
    .cfg_timeout      (cfg_timeout[1]),
    .sts_batch_closed (sts_batch_closed[1]),
    .sts_empty        (sts_empty[1]),
    .scan_en          (scan_en),
    .scan_in          (slice_scan_in[1]),
    .scan_out         (slice_scan_out[1])
  );

  rco_slice u_slice2 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_reset_n[2]),
    .in_valid         (in_valid[2]),
    .in_flush         (in_flush[2]),
    .in_data          (in_data[2]),
    .in_credit        (in_credit[2]),
    .out_valid        (out_valid[2]),
    .out_data         (out_data[2]),
    .out_last         (out_last[2]),
    .out_credit       (out_credit[2]),
    .cfg_timeout      (cfg_timeout[2]),
    .sts_batch_closed (sts_batch_closed[2]),
    .sts_empty        (sts_empty[2]),
    .scan_en          (scan_en),
    .scan_in          (slice_scan_in[2]),
    .scan_out         (slice_scan_out[2])
  );

  rco_slice u_slice3 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_reset_n[3]),
    .in_valid         (in_valid[3]),
    .in_flush         (in_flush[3]),
    .in_data          (in_data[3]),
    .in_credit        (in_credit[3]),
    .out_valid        (out_valid[3]),
    .out_data         (out_data[3]),
    .out_last         (out_last[3]),
    .out_credit       (out_credit[3]),
    .cfg_timeout      (cfg_timeout[3]),
    .sts_batch_closed (sts_batch_closed[3]),
    .sts_empty        (sts_empty[3]),
    .scan_en          (scan_en),
    .scan_in          (slice_scan_in[3]),
    .scan_out         (slice_scan_out[3])
  );

  rco_slice u_slice4 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_reset_n[4]),
    .in_valid         (in_valid[4]),
    .in_flush         (in_flush[4]),
    .in_data          (in_data[4]),
    .in_credit        (in_credit[4]),
    .out_valid        (out_valid[4]),
    .out_data         (out_data[4]),
    .out_last         (out_last[4]),
    .out_credit       (out_credit[4]),
    .cfg_timeout      (cfg_timeout[4]),
    .sts_batch_closed (sts_batch_closed[4]),
    .sts_empty        (sts_empty[4]),
    .scan_en          (scan_en),
    .scan_in          (slice_scan_in[4]),
    .scan_out         (slice_scan_out[4])
  );

  rco_slice u_slice5 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_reset_n[5]),
    .in_valid         (in_valid[5]),
    .in_flush         (in_flush[5]),
    .in_data          (in_data[5]),
    .in_credit        (in_credit[5]),
    .out_valid        (out_valid[5]),
    .out_data         (out_data[5]),
    .out_last         (out_last[5]),
    .out_credit       (out_credit[5]),
    .cfg_timeout      (cfg_timeout[5]),
    .sts_batch_closed (sts_batch_closed[5]),
    .sts_empty        (sts_empty[5]),
    .scan_en          (scan_en),
    .scan_in          (slice_scan_in[5]),
    .scan_out         (slice_scan_out[5])
  );

  rco_slice u_slice6 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_reset_n[6]),
    .in_valid         (in_valid[6]),
    .in_flush         (in_flush[6]),
    .in_data          (in_data[6]),
    .in_credit        (in_credit[6]),
    .out_valid        (out_valid[6]),
    .out_data         (out_data[6]),
    .out_last         (out_last[6]),
    .out_credit       (out_credit[6]),
    .cfg_timeout      (cfg_timeout[6]),
    .sts_batch_closed (sts_batch_closed[6]),
    .sts_empty        (sts_empty[6]),
    .scan_en          (scan_en),
    .scan_in          (slice_scan_in[6]),
    .scan_out         (slice_scan_out[6])
  );

  rco_slice u_slice7 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_reset_n[7]),
    .in_valid         (in_valid[7]),
    .in_flush         (in_flush[7]),
    .in_data          (in_data[7]),
    .in_credit        (in_credit[7]),
    .out_valid        (out_valid[7]),
    .out_data         (out_data[7]),
    .out_last         (out_last[7]),
    .out_credit       (out_credit[7]),
    .cfg_timeout      (cfg_timeout[7]),
    .sts_batch_closed (sts_batch_closed[7]),
    .sts_empty        (sts_empty[7]),
    .scan_en          (scan_en),
    .scan_in          (slice_scan_in[7]),
    .scan_out         (slice_scan_out[7])
  );

  // Launch
  rco_launch_arbiter u_launch_arbiter (
    .core_clk   (core_clk),
    .reset_n    (reset_n),
    .incoming   (incoming),
    .not_empty  (not_empty),
    .has_second (has_second),
    .head_last  (head_last),
    .space      (space),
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
      .lch_data    (lch_data[64*p +: 64]),
      .lch_last    (lch_last[p]),
      .lch_ready   (lch_ready[p]),
      .drained     (port_drained[p])
    );
  end

  // Control, status and the clock-domain crossings
  rco_ahb_slave u_ahb_slave (
    .hclk                 (hclk),
    .ahb_hresetn          (ahb_hresetn),
    .scan_en              (scan_en),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .ahb_hrdata           (ahb_hrdata),
    .config_request       (config_request),
    .config_acknowledge   (config_acknowledge),
    .hold_enable          (hold_enable),
    .hold_timeout         (hold_timeout),
    .hold_flush           (hold_flush),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot             (snapshot),
    .core_configured      (configured),
    .core_idle            (sb_idle)
  );

  rco_config_receive u_config_receive (
    .core_clk           (core_clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .ahb_hresetn        (ahb_hresetn),
    .config_request     (config_request),
    .hold_enable        (hold_enable),
    .hold_timeout       (hold_timeout),
    .hold_flush         (hold_flush),
    .config_acknowledge (config_acknowledge),
    .configured         (configured),
    .enable             (enable),
    .timeout            (timeout),
    .timeout_load       (timeout_load),
    .config_flush       (config_flush)
  );

  rco_counters u_counters (
    .core_clk             (core_clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .accept               (accept),
    .drop                 (drop),
    .sts_batch_closed     (sts_batch_closed),
    .launch               (lch_valid & lch_ready),
    .launch_last          (lch_valid & lch_ready & lch_last),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot             (snapshot)
  );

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

endmodule
