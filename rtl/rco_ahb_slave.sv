// AHB-Lite slave with the control registers, in the hclk domain. Writes and
// reads of hclk-side registers take no wait state; a read returns the values
// that the same cycle's write data phase leaves. A counter read holds
// hreadyout low while a snapshot of the core counters is requested and
// acknowledged. The configuration word goes to the core through a holding
// register and a four-phase handshake, sent after every register write and
// again whenever the core reports that it is not configured.
module rco_ahb_slave
  import rco_pkg::*;
(
  input  logic                  hclk,
  input  logic                  ahb_hresetn,
  input  logic                  scan_en,
  input  logic                  ahb_hsel,
  input  logic [31:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,
  output logic [31:0]           ahb_hrdata,
  output logic                  config_request,
  input  logic                  config_acknowledge,
  output logic                  hold_enable,
  output logic [TIMEOUT_W-1:0]  hold_timeout,
  output logic                  hold_flush,
  output logic                  snapshot_request,
  input  logic                  snapshot_acknowledge,
  input  logic [4:0][31:0]      snapshot,
  input  logic                  core_configured,
  input  logic                  core_idle
);

  localparam logic [5:0] CTRL = 6'h00;
  localparam logic [5:0] TIMEOUT = 6'h01;
  localparam logic [5:0] STATUS = 6'h02;
  localparam logic [5:0] PARAMS = 6'h03;
  localparam logic [5:0] ACCEPTED = 6'h04;
  localparam logic [5:0] LAUNCHED = 6'h08;

  logic                   config_acknowledge_sync;
  logic                   snapshot_acknowledge_sync;
  logic                   configured_sync;
  logic                   idle_sync;

  logic                   ready_out;
  logic                   start;
  logic [5:0]             address_index;
  logic [3:0]             address_lanes;
  logic                   counter_read;

  logic                   write_active;
  logic [5:0]             write_index;
  logic [3:0]             write_lanes;
  logic                   control_enable;
  logic [TIMEOUT_W-1:0]   timeout;
  logic                   flush_request;
  logic                   send_pending;
  logic                   control_write;
  logic                   timeout_write;
  logic                   control_enable_next;
  logic [TIMEOUT_W-1:0]   timeout_next;
  logic                   flush_request_next;
  logic                   send_pending_next;
  logic                   send_start;
  logic                   hold_clk;

  logic                   read_wait;
  logic [2:0]             read_select;
  logic [31:0]            register_value;

  // Crossings from the core
  rco_sync u_config_acknowledge_sync (
    .clk (hclk),
    .d   (config_acknowledge),
    .q   (config_acknowledge_sync)
  );

  rco_sync u_snapshot_acknowledge_sync (
    .clk (hclk),
    .d   (snapshot_acknowledge),
    .q   (snapshot_acknowledge_sync)
  );

  rco_sync u_configured_sync (
    .clk (hclk),
    .d   (core_configured),
    .q   (configured_sync)
  );

  rco_sync u_idle_sync (
    .clk (hclk),
    .d   (core_idle),
    .q   (idle_sync)
  );

  // Address phase
  assign start = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign address_index = ahb_haddr[7:2];
  assign counter_read = (address_index >= ACCEPTED) & (address_index <= LAUNCHED);

  always_comb begin
    case (ahb_hsize)
      3'd0: address_lanes = 4'b0001 << ahb_haddr[1:0];
      3'd1: address_lanes = ahb_haddr[1] ? 4'b1100 : 4'b0011;
      default: address_lanes = 4'b1111;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      write_active <= 1'b0;
    end else begin
      write_active <= start & ahb_hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (start) begin
      write_index <= address_index;
      write_lanes <= address_lanes;
    end
  end

  // Register writes in the data phase
  assign control_write = write_active & (write_index == CTRL) & write_lanes[0];
  assign timeout_write = write_active & (write_index == TIMEOUT) & (|write_lanes[1:0]);
  assign control_enable_next = control_write ? ahb_hwdata[0] : control_enable;
  assign flush_request_next = flush_request | (control_write & ahb_hwdata[1]);

  always_comb begin
    timeout_next = timeout;
    if (timeout_write & write_lanes[0]) begin
      timeout_next[7:0] = ahb_hwdata[7:0];
    end
    if (timeout_write & write_lanes[1]) begin
      timeout_next[15:8] = ahb_hwdata[15:8];
    end
  end

  // Configuration word to the core
  assign send_pending_next = send_pending | control_write | timeout_write;
  assign send_start = ~config_request & ~config_acknowledge_sync & (send_pending_next | ~configured_sync);

  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      control_enable <= 1'b1;
      timeout <= TIMEOUT_W'(16'h0800);
      flush_request <= 1'b0;
      send_pending <= 1'b1;
      config_request <= 1'b0;
    end else begin
      control_enable <= control_enable_next;
      timeout <= timeout_next;
      flush_request <= flush_request_next & ~send_start;
      send_pending <= send_pending_next & ~send_start;
      if (send_start) begin
        config_request <= 1'b1;
      end else if (config_acknowledge_sync) begin
        config_request <= 1'b0;
      end
    end
  end

  // The holding register has no reset and loads only when a handshake
  // starts, so the core never samples it while it changes, whichever
  // domain is in reset.
  rco_clock_gate u_hold_gate (
    .clk     (hclk),
    .enable  (ahb_hresetn & send_start),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_enable <= control_enable_next;
    hold_timeout <= timeout_next;
    hold_flush <= flush_request_next;
  end

  // Read data of hclk-side registers
  always_comb begin
    case (address_index)
      CTRL: register_value = {31'd0, control_enable_next};
      TIMEOUT: register_value = {{(32 - TIMEOUT_W){1'b0}}, timeout_next};
      STATUS: register_value = {30'd0, ~configured_sync, idle_sync};
      PARAMS: register_value = {20'd0, 4'(SLICES - 1), 8'(BUCKETS)};
      default: register_value = 32'd0;
    endcase
  end

  // ahb_hreadyout is 1 whenever ahb_hresetn is low: the flop behind it is
  // reset synchronously, and AHB-Lite lets HRESETn fall between hclk edges.
  assign ahb_hreadyout = ready_out | ~ahb_hresetn;

  // Reads and the counter snapshot handshake
  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      read_wait <= 1'b0;
      snapshot_request <= 1'b0;
      ready_out <= 1'b1;
      ahb_hrdata <= '0;
    end else if (read_wait) begin
      if (!configured_sync) begin
        read_wait <= 1'b0;
        snapshot_request <= 1'b0;
        ready_out <= 1'b1;
        ahb_hrdata <= '0;
      end else if (snapshot_request & snapshot_acknowledge_sync) begin
        read_wait <= 1'b0;
        snapshot_request <= 1'b0;
        ready_out <= 1'b1;
        ahb_hrdata <= snapshot[read_select];
      end else if (!snapshot_acknowledge_sync) begin
        snapshot_request <= 1'b1;
      end
    end else if (start & ~ahb_hwrite) begin
      if (counter_read & configured_sync) begin
        read_wait <= 1'b1;
        ready_out <= 1'b0;
        snapshot_request <= ~snapshot_acknowledge_sync;
      end else begin
        ahb_hrdata <= register_value;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (start & counter_read) begin
      read_select <= 3'(address_index - ACCEPTED);
    end
  end

  assign ahb_hresp = 1'b0;

endmodule
