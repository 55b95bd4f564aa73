// Arrival latency and scatter duration, timed at the SRAM models' pins

  // A lone record must be in its arrival bank within 7 cycles of acceptance,
  // and the pipeline writes it at edge 6.
  localparam int ARRIVAL_LIMIT = 7;
  localparam int ARRIVAL_EDGE = 6;
  localparam int ARRIVAL_WAIT = 40;

  // Scatter bound: the row phase with eight-entry skids, and the batch sorted
  // after its close (count copy and scan 4, arrival read 2, write stage and
  // last skid 9). The depth is the specified one, not the package's.
  localparam int ROW_BOUND = BATCH - 256 * 8 / (BUCKETS / 2);
  localparam int SORTED_BOUND = 4 + 2 + ROW_BOUND + 9;

  typedef struct {
    longint at;
    bit     write;
  } sram_event_t;

  // Accesses by the word at the pins, as edges of the core clock
  sram_event_t sram_events[bit [63:0]][$];

  int arrival_worst = -1;
  int scatter_rows_worst = -1;
  int scatter_sorted_worst = -1;

  // A slice record as the SRAMs hold it: {000, bucket, pointer, size}
  function automatic bit [63:0] sram_word(bit [63:0] word);
    return {3'b000, word[63:57], word[53:0]};
  endfunction

  // Taken half a cycle after the edge, when every access of the edge is in
  always @(negedge core_clk) begin
    rco_tb_sram::access_t access;

    while (rco_tb_sram::accesses.size() != 0) begin
      access = rco_tb_sram::accesses.pop_front();
      sram_events[access.data].push_back('{cycle, access.write});
    end
  end

  task automatic sram_log_start();
    sram_events.delete();
    rco_tb_sram::accesses.delete();
    rco_tb_sram::logging = 1'b1;
  endtask

  task automatic sram_log_stop();
    rco_tb_sram::logging = 1'b0;
    ticks(1);
    sram_events.delete();
  endtask

  // Edges of a record's n-th write, and of its first read after the first
  // write, or -1
  function automatic longint sram_write_at(bit [63:0] word, int n);
    sram_event_t events[$];
    int seen;

    seen = 0;
    if (!sram_events.exists(word))
      return -1;
    events = sram_events[word];
    foreach (events[i]) begin
      if (events[i].write) begin
        seen++;
        if (seen == n)
          return events[i].at;
      end
    end
    return -1;
  endfunction

  function automatic longint sram_read_at(bit [63:0] word);
    sram_event_t events[$];
    bit written;

    written = 1'b0;
    if (!sram_events.exists(word))
      return -1;
    events = sram_events[word];
    foreach (events[i]) begin
      if (events[i].write)
        written = 1'b1;
      else if (written)
        return events[i].at;
    end
    return -1;
  endfunction

  // Lone records from the chosen ports, port p into slice (slice + 2p) mod 8,
  // each timed from its acceptance to its arrival write
  task automatic lone_records(bit [PORTS-1:0] ports, int slice);
    bit [63:0] word[PORTS];
    longint written;
    int target;
    int latency;
    int waited;
    bit busy;

    for (int p = 0; p < PORTS; p++)
      if (ports[p])
        slot_queue[p].push_back({7'($urandom_range(BUCKETS - 1)), 3'((slice + 2 * p) % SLICES)});
    ticks(1);
    waited = 0;
    do begin
      busy = 1'b0;
      for (int p = 0; p < PORTS; p++)
        if (ports[p] && (presenting[p] || slot_queue[p].size() != 0))
          busy = 1'b1;
      if (busy)
        ticks(1);
      waited++;
    end while (busy && waited < ARRIVAL_WAIT);
    foreach (word[p])
      word[p] = sram_word(presented[p].word);
    ticks(ARRIVAL_WAIT);

    for (int p = 0; p < PORTS; p++) begin
      if (!ports[p])
        continue;
      target = (slice + 2 * p) % SLICES;
      written = sram_write_at(word[p], 1);
      if (busy || written < 0) begin
        check.fail($sformatf("arrival latency: the record from port %0d was not written into slice %0d's arrival bank", p, target));
        continue;
      end
      if (sram_write_at(word[p], 2) >= 0)
        check.fail($sformatf("arrival latency: the record from port %0d was written twice before its batch closed", p));
      latency = int'(written - last_accept_cycle[p]);
      if (latency > arrival_worst)
        arrival_worst = latency;
      if (latency > ARRIVAL_LIMIT)
        check.fail($sformatf("arrival latency: port %0d to slice %0d took %0d cycles, over the limit of %0d",
                             p, target, latency, ARRIVAL_LIMIT));
      else if (latency != ARRIVAL_EDGE)
        check.fail($sformatf("arrival latency: port %0d to slice %0d written at edge %0d after acceptance, not at edge %0d",
                             p, target, latency, ARRIVAL_EDGE));
    end
  endtask

  // Every port into every slice, one record at a time, then four ports at
  // one edge into four slices
  task automatic arrival_latency();
    configure(1'b1, 0);
    sram_log_start();
    for (int slice = 0; slice < SLICES; slice++)
      for (int p = 0; p < PORTS; p++)
        lone_records(PORTS'(1 << p), (slice + SLICES - 2 * p) % SLICES);
    for (int slice = 0; slice < SLICES; slice++)
      lone_records('1, slice);
    sram_log_stop();
    $display("FIGURE arrival_latency_cycles %0d", arrival_worst);
    drain(2000, "arrival latency drain");
  endtask

  // Full batches, one port per slice, in round-robin node order (the
  // scatter's worst case) and in random order. The row phase runs from the
  // first to the last arrival read of the batch, and the batch is sorted at
  // its last sorted write.
  task automatic scatter_duration();
    int first_seq[PORTS];
    bit [63:0] record;
    longint closed;
    longint first_read;
    longint last_read;
    longint sorted;
    longint at;
    int rows;
    int sorted_after;
    int found;
    int missing;

    configure(1'b1, 0);
    for (int order = 0; order < 2; order++) begin
      for (int group = 0; group < 2; group++) begin
        sram_log_start();
        for (int p = 0; p < PORTS; p++) begin
          first_seq[p] = next_seq[p];
          for (int i = 0; i < BATCH; i++)
            slot_queue[p].push_back({7'(order == 0 ? i % BUCKETS : $urandom_range(BUCKETS - 1)), 3'(4 * group + p)});
        end
        wait_sources_quiet(BATCH + 200, "scatter duration");
        drain(4000, "scatter duration drain");

        foreach (first_seq[p]) begin
          closed = -1;
          first_read = -1;
          last_read = -1;
          sorted = -1;
          found = 0;
          missing = 0;
          foreach (sram_events[word]) begin
            record = {word[60:54], 3'(4 * group + p), word[53:0]};
            if (tag_port(record) != p || tag_seq(record) < first_seq[p] || tag_seq(record) >= first_seq[p] + BATCH)
              continue;
            found++;
            at = sram_write_at(word, 1);
            if (at < 0 || sram_read_at(word) <= at || sram_write_at(word, 2) <= sram_read_at(word)) begin
              missing++;
              continue;
            end
            if (at > closed)
              closed = at;
            at = sram_read_at(word);
            if (first_read < 0 || at < first_read)
              first_read = at;
            if (at > last_read)
              last_read = at;
            at = sram_write_at(word, 2);
            if (at > sorted)
              sorted = at;
          end
          rows = int'(last_read - first_read + 1);
          sorted_after = int'(sorted - closed);
          $display("scatter: slice %0d, %s order, rows %0d cycles, sorted %0d cycles after the close",
                   4 * group + p, order == 0 ? "round-robin" : "random", rows, sorted_after);
          if (found != BATCH || missing != 0)
            check.fail($sformatf("scatter: of %0d records sent to slice %0d, %0d seen at the SRAM pins and %0d of them not written, read and sorted in that order",
                                 BATCH, 4 * group + p, found, missing));
          if (rows > ROW_BOUND)
            check.fail($sformatf("scatter: slice %0d took %0d cycles of rows, over the bound of %0d at %0d buckets",
                                 4 * group + p, rows, ROW_BOUND, BUCKETS));
          if (sorted_after > SORTED_BOUND)
            check.fail($sformatf("scatter: slice %0d sorted its batch %0d cycles after the close, over the bound of %0d at %0d buckets",
                                 4 * group + p, sorted_after, SORTED_BOUND, BUCKETS));
          if (rows > scatter_rows_worst)
            scatter_rows_worst = rows;
          if (sorted_after > scatter_sorted_worst)
            scatter_sorted_worst = sorted_after;
        end
        sram_log_stop();
      end
    end
    $display("FIGURE scatter_rows_cycles %0d", scatter_rows_worst);
    $display("FIGURE scatter_sorted_cycles %0d", scatter_sorted_worst);
  endtask

  task automatic test_latency();
    start_up(1'b0);
    arrival_latency();
  endtask

  task automatic test_scatter();
    start_up(1'b0);
    scatter_duration();
  endtask
