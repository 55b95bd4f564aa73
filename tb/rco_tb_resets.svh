// Reset runs

  event write_done;

  // During a long core reset the AHB side keeps working, counters read 0
  // within their short bound, and STATUS shows the reset.
  task automatic core_reset_long(int length, bit [31:0] timeout);
    bit [31:0] data;
    int waits;

    core_reset_low();
    repeat (8)
      hclk_sync();
    ahb_expect(ADDR_CTRL, 32'h1, "CTRL during core reset");
    ahb_expect(ADDR_TIMEOUT, timeout, "TIMEOUT during core reset");
    ahb_transfer(1'b0, {24'h0, ADDR_ACCEPTED}, 3'd2, 32'h0, data, waits);
    if (waits > COUNTER_WAIT_RESET_MAX || data !== 32'h0)
      check.fail($sformatf("counter read during core reset: %h after %0d wait states", data, waits));
    ahb_read(ADDR_STATUS, data);
    if (data[1] !== 1'b1)
      check.fail($sformatf("STATUS during core reset reads %h", data));
    ticks(length);
    #0.05 core_rst_n = 1'b1;
  endtask

  // reset_traffic: each reset alone and both together, in traffic
  task automatic test_reset_traffic();
    bit [31:0] timeout;
    bit [31:0] data;

    start_up(1'b1);
    timeout = 300;
    configure(1'b1, timeout);
    for (int i = 0; i < 12; i++) begin
      foreach (slot_mode[p]) begin
        slot_mode[p] = (i % 5 == 4) ? SLOTS_ANY : SLOTS_UNIFORM;
        source_pct[p] = $urandom_range(40, 100);
        ready_pct[p] = $urandom_range(50, 100);
      end
      sources_on();
      ticks($urandom_range(300, 1500));
      case (i % 4)

        // Core reset alone: AHB works throughout, configuration is kept.
        0, 3: begin
          if (i % 4 == 3)
            core_reset_long(40, timeout);
          else
            core_reset_pulse();
          hclk_sync();
          timeout = 300 + i;
          ahb_write(ADDR_TIMEOUT, timeout);
          ahb_expect(ADDR_TIMEOUT, timeout, "first access after core reset");
          ahb_expect(ADDR_CTRL, 32'h1, "CTRL after core reset");
          wait_ready('1, READY_AFTER_RESET_MAX, "after core reset");
          ticks(200);
          hclk_sync();
          check_counter(ADDR_ACCEPTED, "counter after core reset");
        end

        // AHB reset alone: no record is lost and the registers return to
        // their reset values.
        1: begin
          ahb_reset_pulse();
          if (i % 8 == 1) begin
            ahb_expect(ADDR_TIMEOUT, TIMEOUT_RESET, "first access after AHB reset");
            ahb_expect(ADDR_CTRL, 32'h1, "CTRL after AHB reset");
            timeout = TIMEOUT_RESET;
          end else begin
            timeout = 300 + i;
            ahb_write(ADDR_TIMEOUT, timeout);
            ahb_expect(ADDR_TIMEOUT, timeout, "first access after AHB reset");
          end
          check_counter(ADDR_ACCEPTED, "counter after AHB reset");
        end

        // Both together, released in either order
        default: begin
          fork
            core_reset_pulse();
            begin
              if (i % 8 == 2)
                repeat (3) @(posedge hclk);
              ahb_reset_pulse();
            end
          join
          hclk_sync();
          ahb_expect(ADDR_CTRL, 32'h1, "first access after both resets");
          ahb_expect(ADDR_TIMEOUT, TIMEOUT_RESET, "TIMEOUT after both resets");
          timeout = TIMEOUT_RESET;
          wait_ready('1, READY_AFTER_RESET_MAX, "after both resets");
        end
      endcase
    end

    // A record offered in the first cycle after a core reset ends
    sources_off();
    wait_sources_quiet(2000, "reset traffic");
    for (int i = 0; i < 4; i++) begin
      fork
        core_reset_pulse();
      join
      slot_queue[i].push_back({7'($urandom_range(BUCKETS - 1)), 3'($urandom_range(SLICES - 1))});
      wait_sources_quiet(READY_AFTER_RESET_MAX, "record after core reset");
    end
    drain(5000, "reset traffic drain");
    hclk_sync();
    check_counters("reset traffic");
    ahb_read(ADDR_STATUS, data);
    if (data !== 32'h1)
      check.fail($sformatf("STATUS after the resets reads %h", data));
  endtask

  // The core must run with the values that read back.
  //
  // Latency of a lone record is the timeout plus a fixed pipeline delay,
  // which the run measures first.
  int pipeline_delay = 0;

  task automatic check_core_config(string where);
    bit [31:0] ctrl;
    bit [31:0] timeout;
    int latency;

    hclk_sync();
    ahb_read(ADDR_CTRL, ctrl);
    ahb_read(ADDR_TIMEOUT, timeout);
    if (ctrl[0]) begin
      wait_ready(4'b0001, READY_AFTER_RESET_MAX + CONFIG_DELAY_MAX, where);
    end else begin
      for (int i = 0; i < READY_AFTER_RESET_MAX + CONFIG_DELAY_MAX; i++) begin
        ticks(1);
        if (rec_ready != '0) begin
          check.fail($sformatf("%s: CTRL reads %h but rec_ready is %b", where, ctrl, rec_ready));
          break;
        end
      end
      hclk_sync();
      ahb_write(ADDR_CTRL, 32'h1);
      wait_ready(4'b0001, CONFIG_DELAY_MAX, where);
    end
    if (timeout[15:0] != 0 && timeout[15:0] < 1000) begin
      record_latency(0, 10'h000, timeout[15:0] + pipeline_delay + 200, latency);
      if (latency < 0 || latency < timeout[15:0] + pipeline_delay - 2 || latency > timeout[15:0] + pipeline_delay + 2)
        check.fail($sformatf("%s: TIMEOUT reads %0d but a lone record took %0d cycles (expected %0d)",
                             where, timeout[15:0], latency, timeout[15:0] + pipeline_delay));
    end
  endtask

  // After an AHB reset the core must leave the old timeout for the default.
  task automatic check_default_timeout(int old_timeout, bit full, string where);
    int key;
    int waited;
    longint accepted_at;

    slot_queue[0].push_back(10'h000);
    ticks(1);
    while (presenting[0])
      ticks(1);
    accepted_at = last_accept_cycle[0];
    key = tag_key(presented[0].word);
    waited = 0;
    while (sb.outstanding.exists(key) && waited < (full ? TIMEOUT_RESET + pipeline_delay + 200 : old_timeout + pipeline_delay + 60)) begin
      ticks(1);
      waited++;
    end
    if (full) begin
      if (sb.outstanding.exists(key) || cycle - accepted_at > TIMEOUT_RESET + pipeline_delay + 2 ||
          cycle - accepted_at < TIMEOUT_RESET + pipeline_delay - 2)
        check.fail($sformatf("%s: a lone record took %0d cycles, expected %0d", where,
                             cycle - accepted_at, TIMEOUT_RESET + pipeline_delay));
    end else begin
      if (!sb.outstanding.exists(key))
        check.fail($sformatf("%s: a lone record left after %0d cycles, so the core kept timeout %0d", where,
                             cycle - accepted_at, old_timeout));
      flush_pulse();
      drain(1000, where);
    end
  endtask

  task automatic config_writes(int count, bit to_ctrl, bit [31:0] value);
    for (int i = 0; i < count; i++) begin
      if (to_ctrl)
        ahb_write(ADDR_CTRL, (i == count - 1) ? value : 32'h1);
      else
        ahb_write(ADDR_TIMEOUT, (i == count - 1) ? value : value + 32);
    end
  endtask

  // reset_config: a reset in each cycle of a configuration transfer
  task automatic test_reset_config();
    int latency;
    int base_timeout;

    start_up(1'b0);
    base_timeout = 40;
    configure(1'b1, base_timeout);
    record_latency(0, 10'h000, 400, latency);
    pipeline_delay = latency - base_timeout;
    configure(1'b1, 72);
    record_latency(0, 10'h000, 400, latency);
    $display("reset_config: lone record %0d cycles after timeout", pipeline_delay);
    if (latency != 72 + pipeline_delay)
      check.fail($sformatf("lone record took %0d cycles at timeout 40 and %0d at 72", pipeline_delay + 40, latency));
    configure(1'b1, base_timeout);

    // Core reset, from before the write to after its crossing
    for (int offset = -12; offset <= 40; offset++) begin
      for (int count = 1; count <= 2; count++) begin
        bit to_ctrl;
        bit [31:0] value;
        to_ctrl = ((offset + count) % 3 == 0);
        value = to_ctrl ? 32'h0 : 32'(base_timeout + 32 + 8 * count);
        hclk_sync();
        fork
          begin
            if (offset < 0)
              ticks(-offset);
            hclk_sync();
            config_writes(count, to_ctrl, value);
            -> write_done;
          end
          begin
            if (offset >= 0) begin
              @(write_done);
              ticks(offset);
            end
            core_reset_pulse();
          end
        join
        check_core_config($sformatf("core reset at offset %0d after %0d writes", offset, count));
        hclk_sync();
        ahb_write(ADDR_TIMEOUT, base_timeout);
        ahb_write(ADDR_CTRL, 32'h1);
        ticks(CONFIG_DELAY_MAX);
      end
    end

    // AHB reset, in each hclk cycle of the crossing
    for (int offset = 0; offset <= 16; offset++) begin
      for (int count = 1; count <= 2; count++) begin
        bit to_ctrl;
        to_ctrl = (offset % 2 == 0);
        hclk_sync();
        config_writes(count, to_ctrl, to_ctrl ? 32'h0 : 32'(base_timeout + 16 * count));
        repeat (offset)
          @(posedge hclk);
        ahb_reset_pulse();
        ahb_expect(ADDR_CTRL, 32'h1, $sformatf("CTRL after AHB reset at offset %0d", offset));
        ahb_expect(ADDR_TIMEOUT, TIMEOUT_RESET, $sformatf("TIMEOUT after AHB reset at offset %0d", offset));
        wait_ready(4'b0001, CONFIG_DELAY_MAX, $sformatf("enable after AHB reset at offset %0d", offset));
        check_default_timeout(base_timeout + 32, offset == 0 && count == 1,
                              $sformatf("AHB reset at offset %0d after %0d writes", offset, count));
        configure(1'b1, base_timeout);
      end
    end

    // Both resets at once
    for (int offset = 0; offset <= 24; offset += 3) begin
      hclk_sync();
      config_writes(1 + offset % 2, offset % 2 == 1, offset % 2 ? 32'h0 : 32'(base_timeout + 24));
      ticks(offset);
      fork
        core_reset_pulse();
        ahb_reset_pulse();
      join
      ahb_expect(ADDR_CTRL, 32'h1, "CTRL after both resets");
      ahb_expect(ADDR_TIMEOUT, TIMEOUT_RESET, "TIMEOUT after both resets");
      wait_ready(4'b0001, READY_AFTER_RESET_MAX + CONFIG_DELAY_MAX, "enable after both resets");
      check_default_timeout(base_timeout + 24, 1'b0, $sformatf("both resets at offset %0d", offset));
      configure(1'b1, base_timeout);
    end
    drain(3000, "reset_config drain");
  endtask

  // reset_counter: a reset in each cycle of a counter read
  //
  // The counters are at rest, so a read returns either the exact count or,
  // once the core reset has reached it, 0, and never a mixture.
  task automatic fill_counters(int count);
    for (int i = 0; i < count; i++)
      slot_queue[i % PORTS].push_back({7'((i % 5 == 0) ? 127 : $urandom_range(BUCKETS - 1)), 3'($urandom_range(SLICES - 1))});
    wait_sources_quiet(2000, "fill counters");
    ticks(8);
  endtask

  task automatic test_reset_counter();
    localparam int FILL = 'h155;
    bit [31:0] data;
    int waits;

    start_up(1'b0);
    configure(1'b1, 0);

    // Core reset
    for (int offset = 0; offset <= 36; offset++) begin
      fill_counters(FILL);
      if (offset == 0) begin
        hclk_sync();
        check_counters("counters before the sweep");
      end
      hclk_sync();
      fork
        ahb_transfer(1'b0, {24'h0, ADDR_ACCEPTED}, 3'd2, 32'h0, data, waits);
        begin
          ticks(offset);
          core_reset_pulse();
        end
      join
      if (data !== FILL && data !== 32'h0)
        check.fail($sformatf("counter read with core reset %0d cycles in: %h, expected %h or 0", offset, data, FILL));
      if (waits > COUNTER_WAIT_MAX)
        check.fail($sformatf("counter read with core reset %0d cycles in: %0d wait states", offset, waits));
      hclk_sync();
      ahb_expect(ADDR_ACCEPTED, 32'h0, "counter after core reset");
      wait_ready('1, READY_AFTER_RESET_MAX, "after core reset");
    end

    // AHB reset: the counters keep counting, and the next read is exact.
    fill_counters(FILL);
    for (int offset = 0; offset <= 16; offset++) begin
      hclk_sync();
      fork
        begin
          ahb_transfer(1'b0, {24'h0, ADDR_ACCEPTED}, 3'd2, 32'h0, data, waits);
        end
        begin
          repeat (offset)
            @(posedge hclk);
          ahb_reset_pulse();
        end
      join
      if (!ahb_aborted && data !== FILL)
        check.fail($sformatf("counter read before an AHB reset at offset %0d gives %h", offset, data));
      ahb_read(ADDR_ACCEPTED, data);
      if (data !== FILL)
        check.fail($sformatf("first counter read after AHB reset at offset %0d gives %h, expected %h", offset, data, FILL));
      check_counter(ADDR_DROPPED, "DROPPED after AHB reset");
    end
    reset_in_wait();

    // Both together: a read that the AHB reset meets is abandoned, and one
    // that ends before it returns the whole count or 0.
    for (int offset = 0; offset <= 30; offset += 5) begin
      longint expected;
      configure(1'b1, 0);
      fill_counters(FILL);
      hclk_sync();
      expected = expected_counter(ADDR_ACCEPTED);
      fork
        ahb_transfer(1'b0, {24'h0, ADDR_ACCEPTED}, 3'd2, 32'h0, data, waits);
        begin
          ticks(offset);
          fork
            core_reset_pulse();
            ahb_reset_pulse();
          join
        end
      join
      if (!ahb_aborted && data !== 32'(expected) && data !== 32'h0)
        check.fail($sformatf("counter read with both resets %0d cycles in: %h, expected %h or 0", offset, data, expected));
      hclk_sync();
      ahb_expect(ADDR_ACCEPTED, 32'h0, "counter after both resets");
      wait_ready('1, READY_AFTER_RESET_MAX + CONFIG_DELAY_MAX, "after both resets");
    end
    drain(4000, "reset_counter drain");
  endtask

  // reset_wait: ahb_hresetn falls between two hclk edges while a counter read
  // holds ahb_hreadyout at 0, once in each wait state of the read. Every
  // edge that samples the reset low must see ahb_hreadyout at 1, and a read
  // in the first cycle after the release is served.
  task automatic reset_in_wait();
    bit [7:0] address;
    int resets;

    configure(1'b1, TIMEOUT_RESET);
    fill_counters(200);

    resets = 0;
    for (int wait_state = 0; wait_state <= COUNTER_WAIT_MAX; wait_state++) begin
      address = ADDR_ACCEPTED + 8'(4 * (wait_state % 5));
      hclk_sync();
      ahb_address(1'b0, {24'h0, address}, 3'd2);
      hclk_sync();
      ahb_idle();
      repeat (wait_state)
        hclk_sync();

      // The read ended before this wait state.
      if (ahb_hreadyout !== 1'b0) begin
        if (wait_state == 0)
          check.fail($sformatf("reset in a read: the read of %h took no wait state", address));
        break;
      end

      ahb_hresetn = 1'b0;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      resets++;
      repeat (AHB_RESET_MIN_CYCLES) begin
        @(posedge hclk);
        if (ahb_hreadyout !== 1'b1)
          check.fail($sformatf("reset in wait state %0d of a read of %h: ahb_hreadyout is %b at an edge that samples ahb_hresetn low",
                               wait_state, address, ahb_hreadyout));
      end
      #(AHB_DRIVE_DELAY);
      ahb_hresetn = 1'b1;
      check_counter(address, $sformatf("first read after a reset in wait state %0d", wait_state));
    end
    $display("reset in a read: ahb_hresetn fell in %0d wait states", resets);

    drain(4000, "reset in a read drain");
  endtask

  task automatic test_reset_wait();
    start_up(1'b0);
    reset_in_wait();
  endtask
