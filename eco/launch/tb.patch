diff -ru a/tb/rco_scoreboard.sv b/tb/rco_scoreboard.sv
--- a/tb/rco_scoreboard.sv
+++ b/tb/rco_scoreboard.sv
@@ -43,6 +43,13 @@
     longint wave_size_sum = 0;
     int wave_size_max = 0;
 
+    // Launch mask in the core: the edge from which a port is surely
+    // disabled (NEVER while it may be enabled), and the edge from which it
+    // is surely enabled
+    localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
+    longint disabled_since[PORTS] = '{default: NEVER};
+    longint enabled_since[PORTS] = '{default: 0};
+
     function new(rco_checker check);
       this.check = check;
       model = new();
@@ -150,6 +157,42 @@
       port_wave[port].delete();
     endfunction
 
+    // A mask written at edge t reaches the core within latency edges, and
+    // until then either value may hold.
+    function void set_mask(bit [PORTS-1:0] old_mask, bit [PORTS-1:0] new_mask, longint cycle, int latency);
+      for (int p = 0; p < PORTS; p++) begin
+        if (old_mask[p] && !new_mask[p])
+          disabled_since[p] = cycle + latency;
+        if (new_mask[p])
+          disabled_since[p] = NEVER;
+        if (!old_mask[p] && new_mask[p])
+          enabled_since[p] = cycle + latency;
+      end
+    endfunction
+
+    // The core takes the word again only after its reset ends, so a value
+    // not yet in effect waits for the release.
+    function void hold_mask_change(longint cycle, int latency);
+      for (int p = 0; p < PORTS; p++) begin
+        if (disabled_since[p] != NEVER && disabled_since[p] > cycle && disabled_since[p] < cycle + latency)
+          disabled_since[p] = cycle + latency;
+        if (enabled_since[p] > cycle && enabled_since[p] < cycle + latency)
+          enabled_since[p] = cycle + latency;
+      end
+    endfunction
+
+    function bit surely_enabled(int port, longint cycle);
+      return disabled_since[port] == NEVER && cycle >= enabled_since[port];
+    endfunction
+
+    // A port is given a new wave only while its mask bit is 1. The grant
+    // came no earlier than edge granted_from.
+    function void wave_start(int port, bit [63:0] word, longint granted_from, longint cycle);
+      if (granted_from > disabled_since[port])
+        check.fail($sformatf("launch port %0d: wave of slot %0d offered at cycle %0d, granted at cycle %0d or later, but the port is masked from cycle %0d",
+                             port, word[63:54], cycle, granted_from, disabled_since[port]));
+    endfunction
+
     // Records not yet launched are lost once the core reset takes effect,
     // and a wave cut by it is forgotten.
     function void core_reset();
diff -ru a/tb/rco_tb.sv b/tb/rco_tb.sv
--- a/tb/rco_tb.sv
+++ b/tb/rco_tb.sv
@@ -9,6 +9,7 @@
 
   // Run settings
   string test_name = "workload";
+  string then_name = "";
   int seed = 1;
   real core_period_ns = 0.909;
   localparam real HCLK_PERIOD_NS = 2.5;
@@ -36,7 +37,9 @@
   localparam bit [7:0] ADDR_BATCHES = 8'h18;
   localparam bit [7:0] ADDR_WAVES = 8'h1C;
   localparam bit [7:0] ADDR_LAUNCHED = 8'h20;
+  localparam bit [7:0] ADDR_LAUNCH_MASK = 8'h24;
   localparam bit [31:0] TIMEOUT_RESET = 32'h800;
+  localparam bit [31:0] LAUNCH_MASK_RESET = 32'hF;
 
   // Throughput window
   localparam int WINDOW_CYCLES = 4096;
@@ -152,5 +155,6 @@
   `include "rco_tb_slices.svh"
   `include "rco_tb_latency.svh"
   `include "rco_tb_launch.svh"
+  `include "rco_tb_mask.svh"
 
 endmodule
diff -ru a/tb/rco_tb_core.svh b/tb/rco_tb_core.svh
--- a/tb/rco_tb_core.svh
+++ b/tb/rco_tb_core.svh
@@ -33,6 +33,7 @@
 
   // Sink knobs
   int         ready_pct[PORTS] = '{100, 100, 100, 100};
+  int         ready_after_reset[PORTS] = '{100, 100, 100, 100};
 
   // Flush knobs
   int         flush_requests = 0;
