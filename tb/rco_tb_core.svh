// Record sources, launch sinks, flush and the core-domain monitor

  typedef enum int {
    SLOTS_UNIFORM,   // every valid node of every slice
    SLOTS_SLICE,     // random node of one slice
    SLOTS_ROUND,     // nodes of one slice in round-robin order
    SLOTS_SLICES,    // random node of the slices in a mask
    SLOTS_ANY        // any 10-bit slot, out-of-range buckets included
  } slot_mode_t;

  longint cycle = 0;
  event core_tick;
  bit checks_on = 1'b0;

  // Source knobs
  bit         source_on[PORTS] = '{default: 0};
  int         source_pct[PORTS] = '{100, 100, 100, 100};
  slot_mode_t slot_mode[PORTS] = '{default: SLOTS_UNIFORM};
  int         target_slice[PORTS] = '{default: 0};
  bit [7:0]   slice_mask[PORTS] = '{8'hFF, 8'hFF, 8'hFF, 8'hFF};
  int         bucket_limit[PORTS] = '{BUCKETS, BUCKETS, BUCKETS, BUCKETS};
  int         round_next[PORTS] = '{default: 0};
  bit [9:0]   slot_queue[PORTS][$];

  // Source state
  bit         presenting[PORTS] = '{default: 0};
  record_t    presented[PORTS] = '{default: '{word: 64'h0, port: 0, seq: 0, accepted: 0}};
  int         next_seq[PORTS] = '{default: 0};
  longint     offer_start[PORTS] = '{default: 0};
  longint     longest_offer_wait[PORTS] = '{default: 0};
  longint     accepted_per_port[PORTS] = '{default: 0};
  longint     last_accept_cycle[PORTS] = '{default: 0};

  // Sink knobs
  int         ready_pct[PORTS] = '{100, 100, 100, 100};

  // Flush knobs
  int         flush_requests = 0;
  int         flush_after_count = -1;
  int         flush_after_port = 0;
  int         flush_delay = 1;
  int         flush_countdown = -1;
  longint     last_flush_cycle = -1;

  // Reset tracking
  bit         batches_exact = 1'b1;
  bit         flushed_last_edge = 0;
  bit         flush_pending = 0;
  bit         flush_merged = 0;
  bit         busy_since_release = 0;
  int         core_reset_edges = 0;
  int         core_release_edges = 1000;
  longint     counter_base_accepted = 0;
  longint     counter_base_dropped = 0;
  longint     counter_base_launched = 0;
  longint     counter_base_waves = 0;
  int         counter_base_batches = 0;

  // Launch tracking
  logic [PORTS-1:0]    last_lch_valid = '0;
  logic [PORTS-1:0]    last_lch_ready = '0;
  logic [PORTS*64-1:0] last_lch_data = '0;
  logic [PORTS-1:0]    last_lch_last = '0;
  longint     idle_run[PORTS] = '{default: 0};
  longint     stall_age[PORTS] = '{default: 0};
  longint     unheld_run[SLICES] = '{default: 0};
  bit         launched_slice_now[SLICES] = '{default: 0};

  // Idle-port checks: by age of records, or by the batches that the model knows
  bit         bubble_check = 0;
  int         bubble_slice = 0;
  int         bubble_age = 0;
  bit         model_idle_check = 0;
  longint     oldest_queue_cycle[SLICES][$];
  int         oldest_queue_key[SLICES][$];

  // Record making
  //
  // The pointer carries the port and a sequence number in its top 24 bits,
  // so every record can be told apart at the launch ports.
  function automatic record_t make_record(int port, bit [9:0] slot);
    record_t record;
    bit [23:0] noise;

    noise = 24'($urandom());
    record.port = port;
    record.seq = next_seq[port];
    next_seq[port]++;
    record.word = {slot, 2'(port), 22'(record.seq), noise, 6'($urandom())};
    record.accepted = -1;
    return record;
  endfunction

  function automatic bit [9:0] pick_slot(int port);
    int slice;
    int bucket;

    case (slot_mode[port])
      SLOTS_UNIFORM: begin
        slice = $urandom_range(SLICES - 1);
        bucket = $urandom_range(BUCKETS - 1);
      end
      SLOTS_SLICE: begin
        slice = target_slice[port];
        bucket = $urandom_range(bucket_limit[port] - 1);
      end
      SLOTS_ROUND: begin
        slice = target_slice[port];
        bucket = round_next[port];
        round_next[port] = (round_next[port] + 1) % BUCKETS;
      end
      SLOTS_SLICES: begin
        do
          slice = $urandom_range(SLICES - 1);
        while (!slice_mask[port][slice]);
        bucket = $urandom_range(bucket_limit[port] - 1);
      end
      default: begin
        slice = $urandom_range(SLICES - 1);
        bucket = $urandom_range(127);
      end
    endcase
    return {7'(bucket), 3'(slice)};
  endfunction

  // From the fifth edge of a core reset until a few edges after its release
  function automatic bit in_core_reset();
    if (core_reset_edges != 0)
      return core_reset_edges >= RESET_TAKES_EFFECT;
    return core_release_edges < RESET_TAKES_EFFECT;
  endfunction

  // Counts at each of the last 64 edges, for counter reads that may lag
  longint history[5][64] = '{default: '{default: 0}};

  function automatic longint expected_counter(bit [7:0] addr, int lag = 0);
    if (lag > 0)
      return history[(addr - ADDR_ACCEPTED) / 4][(cycle - lag) % 64];
    case (addr)
      ADDR_ACCEPTED: return sb.accepted - counter_base_accepted;
      ADDR_DROPPED:  return sb.dropped - counter_base_dropped;
      ADDR_LAUNCHED: return sb.launched - counter_base_launched;
      ADDR_WAVES:    return sb.waves - counter_base_waves;
      ADDR_BATCHES:  return sb.model.batches() - counter_base_batches;
      default:       return 0;
    endcase
  endfunction

  // Oldest unlaunched record of each slice, kept in acceptance order
  function automatic longint oldest_outstanding(int slice);
    while (oldest_queue_key[slice].size() != 0 && !sb.outstanding.exists(oldest_queue_key[slice][0])) begin
      void'(oldest_queue_key[slice].pop_front());
      void'(oldest_queue_cycle[slice].pop_front());
    end
    if (oldest_queue_key[slice].size() == 0)
      return -1;
    return oldest_queue_cycle[slice][0];
  endfunction

  // Edge at which each flush was seen passed to the slices (a rec_ready at 1)
  longint flush_passed_at[longint];
  longint flushes_unpassed[$];

  // Sorted-by bound of the oldest batch of a slice that still has records out
  //
  // A batch closes inside the slice once its closing record or flush marker
  // gets there, which can wait for the previous batch's scatter and, for a
  // flush, for room in every ingress queue. Scatter then waits for the
  // sorted buffer that the batch two back still holds.
  function automatic longint sorted_by(int slice);
    rco_slice_model model;
    int batch;
    longint closed;
    longint bound;

    model = sb.model.slices[slice];
    batch = model.oldest_open_batch();
    if (batch < 0 || model.batch_closed[batch] < 0)
      return -1;
    closed = model.batch_closed[batch];
    if (model.batch_flushed[batch]) begin
      if (!flush_passed_at.exists(closed))
        return -1;
      closed = flush_passed_at[closed];
    end
    if (batch >= 1 && model.batch_last_launch[batch - 1] > closed)
      closed = model.batch_last_launch[batch - 1];
    bound = closed + CLOSE_DELAY + SCAN_DELAY;
    if (batch >= 2 && model.batch_last_launch[batch - 2] + FREE_DELAY > bound)
      bound = model.batch_last_launch[batch - 2] + FREE_DELAY;
    return bound + SCATTER_BOUND;
  endfunction

  // Core-domain monitor and drivers
  //
  // Everything sampled here is the value before the edge. Checks run first,
  // then this edge's transfers, then the flush that the edge samples, and
  // last the inputs for the next cycle.
  always @(posedge core_clk) begin
    bit any_idle;
    bit held[SLICES];

    cycle++;

    // Core reset at the pin
    if (core_rst_n !== 1'b1) begin
      core_reset_edges++;
      core_release_edges = 0;
      if (core_reset_edges == RESET_TAKES_EFFECT) begin
        sb.core_reset();
        counter_base_accepted = sb.accepted;
        counter_base_dropped = sb.dropped;
        counter_base_launched = sb.launched;
        counter_base_waves = sb.waves;
        counter_base_batches = 0;
        foreach (oldest_queue_key[s]) begin
          oldest_queue_key[s].delete();
          oldest_queue_cycle[s].delete();
        end
      end
    end else begin
      core_reset_edges = 0;
      if (core_release_edges < 1000)
        core_release_edges++;
    end

    // Outputs after reset
    if (checks_on) begin
      if ($isunknown(rec_ready) || $isunknown(lch_valid) || $isunknown(sb_idle))
        check.fail($sformatf("unknown value on rec_ready %b, lch_valid %b or sb_idle %b", rec_ready, lch_valid, sb_idle));
      if (in_core_reset() && (rec_ready != '0 || lch_valid != '0))
        check.fail($sformatf("core reset (edge %0d low, %0d high): rec_ready %b lch_valid %b",
                             core_reset_edges, core_release_edges, rec_ready, lch_valid));
      if (core_reset_edges >= RESET_TAKES_EFFECT && sb_idle !== 1'b0)
        check.fail("core reset: sb_idle is 1");
      if (!in_core_reset() && core_reset_edges == 0 && sb_idle === 1'b1 && sb.outstanding_count() != 0)
        check.fail($sformatf("sb_idle is 1 while %0d accepted records are unlaunched", sb.outstanding_count()));
      if (flushed_last_edge && !flush_merged && core_reset_edges == 0 && (rec_ready != '0 || sb_idle !== 1'b0))
        check.fail($sformatf("the edge after a flush: rec_ready %b, sb_idle %b", rec_ready, sb_idle));
      if (core_release_edges == IDLE_RISE_MAX + 1 && !busy_since_release && sb_idle !== 1'b1)
        check.fail($sformatf("sb_idle still 0 %0d edges after the core reset ended", IDLE_RISE_MAX));
    end
    if (core_release_edges == 0)
      busy_since_release = 1'b0;

    // A launch offer holds until taken
    if (checks_on && !in_core_reset() && core_reset_edges == 0) begin
      for (int p = 0; p < PORTS; p++)
        if (last_lch_valid[p] === 1'b1 && last_lch_ready[p] === 1'b0)
          if (lch_valid[p] !== 1'b1 || lch_data[p*64 +: 64] !== last_lch_data[p*64 +: 64] || lch_last[p] !== last_lch_last[p])
            check.fail($sformatf("launch port %0d changed its offer while lch_ready was low", p));
    end

    // Record acceptance
    for (int p = 0; p < PORTS; p++) begin
      if (checks_on && rec_valid[p] && rec_ready[p] === 1'b1) begin
        if (in_core_reset())
          check.fail($sformatf("record port %0d accepted a record during core reset", p));
        presented[p].accepted = cycle;
        sb.accept(presented[p]);
        if (record_bucket(presented[p].word) < BUCKETS) begin
          oldest_queue_key[record_slice(presented[p].word)].push_back(tag_key(presented[p].word));
          oldest_queue_cycle[record_slice(presented[p].word)].push_back(cycle);
        end
        accepted_per_port[p]++;
        last_accept_cycle[p] = cycle;
        if (cycle - offer_start[p] - 1 > longest_offer_wait[p])
          longest_offer_wait[p] = cycle - offer_start[p] - 1;
        busy_since_release = 1'b1;
        presenting[p] = 1'b0;
        if (flush_after_count > 0 && p == flush_after_port) begin
          flush_after_count--;
          if (flush_after_count == 0) begin
            flush_countdown = flush_delay;
            flush_after_count = -1;
          end
        end
      end
    end

    // Launches
    foreach (launched_slice_now[s])
      launched_slice_now[s] = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      if (checks_on && lch_valid[p] === 1'b1 && lch_ready[p]) begin
        if (in_core_reset())
          check.fail($sformatf("launch port %0d launched during core reset", p));
        sb.launch(p, lch_data[p*64 +: 64], lch_last[p], cycle);
        launched_slice_now[record_slice(lch_data[p*64 +: 64])] = 1'b1;
      end
    end

    // Idle ports and held slices
    foreach (held[s])
      held[s] = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      if (lch_valid[p] === 1'b1)
        held[record_slice(lch_data[p*64 +: 64])] = 1'b1;
      if (sb.port_wave[p].size() != 0)
        held[record_slice(sb.port_wave[p][0].word)] = 1'b1;
      idle_run[p] = (lch_valid[p] === 1'b1) ? 0 : idle_run[p] + 1;
    end
    any_idle = 1'b0;
    for (int p = 0; p < PORTS; p++)
      if (idle_run[p] >= IDLE_RUN)
        any_idle = 1'b1;
    foreach (unheld_run[s])
      unheld_run[s] = held[s] ? 0 : unheld_run[s] + 1;

    // One slice alone must launch a record every cycle once it holds a sorted batch.
    if (checks_on && bubble_check && !launched_slice_now[bubble_slice] && core_reset_edges == 0) begin
      longint oldest;
      oldest = oldest_outstanding(bubble_slice);
      if (oldest >= 0 && cycle - oldest > bubble_age) begin
        check.fail($sformatf("slice %0d launched nothing at cycle %0d while a record accepted at cycle %0d waits",
                             bubble_slice, cycle, oldest));
      end
    end

    // A port must not idle while an unheld slice holds a sorted wave.
    //
    // A port that lch_ready holds back may already own the next wave of a
    // slice without showing it, and the wave shows only some edges after the
    // port moves again, so the check waits for STALL_QUIET edges without a
    // stall on any port.
    for (int p = 0; p < PORTS; p++)
      stall_age[p] = (lch_valid[p] === 1'b1 && lch_ready[p] === 1'b0) ? 0 : stall_age[p] + 1;
    if (checks_on && model_idle_check && any_idle && core_reset_edges == 0) begin
      bit quiet;
      quiet = 1'b1;
      for (int p = 0; p < PORTS; p++)
        if (stall_age[p] <= STALL_QUIET)
          quiet = 1'b0;
      for (int s = 0; s < SLICES && quiet; s++) begin
        longint bound;
        if (!sb.predict[s] || unheld_run[s] < IDLE_RUN)
          continue;
        bound = sorted_by(s);
        if (bound >= 0 && cycle > bound + IDLE_RUN)
          check.fail($sformatf("launch ports idle for %0d, %0d, %0d, %0d edges at cycle %0d while slice %0d holds batch %0d, sorted by cycle %0d",
                               idle_run[0], idle_run[1], idle_run[2], idle_run[3], cycle, s,
                               sb.model.slices[s].oldest_open_batch(), bound));
      end
    end

    last_lch_valid = lch_valid;
    last_lch_ready = lch_ready;
    last_lch_data = lch_data;
    last_lch_last = lch_last;

    // Flush sampled at this edge, then closes by timeout
    //
    // A request while another is pending merges into it, which the ports
    // show only as rec_ready staying low, so those are not checked.
    flushed_last_edge = 1'b0;
    if (rec_ready != '0 || core_reset_edges != 0)
      flush_pending = 1'b0;
    if (rec_ready != '0)
      while (flushes_unpassed.size() != 0)
        flush_passed_at[flushes_unpassed.pop_front()] = cycle;
    if (sb_flush && core_reset_edges == 0) begin
      flush_merged = flush_pending;
      flush_pending = 1'b1;
      last_flush_cycle = cycle;
      sb.model.flush(cycle);
      flushes_unpassed.push_back(cycle);
      flushed_last_edge = 1'b1;
      busy_since_release = 1'b1;
    end
    sb.model.tick(cycle);

    history[0][cycle % 64] = sb.accepted - counter_base_accepted;
    history[1][cycle % 64] = sb.dropped - counter_base_dropped;
    history[2][cycle % 64] = sb.model.batches() - counter_base_batches;
    history[3][cycle % 64] = sb.waves - counter_base_waves;
    history[4][cycle % 64] = sb.launched - counter_base_launched;

    // Next flush
    if (flush_countdown > 0)
      flush_countdown--;
    if (flush_countdown == 0) begin
      sb_flush <= 1'b1;
      flush_countdown = -1;
    end else if (flush_requests > 0) begin
      sb_flush <= 1'b1;
      flush_requests--;
    end else begin
      sb_flush <= 1'b0;
    end

    // Next records
    for (int p = 0; p < PORTS; p++) begin
      if (!presenting[p]) begin
        if (slot_queue[p].size() != 0) begin
          presented[p] = make_record(p, slot_queue[p].pop_front());
          presenting[p] = 1'b1;
          offer_start[p] = cycle;
        end else if (source_on[p] && $urandom_range(99) < source_pct[p]) begin
          presented[p] = make_record(p, pick_slot(p));
          presenting[p] = 1'b1;
          offer_start[p] = cycle;
        end
      end
      rec_valid[p] <= presenting[p];
      rec_data[p*64 +: 64] <= presenting[p] ? presented[p].word : {$urandom(), $urandom()};
    end

    // Next launch readiness
    for (int p = 0; p < PORTS; p++)
      lch_ready[p] <= (ready_pct[p] >= 100) ? 1'b1 : ($urandom_range(99) < ready_pct[p]);

    -> core_tick;
  end

  // SRAM accesses
  //
  // The SRAM model counts into the package rco_tb_sram. Every accepted record
  // that is not dropped is written once into an arrival bank and once into a
  // sorted bank, and read once from each. The only other read is that of bank
  // 1 in the last row of an odd batch, which the scatter reads as a whole row.
  // The counts are compared between two drained points with no core reset
  // between them. The fifth edge of a core reset starts a new count and a
  // new epoch, which drops the records that the reset lost.
  bit     sram_checks_on = 1'b0;
  bit     sram_exact = 1'b0;
  longint sram_base_launched = 0;
  longint sram_base_writes = 0;
  longint sram_base_reads = 0;
  longint sram_base_overwrites = 0;
  longint sram_moves_seen = 0;
  longint sram_records_checked = 0;

  function automatic void sram_mark();
    sram_exact = 1'b1;
    sram_base_launched = sb.launched;
    sram_base_writes = rco_tb_sram::writes;
    sram_base_reads = rco_tb_sram::record_reads;
    sram_base_overwrites = rco_tb_sram::overwrites;
  endfunction

  function automatic void sram_check_counts(string where);
    longint records;
    longint writes;
    longint reads;
    longint overwrites;

    if (!sram_checks_on)
      return;
    if (!sram_exact) begin
      sram_mark();
      return;
    end
    records = sb.launched - sram_base_launched;
    writes = rco_tb_sram::writes - sram_base_writes;
    reads = rco_tb_sram::record_reads - sram_base_reads;
    overwrites = rco_tb_sram::overwrites - sram_base_overwrites;
    if (writes != 2 * records || reads != 2 * records || overwrites != 0)
      check.fail($sformatf("%s: %0d records launched, but %0d SRAM writes, %0d record reads and %0d writes over an unread record (expected %0d, %0d and 0)",
                           where, records, writes, reads, overwrites, 2 * records, 2 * records));
    sram_records_checked += records;
    sram_mark();
  endfunction

  // The slice flops take a core reset at its fifth edge, so from the sixth
  // edge until the release every SRAM stays disabled and holds its pins. A
  // read of a row that holds no unread record must meet a record read of
  // the same row at the same edge. Each of these two reports its first
  // failure and counts the rest.
  longint sram_unpaired_cycles = 0;
  longint sram_moving_cycles = 0;

  always @(negedge core_clk) begin
    bit [255:0] unpaired;
    int         row;

    unpaired = rco_tb_sram::other_rows & ~rco_tb_sram::record_rows;
    if (sram_checks_on && unpaired != '0) begin
      if (sram_unpaired_cycles == 0) begin
        row = 0;
        while (!unpaired[row])
          row++;
        check.fail($sformatf("SRAM read of row %0d at cycle %0d, which holds no unread record, with no record read of that row",
                             row, cycle));
      end
      sram_unpaired_cycles++;
    end
    rco_tb_sram::record_rows = '0;
    rco_tb_sram::other_rows = '0;
    if (sram_checks_on && rco_tb_sram::moves != sram_moves_seen) begin
      if (sram_moving_cycles == 0)
        check.fail($sformatf("SRAM pins moved or an SRAM was enabled at cycle %0d, edge %0d of a core reset",
                             cycle, core_reset_edges));
      sram_moving_cycles++;
    end
    sram_moves_seen = rco_tb_sram::moves;
    rco_tb_sram::hold = (core_reset_edges >= RESET_TAKES_EFFECT);
    if (core_reset_edges == RESET_TAKES_EFFECT) begin
      rco_tb_sram::epoch++;
      sram_mark();
      sram_checks_on = 1'b1;
    end else if (core_reset_edges != 0 && core_reset_edges < RESET_TAKES_EFFECT) begin
      sram_exact = 1'b0;
    end
  end

  // Test-side helpers in the core domain
  task automatic ticks(int count);
    repeat (count) @(core_tick);
  endtask

  task automatic sources_off();
    foreach (source_on[p])
      source_on[p] = 1'b0;
  endtask

  task automatic sources_on();
    foreach (source_on[p])
      source_on[p] = 1'b1;
  endtask

  // Offers end only once every presented record is taken.
  task automatic wait_sources_quiet(int limit, string where);
    int waited;
    bit busy;

    waited = 0;
    do begin
      busy = 1'b0;
      foreach (presenting[p])
        if (presenting[p] || slot_queue[p].size() != 0 || source_on[p])
          busy = 1'b1;
      if (busy)
        ticks(1);
      waited++;
    end while (busy && waited < limit);
    if (busy)
      check.fail($sformatf("%s: record ports did not take the offered records within %0d cycles", where, limit));
  endtask

  task automatic flush_pulse();
    flush_requests++;
    ticks(2);
  endtask

  // Drain: stop offering, flush, and wait for every record and for sb_idle.
  task automatic drain(int limit, string where);
    int waited;
    longint empty_at;

    sources_off();
    wait_sources_quiet(limit, where);
    flush_pulse();
    waited = 0;
    while ((sb.outstanding_count() != 0 || sb.waves_open()) && waited < limit) begin
      ticks(1);
      waited++;
    end
    empty_at = cycle;
    while (sb_idle !== 1'b1 && waited < limit) begin
      ticks(1);
      waited++;
    end
    if (sb_idle !== 1'b1)
      check.fail($sformatf("%s: sb_idle still 0 %0d cycles after the flush", where, limit));
    else if (cycle - empty_at > IDLE_RISE_MAX + 1 && empty_at - last_flush_cycle > 64)
      check.fail($sformatf("%s: sb_idle rose %0d edges after the last launch", where, cycle - empty_at));
    sb.check_drained(where);
    ticks(COUNTER_LAG + 4);
    sram_check_counts(where);
  endtask

  task automatic wait_ready(bit [PORTS-1:0] ports, int limit, string where);
    int waited;

    waited = 0;
    while ((rec_ready & ports) != ports && waited < limit) begin
      ticks(1);
      waited++;
    end
    if ((rec_ready & ports) != ports)
      check.fail($sformatf("%s: rec_ready %b still low after %0d cycles", where, rec_ready, limit));
  endtask

  // Offers one record and returns the cycles from acceptance to launch.
  task automatic record_latency(int port, bit [9:0] slot, int limit, output int latency);
    int key;
    int waited;
    longint accepted_at;

    slot_queue[port].push_back(slot);
    ticks(1);
    while (presenting[port] || slot_queue[port].size() != 0)
      ticks(1);
    accepted_at = last_accept_cycle[port];
    key = tag_key(presented[port].word);
    waited = 0;
    while (sb.outstanding.exists(key) && waited < limit) begin
      ticks(1);
      waited++;
    end
    latency = sb.outstanding.exists(key) ? -1 : int'(cycle - accepted_at);
  endtask
