diff -ru a/tb/rco_tb.sv b/tb/rco_tb.sv
--- a/tb/rco_tb.sv
+++ b/tb/rco_tb.sv
@@ -40,6 +40,7 @@
   localparam bit [7:0] ADDR_LAUNCH_MASK = 8'h24;
   localparam bit [31:0] TIMEOUT_RESET = 32'h800;
   localparam bit [31:0] LAUNCH_MASK_RESET = 32'hF;
+  localparam bit [3:0] REVISION = 4'd1;
 
   // Throughput window
   localparam int WINDOW_CYCLES = 4096;
@@ -156,5 +157,6 @@
   `include "rco_tb_latency.svh"
   `include "rco_tb_launch.svh"
   `include "rco_tb_mask.svh"
+  `include "rco_tb_busy.svh"
 
 endmodule
diff -ru a/tb/rco_tb_busy.svh b/tb/rco_tb_busy.svh
--- a/tb/rco_tb_busy.svh
+++ b/tb/rco_tb_busy.svh
@@ -0,0 +1,396 @@
+// STATUS.LAUNCH_BUSY: the port states seen at the pins, the latency window of
+// a read, and the busy runs
+
+  // A port's state after a core_clk edge reaches every STATUS read whose
+  // address phase ends at least BUSY_LATENCY_MAX after that edge, and no read
+  // that ends before BUSY_LATENCY_MIN after it.
+  function automatic real busy_latency_min();
+    return core_period_ns + 2.0 * HCLK_PERIOD_NS;
+  endfunction
+
+  function automatic real busy_latency_max();
+    return 2.0 * core_period_ns + 4.0 * HCLK_PERIOD_NS;
+  endfunction
+
+  // Port states by edge
+  //
+  // A port is busy after an edge when lch_valid is 1 or its wave is open at
+  // the pins (some record of it launched, not yet the last). A grant comes
+  // up to BUSY_LEAD edges before its first record shows, so the idle edges
+  // just before a busy one may read either way, as may the edges of a core
+  // reset and the first few after it.
+  localparam int BUSY_HISTORY = 64;
+  localparam int BUSY_LEAD = 3;
+  localparam int BUSY_RESET_SETTLE = 4;
+  localparam real BUSY_TOLERANCE_NS = 0.001;
+
+  typedef enum bit [1:0] {PORT_IDLE, PORT_BUSY, PORT_EITHER} port_state_t;
+
+  real         busy_edge_time[BUSY_HISTORY] = '{default: 0.0};
+  port_state_t busy_state[PORTS][BUSY_HISTORY] = '{default: '{default: PORT_EITHER}};
+  longint      busy_entries = 0;
+  real         busy_previous_edge = 0.0;
+  bit          busy_wave_open[PORTS] = '{default: 0};
+  real         busy_last_transfer[PORTS] = '{default: 0.0};
+  longint      busy_seen[PORTS][2] = '{default: '{default: 0}};
+  longint      busy_judged = 0;
+
+  always @(core_tick) begin
+    int slot;
+    int back_slot;
+    port_state_t state;
+
+    slot = int'((cycle - 1) % BUSY_HISTORY);
+    busy_edge_time[slot] = busy_previous_edge;
+    for (int p = 0; p < PORTS; p++) begin
+      if (!checks_on || core_reset_edges != 0 || core_release_edges <= BUSY_RESET_SETTLE)
+        state = PORT_EITHER;
+      else if (last_lch_valid[p] === 1'b1 || busy_wave_open[p])
+        state = PORT_BUSY;
+      else
+        state = PORT_IDLE;
+      if (state == PORT_BUSY) begin
+        for (int back = 1; back <= BUSY_LEAD; back++) begin
+          back_slot = (slot + BUSY_HISTORY - back) % BUSY_HISTORY;
+          if (busy_state[p][back_slot] == PORT_IDLE)
+            busy_state[p][back_slot] = PORT_EITHER;
+        end
+      end
+      busy_state[p][slot] = state;
+      busy_wave_open[p] = (sb.port_wave[p].size() != 0);
+      if (last_lch_valid[p] === 1'b1 && last_lch_ready[p] === 1'b1 && last_lch_last[p] === 1'b1)
+        busy_last_transfer[p] = $realtime;
+    end
+    busy_previous_edge = $realtime;
+    busy_entries++;
+  end
+
+  // A STATUS read that draws no random number, so that runs with figures
+  // keep their traffic. It starts at a drive point and returns the time of
+  // the hclk edge that ends its address phase, at which the read data
+  // register loads.
+  task automatic busy_read(output bit [31:0] data, output real sampled_at);
+    logic ready;
+
+    ahb_address(1'b0, {24'h0, ADDR_STATUS}, 3'd2);
+    do begin
+      @(posedge hclk);
+      ready = ahb_hready;
+      sampled_at = $realtime;
+      #(AHB_DRIVE_DELAY);
+    end while (ready !== 1'b1);
+    ahb_hsel = 1'b0;
+    ahb_htrans = 2'b00;
+    @(posedge hclk);
+    data = ahb_hrdata;
+    ready = ahb_hreadyout;
+    #(AHB_DRIVE_DELAY);
+    if (ready !== 1'b1)
+      check.fail("STATUS read took a wait state");
+  endtask
+
+  // Each bit must match the port's state after some edge in the read's
+  // latency window.
+  function automatic void busy_check(bit [31:0] data, real sampled_at, string where);
+    real earliest;
+    real latest;
+    int entries;
+    bit judged;
+    bit matched;
+    bit busy;
+
+    if (data[31:8] !== 24'h0 || data[3:2] !== 2'b00)
+      check.fail($sformatf("%s: STATUS reads %h, with bits set outside IDLE, CORE_RESET and LAUNCH_BUSY", where, data));
+    earliest = sampled_at - busy_latency_max() - BUSY_TOLERANCE_NS;
+    latest = sampled_at - busy_latency_min() + BUSY_TOLERANCE_NS;
+    entries = (busy_entries < BUSY_HISTORY) ? int'(busy_entries) : BUSY_HISTORY;
+    for (int p = 0; p < PORTS; p++) begin
+      busy = data[4 + p];
+      busy_seen[p][busy]++;
+      judged = 1'b0;
+      matched = 1'b0;
+      for (int i = 0; i < entries; i++) begin
+        if (busy_edge_time[i] < earliest || busy_edge_time[i] > latest)
+          continue;
+        judged = 1'b1;
+        if (busy_state[p][i] == PORT_EITHER || busy_state[p][i] == (busy ? PORT_BUSY : PORT_IDLE))
+          matched = 1'b1;
+      end
+      if (judged)
+        busy_judged++;
+      if (judged && !matched)
+        check.fail($sformatf("%s: LAUNCH_BUSY[%0d] reads %b at %0.3f ns, but the port was %s after every edge from %0.3f to %0.3f ns",
+                             where, p, busy, sampled_at, busy ? "idle" : "busy", earliest, latest));
+    end
+  endfunction
+
+  task automatic busy_status(output bit [31:0] data, output real sampled_at, input string where);
+    busy_read(data, sampled_at);
+    busy_check(data, sampled_at, where);
+  endtask
+
+  // Reads STATUS back to back for the given core_clk edges and fails on a
+  // read whose LAUNCH_BUSY field is not the expected one.
+  task automatic busy_expect_for(int edges, bit [PORTS-1:0] expected, string where);
+    bit [31:0] data;
+    real sampled_at;
+    longint end_cycle;
+
+    end_cycle = cycle + edges;
+    hclk_sync();
+    while (cycle < end_cycle) begin
+      busy_status(data, sampled_at, where);
+      if (data[7:4] !== expected)
+        check.fail($sformatf("%s: LAUNCH_BUSY reads %b at %0.3f ns, expected %b", where, data[7:4], sampled_at, expected));
+    end
+  endtask
+
+  // Polls STATUS end_cycle the wave on port k has ended and the latency bound
+  // has passed, and checks the fall of LAUNCH_BUSY[k]: 1 in every read that
+  // ends before BUSY_LATENCY_MIN after the last transfer, 0 from
+  // BUSY_LATENCY_MAX on, and never 1 again after a 0. Then it reads on for
+  // quiet edges, in which the bit must stay 0.
+  task automatic busy_fall(int k, longint waves_before, int limit, int quiet, string where);
+    bit [31:0] data;
+    real sampled_at;
+    real read_at[$];
+    bit read_busy[$];
+    real last;
+    longint end_cycle;
+    bit fallen;
+    bit seen_busy;
+    bit seen_idle;
+
+    hclk_sync();
+    end_cycle = cycle + limit;
+    while (cycle < end_cycle && (waves_per_port[k] == waves_before || $realtime < busy_last_transfer[k] + busy_latency_max() + 20.0)) begin
+      busy_status(data, sampled_at, where);
+      read_at.push_back(sampled_at);
+      read_busy.push_back(data[4 + k]);
+    end
+    if (waves_per_port[k] == waves_before) begin
+      check.fail($sformatf("%s: the wave on port %0d did not end within %0d edges", where, k, limit));
+      return;
+    end
+    last = busy_last_transfer[k];
+    fallen = 1'b0;
+    seen_busy = 1'b0;
+    seen_idle = 1'b0;
+    foreach (read_at[i]) begin
+      if (read_at[i] < last + busy_latency_min() - BUSY_TOLERANCE_NS) begin
+        seen_busy = 1'b1;
+        if (!read_busy[i])
+          check.fail($sformatf("%s: LAUNCH_BUSY[%0d] reads 0 at %0.3f ns, before the wave's last transfer at %0.3f ns could show",
+                               where, k, read_at[i], last));
+      end
+      if (read_at[i] >= last + busy_latency_max() - BUSY_TOLERANCE_NS) begin
+        seen_idle = 1'b1;
+        if (read_busy[i])
+          check.fail($sformatf("%s: LAUNCH_BUSY[%0d] still reads 1 at %0.3f ns, %0.3f ns after the wave's last transfer",
+                               where, k, read_at[i], read_at[i] - last));
+      end
+      if (fallen && read_busy[i])
+        check.fail($sformatf("%s: LAUNCH_BUSY[%0d] reads 1 again at %0.3f ns", where, k, read_at[i]));
+      if (!read_busy[i])
+        fallen = 1'b1;
+    end
+    if (!seen_busy || !seen_idle)
+      check.fail($sformatf("%s: the reads of port %0d did not cover its fall (%0d reads)", where, k, read_at.size()));
+    end_cycle = cycle + quiet;
+    while (cycle < end_cycle) begin
+      busy_status(data, sampled_at, where);
+      if (data[4 + k])
+        check.fail($sformatf("%s: LAUNCH_BUSY[%0d] reads 1 at %0.3f ns, after its fall", where, k, sampled_at));
+    end
+  endtask
+
+  // busy_spread: spread traffic at changing rates and lch_ready, with
+  // STATUS read at random hclk edges and each read checked against the
+  // ports' states within the latency window. Batches close by timeout so
+  // that ports go idle between waves.
+  localparam int BUSY_SPREAD_PHASES = 8;
+  localparam int BUSY_SPREAD_READS = 150;
+  localparam int BUSY_SEEN_MIN = 20;
+
+  task automatic busy_spread();
+    bit [31:0] data;
+    real sampled_at;
+    longint judged_before;
+
+    configure(1'b1, 64);
+    sb.set_predict(1'b0);
+    batches_exact = 1'b0;
+    foreach (busy_seen[p])
+      busy_seen[p] = '{0, 0};
+    judged_before = busy_judged;
+    for (int phase = 0; phase < BUSY_SPREAD_PHASES; phase++) begin
+      foreach (source_pct[p]) begin
+        slot_mode[p] = SLOTS_UNIFORM;
+        source_pct[p] = (phase % 4 == 3) ? 100 : $urandom_range(2, 30);
+        ready_pct[p] = (phase % 2 == 0) ? 100 : $urandom_range(20, 100);
+      end
+      sources_on();
+      ticks(200);
+      hclk_sync();
+      repeat (BUSY_SPREAD_READS) begin
+        repeat ($urandom_range(6))
+          hclk_sync();
+        busy_status(data, sampled_at, $sformatf("busy spread, phase %0d", phase));
+      end
+    end
+    foreach (ready_pct[p])
+      ready_pct[p] = 100;
+    drain(8000, "busy spread drain");
+    for (int p = 0; p < PORTS; p++) begin
+      $display("busy spread: LAUNCH_BUSY[%0d] read 0 %0d times and 1 %0d times", p, busy_seen[p][0], busy_seen[p][1]);
+      if (busy_seen[p][0] < BUSY_SEEN_MIN || busy_seen[p][1] < BUSY_SEEN_MIN)
+        check.fail($sformatf("busy spread: LAUNCH_BUSY[%0d] read 0 %0d times and 1 %0d times, fewer than %0d",
+                             p, busy_seen[p][0], busy_seen[p][1], BUSY_SEEN_MIN));
+    end
+    $display("busy spread: %0d port reads judged against the window", busy_judged - judged_before);
+    configure(1'b1, 0);
+  endtask
+
+  // busy_mask: port k alone enabled carries a long wave at lch_ready 10%
+  // and is masked once the wave shows. LAUNCH_BUSY[k] stays 1 end_cycle the
+  // wave's last transfer, falls within the bound and stays 0 while the
+  // other ports carry the traffic that follows.
+  task automatic busy_mask();
+    longint waves_before;
+    int slice;
+
+    configure(1'b1, 0);
+    sb.set_predict(1'b1);
+    for (int k = 0; k < PORTS; k++) begin
+      slice = (2 * k + 3) % SLICES;
+      set_mask(4'(1 << k));
+      waves_before = waves_per_port[k];
+      ready_pct[k] = 10;
+      for (int i = 0; i < WAVE_MAX; i++)
+        slot_queue[k].push_back({7'd0, 3'(slice)});
+      wait_sources_quiet(400, "busy mask");
+      flush_pulse();
+      while (lch_valid[k] !== 1'b1 && cycle - last_flush_cycle < 200)
+        ticks(1);
+      write_mask(4'hF & ~4'(1 << k));
+      ticks(CONFIG_DELAY_MAX);
+      queue_slots((k + 1) % PORTS, (slice + 1) % SLICES, 40, 4);
+      queue_slots((k + 2) % PORTS, (slice + 2) % SLICES, 40, 4);
+      fork
+        busy_fall(k, waves_before, 2000, 200, $sformatf("busy mask, port %0d", k));
+        begin
+          wait_sources_quiet(400, "busy mask");
+          flush_pulse();
+        end
+      join
+      if (waves_per_port[k] - waves_before != 1)
+        check.fail($sformatf("busy mask: port %0d carried %0d waves", k, waves_per_port[k] - waves_before));
+      ready_pct[k] = 100;
+      drain(2000, "busy mask drain");
+    end
+    set_mask(4'hF);
+  endtask
+
+  // lch_ready[k] at 1 for one edge, which launches one record
+  task automatic busy_single_transfer(int k, string where);
+    longint launches_before;
+
+    ticks(1);
+    launches_before = launches_per_port[k];
+    ready_pct[k] = 100;
+    ticks(1);
+    ready_pct[k] = 0;
+    ticks(2);
+    if (launches_per_port[k] - launches_before != 1)
+      check.fail($sformatf("%s: port %0d launched %0d records for one edge of lch_ready",
+                           where, k, launches_per_port[k] - launches_before));
+  endtask
+
+  // busy_held: port k alone enabled, lch_ready[k] at 0, takes a wave of two
+  // or three records, whose last records wait in its output stage with the
+  // arbiter no longer owning the wave. The port is masked and must read
+  // busy while any record waits, through each single transfer, end_cycle the
+  // last one.
+  task automatic busy_held();
+    longint waves_before;
+    int slice;
+    int count;
+
+    configure(1'b1, 0);
+    sb.set_predict(1'b1);
+    for (int k = 0; k < PORTS; k++) begin
+      slice = (3 * k + 1) % SLICES;
+      count = 2 + (k % 2);
+      set_mask(4'(1 << k));
+      waves_before = waves_per_port[k];
+      ready_pct[k] = 0;
+      queue_slots(k, slice, count, 1);
+      wait_sources_quiet(400, "busy held");
+      flush_pulse();
+      while (lch_valid[k] !== 1'b1 && cycle - last_flush_cycle < 200)
+        ticks(1);
+      ticks(20);
+      write_mask(4'hF & ~4'(1 << k));
+      ticks(CONFIG_DELAY_MAX);
+      busy_expect_for(100, 4'(1 << k), $sformatf("busy held, port %0d masked with %0d records waiting", k, count));
+
+      // One transfer at a time. The reads of the last one start before it.
+      for (int r = 0; r < count - 1; r++) begin
+        busy_single_transfer(k, "busy held");
+        busy_expect_for(2 * CONFIG_DELAY_MAX, 4'(1 << k),
+                        $sformatf("busy held, port %0d after %0d of %0d transfers", k, r + 1, count));
+      end
+      fork
+        busy_fall(k, waves_before, 400, 100, $sformatf("busy held, port %0d after its last transfer", k));
+        begin
+          ticks(8);
+          busy_single_transfer(k, "busy held");
+        end
+      join
+      ready_pct[k] = 100;
+      if (sb.outstanding_count() != 0)
+        check.fail($sformatf("busy held: %0d records still out after port %0d's wave", sb.outstanding_count(), k));
+    end
+    set_mask(4'hF);
+    drain(2000, "busy held drain");
+  endtask
+
+  // The stall run: once the block has stopped behind lch_ready[0] at 0,
+  // port 0 alone reads busy.
+  localparam int BUSY_STOPPED_EDGES = 100;
+
+  task automatic busy_stalled(string where);
+    longint launched_then;
+    longint still;
+    int waited;
+
+    waited = 0;
+    still = 0;
+    while (still < BUSY_STOPPED_EDGES && waited < 4000) begin
+      launched_then = launches_per_port[1] + launches_per_port[2] + launches_per_port[3];
+      ticks(1);
+      waited++;
+      if (launches_per_port[1] + launches_per_port[2] + launches_per_port[3] == launched_then)
+        still++;
+      else
+        still = 0;
+    end
+    if (still < BUSY_STOPPED_EDGES)
+      check.fail($sformatf("%s: ports 1 to 3 still launch %0d edges into the stall", where, waited));
+    busy_expect_for(200, 4'b0001, where);
+  endtask
+
+  task automatic test_busy_spread();
+    start_up(1'b0);
+    busy_spread();
+  endtask
+
+  task automatic test_busy_mask();
+    start_up(1'b0);
+    busy_mask();
+  endtask
+
+  task automatic test_busy_held();
+    start_up(1'b0);
+    busy_held();
+  endtask
diff -ru a/tb/rco_tb_launch.svh b/tb/rco_tb_launch.svh
--- a/tb/rco_tb_launch.svh
+++ b/tb/rco_tb_launch.svh
@@ -87,6 +87,7 @@
     $display("launch stall: lch_valid %b, records out per slice %p", lch_valid, sb.outstanding_per_slice);
     $display("FIGURE stalled_port_launched_x1000 %0d", launched[0] * 1000 / STALL_WINDOW);
     $display("FIGURE stalled_port_settled_x1000 %0d", launched[1] * 1000 / STALL_WINDOW);
+    busy_stalled("launch stall, block stopped");
 
     // Masking the stalled port takes no wave off it, so its slice stays
     // blocked and the block with it.
@@ -98,6 +99,7 @@
     for (int p = 1; p < PORTS; p++)
       masked += launches_per_port[p] - start[p];
     $display("FIGURE stalled_port_masked_x1000 %0d", masked * 1000 / STALL_WINDOW);
+    busy_stalled("launch stall, port 0 masked");
     write_mask(4'hF);
     ready_pct[0] = 100;
     drain(8000, "launch stall drain");
diff -ru a/tb/rco_tb_resets.svh b/tb/rco_tb_resets.svh
--- a/tb/rco_tb_resets.svh
+++ b/tb/rco_tb_resets.svh
@@ -17,7 +17,7 @@
     if (waits > COUNTER_WAIT_RESET_MAX || data !== 32'h0)
       check.fail($sformatf("counter read during core reset: %h after %0d wait states", data, waits));
     ahb_read(ADDR_STATUS, data);
-    if (data[1] !== 1'b1)
+    if (data[1] !== 1'b1 || data[7:4] !== 4'h0)
       check.fail($sformatf("STATUS during core reset reads %h", data));
     ticks(length);
     #0.05 core_rst_n = 1'b1;
diff -ru a/tb/rco_tb_tests.svh b/tb/rco_tb_tests.svh
--- a/tb/rco_tb_tests.svh
+++ b/tb/rco_tb_tests.svh
@@ -716,7 +716,10 @@
     // Reset values
     ahb_expect(ADDR_CTRL, 32'h1, "reset value");
     ahb_expect(ADDR_TIMEOUT, TIMEOUT_RESET, "reset value");
-    ahb_expect(ADDR_PARAMS, 32'(BUCKETS) | 32'((SLICES - 1) << 8), "PARAMS");
+    ahb_read(ADDR_PARAMS, data);
+    if (data[15:12] !== REVISION)
+      check.fail($sformatf("PARAMS.REVISION reads %0d, expected %0d", data[15:12], REVISION));
+    ahb_expect(ADDR_PARAMS, 32'(BUCKETS) | 32'((SLICES - 1) << 8) | (32'(REVISION) << 12), "PARAMS");
     ahb_expect(ADDR_STATUS, 32'h1, "STATUS when idle");
     ahb_expect(ADDR_LAUNCH_MASK, LAUNCH_MASK_RESET, "reset value");
     for (bit [7:0] a = ADDR_ACCEPTED; a <= ADDR_LAUNCHED; a += 4)
@@ -775,7 +778,7 @@
       ahb_write(8'(a), 32'hFFFF_FFFF);
     ahb_expect(ADDR_CTRL, 32'h1, "after writes elsewhere");
     ahb_expect(ADDR_TIMEOUT, 32'h0000_0321, "after writes elsewhere");
-    ahb_expect(ADDR_PARAMS, 32'(BUCKETS) | 32'((SLICES - 1) << 8), "PARAMS after a write");
+    ahb_expect(ADDR_PARAMS, 32'(BUCKETS) | 32'((SLICES - 1) << 8) | (32'(REVISION) << 12), "PARAMS after a write");
     ahb_expect(ADDR_LAUNCH_MASK, 32'hF, "LAUNCH_MASK after a write of ones");
     for (bit [7:0] a = ADDR_ACCEPTED; a <= ADDR_LAUNCHED; a += 4)
       ahb_expect(a, 32'h0, "counter after a write");
@@ -934,6 +937,9 @@
       "masked_flush":  test_masked_flush();
       "mask_change":   test_mask_change();
       "mask_last":     test_mask_last();
+      "busy_spread":   test_busy_spread();
+      "busy_mask":     test_busy_mask();
+      "busy_held":     test_busy_held();
       default:         check.fail($sformatf("no run named %s", test_name));
     endcase
 
@@ -954,6 +960,9 @@
       "masked_flush": masked_flush();
       "mask_change":  mask_change();
       "mask_last":    mask_at_last_record();
+      "busy_spread":  busy_spread();
+      "busy_mask":    busy_mask();
+      "busy_held":    busy_held();
       default:        check.fail($sformatf("no run named %s to follow %s", then_name, test_name));
     endcase
     ticks(4);
