diff -ru a/rtl/rco_ahb_slave.sv b/rtl/rco_ahb_slave.sv
--- a/rtl/rco_ahb_slave.sv
+++ b/rtl/rco_ahb_slave.sv
@@ -32,7 +32,8 @@
   input  logic                  snapshot_acknowledge,
   input  logic [4:0][31:0]      snapshot,
   input  logic                  core_configured,
-  input  logic                  core_idle
+  input  logic                  core_idle,
+  input  logic [PORTS-1:0]      core_launch_busy
 );
 
   localparam logic [5:0] CTRL = 6'h00;
@@ -42,11 +43,13 @@
   localparam logic [5:0] ACCEPTED = 6'h04;
   localparam logic [5:0] LAUNCHED = 6'h08;
   localparam logic [5:0] LAUNCH_MASK = 6'h09;
+  localparam logic [3:0] REVISION = 4'd1;
 
   logic                   config_acknowledge_sync;
   logic                   snapshot_acknowledge_sync;
   logic                   configured_sync;
   logic                   idle_sync;
+  logic [PORTS-1:0]       launch_busy_sync;
 
   logic                   ready_out;
   logic                   start;
@@ -102,6 +105,16 @@
     .q   (idle_sync)
   );
 
+  // Each port's busy flag crosses alone, since STATUS shows them as
+  // independent levels.
+  for (genvar p = 0; p < PORTS; p++) begin : g_launch_busy
+    rco_sync u_launch_busy_sync (
+      .clk (hclk),
+      .d   (core_launch_busy[p]),
+      .q   (launch_busy_sync[p])
+    );
+  end
+
   // Address phase
   assign start = ahb_hsel & ahb_htrans[1] & ahb_hready;
   assign address_index = ahb_haddr[7:2];
@@ -196,8 +209,8 @@
     case (address_index)
       CTRL: register_value = {31'd0, control_enable_next};
       TIMEOUT: register_value = {{(32 - TIMEOUT_W){1'b0}}, timeout_next};
-      STATUS: register_value = {30'd0, ~configured_sync, idle_sync};
-      PARAMS: register_value = {20'd0, 4'(SLICES - 1), 8'(BUCKETS)};
+      STATUS: register_value = {24'd0, launch_busy_sync, 2'd0, ~configured_sync, idle_sync};
+      PARAMS: register_value = {16'd0, REVISION, 4'(SLICES - 1), 8'(BUCKETS)};
       LAUNCH_MASK: register_value = {{(32 - PORTS){1'b0}}, launch_mask_next};
       default: register_value = 32'd0;
     endcase
diff -ru a/rtl/rco_launch_port.sv b/rtl/rco_launch_port.sv
--- a/rtl/rco_launch_port.sv
+++ b/rtl/rco_launch_port.sv
@@ -1,5 +1,6 @@
-// Launch port: the owning slice's head rebuilt as a descriptor, and a
-// two-entry output skid so that lch_valid, lch_data and lch_last are flops.
+// Launch port: the owning slice's head rebuilt as a descriptor, a two-entry
+// output skid so that lch_valid, lch_data and lch_last are flops, and the
+// port's busy flag for STATUS.
 module rco_launch_port
   import rco_pkg::*;
 (
@@ -15,7 +16,8 @@
   output logic                          lch_last,
   input  logic                          lch_ready,
   output logic                          last_waiting,
-  output logic                          drained
+  output logic                          drained,
+  output logic                          launch_busy
 );
 
   logic [REC_W-1:0]  record;
@@ -88,4 +90,10 @@
   // A wave's last record still waits at the pins after this edge
   assign last_waiting = lch_valid & lch_last & ~lch_ready;
 
+  // The busy flag crosses to hclk, so it is a flop fed from flops only. Its
+  // inputs are reset, so it needs no reset term of its own.
+  always_ff @(posedge core_clk) begin
+    launch_busy <= (|owner) | lch_valid | skid_valid;
+  end
+
 endmodule
diff -ru a/rtl/riez_rco.sv b/rtl/riez_rco.sv
--- a/rtl/riez_rco.sv
+++ b/rtl/riez_rco.sv
@@ -94,6 +94,7 @@
   logic [PORTS-1:0]                 space;
   logic [PORTS-1:0]                 last_waiting;
   logic [PORTS-1:0]                 port_drained;
+  logic [PORTS-1:0]                 launch_busy;
 
   // Control and status
   logic                             config_request;
@@ -432,7 +433,8 @@
       .lch_last    (lch_last[p]),
       .lch_ready   (lch_ready[p]),
       .last_waiting (last_waiting[p]),
-      .drained     (port_drained[p])
+      .drained     (port_drained[p]),
+      .launch_busy (launch_busy[p])
     );
   end
 
@@ -461,7 +463,8 @@
     .snapshot_acknowledge (snapshot_acknowledge),
     .snapshot             (snapshot),
     .core_configured      (configured),
-    .core_idle            (sb_idle)
+    .core_idle            (sb_idle),
+    .core_launch_busy     (launch_busy)
   );
 
   rco_config_receive u_config_receive (
