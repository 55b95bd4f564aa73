// Reference model of the record coalescer, at the level of batches and waves
package rco_model;

  import rco_pkg::*;

  typedef struct {
    bit [63:0] word;
    int        port;
    int        seq;
    longint    accepted;
  } record_t;

  typedef record_t wave_t[$];

  function automatic int record_slice(bit [63:0] word);
    return int'(word[56:54]);
  endfunction

  function automatic int record_bucket(bit [63:0] word);
    return int'(word[63:57]);
  endfunction

  // Port and sequence number travel in the pointer's top 24 bits.
  function automatic int tag_port(bit [63:0] word);
    return int'(word[53:52]);
  endfunction

  function automatic int tag_seq(bit [63:0] word);
    return int'(word[51:30]);
  endfunction

  function automatic int tag_key(bit [63:0] word);
    return int'(word[53:30]);
  endfunction

  function automatic string wave_key(wave_t wave);
    string key;
    key = $sformatf("slot %0d:", wave[0].word[63:54]);
    foreach (wave[i])
      key = {key, $sformatf(" %0d.%0d", wave[i].port, wave[i].seq)};
    return key;
  endfunction

  // Sorting one closed batch
  //
  // Records of one bucket keep their arrival order, buckets come out in
  // ascending order, and a wave ends at a bucket change, at WAVE_MAX records
  // or at the end of the batch.
  function automatic void cut_waves(const ref record_t batch[$], ref wave_t waves[$]);
    record_t runs[int][$];
    wave_t wave;

    foreach (batch[i])
      runs[record_bucket(batch[i].word)].push_back(batch[i]);

    waves.delete();
    foreach (runs[bucket]) begin
      record_t run[$];
      run = runs[bucket];
      wave.delete();
      foreach (run[i]) begin
        wave.push_back(run[i]);
        if (wave.size() == WAVE_MAX) begin
          waves.push_back(wave);
          wave.delete();
        end
      end
      if (wave.size() != 0)
        waves.push_back(wave);
    end
  endfunction

  class rco_slice_model;

    int index = 0;
    record_t open_batch[$];
    int batches = 0;
    int expected[string];
    int expected_waves = 0;

    // Batches by number: close cycle (-1 while open), records not yet
    // launched, and the cycle of the last launch
    int batch_of[int];
    longint batch_closed[$];
    int batch_left[$];
    bit batch_flushed[$];
    longint batch_last_launch[$];
    int first_unfinished = 0;

    // Timeout closes, valid where a record's path to the slice has no wait
    int timeout = 0;
    longint first_accepted = 0;

    function new(int index);
      this.index = index;
      start_batch();
    endfunction

    function void start_batch();
      batch_closed.push_back(-1);
      batch_left.push_back(0);
      batch_flushed.push_back(0);
      batch_last_launch.push_back(-1);
    endfunction

    function void arrive(record_t record);
      int batch;

      if (timeout != 0 && open_batch.size() != 0 && record.accepted > first_accepted + timeout)
        close(first_accepted + timeout, 0);
      if (open_batch.size() == 0)
        first_accepted = record.accepted;
      batch = batch_closed.size() - 1;
      batch_of[tag_key(record.word)] = batch;
      batch_left[batch]++;
      open_batch.push_back(record);
      if (open_batch.size() == BATCH)
        close(record.accepted, 0);
    endfunction

    function void close(longint cycle, bit flushed);
      wave_t waves[$];
      string key;

      if (open_batch.size() == 0)
        return;
      cut_waves(open_batch, waves);
      foreach (waves[i]) begin
        key = wave_key(waves[i]);
        if (expected.exists(key))
          expected[key]++;
        else
          expected[key] = 1;
        expected_waves++;
      end
      open_batch.delete();
      batch_closed[batch_closed.size() - 1] = cycle;
      batch_flushed[batch_flushed.size() - 1] = flushed;
      start_batch();
      batches++;
    endfunction

    // The timeout's reference edge is a0 + TIMEOUT, and a record accepted
    // at that edge still belongs to the batch.
    function void tick(longint cycle);
      if (timeout != 0 && open_batch.size() != 0 && cycle >= first_accepted + timeout)
        close(first_accepted + timeout, 0);
    endfunction

    // 0 for a legal launch, 1 while the batch is open, 2 at or before its
    // reference edge
    function int launched(int key, longint cycle);
      int batch;

      if (!batch_of.exists(key))
        return 0;
      batch = batch_of[key];
      batch_of.delete(key);
      batch_left[batch]--;
      batch_last_launch[batch] = cycle;
      if (batch_closed[batch] < 0)
        return 1;
      if (cycle <= batch_closed[batch])
        return 2;
      return 0;
    endfunction

    // Oldest batch with records not yet launched, or -1
    function int oldest_open_batch();
      while (first_unfinished < batch_left.size() - 1 && batch_left[first_unfinished] == 0 && batch_closed[first_unfinished] >= 0)
        first_unfinished++;
      if (batch_left[first_unfinished] == 0)
        return -1;
      return first_unfinished;
    endfunction

    // Returns 1 when the wave was predicted, and takes it off the list.
    function bit take(wave_t wave);
      string key;

      key = wave_key(wave);
      if (!expected.exists(key))
        return 0;
      expected[key]--;
      if (expected[key] == 0)
        expected.delete(key);
      expected_waves--;
      return 1;
    endfunction

    function void clear();
      open_batch.delete();
      expected.delete();
      expected_waves = 0;
      batches = 0;
      batch_of.delete();
      batch_closed.delete();
      batch_left.delete();
      batch_flushed.delete();
      batch_last_launch.delete();
      first_unfinished = 0;
      start_batch();
    endfunction

  endclass

  class rco_block_model;

    rco_slice_model slices[SLICES];
    int accepted = 0;
    int dropped = 0;

    function new();
      foreach (slices[s])
        slices[s] = new(s);
    endfunction

    // Records are given in the order in which they reach their slice.
    function void accept(record_t record);
      accepted++;
      if (record_bucket(record.word) >= BUCKETS)
        dropped++;
      else
        slices[record_slice(record.word)].arrive(record);
    endfunction

    function void flush(longint cycle);
      foreach (slices[s])
        slices[s].close(cycle, 1);
    endfunction

    function int launched(bit [63:0] word, longint cycle);
      return slices[record_slice(word)].launched(tag_key(word), cycle);
    endfunction

    function void tick(longint cycle);
      foreach (slices[s])
        slices[s].tick(cycle);
    endfunction

    function void set_timeout(int timeout);
      foreach (slices[s])
        slices[s].timeout = timeout;
    endfunction

    function int batches();
      int total;
      foreach (slices[s])
        total += slices[s].batches;
      return total;
    endfunction

    function int expected_waves();
      int total;
      foreach (slices[s])
        total += slices[s].expected_waves;
      return total;
    endfunction

    function void core_reset();
      foreach (slices[s])
        slices[s].clear();
      accepted = 0;
      dropped = 0;
    endfunction

  endclass

endpackage
