// Scoreboard for accepted records and launched waves
package rco_scoreboard;

  import rco_pkg::*;
  import rco_model::*;

  class rco_checker;

    int errors = 0;
    int error_limit = 20;
    bit quiet = 0;

    function void fail(string message);
      errors++;
      if (!quiet && errors <= error_limit)
        $display("ERROR %0t: %s", $realtime, message);
    endfunction

  endclass

  class rco_score;

    rco_checker check;
    rco_block_model model;

    // Prediction of whole waves holds only where batch membership is known.
    bit predict[SLICES] = '{default: 0};

    record_t outstanding[int];
    record_t lost[int];
    bit launched_tags[int];
    int outstanding_per_slice[SLICES] = '{default: 0};

    wave_t port_wave[PORTS];

    longint accepted = 0;
    longint dropped = 0;
    longint launched = 0;
    longint waves = 0;
    longint launched_per_slice[SLICES] = '{default: 0};
    longint longest_latency = 0;

    longint wave_size_sum = 0;
    int wave_size_max = 0;

    function new(rco_checker check);
      this.check = check;
      model = new();
    endfunction

    function void accept(record_t record);
      int key;
      int slice;

      key = tag_key(record.word);
      accepted++;
      if (record_bucket(record.word) >= BUCKETS) begin
        dropped++;
        model.accept(record);
        return;
      end
      slice = record_slice(record.word);
      outstanding[key] = record;
      outstanding_per_slice[slice]++;
      model.accept(record);
    endfunction

    function void launch(int port, bit [63:0] word, bit last, longint cycle);
      int key;
      record_t record;
      bit known;

      key = tag_key(word);
      known = 0;
      if (outstanding.exists(key)) begin
        record = outstanding[key];
        if (record.word != word)
          check.fail($sformatf("launch port %0d: record %0d.%0d came out as %h, accepted as %h",
                               port, record.port, record.seq, word, record.word));
        outstanding.delete(key);
        outstanding_per_slice[record_slice(record.word)]--;
        launched_tags[key] = 1;
        known = 1;
        if (cycle - record.accepted > longest_latency)
          longest_latency = cycle - record.accepted;
      end else if (lost.exists(key)) begin
        check.fail($sformatf("launch port %0d: record %0d.%0d launched after the core reset that lost it",
                             port, tag_port(word), tag_seq(word)));
      end else if (launched_tags.exists(key)) begin
        check.fail($sformatf("launch port %0d: record %0d.%0d launched twice",
                             port, tag_port(word), tag_seq(word)));
      end else begin
        check.fail($sformatf("launch port %0d: unknown record %h", port, word));
      end

      launched++;
      launched_per_slice[record_slice(word)]++;
      if (known) begin
        case (model.launched(word, cycle))
          1: if (predict[record_slice(word)])
               check.fail($sformatf("launch port %0d: record %0d.%0d launched from a batch that has not closed",
                                    port, tag_port(word), tag_seq(word)));
          2: if (predict[record_slice(word)])
               check.fail($sformatf("launch port %0d: record %0d.%0d launched at or before its batch's close",
                                    port, tag_port(word), tag_seq(word)));
          default: ;
        endcase
      end
      if (!known) begin
        record.word = word;
        record.port = tag_port(word);
        record.seq = tag_seq(word);
        record.accepted = cycle;
      end

      if (port_wave[port].size() != 0 && port_wave[port][0].word[63:54] != word[63:54])
        check.fail($sformatf("launch port %0d: slot %0d inside a wave of slot %0d",
                             port, word[63:54], port_wave[port][0].word[63:54]));
      port_wave[port].push_back(record);
      if (port_wave[port].size() > WAVE_MAX && !last)
        check.fail($sformatf("launch port %0d: wave of slot %0d runs past %0d records",
                             port, word[63:54], WAVE_MAX));
      if (last)
        end_wave(port);
    endfunction

    function void end_wave(int port);
      int last_seq[PORTS];
      int slice;
      wave_t wave;

      waves++;
      wave_size_sum += port_wave[port].size();
      if (port_wave[port].size() > wave_size_max)
        wave_size_max = port_wave[port].size();

      foreach (last_seq[p])
        last_seq[p] = -1;
      wave = port_wave[port];
      foreach (wave[i]) begin
        if (wave[i].seq <= last_seq[wave[i].port])
          check.fail($sformatf("launch port %0d: record %0d.%0d follows %0d.%0d in one wave",
                               port, wave[i].port, wave[i].seq, wave[i].port, last_seq[wave[i].port]));
        last_seq[wave[i].port] = wave[i].seq;
      end

      slice = record_slice(port_wave[port][0].word);
      if (predict[slice] && !model.slices[slice].take(port_wave[port]))
        check.fail($sformatf("launch port %0d: wave not predicted (%s)", port, wave_key(port_wave[port])));
      port_wave[port].delete();
    endfunction

    // Records not yet launched are lost once the core reset takes effect,
    // and a wave cut by it is forgotten.
    function void core_reset();
      foreach (outstanding[key])
        lost[key] = outstanding[key];
      outstanding.delete();
      foreach (outstanding_per_slice[s])
        outstanding_per_slice[s] = 0;
      foreach (port_wave[p])
        port_wave[p].delete();
      model.core_reset();
    endfunction

    function int outstanding_count();
      return outstanding.num();
    endfunction

    function bit waves_open();
      foreach (port_wave[p])
        if (port_wave[p].size() != 0)
          return 1;
      return 0;
    endfunction

    // Everything accepted has left, and every predicted wave was seen.
    function void check_drained(string where);
      if (outstanding.num() != 0) begin
        foreach (outstanding[key]) begin
          check.fail($sformatf("%s: record %0d.%0d (slot %0d, accepted at cycle %0d) never launched",
                               where, outstanding[key].port, outstanding[key].seq,
                               outstanding[key].word[63:54], outstanding[key].accepted));
          break;
        end
        check.fail($sformatf("%s: %0d records never launched", where, outstanding.num()));
      end
      if (waves_open())
        check.fail($sformatf("%s: a wave has no last record", where));
      foreach (predict[s])
        if (predict[s] && model.slices[s].expected_waves != 0) begin
          foreach (model.slices[s].expected[key]) begin
            check.fail($sformatf("%s: predicted wave never launched (%s)", where, key));
            break;
          end
        end
    endfunction

    function void set_predict(bit value);
      foreach (predict[s])
        predict[s] = value;
    endfunction

  endclass

endpackage