@@ -223,6 +224,8 @@
       if (core_release_edges < 1000)
         core_release_edges++;
     end
+    if (core_reset_edges != 0 || core_release_edges <= 1)
+      sb.hold_mask_change(cycle, READY_AFTER_RESET_MAX);
 
     // Outputs after reset
     if (checks_on) begin
@@ -278,6 +281,8 @@
       end
     end
 
+    mask_monitor();
+
     // Launches
     foreach (launched_slice_now[s])
       launched_slice_now[s] = 1'b0;
@@ -302,7 +307,7 @@
     end
     any_idle = 1'b0;
     for (int p = 0; p < PORTS; p++)
-      if (idle_run[p] >= IDLE_RUN)
+      if (idle_run[p] >= IDLE_RUN && sb.surely_enabled(p, cycle))
         any_idle = 1'b1;
     foreach (unheld_run[s])
       unheld_run[s] = held[s] ? 0 : unheld_run[s] + 1;
diff -ru a/tb/rco_tb_launch.svh b/tb/rco_tb_launch.svh
--- a/tb/rco_tb_launch.svh
+++ b/tb/rco_tb_launch.svh
@@ -62,6 +62,7 @@
   task automatic launch_stall();
     longint start[PORTS];
     longint launched[2];
+    longint masked;
 
     configure(1'b1, 0);
     sb.set_predict(1'b0);
@@ -86,6 +87,18 @@
     $display("launch stall: lch_valid %b, records out per slice %p", lch_valid, sb.outstanding_per_slice);
     $display("FIGURE stalled_port_launched_x1000 %0d", launched[0] * 1000 / STALL_WINDOW);
     $display("FIGURE stalled_port_settled_x1000 %0d", launched[1] * 1000 / STALL_WINDOW);
+
+    // Masking the stalled port takes no wave off it, so its slice stays
+    // blocked and the block with it.
+    write_mask(4'hE);
+    foreach (start[p])
+      start[p] = launches_per_port[p];
+    ticks(STALL_WINDOW);
+    masked = 0;
+    for (int p = 1; p < PORTS; p++)
+      masked += launches_per_port[p] - start[p];
+    $display("FIGURE stalled_port_masked_x1000 %0d", masked * 1000 / STALL_WINDOW);
+    write_mask(4'hF);
     ready_pct[0] = 100;
     drain(8000, "launch stall drain");
   endtask
diff -ru a/tb/rco_tb_mask.svh b/tb/rco_tb_mask.svh
--- a/tb/rco_tb_mask.svh
+++ b/tb/rco_tb_mask.svh
@@ -0,0 +1,489 @@
+// Launch port mask: the register, wave starts and the mask runs
+
+  // The record before last must have been offered within this many edges
+  // of the grant that follows it, and an idle port shows a granted wave's
+  // first record within as many.
+  localparam int GRANT_SLACK = 8;
+
+  // Register as written
+  //
+  // The bench follows every write on the bus, so a write from any run or
+  // loop counts. An AHB reset returns the register to 0xF, which the core
+  // takes after the release.
+  bit [PORTS-1:0] mask_written = PORTS'(LAUNCH_MASK_RESET);
+  bit             mask_write_phase = 1'b0;
+  bit             mask_in_reset = 1'b0;
+
+  function automatic bit low_lane(bit [1:0] offset, bit [2:0] size);
+    case (size)
+      3'd0: return offset == 2'd0;
+      3'd1: return !offset[1];
+      default: return 1'b1;
+    endcase
+  endfunction
+
+  function automatic void note_mask(bit [PORTS-1:0] value);
+    sb.set_mask(mask_written, value, cycle, CONFIG_DELAY_MAX);
+    mask_written = value;
+  endfunction
+
+  always @(posedge hclk) begin
+    if (ahb_hresetn !== 1'b1) begin
+      mask_write_phase = 1'b0;
+      mask_in_reset = 1'b1;
+    end else begin
+      if (mask_in_reset)
+        note_mask(PORTS'(LAUNCH_MASK_RESET));
+      mask_in_reset = 1'b0;
+      if (mask_write_phase)
+        note_mask(ahb_hwdata[PORTS-1:0]);
+      mask_write_phase = ahb_hsel && ahb_htrans[1] && ahb_hready && ahb_hwrite &&
+                         ahb_haddr[7:2] == ADDR_LAUNCH_MASK[7:2] && low_lane(ahb_haddr[1:0], ahb_hsize);
+    end
+  end
+
+  // Wave starts
+  //
+  // Each port keeps the edges at which its last two records were first
+  // offered and the edge at which its current run of offers began. A wave's
+  // first record was granted after the previous wave's last record left
+  // the arbiter, which was no earlier than the offer of the record before
+  // it.
+  bit         silent_port[PORTS] = '{default: 0};
+  longint     offer_run_start[PORTS] = '{default: 0};
+  longint     offer_seen[PORTS][2] = '{default: '{default: 0}};
+  int         offers_in_run[PORTS] = '{default: 0};
+  longint     waves_per_port[PORTS] = '{default: 0};
+
+  function automatic void mask_monitor();
+    longint granted_from;
+
+    for (int p = 0; p < PORTS; p++)
+      if (checks_on && lch_valid[p] === 1'b1 && lch_ready[p] === 1'b1 && lch_last[p] === 1'b1)
+        waves_per_port[p]++;
+    if (!checks_on || in_core_reset() || core_reset_edges != 0) begin
+      foreach (offers_in_run[p])
+        offers_in_run[p] = 0;
+      return;
+    end
+    for (int p = 0; p < PORTS; p++) begin
+      if (silent_port[p] && lch_valid[p] === 1'b1)
+        check.fail($sformatf("launch port %0d offers a record while it is masked and not ready", p));
+      if (lch_valid[p] !== 1'b1) begin
+        offers_in_run[p] = 0;
+        continue;
+      end
+      if (last_lch_valid[p] === 1'b1 && last_lch_ready[p] !== 1'b1)
+        continue;
+      if (offers_in_run[p] == 0)
+        offer_run_start[p] = cycle;
+      if (sb.port_wave[p].size() == 0) begin
+        granted_from = (offers_in_run[p] >= 2 ? offer_seen[p][1] : offer_run_start[p]) - GRANT_SLACK;
+        sb.wave_start(p, lch_data[p*64 +: 64], granted_from, cycle);
+      end
+      offer_seen[p][1] = offer_seen[p][0];
+      offer_seen[p][0] = cycle;
+      offers_in_run[p]++;
+    end
+  endfunction
+
+  // Register access
+  task automatic write_mask(bit [PORTS-1:0] value);
+    hclk_sync();
+    ahb_write(ADDR_LAUNCH_MASK, 32'(value));
+  endtask
+
+  task automatic set_mask(bit [PORTS-1:0] value);
+    write_mask(value);
+    ticks(CONFIG_DELAY_MAX);
+  endtask
+
+  // Waits until every accepted record has left, and fails past limit edges.
+  task automatic wait_launched(int limit, string where, output longint last_launch);
+    int waited;
+
+    waited = 0;
+    while ((sb.outstanding_count() != 0 || sb.waves_open()) && waited < limit) begin
+      ticks(1);
+      waited++;
+    end
+    last_launch = cycle;
+    if (sb.outstanding_count() != 0 || sb.waves_open())
+      check.fail($sformatf("%s: %0d records not launched after %0d edges", where, sb.outstanding_count(), limit));
+  endtask
+
+  task automatic wait_idle(longint since, string where);
+    while (sb_idle !== 1'b1 && cycle - since <= IDLE_RISE_MAX + 2)
+      ticks(1);
+    if (sb_idle !== 1'b1)
+      check.fail($sformatf("%s: sb_idle still 0 %0d edges after the last launch", where, cycle - since));
+  endtask
+
+  // masked_port: spread traffic on every record port, port 0 masked before
+  // the enable and lch_ready[0] at 0 from reset. The launches of ports 1
+  // to 3 are counted over the throughput window, which opens once every
+  // slice has launched three batches in this run.
+  task automatic masked_port();
+    longint slice_start[SLICES];
+    longint port_start[PORTS];
+    longint window[PORTS];
+    longint port0_waves;
+    longint launched;
+    int waited;
+    bit open;
+    int rate;
+
+    ready_pct[0] = 0;
+    ready_after_reset[0] = 0;
+    silent_port[0] = 1'b1;
+    start_up(1'b0);
+    ready_after_reset[0] = 100;
+    sb.set_predict(1'b0);
+    hclk_sync();
+    ahb_write(ADDR_CTRL, 32'h0);
+    write_mask(4'hE);
+    ahb_expect(ADDR_LAUNCH_MASK, 32'hE, "masked port");
+    configure(1'b1, 0);
+
+    foreach (slice_start[s])
+      slice_start[s] = sb.launched_per_slice[s];
+    port0_waves = waves_per_port[0];
+    set_ports(SLOTS_UNIFORM, 100);
+    sources_on();
+    waited = 0;
+    do begin
+      open = 1'b1;
+      foreach (slice_start[s])
+        if (sb.launched_per_slice[s] - slice_start[s] < WINDOW_BATCHES * BATCH)
+          open = 1'b0;
+      if (!open)
+        ticks(1);
+      waited++;
+    end while (!open && waited < 20000);
+    if (!open)
+      check.fail($sformatf("masked port: the slices did not launch %0d batches within 20000 cycles", WINDOW_BATCHES));
+    $display("masked port: window opens at cycle %0d", cycle);
+
+    foreach (port_start[p])
+      port_start[p] = launches_per_port[p];
+    ticks(WINDOW_CYCLES);
+    launched = 0;
+    foreach (window[p]) begin
+      window[p] = launches_per_port[p] - port_start[p];
+      if (p != 0)
+        launched += window[p];
+    end
+    rate = int'(launched * 1000 / WINDOW_CYCLES);
+    $display("masked port: ports 0 to 3 launched %0d, %0d, %0d and %0d records in the window",
+             window[0], window[1], window[2], window[3]);
+    $display("FIGURE masked_port_rate_x1000 %0d", rate);
+    if (rate < 2900)
+      check.fail($sformatf("masked port: ports 1 to 3 launched %0d records per 1000 cycles, below 2900", rate));
+
+    drain(8000, "masked port drain");
+    report_waves("masked port");
+    if (waves_per_port[0] != port0_waves)
+      check.fail($sformatf("masked port: port 0 carried %0d waves", waves_per_port[0] - port0_waves));
+    silent_port[0] = 1'b0;
+    ready_pct[0] = 100;
+    set_mask(4'hF);
+  endtask
+
+  // masked_flush: a lone short wave after a flush, with some ports masked
+  // and their lch_ready at 0. It must leave on an enabled port within the
+  // flush bound, and sb_idle must rise after it.
+  task automatic masked_flush();
+    bit [PORTS-1:0] masks[6] = '{4'hE, 4'hD, 4'hB, 4'h7, 4'h8, 4'h1};
+    longint last_launch;
+    longint flushed;
+    int count;
+
+    configure(1'b1, 0);
+    sb.set_predict(1'b1);
+    model_idle_check = 1'b1;
+    foreach (masks[m]) begin
+      set_mask(masks[m]);
+      for (int p = 0; p < PORTS; p++) begin
+        ready_pct[p] = masks[m][p] ? 100 : 0;
+        silent_port[p] = !masks[m][p];
+      end
+      for (int i = 0; i < 3; i++) begin
+        int slice;
+        int port;
+        bit [6:0] bucket;
+        slice = $urandom_range(SLICES - 1);
+        port = $urandom_range(PORTS - 1);
+        bucket = 7'($urandom_range(BUCKETS - 1));
+        count = 1 + $urandom_range(3);
+        repeat (count)
+          slot_queue[port].push_back({bucket, 3'(slice)});
+        wait_sources_quiet(200, "masked flush");
+        ticks($urandom_range(20));
+        flush_pulse();
+        flushed = last_flush_cycle;
+        wait_launched(2 * count + 96 + 4, $sformatf("masked flush, mask %h", masks[m]), last_launch);
+        if (last_launch - flushed > 2 * count + 96)
+          check.fail($sformatf("masked flush, mask %h: a wave of %0d records left %0d edges after the flush",
+                               masks[m], count, last_launch - flushed));
+        wait_idle(last_launch, $sformatf("masked flush, mask %h", masks[m]));
+      end
+    end
+
+    model_idle_check = 1'b0;
+    foreach (ready_pct[p]) begin
+      ready_pct[p] = 100;
+      silent_port[p] = 1'b0;
+    end
+    set_mask(4'hF);
+    drain(2000, "masked flush drain");
+  endtask
+
+  // mask_change: the mask changed under waves in flight and waiting
+  task automatic mask_change();
+    longint last_launch;
+    longint start[PORTS];
+    int accepted_then;
+    bit [31:0] data;
+
+    configure(1'b1, 0);
+    sb.set_predict(1'b1);
+
+    // Cleared in the middle of a wave. Only port k is enabled when the
+    // wave starts and it takes one record in ten, so the new mask reaches
+    // the core long before the wave ends. The wave ends on port k, and the
+    // wave of the same node behind it, and those of a later flush, go
+    // elsewhere.
+    for (int k = 0; k < PORTS; k++) begin
+      int slice;
+      slice = (2 * k + 1) % SLICES;
+      set_mask(4'(1 << k));
+      foreach (start[p])
+        start[p] = waves_per_port[p];
+      ready_pct[k] = 10;
+      for (int i = 0; i < WAVE_MAX + 8; i++)
+        slot_queue[k].push_back({7'd0, 3'(slice)});
+      for (int i = 0; i < 6; i++)
+        slot_queue[k].push_back({7'($urandom_range(1, 3)), 3'(slice)});
+      wait_sources_quiet(400, "mask cleared in a wave");
+      flush_pulse();
+      while (lch_valid[k] !== 1'b1 && cycle - last_flush_cycle < 200)
+        ticks(1);
+      write_mask(4'hF & ~4'(1 << k));
+      queue_slots((k + 1) % PORTS, (slice + 2) % SLICES, 12, 3);
+      wait_sources_quiet(400, "mask cleared in a wave");
+      flush_pulse();
+      while (waves_per_port[k] == start[k] && cycle - last_flush_cycle < 2000)
+        ticks(1);
+      ready_pct[k] = 100;
+      wait_launched(600, "mask cleared in a wave", last_launch);
+      if (waves_per_port[k] - start[k] != 1)
+        check.fail($sformatf("mask cleared in a wave: port %0d carried %0d waves", k, waves_per_port[k] - start[k]));
+    end
+
+    // Cleared while waves wait. Port 0 alone is enabled and holds a wave
+    // at lch_ready 0, and the waves behind it must go to ports 1 to 3
+    // once the new mask arrives. Each wave has four records, more than the
+    // port holds, so port 0 cannot end its wave and take a second one.
+    set_mask(4'h1);
+    ready_pct[0] = 0;
+    foreach (start[p])
+      start[p] = waves_per_port[p];
+    for (int s = 0; s < SLICES; s++)
+      queue_slots(s % PORTS, s, 4, 1);
+    wait_sources_quiet(400, "mask cleared with waves waiting");
+    flush_pulse();
+    ticks(200);
+    if (waves_per_port[1] + waves_per_port[2] + waves_per_port[3] != start[1] + start[2] + start[3])
+      check.fail("mask cleared with waves waiting: a masked port carried a wave");
+    write_mask(4'hE);
+    ticks(CONFIG_DELAY_MAX + 200);
+    if (lch_valid[0] !== 1'b1 || sb.outstanding_count() > WAVE_MAX)
+      check.fail($sformatf("mask cleared with waves waiting: %0d records left, lch_valid[0] %b",
+                           sb.outstanding_count(), lch_valid[0]));
+    ready_pct[0] = 100;
+    wait_launched(200, "mask cleared with waves waiting", last_launch);
+    if (waves_per_port[0] - start[0] != 1)
+      check.fail($sformatf("mask cleared with waves waiting: port 0 carried %0d waves", waves_per_port[0] - start[0]));
+
+    // Every port masked: the waves wait in the launch FIFOs, nothing
+    // leaves and sb_idle stays 0. Then the mask is written again, and
+    // the second time an AHB reset returns it to 0xF.
+    for (int round = 0; round < 2; round++) begin
+      longint launched_then;
+      set_mask(4'h0);
+      for (int s = 0; s < SLICES; s++)
+        queue_slots((s + round) % PORTS, s, 1 + (s % 4), BUCKETS);
+      wait_sources_quiet(400, "every port masked");
+      flush_pulse();
+      launched_then = sb.launched;
+      foreach (silent_port[p])
+        silent_port[p] = 1'b1;
+      ticks(400);
+      if (sb.launched != launched_then || sb_idle !== 1'b0)
+        check.fail($sformatf("every port masked: %0d records launched, sb_idle %b", sb.launched - launched_then, sb_idle));
+      hclk_sync();
+      ahb_expect(ADDR_STATUS, 32'h0, "STATUS with every port masked");
+      foreach (silent_port[p])
+        silent_port[p] = 1'b0;
+      if (round == 0) begin
+        write_mask(4'hF);
+      end else begin
+        ahb_reset_pulse();
+        ahb_expect(ADDR_LAUNCH_MASK, LAUNCH_MASK_RESET, "LAUNCH_MASK after an AHB reset");
+      end
+      wait_launched(CONFIG_DELAY_MAX + 2 * 4 + 96, "mask set again", last_launch);
+      wait_idle(last_launch, "mask set again");
+    end
+    configure(1'b1, 0);
+
+    // A mask written during a core reset reaches the core after it.
+    fork
+      core_reset_pulse();
+      begin
+        ticks(2);
+        write_mask(4'h6);
+      end
+    join
+    wait_ready('1, READY_AFTER_RESET_MAX, "mask after a core reset");
+    ticks(CONFIG_DELAY_MAX);
+    hclk_sync();
+    ahb_expect(ADDR_LAUNCH_MASK, 32'h6, "LAUNCH_MASK after a core reset");
+    silent_port[0] = 1'b1;
+    silent_port[3] = 1'b1;
+    model_idle_check = 1'b1;
+    own_slices(80, BUCKETS);
+    sources_on();
+    ticks(1500);
+    sources_off();
+    wait_sources_quiet(400, "mask after a core reset");
+    flush_pulse();
+    wait_launched(3000, "mask after a core reset", last_launch);
+    model_idle_check = 1'b0;
+    silent_port[0] = 1'b0;
+    silent_port[3] = 1'b0;
+    set_mask(4'hF);
+    drain(2000, "mask change drain");
+    mask_at_last_record();
+  endtask
+
+  // Cleared while the last record of a wave waits at the pins
+  //
+  // Port p alone is enabled and takes a wave of three records of one node,
+  // with the wave of the next node behind it in the same batch. Two records
+  // leave one at a time, so the last one waits at the pins when the mask is
+  // cleared. Once the core has the new mask the last record leaves, and from
+  // then on port p must offer nothing until its bit is set again. The
+  // second wave waits while every port is masked and then leaves on the next
+  // port once that one is enabled.
+  localparam int LAST_RECORD_QUIET = 128;
+
+  task automatic mask_at_last_record();
+    longint waves_before[PORTS];
+    longint launched_before;
+    longint last_launch;
+    int slice;
+    int next;
+    int waited;
+    bit offered;
+
+    configure(1'b1, 0);
+    sb.set_predict(1'b1);
+    for (int p = 0; p < PORTS; p++) begin
+      slice = (2 * p + 2) % SLICES;
+      next = (p + 1) % PORTS;
+      set_mask(4'(1 << p));
+      foreach (waves_before[q])
+        waves_before[q] = waves_per_port[q];
+      ready_pct[p] = 0;
+      for (int i = 0; i < 6; i++)
+        slot_queue[p].push_back({7'(4 + i / 3), 3'(slice)});
+      wait_sources_quiet(200, "mask at a last record");
+      flush_pulse();
+
+      // Two records leave, one edge of lch_ready each.
+      launched_before = launches_per_port[p];
+      waited = 0;
+      while (launches_per_port[p] - launched_before < 2 && waited < 400) begin
+        if (lch_valid[p] === 1'b1) begin
+          ready_pct[p] = 100;
+          ticks(1);
+          ready_pct[p] = 0;
+          ticks(2);
+        end else begin
+          ticks(1);
+        end
+        waited++;
+      end
+      while (lch_valid[p] !== 1'b1 && waited < 400) begin
+        ticks(1);
+        waited++;
+      end
+      if (launches_per_port[p] - launched_before != 2 || lch_valid[p] !== 1'b1 || lch_last[p] !== 1'b1) begin
+        check.fail($sformatf("mask at a last record: port %0d launched %0d records and offers lch_valid %b, lch_last %b",
+                             p, launches_per_port[p] - launched_before, lch_valid[p], lch_last[p]));
+        ready_pct[p] = 100;
+        continue;
+      end
+
+      ticks(20);
+      write_mask(4'h0);
+      ticks(CONFIG_DELAY_MAX);
+
+      // lch_ready[p] is still 1 at the edge after the last transfer. The
+      // values read after a tick are those that its edge sampled.
+      ready_pct[p] = 100;
+      waited = 0;
+      while (waves_per_port[p] == waves_before[p] && waited < 100) begin
+        ticks(1);
+        waited++;
+      end
+      ready_pct[p] = 0;
+      offered = 1'b0;
+      for (int i = 1; i <= LAST_RECORD_QUIET && !offered; i++) begin
+        ticks(1);
+        if (lch_valid[p] === 1'b1) begin
+          check.fail($sformatf("mask at a last record: port %0d offers a record %0d edges after the last record of its wave, with its bit cleared in the core",
+                               p, i));
+          offered = 1'b1;
+        end
+      end
+      if (sb.outstanding_count() != 3)
+        check.fail($sformatf("mask at a last record: %0d records out with every port masked, expected the 3 of the second wave",
+                             sb.outstanding_count()));
+
+      // The next port takes the second wave. A port that took it anyway
+      // is let go, so that the run goes on.
+      if (offered)
+        ready_pct[p] = 100;
+      else
+        silent_port[p] = 1'b1;
+      write_mask(4'(1 << next));
+      wait_launched(CONFIG_DELAY_MAX + 200, "mask at a last record", last_launch);
+      if (waves_per_port[p] - waves_before[p] != 1 || waves_per_port[next] - waves_before[next] != 1)
+        check.fail($sformatf("mask at a last record: ports %0d and %0d carried %0d and %0d waves, expected 1 each",
+                             p, next, waves_per_port[p] - waves_before[p], waves_per_port[next] - waves_before[next]));
+      silent_port[p] = 1'b0;
+      ready_pct[p] = 100;
+    end
+    set_mask(4'hF);
+    drain(2000, "mask at a last record drain");
+  endtask
+
+  task automatic test_masked_port();
+    masked_port();
+  endtask
+
+  task automatic test_masked_flush();
+    start_up(1'b0);
+    masked_flush();
+  endtask
+
+  task automatic test_mask_change();
+    start_up(1'b0);
+    mask_change();
+  endtask
+
+  task automatic test_mask_last();
+    start_up(1'b0);
+    mask_at_last_record();
+  endtask
diff -ru a/tb/rco_tb_tests.svh b/tb/rco_tb_tests.svh
--- a/tb/rco_tb_tests.svh
+++ b/tb/rco_tb_tests.svh
@@ -76,7 +76,7 @@
     foreach (presenting[p])
       presenting[p] = 1'b0;
     foreach (ready_pct[p])
-      ready_pct[p] = 100;
+      ready_pct[p] = ready_after_reset[p];
     flush_requests = 0;
     hclk_sync();
     ahb_hresetn = 1'b1;
@@ -718,9 +718,10 @@
     ahb_expect(ADDR_TIMEOUT, TIMEOUT_RESET, "reset value");
     ahb_expect(ADDR_PARAMS, 32'(BUCKETS) | 32'((SLICES - 1) << 8), "PARAMS");
     ahb_expect(ADDR_STATUS, 32'h1, "STATUS when idle");
+    ahb_expect(ADDR_LAUNCH_MASK, LAUNCH_MASK_RESET, "reset value");
     for (bit [7:0] a = ADDR_ACCEPTED; a <= ADDR_LAUNCHED; a += 4)
       ahb_expect(a, 32'h0, "counter after reset");
-    for (int a = 'h24; a < 'h100; a += 4)
+    for (int a = 'h28; a < 'h100; a += 4)
       ahb_expect(8'(a), 32'h0, "unmapped address");
 
     // Read and write
@@ -732,6 +733,10 @@
     ahb_expect(ADDR_CTRL, 32'h0, "CTRL field");
     ahb_write(ADDR_CTRL, 32'h1);
     ahb_expect(ADDR_CTRL, 32'h1, "CTRL field");
+    ahb_write(ADDR_LAUNCH_MASK, 32'hFFFF_FFF5);
+    ahb_expect(ADDR_LAUNCH_MASK, 32'h5, "LAUNCH_MASK field");
+    ahb_write(ADDR_LAUNCH_MASK, 32'h0000_000A);
+    ahb_expect(ADDR_LAUNCH_MASK, 32'hA, "LAUNCH_MASK field");
 
     // Byte lanes
     ahb_write(ADDR_TIMEOUT, 32'h0000_0000);
@@ -752,6 +757,13 @@
     ahb_expect(ADDR_CTRL, 32'h0, "byte write to CTRL lane 0");
     ahb_write_sized({24'h0, ADDR_CTRL}, 3'd0, 32'h0000_0001);
     ahb_expect(ADDR_CTRL, 32'h1, "byte write to CTRL lane 0");
+    ahb_write_sized({24'h0, ADDR_LAUNCH_MASK} + 1, 3'd0, 32'h0000_FF00);
+    ahb_write_sized({24'h0, ADDR_LAUNCH_MASK} + 2, 3'd1, 32'hFFFF_0000);
+    ahb_expect(ADDR_LAUNCH_MASK, 32'hA, "byte and halfword writes above LAUNCH_MASK lane 0");
+    ahb_write_sized({24'h0, ADDR_LAUNCH_MASK}, 3'd0, 32'hFFFF_FF03);
+    ahb_expect(ADDR_LAUNCH_MASK, 32'h3, "byte write to LAUNCH_MASK lane 0");
+    ahb_write_sized({24'h0, ADDR_LAUNCH_MASK}, 3'd1, 32'hFFFF_000C);
+    ahb_expect(ADDR_LAUNCH_MASK, 32'hC, "halfword write to LAUNCH_MASK");
 
     // Upper address bits, read-only and unmapped writes
     ahb_write_sized(32'hA5A5_5A00 | ADDR_TIMEOUT, 3'd2, 32'h0000_0321);
@@ -764,9 +776,10 @@
     ahb_expect(ADDR_CTRL, 32'h1, "after writes elsewhere");
     ahb_expect(ADDR_TIMEOUT, 32'h0000_0321, "after writes elsewhere");
     ahb_expect(ADDR_PARAMS, 32'(BUCKETS) | 32'((SLICES - 1) << 8), "PARAMS after a write");
+    ahb_expect(ADDR_LAUNCH_MASK, 32'hF, "LAUNCH_MASK after a write of ones");
     for (bit [7:0] a = ADDR_ACCEPTED; a <= ADDR_LAUNCHED; a += 4)
       ahb_expect(a, 32'h0, "counter after a write");
-    for (int a = 'h24; a < 'h100; a += 4)
+    for (int a = 'h28; a < 'h100; a += 4)
       ahb_expect(8'(a), 32'h0, "unmapped address after a write");
 
     // Transfers that must be ignored
@@ -789,6 +802,10 @@
     ahb_pipelined_write_read(ADDR_TIMEOUT, 32'h0000_1111, data);
     if (data !== 32'h0000_1111)
       check.fail($sformatf("read right behind a write of TIMEOUT gives %h", data));
+    ahb_pipelined_write_read(ADDR_LAUNCH_MASK, 32'h0000_0009, data);
+    if (data !== 32'h0000_0009)
+      check.fail($sformatf("read right behind a write of LAUNCH_MASK gives %h", data));
+    ahb_write(ADDR_LAUNCH_MASK, LAUNCH_MASK_RESET);
 
     // Wait states of another slave
     ahb_behind_other(3, 1'b1, ADDR_TIMEOUT, 32'h0000_2222, data);
@@ -879,10 +896,12 @@
   // Main
   initial begin
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("then=%s", then_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("watchdog=%d", watchdog_cycles));
     void'($urandom(seed));
-    $display("run %s, seed %0d, core_clk %0.3f ns, BUCKETS %0d", test_name, seed, core_period_ns, BUCKETS);
+    $display("run %s%s, seed %0d, core_clk %0.3f ns, BUCKETS %0d", test_name,
+             then_name == "" ? "" : {" then ", then_name}, seed, core_period_ns, BUCKETS);
 
     fork
       begin
@@ -911,6 +930,10 @@
       "launch_stall":  test_launch_stall();
       "subsets":       test_subsets();
       "reset_wait":    test_reset_wait();
+      "masked_port":   test_masked_port();
+      "masked_flush":  test_masked_flush();
+      "mask_change":   test_mask_change();
+      "mask_last":     test_mask_last();
       default:         check.fail($sformatf("no run named %s", test_name));
     endcase
 
@@ -923,6 +946,16 @@
       "single":       subset_fairness();
       default:        ;
     endcase
+
+    // A run of the launch mask that follows, named by +then
+    case (then_name)
+      "":             ;
+      "masked_port":  masked_port();
+      "masked_flush": masked_flush();
+      "mask_change":  mask_change();
+      "mask_last":    mask_at_last_record();
+      default:        check.fail($sformatf("no run named %s to follow %s", then_name, test_name));
+    endcase
     ticks(4);
     finish_run();
   end
