// AHB-Lite master, bus and monitor

  // The bus HREADY comes from whichever slave owns the data phase. A second
  // slave, which the bench models, lets us insert wait states that riez_rco
  // must sit out.
  logic dut_data_phase = 1'b0;
  logic other_ready = 1'b1;
  assign ahb_hready = dut_data_phase ? ahb_hreadyout : other_ready;

  longint hclk_cycle = 0;
  bit     ahb_aborted = 0;
  int     ahb_reset_edges = 0;
  int     ahb_release_edges = 1000;
  int     longest_counter_wait = 0;

  always @(posedge hclk) begin
    hclk_cycle++;
    if (ahb_hresetn !== 1'b1) begin
      ahb_reset_edges++;
      ahb_release_edges = 0;
      dut_data_phase <= 1'b0;
    end else begin
      ahb_reset_edges = 0;
      if (ahb_release_edges < 1000)
        ahb_release_edges++;
      if (ahb_hsel && ahb_htrans[1] && ahb_hready)
        dut_data_phase <= 1'b1;
      else if (ahb_hready)
        dut_data_phase <= 1'b0;
    end

    // Responses
    if (checks_on && (ahb_release_edges > 0 || ahb_reset_edges > 1)) begin
      if (ahb_hresp !== 1'b0)
        check.fail($sformatf("ahb_hresp is %b", ahb_hresp));
      if (!dut_data_phase && ahb_hreadyout !== 1'b1)
        check.fail($sformatf("ahb_hreadyout is %b outside a data phase of riez_rco", ahb_hreadyout));
    end
    if (checks_on && ahb_hresetn !== 1'b1 && ahb_hreadyout !== 1'b1)
      check.fail($sformatf("ahb_hreadyout is %b at an hclk edge that samples ahb_hresetn low (edge %0d of the reset)",
                           ahb_hreadyout, ahb_reset_edges));
  end

  // The release never moves ahb_hreadyout. The constraints bound the path
  // from ahb_hresetn to ahb_hreadyout for the reset's fall alone, so a change
  // at the release would be a path that no check times.
  ahb_release_ready: assert property (@(posedge hclk) disable iff (!checks_on) $rose(ahb_hresetn) |-> ahb_hreadyout === 1'b1)
    else check.fail($sformatf("ahb_hreadyout is %b at the first hclk edge that samples ahb_hresetn high", $sampled(ahb_hreadyout)));

  // Transfers
  //
  // Inputs change AHB_DRIVE_DELAY after a rising hclk edge and outputs are
  // read at the edge. Each task starts at such a drive point and returns at
  // the drive point after the edge that ends its data phase.
  localparam real AHB_DRIVE_DELAY = 0.2;

  task automatic hclk_sync();
    @(posedge hclk);
    #(AHB_DRIVE_DELAY);
  endtask

  task automatic ahb_address(bit write, bit [31:0] address, bit [2:0] size);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
  endtask

  task automatic ahb_idle();
    ahb_hsel = ($urandom_range(1) == 1);
    ahb_htrans = 2'b00;
    ahb_haddr = $urandom();
    ahb_hwrite = ($urandom_range(1) == 1);
  endtask

  task automatic ahb_transfer(bit write, bit [31:0] address, bit [2:0] size, bit [31:0] wdata,
                              output bit [31:0] rdata, output int waits);
    logic ready;
    logic in_reset;

    ahb_address(write, address, size);
    do begin
      @(posedge hclk);
      ready = ahb_hready;
      in_reset = (ahb_hresetn !== 1'b1);
      #(AHB_DRIVE_DELAY);
    end while (ready !== 1'b1 && !in_reset);
    ahb_idle();
    ahb_hwdata = write ? wdata : $urandom();
    waits = 0;
    ahb_aborted = in_reset;
    while (!ahb_aborted) begin
      @(posedge hclk);
      rdata = ahb_hrdata;
      ready = ahb_hreadyout;
      in_reset = (ahb_hresetn !== 1'b1);
      #(AHB_DRIVE_DELAY);
      if (in_reset)
        ahb_aborted = 1'b1;
      else if (ready === 1'b1)
        break;
      else
        waits++;
    end
  endtask

  task automatic ahb_write(bit [7:0] address, bit [31:0] data);
    bit [31:0] rdata;
    int waits;

    ahb_transfer(1'b1, {24'h0, address}, 3'd2, data, rdata, waits);
    if (waits != 0)
      check.fail($sformatf("AHB write to %h took %0d wait states", address, waits));
  endtask

  task automatic ahb_write_sized(bit [31:0] address, bit [2:0] size, bit [31:0] data);
    bit [31:0] rdata;
    int waits;

    ahb_transfer(1'b1, address, size, data, rdata, waits);
    if (waits != 0)
      check.fail($sformatf("AHB write to %h took %0d wait states", address, waits));
  endtask

  function automatic bit is_counter(bit [7:0] address);
    return address >= ADDR_ACCEPTED && address <= ADDR_LAUNCHED;
  endfunction

  // Register reads keep to their wait-state bound.
  task automatic ahb_read(bit [7:0] address, output bit [31:0] data);
    int waits;

    ahb_transfer(1'b0, {24'h0, address}, 3'd2, 32'h0, data, waits);
    if (is_counter(address)) begin
      if (waits > longest_counter_wait)
        longest_counter_wait = waits;
      if (waits > COUNTER_WAIT_MAX)
        check.fail($sformatf("counter read at %h took %0d wait states", address, waits));
    end else if (waits != 0) begin
      check.fail($sformatf("AHB read of %h took %0d wait states", address, waits));
    end
  endtask

  task automatic ahb_expect(bit [7:0] address, bit [31:0] expected, string where);
    bit [31:0] data;

    ahb_read(address, data);
    if (data !== expected)
      check.fail($sformatf("%s: register %h reads %h, expected %h", where, address, data, expected));
  endtask

  // Counters
  //
  // A counter read in traffic returns a snapshot from its own wait, so the
  // value must lie between the bench's counts at the start and end of the read.
  task automatic check_counter(bit [7:0] address, string where);
    bit [31:0] data;
    longint low;
    longint high;

    low = expected_counter(address, COUNTER_LAG);
    ahb_read(address, data);
    high = expected_counter(address);

    // Batches close inside the slices some edges after the bench's
    // reference edge, so BATCHES is checked only at rest.
    if (address == ADDR_BATCHES && (low != high || !batches_exact))
      return;
    if (low == high) begin
      if (data !== 32'(low))
        check.fail($sformatf("%s: counter %h reads %0d, bench counted %0d", where, address, data, low));
    end else if (data < 32'(low) || data > 32'(high)) begin
      check.fail($sformatf("%s: counter %h reads %0d, bench counted %0d to %0d during the read",
                           where, address, data, low, high));
    end
  endtask

  task automatic check_counters(string where);
    check_counter(ADDR_ACCEPTED, where);
    check_counter(ADDR_DROPPED, where);
    check_counter(ADDR_BATCHES, where);
    check_counter(ADDR_WAVES, where);
    check_counter(ADDR_LAUNCHED, where);
  endtask

  // Configuration, and a wait long enough for it to reach the core
  task automatic configure(bit enable, int timeout);
    hclk_sync();
    ahb_write(ADDR_TIMEOUT, 32'(timeout));
    ahb_write(ADDR_CTRL, {31'h0, enable});
    sb.model.set_timeout(timeout);
    ticks(CONFIG_DELAY_MAX);
  endtask
