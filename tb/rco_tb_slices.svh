// slices: every slice through the same stress cases

  // Bucket counts past 64: each batch holds eight buckets of 64 records, and
  // eight batches per slice cover every bucket.
  task automatic bucket_groups();
    bit [9:0] slots[2][$];

    sb.set_predict(1'b1);
    for (int group = 0; group < 8; group++) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int k = 0; k < 2; k++) begin
          int slice;
          slice = 2 * p + k;
          slots[k].delete();
          for (int i = 0; i < BATCH; i++)
            slots[k].push_back({7'(8 * ((group + slice) % 8) + i % 8), 3'(slice)});
          slots[k].shuffle();
        end
        for (int i = 0; i < BATCH; i++) begin
          slot_queue[p].push_back(slots[0][i]);
          slot_queue[p].push_back(slots[1][i]);
        end
      end
    end
    wait_sources_quiet(2 * 8 * BATCH + 2000, "bucket groups");
    drain(6000, "bucket groups drain");
  endtask

  // Scatter bound: rows in round-robin node order take at most 448 cycles
  // against 256 when no row meets on a bank, and the last skid then drains up
  // to SKID_DEPTH entries, so the first record leaves at most that much later
  // after the close.
  localparam int ROUND_EXTRA = (BATCH - 256 * SKID_DEPTH / (BUCKETS / 2)) - BATCH / 2 + SKID_DEPTH;
  localparam int ROUND_SLACK = 6;

  task automatic scatter_bound();
    longint first_launch[PORTS];
    longint closed_at[PORTS];
    longint launched_before[PORTS];
    int latency[2][PORTS];
    int waited;
    bit waiting;

    sb.set_predict(1'b1);
    for (int group = 0; group < 2; group++) begin
      for (int order = 0; order < 2; order++) begin
        for (int p = 0; p < PORTS; p++) begin
          int bucket;
          bucket = $urandom_range(BUCKETS - 1);
          for (int i = 0; i < BATCH; i++)
            slot_queue[p].push_back({7'(order ? i % BUCKETS : bucket), 3'(4 * group + p)});
          launched_before[p] = sb.launched_per_slice[4 * group + p];
          first_launch[p] = -1;
        end
        wait_sources_quiet(BATCH + 200, "scatter bound");
        foreach (closed_at[p])
          closed_at[p] = last_accept_cycle[p];
        waited = 0;
        do begin
          waiting = 1'b0;
          for (int p = 0; p < PORTS; p++) begin
            if (first_launch[p] < 0 && sb.launched_per_slice[4 * group + p] != launched_before[p])
              first_launch[p] = cycle;
            if (first_launch[p] < 0)
              waiting = 1'b1;
          end
          if (waiting)
            ticks(1);
          waited++;
        end while (waiting && waited < 2000);
        foreach (latency[order][p])
          latency[order][p] = int'(first_launch[p] - closed_at[p]);
        drain(3000, "scatter bound drain");
      end
      for (int p = 0; p < PORTS; p++) begin
        $display("slices: slice %0d, first record %0d cycles after the close in one node, %0d in round-robin order",
                 4 * group + p, latency[0][p], latency[1][p]);
        if (latency[0][p] <= 0 || latency[1][p] <= 0 || latency[1][p] - latency[0][p] > ROUND_EXTRA + ROUND_SLACK)
          check.fail($sformatf("slice %0d: a round-robin batch left %0d cycles after its close, %0d for one node (at most %0d more)",
                               4 * group + p, latency[1][p], latency[0][p], ROUND_EXTRA));
      end
    end
  endtask

  // Flush markers that wait in a slice input buffer behind records: the
  // launch ports are held until every slice backs up to its record port.
  task automatic backlog_flush();
    sb.set_predict(1'b1);
    foreach (ready_pct[p])
      ready_pct[p] = 0;
    for (int round = 0; round < 8; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        int count;
        count = $urandom_range(40, 80);
        for (int i = 0; i < count; i++) begin
          slot_queue[p].push_back({7'($urandom_range(BUCKETS - 1)), 3'(2 * p)});
          slot_queue[p].push_back({7'($urandom_range(BUCKETS - 1)), 3'(2 * p + 1)});
        end
      end
      ticks(180);
      flush_requests++;
      ticks(2);
    end
    ticks(400);
    foreach (ready_pct[p])
      ready_pct[p] = 100;
    wait_sources_quiet(4000, "backlog");
    drain(4000, "backlog drain");
  endtask

  // Every port into one slice, for each slice in turn
  task automatic slice_fairness();
    longint start[PORTS];
    longint total;

    sb.set_predict(1'b0);
    for (int slice = 0; slice < SLICES; slice++) begin
      foreach (slot_mode[p]) begin
        slot_mode[p] = SLOTS_SLICE;
        target_slice[p] = slice;
        bucket_limit[p] = BUCKETS;
        source_pct[p] = 100;
      end
      sources_on();
      ticks(64);
      foreach (start[p]) begin
        start[p] = accepted_per_port[p];
        longest_offer_wait[p] = 0;
      end
      ticks(BATCH);
      total = 0;
      foreach (start[p])
        total += accepted_per_port[p] - start[p];
      foreach (start[p]) begin
        if ((accepted_per_port[p] - start[p]) * 100 < total * 23 || (accepted_per_port[p] - start[p]) * 100 > total * 27)
          check.fail($sformatf("slice %0d: port %0d took %0d of %0d records", slice, p, accepted_per_port[p] - start[p], total));
        if (longest_offer_wait[p] > 16)
          check.fail($sformatf("slice %0d: port %0d offered for %0d edges in a row without rec_ready", slice, p, longest_offer_wait[p]));
      end
      sources_off();
      wait_sources_quiet(200, "fairness");
    end
    drain(4000, "fairness drain");
  endtask

  // A TIMEOUT change reaches every slice at one edge: four slices whose
  // lone records are accepted at one edge close them after the same timeout.
  // The records are offered at each edge from the write's start to the end
  // of the configuration latency.
  task automatic timeout_edge();
    int key[PORTS];
    longint launched_at[PORTS];
    int latency[PORTS];
    int value;
    int waited;
    int lowest;
    int highest;
    bit waiting;

    sb.set_predict(1'b0);
    configure(1'b1, 6);
    for (int pass = 0; pass < 2; pass++) begin
      for (int group = 0; group < 2; group++) begin
        for (int offset = 0; offset <= CONFIG_DELAY_MAX + 8; offset++) begin
          value = (offset % 2) ? 6 : 22;
          if (pass == 1)
            @(posedge core_clk);
          hclk_sync();
          fork
            ahb_write(ADDR_TIMEOUT, 32'(value));
            begin
              ticks(offset);
              for (int p = 0; p < PORTS; p++)
                slot_queue[p].push_back({7'($urandom_range(BUCKETS - 1)), 3'(4 * group + p)});
            end
          join
          wait_sources_quiet(50, "timeout edge");
          foreach (key[p]) begin
            key[p] = tag_key(presented[p].word);
            launched_at[p] = -1;
          end
          waited = 0;
          do begin
            waiting = 1'b0;
            for (int p = 0; p < PORTS; p++) begin
              if (launched_at[p] < 0 && !sb.outstanding.exists(key[p]))
                launched_at[p] = cycle;
              if (launched_at[p] < 0)
                waiting = 1'b1;
            end
            if (waiting)
              ticks(1);
            waited++;
          end while (waiting && waited < 200);
          lowest = 1000;
          highest = -1000;
          foreach (latency[p]) begin
            latency[p] = int'(launched_at[p] - last_accept_cycle[p]);
            if (latency[p] < lowest)
              lowest = latency[p];
            if (latency[p] > highest)
              highest = latency[p];
            if (last_accept_cycle[p] != last_accept_cycle[0])
              check.fail($sformatf("timeout edge: idle ports %0d and 0 accepted at cycles %0d and %0d", p,
                                   last_accept_cycle[p], last_accept_cycle[0]));
          end
          if (highest - lowest > 8 || lowest < 0)
            check.fail($sformatf("timeout %0d, records offered %0d cycles into its write: lone records of slices %0d to %0d took %0d, %0d, %0d and %0d cycles",
                                 value, offset, 4 * group, 4 * group + 3, latency[0], latency[1], latency[2], latency[3]));
          ticks(CONFIG_DELAY_MAX);
        end
      end
    end
    drain(2000, "timeout edge drain");
  endtask

  // Core reset while the skids of every slice hold round-robin rows, then a
  // checked batch in every slice
  task automatic skid_reset();
    sb.set_predict(1'b0);
    configure(1'b1, 0);
    for (int round = 0; round < 3; round++) begin
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < BATCH; i++) begin
          slot_queue[p].push_back({7'(i % BUCKETS), 3'(2 * p)});
          slot_queue[p].push_back({7'(i % BUCKETS), 3'(2 * p + 1)});
        end
      wait_sources_quiet(2 * BATCH + 200, "skid reset");
      ticks(20 + 60 * round);
      core_reset_pulse();
      wait_ready('1, READY_AFTER_RESET_MAX, "after the skid reset");
    end
    sb.set_predict(1'b1);
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < BATCH; i++) begin
        slot_queue[p].push_back({7'((i + p) % BUCKETS), 3'(2 * p)});
        slot_queue[p].push_back({7'($urandom_range(BUCKETS - 1)), 3'(2 * p + 1)});
      end
    wait_sources_quiet(2 * BATCH + 200, "after the skid reset");
    drain(4000, "skid reset drain");
  endtask

  task automatic test_slices();
    start_up(1'b0);
    configure(1'b1, 0);
    batches_exact = 1'b0;
    bucket_groups();
    scatter_bound();
    backlog_flush();
    slice_fairness();
    timeout_edge();
    skid_reset();
    report_waves("slices");
  endtask
