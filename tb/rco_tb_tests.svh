// Runs, selected by +test=NAME

  bit finished = 1'b0;
  int watchdog_cycles = 200000;

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("SRAM accesses: %0d writes, %0d record reads, %0d other reads, %0d launched records checked",
             rco_tb_sram::writes, rco_tb_sram::record_reads, rco_tb_sram::other_reads, sram_records_checked);
    if (sram_unpaired_cycles != 0 || sram_moving_cycles != 0)
      $display("SRAM: %0d cycles with a read of no record, %0d cycles of core reset with SRAM activity",
               sram_unpaired_cycles, sram_moving_cycles);
    if (check.errors > check.error_limit)
      $display("%0d errors, the first %0d shown", check.errors, check.error_limit);
    check.quiet = 1'b1;
    if (check.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Resets
  task automatic core_reset_low();
    @(core_tick);
    #0.05 core_rst_n = 1'b0;
  endtask

  // The pin is held for the minimum: CORE_RESET_MIN_CYCLES core edges,
  // which always covers CORE_RESET_MIN_HCLK hclk edges at these periods.
  task automatic core_reset_pulse();
    longint hclk_start;

    hclk_start = hclk_cycle;
    core_reset_low();
    repeat (CORE_RESET_MIN_CYCLES)
      @(core_tick);
    while (hclk_cycle - hclk_start < CORE_RESET_MIN_HCLK + 1)
      @(core_tick);
    #0.05 core_rst_n = 1'b1;
  endtask

  // Starts and ends at an AHB drive point, so a transfer can follow in the
  // first cycle after the release.
  task automatic ahb_reset_pulse();
    hclk_sync();
    ahb_hresetn = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    repeat (AHB_RESET_MIN_CYCLES)
      @(posedge hclk);
    #(AHB_DRIVE_DELAY);
    ahb_hresetn = 1'b1;
  endtask

  task automatic start_up(bit random_inputs);
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    if (random_inputs) begin
      foreach (source_on[p]) begin
        source_on[p] = 1'b1;
        slot_mode[p] = SLOTS_ANY;
        source_pct[p] = 50;
        ready_pct[p] = 50;
      end
      flush_requests = 3;
    end
    repeat (RESET_TAKES_EFFECT + 2)
      @(core_tick);
    checks_on = 1'b1;
    repeat (CORE_RESET_MIN_CYCLES)
      @(core_tick);
    sources_off();
    foreach (presenting[p])
      presenting[p] = 1'b0;
    foreach (ready_pct[p])
      ready_pct[p] = 100;
    flush_requests = 0;
    hclk_sync();
    ahb_hresetn = 1'b1;
    @(core_tick);
    #0.1 core_rst_n = 1'b1;
    wait_ready('1, READY_AFTER_RESET_MAX, "start-up");
  endtask

  task automatic set_ports(slot_mode_t mode, int pct);
    foreach (slot_mode[p]) begin
      slot_mode[p] = mode;
      source_pct[p] = pct;
    end
  endtask

  // Each port feeds its own pair of slices, so batch membership is known.
  task automatic own_slices(int pct, int buckets);
    foreach (slot_mode[p]) begin
      slot_mode[p] = SLOTS_SLICES;
      slice_mask[p] = 8'b11 << (2 * p);
      bucket_limit[p] = buckets;
      source_pct[p] = pct;
    end
  endtask

  task automatic queue_slots(int port, int slice, int count, int buckets);
    repeat (count)
      slot_queue[port].push_back({7'($urandom_range(buckets - 1)), 3'(slice)});
  endtask

  // Throughput window
  //
  // It opens once every targeted slice has launched WINDOW_BATCHES batches
  // and counts accepted and launched records over WINDOW_CYCLES cycles.
  task automatic throughput_window(string name, bit [SLICES-1:0] slices, int limit, output int rate,
                                   output longint window_per_port[PORTS]);
    int waited;
    bit open;
    longint accepted_start;
    longint launched_start;
    longint port_start[PORTS];
    longint accepted;
    longint launched;

    waited = 0;
    do begin
      open = 1'b1;
      for (int s = 0; s < SLICES; s++)
        if (slices[s] && sb.launched_per_slice[s] < WINDOW_BATCHES * BATCH)
          open = 1'b0;
      if (!open)
        ticks(1);
      waited++;
    end while (!open && waited < limit);
    if (!open) begin
      check.fail($sformatf("%s: the slices did not launch %0d batches within %0d cycles", name, WINDOW_BATCHES, limit));
      rate = 0;
      return;
    end
    $display("%s: window opens at cycle %0d", name, cycle);

    accepted_start = sb.accepted;
    launched_start = sb.launched;
    foreach (port_start[p])
      port_start[p] = accepted_per_port[p];
    ticks(WINDOW_CYCLES);
    accepted = sb.accepted - accepted_start;
    launched = sb.launched - launched_start;
    foreach (port_start[p])
      window_per_port[p] = accepted_per_port[p] - port_start[p];
    rate = int'(accepted * 1000 / WINDOW_CYCLES);
    $display("FIGURE %s_rate_x1000 %0d", name, rate);
    $display("FIGURE %s_launched_x1000 %0d", name, launched * 1000 / WINDOW_CYCLES);
  endtask

  task automatic report_waves(string name);
    $display("%s: %0d records in %0d waves (mean %0d.%0d, largest %0d), longest acceptance to launch %0d cycles",
             name, sb.launched, sb.waves, sb.waves ? sb.wave_size_sum / sb.waves : 0,
             sb.waves ? (sb.wave_size_sum * 10 / sb.waves) % 10 : 0, sb.wave_size_max, sb.longest_latency);
  endtask

  // workload: spread traffic on every port
  task automatic test_workload();
    int rate;
    longint per_port[PORTS];

    start_up(1'b0);
    configure(1'b1, 0);
    set_ports(SLOTS_UNIFORM, 100);
    sources_on();
    throughput_window("spread", '1, 20000, rate, per_port);
    if (rate < 4000)
      check.fail($sformatf("spread rate %0d per 1000 cycles, below 4000", rate));
    drain(8000, "workload drain");
    report_waves("workload");
    hclk_sync();
    check_counters("workload");
  endtask

  // single: every port into one slice, random nodes
  task automatic test_single();
    int rate;
    int slice;
    longint per_port[PORTS];
    longint total;
    longint longest;

    slice = seed % SLICES;
    start_up(1'b0);
    configure(1'b1, 0);
    foreach (slot_mode[p]) begin
      slot_mode[p] = SLOTS_SLICE;
      target_slice[p] = slice;
      source_pct[p] = 100;
    end
    bubble_check = 1'b1;
    bubble_slice = slice;
    bubble_age = 2 * BATCH + 76;
    sources_on();
    throughput_window("single", 8'(1 << slice), 12000, rate, per_port);
    if (rate < 1000)
      check.fail($sformatf("single-slice rate %0d per 1000 cycles, below 1000", rate));

    // Fairness and waits
    total = 0;
    foreach (per_port[p])
      total += per_port[p];
    longest = 0;
    foreach (per_port[p]) begin
      $display("single: port %0d accepted %0d in the window, longest wait for acceptance %0d cycles",
               p, per_port[p], longest_offer_wait[p]);
      if (per_port[p] * 100 < total * 23 || per_port[p] * 100 > total * 27)
        check.fail($sformatf("single: port %0d took %0d of %0d records in the window", p, per_port[p], total));
      if (longest_offer_wait[p] > longest)
        longest = longest_offer_wait[p];
    end
    if (longest > 16)
      check.fail($sformatf("single: a port offered for %0d edges in a row without rec_ready", longest));
    bubble_check = 1'b0;
    drain(4000, "single drain");
    report_waves("single");
    if (sb.longest_latency > 4 * BATCH + 200)
      check.fail($sformatf("single: a record took %0d cycles from acceptance to launch", sb.longest_latency));
    hclk_sync();
    check_counters("single");
  endtask

  // Pairs and triples of record ports into one slice
  //
  // A port's acceptances trail its grants by a fixed delay, so the records
  // of other ports accepted between two of its own are at most the other
  // grants between its own. Records accepted at the same edge as the port's
  // own are not counted, since their place among the grants is not seen.
  localparam int SUBSET_SETTLE = 64;
  localparam int SUBSET_WINDOW = 400;
  localparam int SUBSET_OTHERS_MAX = PORTS - 1;
  localparam int SUBSET_SHARE_SLACK = 3;

  task automatic subset_fairness();
    bit [PORTS-1:0] subsets[10] = '{4'b0011, 4'b0101, 4'b1001, 4'b0110, 4'b1010, 4'b1100,
                                    4'b0111, 4'b1011, 4'b1101, 4'b1110};
    longint seen[PORTS];
    longint start[PORTS];
    longint taken[PORTS];
    int others[PORTS];
    int most_others[PORTS];
    bit [PORTS-1:0] took;
    int slice;
    int members;
    longint total;
    string line;

    configure(1'b1, TIMEOUT_RESET);
    sb.set_predict(1'b0);
    foreach (subsets[i]) begin
      slice = (SLICES - 1 + i) % SLICES;
      members = $countones(subsets[i]);
      foreach (slot_mode[p]) begin
        slot_mode[p] = SLOTS_SLICE;
        target_slice[p] = slice;
        bucket_limit[p] = 2;
        source_pct[p] = 100;
        source_on[p] = subsets[i][p];
      end
      ticks(SUBSET_SETTLE);

      foreach (seen[p]) begin
        seen[p] = accepted_per_port[p];
        start[p] = accepted_per_port[p];
        others[p] = 0;
        most_others[p] = 0;
      end
      repeat (SUBSET_WINDOW) begin
        ticks(1);
        foreach (seen[p]) begin
          took[p] = (accepted_per_port[p] != seen[p]);
          seen[p] = accepted_per_port[p];
        end
        foreach (others[p]) begin
          if (!subsets[i][p])
            continue;
          if (took[p]) begin
            if (others[p] > most_others[p])
              most_others[p] = others[p];
            others[p] = 0;
          end else begin
            others[p] += $countones(took);
          end
        end
      end

      total = 0;
      foreach (taken[p]) begin
        taken[p] = accepted_per_port[p] - start[p];
        total += taken[p];
        if (others[p] > most_others[p])
          most_others[p] = others[p];
      end
      line = "";
      foreach (taken[p]) begin
        if (!subsets[i][p])
          continue;
        line = {line, $sformatf(" port %0d %0d (%0d between),", p, taken[p], most_others[p])};
        if (most_others[p] > SUBSET_OTHERS_MAX)
          check.fail($sformatf("ports %b into slice %0d: %0d records of other ports accepted between two of port %0d",
                               subsets[i], slice, most_others[p], p));
        if (taken[p] * 100 * members < total * (100 - SUBSET_SHARE_SLACK * members) ||
            taken[p] * 100 * members > total * (100 + SUBSET_SHARE_SLACK * members))
          check.fail($sformatf("ports %b into slice %0d: port %0d took %0d of %0d records", subsets[i], slice, p,
                               taken[p], total));
      end
      $display("subsets: ports %b into slice %0d, accepted in %0d edges:%s", subsets[i], slice, SUBSET_WINDOW,
               line.substr(0, line.len() - 2));
      sources_off();
      wait_sources_quiet(200, "subset fairness");
    end
    drain(4000, "subset fairness drain");
  endtask

  task automatic test_subsets();
    start_up(1'b0);
    subset_fairness();
  endtask

  // roundrobin: nodes in round-robin order into one slice, the scatter's worst case
  task automatic test_roundrobin();
    int rate;
    int slice;
    longint per_port[PORTS];

    slice = (seed + 3) % SLICES;
    start_up(1'b0);
    configure(1'b1, 0);
    sb.set_predict(1'b1);
    slot_mode[0] = SLOTS_ROUND;
    target_slice[0] = slice;
    source_pct[0] = 100;
    source_on[0] = 1'b1;
    bubble_check = 1'b1;
    bubble_slice = slice;
    bubble_age = 2 * BATCH + 76;
    throughput_window("roundrobin", 8'(1 << slice), 12000, rate, per_port);
    if (rate < 1000)
      check.fail($sformatf("round-robin rate %0d per 1000 cycles, below 1000", rate));
    bubble_check = 1'b0;
    drain(4000, "roundrobin drain");
    report_waves("roundrobin");
    hclk_sync();
    check_counters("roundrobin");
  endtask

  // backpressure: random lch_ready, idle ports checked against the model
  task automatic test_backpressure();
    int phase_end;

    start_up(1'b0);
    configure(1'b1, 0);
    sb.set_predict(1'b1);
    model_idle_check = 1'b1;
    own_slices(80, BUCKETS);
    sources_on();

    for (int phase = 0; phase < 16; phase++) begin
      foreach (ready_pct[p]) begin
        case ($urandom_range(5))
          0: ready_pct[p] = 0;
          1: ready_pct[p] = 20;
          2: ready_pct[p] = 50;
          3: ready_pct[p] = 80;
          default: ready_pct[p] = 100;
        endcase
        source_pct[p] = $urandom_range(30, 100);
        bucket_limit[p] = ($urandom_range(3) == 0) ? 3 : BUCKETS;
      end
      if (phase == 5)
        foreach (ready_pct[p])
          ready_pct[p] = 0;

      // Every port ready again after heavy backpressure, where idle ports
      // can be seen at the ports
      if (phase % 4 == 2)
        foreach (ready_pct[p])
          ready_pct[p] = 100;
      phase_end = $urandom_range(300, 900);
      for (int i = 0; i < phase_end; i++) begin
        if ($urandom_range(399) == 0)
          flush_requests++;
        ticks(1);
      end
    end
    foreach (ready_pct[p])
      ready_pct[p] = 60;
    drain(12000, "backpressure drain (predicted)");
    model_idle_check = 1'b0;

    // Many ports on few nodes, with timeouts closing batches at free times
    sb.set_predict(1'b0);
    configure(1'b1, 40);
    batches_exact = 1'b0;
    foreach (slot_mode[p]) begin
      slot_mode[p] = SLOTS_SLICES;
      slice_mask[p] = 8'b0000_0111;
      bucket_limit[p] = 4;
      source_pct[p] = 70;
      ready_pct[p] = $urandom_range(40, 100);
    end
    sources_on();
    ticks(3000);
    drain(8000, "backpressure drain");
    report_waves("backpressure");
    hclk_sync();
    check_counters("backpressure");
  endtask

  // flush: flush next to acceptance, at the 512th record, timeout and enable
  task automatic flush_next_to(int port, int slice, int flush_offset, string where);
    int key;
    int waited;

    // flush_offset: 0 samples the flush with the record, 1 the edge after
    // its acceptance, -1 the edge before it is offered.
    if (flush_offset == -1) begin
      flush_requests++;
      ticks(1);
    end
    slot_queue[port].push_back({7'($urandom_range(BUCKETS - 1)), 3'(slice)});
    if (flush_offset == 0)
      flush_requests++;
    if (flush_offset == 1) begin
      flush_after_port = port;
      flush_delay = 1;
      flush_after_count = 1;
    end
    ticks(1);
    while (presenting[port] || slot_queue[port].size() != 0)
      ticks(1);
    key = tag_key(presented[port].word);
    waited = 0;
    while (sb.outstanding.exists(key) && waited < 300) begin
      ticks(1);
      waited++;
    end

    // A batch of one or two records leaves within 2n + 96 edges of the flush.
    if (flush_offset >= 0 && (sb.outstanding.exists(key) || waited > 2 * 2 + 96 + 1))
      check.fail($sformatf("%s: record accepted at cycle %0d, flush at offset %0d, not launched within %0d edges",
                           where, last_accept_cycle[port], flush_offset, 2 * 2 + 96));
    if (flush_offset < 0 && !sb.outstanding.exists(key))
      check.fail($sformatf("%s: record accepted after a flush was launched without another", where));
    ticks(20);
    if (sb_idle !== (sb.outstanding_count() == 0))
      check.fail($sformatf("%s: sb_idle %b with %0d records out", where, sb_idle, sb.outstanding_count()));
  endtask

  task automatic test_flush();
    int latency;
    longint first;

    start_up(1'b0);
    configure(1'b1, 0);
    sb.set_predict(1'b1);

    // Flush next to an accepted record
    for (int i = 0; i < 24; i++)
      flush_next_to(i % PORTS, $urandom_range(SLICES - 1), (i % 3 == 2) ? -1 : i % 3, "flush next to a record");
    drain(2000, "flush drain");

    // Flush at and around the 512th record of a batch
    for (int n = BATCH - 2; n <= BATCH + 1; n++) begin
      for (int delay = 1; delay <= 2; delay++) begin
        queue_slots(1, 5, BATCH + 8, BUCKETS);
        flush_after_port = 1;
        flush_delay = delay;
        flush_after_count = n;
        wait_sources_quiet(4000, "flush at 512");
        drain(3000, $sformatf("flush after record %0d, delay %0d", n, delay));
      end
    end
    hclk_sync();
    check_counters("flush at 512");

    // Timeout from the first record of a batch: the batch holds the records
    // accepted up to a0 + TIMEOUT and leaves within 2n + 96 edges after it.
    configure(1'b1, 64);
    for (int i = 0; i < 6; i++) begin
      int slice;
      longint launched_before;
      slice = $urandom_range(SLICES - 1);
      launched_before = sb.launched;
      slot_queue[2].push_back({7'($urandom_range(BUCKETS - 1)), 3'(slice)});
      ticks(2);
      while (presenting[2])
        ticks(1);
      first = last_accept_cycle[2];
      ticks(50 + i);
      queue_slots(2, slice, 3, 4);
      wait_sources_quiet(200, "timeout");
      while (sb.outstanding_count() != 0 && cycle - first < 64 + 300) begin
        if (sb.launched != launched_before && cycle <= first + 64)
          check.fail($sformatf("timeout 64: batch started at cycle %0d launched at cycle %0d", first, cycle));
        ticks(1);
      end
      latency = int'(cycle - first);
      if (sb.outstanding_count() != 0 || latency > 64 + 2 * 4 + 96)
        check.fail($sformatf("timeout 64: batch started at cycle %0d not launched within %0d edges of its close",
                             first, 2 * 4 + 96));
      ticks(20);
    end
    sb.check_drained("timeout 64");

    // Timeouts of a few cycles split a burst from one port
    for (int t = 1; t <= 3; t++) begin
      configure(1'b1, t);
      queue_slots(t, 2 * t, 7, 4);
      wait_sources_quiet(100, "short timeout");
      ticks(150);
      sb.check_drained($sformatf("timeout %0d", t));
    end

    // A timeout of 0 never closes a batch.
    configure(1'b1, 0);
    queue_slots(3, 6, 5, BUCKETS);
    wait_sources_quiet(100, "timeout 0");
    ticks(3000);
    if (sb.outstanding_count() != 5)
      check.fail($sformatf("timeout 0: %0d of 5 records launched without a flush", 5 - sb.outstanding_count()));
    if (sb_idle !== 1'b0)
      check.fail("timeout 0: sb_idle is 1 with records in an open batch");
    drain(2000, "timeout 0 drain");

    // Records held only at the launch ports keep sb_idle low.
    foreach (ready_pct[p])
      ready_pct[p] = 0;
    for (int s = 0; s < SLICES; s++)
      queue_slots(s % PORTS, s, 3, BUCKETS);
    wait_sources_quiet(200, "held at the launch ports");
    flush_pulse();
    ticks(400);
    if (sb.outstanding_count() == 0 || sb_idle !== 1'b0)
      check.fail($sformatf("held at the launch ports: %0d records out, sb_idle %b", sb.outstanding_count(), sb_idle));
    foreach (ready_pct[p])
      ready_pct[p] = 100;
    drain(2000, "held at the launch ports");

    // Timeout expiring as the batch reaches 512
    for (int t = BATCH - 3; t <= BATCH + 1; t++) begin
      configure(1'b1, t);
      queue_slots(0, 7, BATCH + 3, BUCKETS);
      wait_sources_quiet(2000, "timeout at 512");
      ticks(t + 200);
      drain(3000, $sformatf("timeout %0d at 512", t));
    end

    // Flush requests that merge: sb_flush held, and CTRL.FLUSH beside it
    configure(1'b1, 0);
    queue_slots(1, 3, 40, 8);
    wait_sources_quiet(200, "merged flush");
    flush_requests = 6;
    hclk_sync();
    ahb_write(ADDR_CTRL, 32'h3);
    sb.model.flush(cycle);
    ticks(CONFIG_DELAY_MAX);
    drain(2000, "merged flush");
    hclk_sync();
    check_counters("merged flush");

    // Enable off and on in traffic
    configure(1'b1, 0);
    own_slices(70, BUCKETS);
    sources_on();
    ticks(500);
    hclk_sync();
    ahb_write(ADDR_CTRL, 32'h0);
    ticks(CONFIG_DELAY_MAX);
    sources_off();
    ticks(1);
    if (rec_ready != '0)
      check.fail($sformatf("enable off: rec_ready %b", rec_ready));
    begin
      int accepted_then;
      accepted_then = int'(sb.accepted);
      ticks(600);
      if (sb.accepted != accepted_then || rec_ready != '0)
        check.fail("enable off: records accepted while CTRL.ENABLE is 0");
    end
    if (sb.outstanding_count() != 0 && sb_idle !== 1'b0)
      check.fail("enable off: sb_idle is 1 with records in open batches");

    // Flush through the register while disabled
    hclk_sync();
    ahb_write(ADDR_CTRL, 32'h2);
    sb.model.flush(cycle);
    ahb_expect(ADDR_CTRL, 32'h0, "CTRL after a flush write");
    ticks(CONFIG_DELAY_MAX);
    begin
      int waited;
      waited = 0;
      while (sb.outstanding_count() != 0 && waited < 3000) begin
        ticks(1);
        waited++;
      end
    end
    sb.check_drained("CTRL.FLUSH while disabled");
    hclk_sync();
    ahb_write(ADDR_CTRL, 32'h1);
    wait_ready('1, CONFIG_DELAY_MAX, "enable on");
    sources_on();
    ticks(800);
    drain(3000, "enable drain");
    hclk_sync();
    check_counters("flush run");
  endtask

  // handover: batch hand-over cases, every wave predicted
  task automatic handover_segment(int counts[PORTS], int buckets[PORTS], bit flush, string where);
    for (int p = 0; p < PORTS; p++)
      queue_slots(p, 2 * p + (counts[p] % 2), counts[p], buckets[p]);
    wait_sources_quiet(8000, where);
    if (flush)
      flush_pulse();
  endtask

  task automatic test_handover();
    start_up(1'b0);
    configure(1'b1, 0);
    sb.set_predict(1'b1);

    // Full batches, a run of one node, an open remainder
    handover_segment('{BATCH, BATCH, 2 * BATCH, 300}, '{BUCKETS, 7, 1, BUCKETS}, 1'b0, "full batches");
    for (int i = 0; i < 2 * BATCH; i++)
      slot_queue[1].push_back({7'(i % BUCKETS), 3'd2});
    wait_sources_quiet(4000, "round robin");

    // Odd and even partial batches behind full ones
    handover_segment('{7, 33, 1, 511}, '{BUCKETS, BUCKETS, BUCKETS, BUCKETS}, 1'b1, "odd partial");
    handover_segment('{BATCH + 5, 2, 513, 64}, '{BUCKETS, 2, BUCKETS, BUCKETS}, 1'b1, "partial after full");
    handover_segment('{3, 1, 9, 1}, '{2, 1, 3, BUCKETS}, 1'b1, "small");

    // Bank conflicts left in the skids at the end of a batch
    for (int n = 2; n <= 18; n += 4) begin
      for (int i = 0; i < n; i++)
        slot_queue[0].push_back({7'(i % 2), 3'd0});
      for (int i = 0; i < n + 1; i++)
        slot_queue[1].push_back({7'((i % 2) + 10), 3'd2});
      for (int i = 0; i < 3 * n; i++)
        slot_queue[2].push_back({7'(i % BUCKETS), 3'd4});
      wait_sources_quiet(2000, "skid at batch end");
      flush_pulse();
    end

    // Back-to-back batches
    handover_segment('{3 * BATCH, 3 * BATCH + 1, BATCH - 1, 2 * BATCH + 17}, '{BUCKETS, 3, BUCKETS, 2}, 1'b1, "back to back");

    // A record in the closing cycle and batches of one record
    for (int i = 0; i < 16; i++) begin
      slot_queue[i % PORTS].push_back({7'($urandom_range(BUCKETS - 1)), 3'($urandom_range(SLICES - 1))});
      flush_requests++;
      ticks(1 + i % 3);
    end
    for (int i = 0; i < 12; i++) begin
      slot_queue[3].push_back({7'($urandom_range(BUCKETS - 1)), 3'd6});
      flush_after_port = 3;
      flush_delay = 1;
      flush_after_count = 1;
      ticks(1);
      while (presenting[3] || flush_countdown >= 0 || flush_after_count > 0)
        ticks(1);
    end

    drain(8000, "handover drain");
    report_waves("handover");
    hclk_sync();
    check_counters("handover");
  endtask

  // drop: buckets at and above BUCKETS
  task automatic test_drop();
    start_up(1'b0);
    configure(1'b1, 0);
    sb.set_predict(1'b1);
    if (BUCKETS >= 128)
      $display("drop: BUCKETS is %0d, so no slot is out of range", BUCKETS);

    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 8; i++) begin
        slot_queue[p].push_back({7'(BUCKETS - 1), 3'(2 * p)});
        if (BUCKETS < 128) begin
          slot_queue[p].push_back({7'(BUCKETS), 3'(2 * p + 1)});
          slot_queue[p].push_back({7'd127, 3'(2 * p)});
        end
      end
    end
    wait_sources_quiet(500, "drop boundary");
    own_slices(90, 128);
    sources_on();
    for (int i = 0; i < 4000; i++) begin
      if ($urandom_range(999) == 0)
        flush_requests++;
      ticks(1);
    end
    drain(6000, "drop drain");
    if (BUCKETS < 128 && sb.dropped == 0)
      check.fail("drop: no record was dropped");
    $display("drop: %0d accepted, %0d dropped", sb.accepted, sb.dropped);
    hclk_sync();
    check_counters("drop");
  endtask

  // ahb: registers, byte lanes, wait states and counters
  task automatic test_ahb();
    bit [31:0] data;
    int waits;

    start_up(1'b0);
    hclk_sync();

    // Reset values
    ahb_expect(ADDR_CTRL, 32'h1, "reset value");
    ahb_expect(ADDR_TIMEOUT, TIMEOUT_RESET, "reset value");
    ahb_expect(ADDR_PARAMS, 32'(BUCKETS) | 32'((SLICES - 1) << 8), "PARAMS");
    ahb_expect(ADDR_STATUS, 32'h1, "STATUS when idle");
    for (bit [7:0] a = ADDR_ACCEPTED; a <= ADDR_LAUNCHED; a += 4)
      ahb_expect(a, 32'h0, "counter after reset");
    for (int a = 'h24; a < 'h100; a += 4)
      ahb_expect(8'(a), 32'h0, "unmapped address");

    // Read and write
    ahb_write(ADDR_TIMEOUT, 32'hFFFF_FFFF);
    ahb_expect(ADDR_TIMEOUT, 32'h0000_FFFF, "TIMEOUT field");
    ahb_write(ADDR_TIMEOUT, 32'h1234_5678);
    ahb_expect(ADDR_TIMEOUT, 32'h0000_5678, "TIMEOUT field");
    ahb_write(ADDR_CTRL, 32'hFFFF_FFFC);
    ahb_expect(ADDR_CTRL, 32'h0, "CTRL field");
    ahb_write(ADDR_CTRL, 32'h1);
    ahb_expect(ADDR_CTRL, 32'h1, "CTRL field");

    // Byte lanes
    ahb_write(ADDR_TIMEOUT, 32'h0000_0000);
    ahb_write_sized({24'h0, ADDR_TIMEOUT} + 1, 3'd0, 32'h0000_A500);
    ahb_expect(ADDR_TIMEOUT, 32'h0000_A500, "byte write, lane 1");
    ahb_write_sized({24'h0, ADDR_TIMEOUT}, 3'd0, 32'h0000_003C);
    ahb_expect(ADDR_TIMEOUT, 32'h0000_A53C, "byte write, lane 0");
    ahb_write_sized({24'h0, ADDR_TIMEOUT} + 2, 3'd0, 32'h00FF_0000);
    ahb_write_sized({24'h0, ADDR_TIMEOUT} + 3, 3'd0, 32'hFF00_0000);
    ahb_expect(ADDR_TIMEOUT, 32'h0000_A53C, "byte write, lanes 2 and 3");
    ahb_write_sized({24'h0, ADDR_TIMEOUT} + 2, 3'd1, 32'hFFFF_0000);
    ahb_expect(ADDR_TIMEOUT, 32'h0000_A53C, "halfword write, upper half");
    ahb_write_sized({24'h0, ADDR_TIMEOUT}, 3'd1, 32'hFFFF_0FF0);
    ahb_expect(ADDR_TIMEOUT, 32'h0000_0FF0, "halfword write, lower half");
    ahb_write_sized({24'h0, ADDR_CTRL} + 1, 3'd0, 32'h0000_FF00);
    ahb_expect(ADDR_CTRL, 32'h1, "byte write to CTRL lane 1");
    ahb_write_sized({24'h0, ADDR_CTRL}, 3'd0, 32'hFFFF_FF00);
    ahb_expect(ADDR_CTRL, 32'h0, "byte write to CTRL lane 0");
    ahb_write_sized({24'h0, ADDR_CTRL}, 3'd0, 32'h0000_0001);
    ahb_expect(ADDR_CTRL, 32'h1, "byte write to CTRL lane 0");

    // Upper address bits, read-only and unmapped writes
    ahb_write_sized(32'hA5A5_5A00 | ADDR_TIMEOUT, 3'd2, 32'h0000_0321);
    ahb_expect(ADDR_TIMEOUT, 32'h0000_0321, "write with upper address bits");
    ahb_transfer(1'b0, 32'hFFFF_FF00 | ADDR_TIMEOUT, 3'd2, 32'h0, data, waits);
    if (data !== 32'h0000_0321 || waits != 0)
      check.fail($sformatf("read with upper address bits: %h after %0d wait states", data, waits));
    for (int a = 'h08; a < 'h100; a += 4)
      ahb_write(8'(a), 32'hFFFF_FFFF);
    ahb_expect(ADDR_CTRL, 32'h1, "after writes elsewhere");
    ahb_expect(ADDR_TIMEOUT, 32'h0000_0321, "after writes elsewhere");
    ahb_expect(ADDR_PARAMS, 32'(BUCKETS) | 32'((SLICES - 1) << 8), "PARAMS after a write");
    for (bit [7:0] a = ADDR_ACCEPTED; a <= ADDR_LAUNCHED; a += 4)
      ahb_expect(a, 32'h0, "counter after a write");
    for (int a = 'h24; a < 'h100; a += 4)
      ahb_expect(8'(a), 32'h0, "unmapped address after a write");

    // Transfers that must be ignored
    ahb_hsel = 1'b0;
    ahb_haddr = {24'h0, ADDR_TIMEOUT};
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    hclk_sync();
    ahb_hwdata = 32'h0000_0777;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b01;
    hclk_sync();
    ahb_htrans = 2'b00;
    hclk_sync();
    ahb_idle();
    hclk_sync();
    ahb_expect(ADDR_TIMEOUT, 32'h0000_0321, "after unselected, busy and idle transfers");

    // Back-to-back write and read of one register
    ahb_pipelined_write_read(ADDR_TIMEOUT, 32'h0000_1111, data);
    if (data !== 32'h0000_1111)
      check.fail($sformatf("read right behind a write of TIMEOUT gives %h", data));

    // Wait states of another slave
    ahb_behind_other(3, 1'b1, ADDR_TIMEOUT, 32'h0000_2222, data);
    ahb_expect(ADDR_TIMEOUT, 32'h0000_2222, "write behind another slave's wait states");
    ahb_behind_other(2, 1'b0, ADDR_ACCEPTED, 32'h0, data);
    if (data !== 32'h0)
      check.fail($sformatf("counter read behind another slave gives %h", data));

    // Counters against the bench's own counts, in traffic and at rest
    configure(1'b1, 200);
    batches_exact = 1'b0;
    set_ports(SLOTS_ANY, 60);
    sources_on();
    for (int i = 0; i < 30; i++) begin
      ticks($urandom_range(20, 200));
      hclk_sync();
      check_counter(8'(ADDR_ACCEPTED + 4 * (($urandom_range(3) + 3) % 5)), "counter in traffic");
      if (i % 10 == 0)
        flush_requests++;
    end
    drain(6000, "ahb drain");
    hclk_sync();
    check_counters("counters at rest");
    ahb_expect(ADDR_STATUS, 32'h1, "STATUS when idle");

    // STATUS.IDLE falls while a record waits in an open batch.
    configure(1'b1, 0);
    slot_queue[0].push_back(10'h008);
    ticks(40);
    hclk_sync();
    ahb_expect(ADDR_STATUS, 32'h0, "STATUS with a record waiting");
    drain(2000, "status drain");
    ticks(20);
    hclk_sync();
    ahb_expect(ADDR_STATUS, 32'h1, "STATUS after the drain");

    $display("ahb: longest counter read %0d wait states", longest_counter_wait);
  endtask

  task automatic ahb_pipelined_write_read(bit [7:0] address, bit [31:0] wdata, output bit [31:0] rdata);
    logic ready;

    ahb_address(1'b1, {24'h0, address}, 3'd2);
    hclk_sync();
    ahb_address(1'b0, {24'h0, address}, 3'd2);
    ahb_hwdata = wdata;
    do begin
      @(posedge hclk);
      ready = ahb_hreadyout;
      #(AHB_DRIVE_DELAY);
    end while (ready !== 1'b1);
    ahb_idle();
    do begin
      @(posedge hclk);
      ready = ahb_hreadyout;
      rdata = ahb_hrdata;
      #(AHB_DRIVE_DELAY);
    end while (ready !== 1'b1);
  endtask

  // A transfer to riez_rco waits in its address phase while another slave
  // holds HREADY low.
  task automatic ahb_behind_other(int waits, bit write, bit [7:0] address, bit [31:0] wdata, output bit [31:0] rdata);
    logic ready;

    ahb_hsel = 1'b0;
    ahb_haddr = 32'h4000_0000;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    hclk_sync();
    other_ready = 1'b0;
    ahb_address(write, {24'h0, address}, 3'd2);
    ahb_hwdata = $urandom();
    repeat (waits)
      hclk_sync();
    other_ready = 1'b1;
    hclk_sync();
    ahb_idle();
    ahb_hwdata = wdata;
    do begin
      @(posedge hclk);
      ready = ahb_hreadyout;
      rdata = ahb_hrdata;
      #(AHB_DRIVE_DELAY);
    end while (ready !== 1'b1);
  endtask

  // Main
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($urandom(seed));
    $display("run %s, seed %0d, core_clk %0.3f ns, BUCKETS %0d", test_name, seed, core_period_ns, BUCKETS);

    fork
      begin
        #(real'(watchdog_cycles) * core_period_ns);
        check.fail($sformatf("watchdog: %s still running after %0d core cycles", test_name, watchdog_cycles));
        finish_run();
      end
    join_none

    case (test_name)
      "workload":      test_workload();
      "single":        test_single();
      "roundrobin":    test_roundrobin();
      "backpressure":  test_backpressure();
      "flush":         test_flush();
      "handover":      test_handover();
      "drop":          test_drop();
      "ahb":           test_ahb();
      "reset_traffic": test_reset_traffic();
      "reset_config":  test_reset_config();
      "reset_counter": test_reset_counter();
      "slices":        test_slices();
      "latency":       test_latency();
      "scatter":       test_scatter();
      "idle_launch":   test_idle_launch();
      "launch_stall":  test_launch_stall();
      "subsets":       test_subsets();
      "reset_wait":    test_reset_wait();
      default:         check.fail($sformatf("no run named %s", test_name));
    endcase

    // Checks that ride on a run
    case (test_name)
      "slices":       arrival_latency();
      "roundrobin":   scatter_duration();
      "flush":        idle_launch();
      "backpressure": launch_stall();
      "single":       subset_fairness();
      default:        ;
    endcase
    ticks(4);
    finish_run();
  end
