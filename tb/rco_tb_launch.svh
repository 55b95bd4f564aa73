// Launch ports held back: sb_idle with waves in the launch FIFOs, and the
// launch rate while one port is stalled

  localparam int STALL_WINDOW = 4096;

  longint launches_per_port[PORTS] = '{default: 0};

  always @(core_tick) begin
    for (int p = 0; p < PORTS; p++)
      if (last_lch_valid[p] === 1'b1 && last_lch_ready[p] === 1'b1)
        launches_per_port[p]++;
  end

  // Waves of every slice wait behind lch_ready at 0 and then leave a few
  // records at a time. The monitor fails any edge at which sb_idle is 1 with a
  // record still unlaunched, and sb_idle must rise once the last has gone.
  task automatic idle_launch();
    longint empty_at;
    int waited;

    configure(1'b1, 0);
    for (int round = 0; round < 4; round++) begin
      foreach (ready_pct[p])
        ready_pct[p] = 0;
      for (int s = 0; s < SLICES; s++)
        queue_slots(s % PORTS, s, 1 + $urandom_range(2 + 4 * round), round == 3 ? BUCKETS : 1);
      wait_sources_quiet(400, "idle launch");
      flush_pulse();
      ticks(300);
      if (sb.outstanding_count() == 0 || sb_idle !== 1'b0)
        check.fail($sformatf("idle launch: %0d records held at the launch ports, sb_idle %b",
                             sb.outstanding_count(), sb_idle));

      // One port at a time takes a record now and then.
      waited = 0;
      while (sb.outstanding_count() != 0 && waited < 4000) begin
        int port;
        port = $urandom_range(PORTS - 1);
        ready_pct[port] = 100;
        ticks(1 + $urandom_range(round));
        ready_pct[port] = 0;
        ticks($urandom_range(3));
        waited++;
      end
      foreach (ready_pct[p])
        ready_pct[p] = 100;
      empty_at = cycle;
      waited = 0;
      while (sb_idle !== 1'b1 && waited < 200) begin
        ticks(1);
        waited++;
      end
      if (sb.outstanding_count() != 0 || cycle - empty_at > IDLE_RISE_MAX + 2)
        check.fail($sformatf("idle launch: %0d records out, sb_idle %b %0d edges after the last launch",
                             sb.outstanding_count(), sb_idle, cycle - empty_at));
    end
    drain(2000, "idle launch drain");
  endtask

  // Spread traffic while lch_ready[0] stays 0: the launches of ports 1 to 3
  // over two windows, from the start of the stall and after it has settled
  task automatic launch_stall();
    longint start[PORTS];
    longint launched[2];

    configure(1'b1, 0);
    sb.set_predict(1'b0);
    batches_exact = 1'b0;
    foreach (ready_pct[p])
      ready_pct[p] = 100;
    set_ports(SLOTS_UNIFORM, 100);
    sources_on();
    ticks(3 * BATCH);
    ready_pct[0] = 0;
    for (int window = 0; window < 2; window++) begin
      foreach (start[p])
        start[p] = launches_per_port[p];
      ticks(STALL_WINDOW);
      launched[window] = 0;
      for (int p = 1; p < PORTS; p++)
        launched[window] += launches_per_port[p] - start[p];
      $display("launch stall: ports 0 to 3 launched %0d, %0d, %0d and %0d records in cycles %0d to %0d of lch_ready[0] at 0",
               launches_per_port[0] - start[0], launches_per_port[1] - start[1], launches_per_port[2] - start[2],
               launches_per_port[3] - start[3], window * STALL_WINDOW, (window + 1) * STALL_WINDOW);
    end
    $display("launch stall: lch_valid %b, records out per slice %p", lch_valid, sb.outstanding_per_slice);
    $display("FIGURE stalled_port_launched_x1000 %0d", launched[0] * 1000 / STALL_WINDOW);
    $display("FIGURE stalled_port_settled_x1000 %0d", launched[1] * 1000 / STALL_WINDOW);
    ready_pct[0] = 100;
    drain(8000, "launch stall drain");
  endtask

  task automatic test_idle_launch();
    start_up(1'b0);
    idle_launch();
  endtask

  task automatic test_launch_stall();
    start_up(1'b0);
    launch_stall();
  endtask
