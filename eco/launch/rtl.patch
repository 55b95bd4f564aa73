diff -ru a/rtl/rco_ahb_slave.sv b/rtl/rco_ahb_slave.sv
--- a/rtl/rco_ahb_slave.sv
+++ b/rtl/rco_ahb_slave.sv
@@ -2,9 +2,10 @@
 // reads of hclk-side registers take no wait state; a read returns the values
 // that the same cycle's write data phase leaves. A counter read holds
 // hreadyout low while a snapshot of the core counters is requested and
-// acknowledged. The configuration word goes to the core through a holding
-// register and a four-phase handshake, sent after every register write and
-// again whenever the core reports that it is not configured.
+// acknowledged. The configuration word, launch port mask included, goes to
+// the core through a holding register and a four-phase handshake, sent after
+// every register write and again whenever the core reports that it is not
+// configured.
 module rco_ahb_slave
   import rco_pkg::*;
 (
@@ -26,6 +27,7 @@
   output logic                  hold_enable,
   output logic [TIMEOUT_W-1:0]  hold_timeout,
   output logic                  hold_flush,
+  output logic [PORTS-1:0]      hold_mask,
   output logic                  snapshot_request,
   input  logic                  snapshot_acknowledge,
   input  logic [4:0][31:0]      snapshot,
@@ -39,6 +41,7 @@
   localparam logic [5:0] PARAMS = 6'h03;
   localparam logic [5:0] ACCEPTED = 6'h04;
   localparam logic [5:0] LAUNCHED = 6'h08;
+  localparam logic [5:0] LAUNCH_MASK = 6'h09;
 
   logic                   config_acknowledge_sync;
   logic                   snapshot_acknowledge_sync;
@@ -57,12 +60,15 @@
   logic                   control_enable;
   logic [TIMEOUT_W-1:0]   timeout;
   logic                   flush_request;
+  logic [PORTS-1:0]       launch_mask;
   logic                   send_pending;
   logic                   control_write;
   logic                   timeout_write;
+  logic                   mask_write;
   logic                   control_enable_next;
   logic [TIMEOUT_W-1:0]   timeout_next;
   logic                   flush_request_next;
+  logic [PORTS-1:0]       launch_mask_next;
   logic                   send_pending_next;
   logic                   send_start;
   logic                   hold_clk;
@@ -129,6 +135,8 @@
   assign timeout_write = write_active & (write_index == TIMEOUT) & (|write_lanes[1:0]);
   assign control_enable_next = control_write ? ahb_hwdata[0] : control_enable;
   assign flush_request_next = flush_request | (control_write & ahb_hwdata[1]);
+  assign mask_write = write_active & (write_index == LAUNCH_MASK) & write_lanes[0];
+  assign launch_mask_next = mask_write ? ahb_hwdata[PORTS-1:0] : launch_mask;
 
   always_comb begin
     timeout_next = timeout;
@@ -141,7 +149,7 @@
   end
 
   // Configuration word to the core
-  assign send_pending_next = send_pending | control_write | timeout_write;
+  assign send_pending_next = send_pending | control_write | timeout_write | mask_write;
   assign send_start = ~config_request & ~config_acknowledge_sync & (send_pending_next | ~configured_sync);
 
   always_ff @(posedge hclk) begin
@@ -149,12 +157,14 @@
       control_enable <= 1'b1;
       timeout <= TIMEOUT_W'(16'h0800);
       flush_request <= 1'b0;
+      launch_mask <= '1;
       send_pending <= 1'b1;
       config_request <= 1'b0;
     end else begin
       control_enable <= control_enable_next;
       timeout <= timeout_next;
       flush_request <= flush_request_next & ~send_start;
+      launch_mask <= launch_mask_next;
       send_pending <= send_pending_next & ~send_start;
       if (send_start) begin
         config_request <= 1'b1;
@@ -178,6 +188,7 @@
     hold_enable <= control_enable_next;
     hold_timeout <= timeout_next;
     hold_flush <= flush_request_next;
+    hold_mask <= launch_mask_next;
   end
 
   // Read data of hclk-side registers
@@ -187,6 +198,7 @@
       TIMEOUT: register_value = {{(32 - TIMEOUT_W){1'b0}}, timeout_next};
       STATUS: register_value = {30'd0, ~configured_sync, idle_sync};
       PARAMS: register_value = {20'd0, 4'(SLICES - 1), 8'(BUCKETS)};
+      LAUNCH_MASK: register_value = {{(32 - PORTS){1'b0}}, launch_mask_next};
       default: register_value = 32'd0;
     endcase
   end
diff -ru a/rtl/rco_config_receive.sv b/rtl/rco_config_receive.sv
--- a/rtl/rco_config_receive.sv
+++ b/rtl/rco_config_receive.sv
@@ -14,12 +14,14 @@
   input  logic                  hold_enable,
   input  logic [TIMEOUT_W-1:0]  hold_timeout,
   input  logic                  hold_flush,
+  input  logic [PORTS-1:0]      hold_mask,
   output logic                  config_acknowledge,
   output logic                  configured,
   output logic                  enable,
   output logic [TIMEOUT_W-1:0]  timeout,
   output logic                  timeout_load,
-  output logic                  config_flush
+  output logic                  config_flush,
+  output logic [PORTS-1:0]      launch_mask
 );
 
   logic request_sync;
@@ -80,6 +82,7 @@
   always_ff @(posedge capture_clk) begin
     enable <= hold_enable;
     timeout <= hold_timeout;
+    launch_mask <= hold_mask;
   end
 
 endmodule
diff -ru a/rtl/rco_launch_arbiter.sv b/rtl/rco_launch_arbiter.sv
--- a/rtl/rco_launch_arbiter.sv
+++ b/rtl/rco_launch_arbiter.sv
@@ -1,9 +1,14 @@
 // Wave arbiter from the eight launch FIFOs to the four launch ports. A port
 // holds one slice from the first record of a wave to its last, and is free
-// again in the cycle that pops the last record. Free ports, lowest first, take
-// the waiting slices (unowned, with a record at the FIFO head or at the tap)
-// in a rotating order. A free port that finds no waiting slice left goes on
-// with its own slice when the next wave is already behind the last record.
+// again in the cycle that pops the last record. Free ports that the launch
+// mask enables, lowest first, take the waiting slices (unowned, with a record
+// at the FIFO head or at the tap) in a rotating order. An enabled free port
+// that finds no waiting slice left goes on with its own slice when the next
+// wave is already behind the last record. A wave starts on its port when its
+// first record enters the output stage, which happens only while the mask
+// enables the port and no earlier wave's last record waits at its pins, so a
+// port's stage never holds two waves. A port whose bit clears before its
+// wave has started gives the wave up, and another port takes it.
 module rco_launch_arbiter
   import rco_pkg::*;
 (
@@ -14,6 +19,8 @@
   input  logic [SLICES-1:0]              has_second,
   input  logic [SLICES-1:0]              head_last,
   input  logic [PORTS-1:0]               space,
+  input  logic [PORTS-1:0]               last_waiting,
+  input  logic [PORTS-1:0]               mask,
   output logic [PORTS-1:0][SLICES-1:0]   owner,
   output logic [SLICES-1:0]              pop,
   output logic [PORTS-1:0]               push
@@ -34,6 +41,9 @@
   logic [SLICES-1:0]                     again;
   logic [PORTS-1:0]                      wave_end;
   logic [PORTS-1:0]                      free;
+  logic [PORTS-1:0]                      eligible;
+  logic [PORTS-1:0]                      started;
+  logic [PORTS-1:0]                      go;
   logic [PORTS-1:0][PORTS-1:0]           free_below;
   logic [PORTS-1:0][PORTS:0]             port_rank_at_least;
   logic [PORTS-1:0][PORTS-1:0]           port_rank_is;
@@ -58,12 +68,17 @@
 
   // Waiting slices and their ranks come from flops alone, so they are ready
   // early and the late pop terms only pick among them.
+  // A wave's first record waits for the mask and for the previous wave's
+  // last record to leave the pins, since a record in the output stage can no
+  // longer move to another port.
+  assign go = space & (started | (mask & ~last_waiting));
+
   always_comb begin
     owned = '0;
     serve = '0;
     for (int p = 0; p < PORTS; p++) begin
       owned = owned | owner[p];
-      serve = serve | (owner[p] & {SLICES{space[p]}});
+      serve = serve | (owner[p] & {SLICES{go[p]}});
     end
   end
 
@@ -113,13 +128,14 @@
 
   always_comb begin
     for (int p = 0; p < PORTS; p++) begin
-      push[p] = space[p] & (|(owner[p] & not_empty));
-      wave_end[p] = space[p] & (|(owner[p] & not_empty & head_last));
+      push[p] = go[p] & (|(owner[p] & not_empty));
+      wave_end[p] = go[p] & (|(owner[p] & not_empty & head_last));
       free[p] = ~(|owner[p]) | wave_end[p];
+      eligible[p] = free[p] & mask[p];
     end
     for (int p = 0; p < PORTS; p++) begin
       for (int q = 0; q < PORTS; q++) begin
-        free_below[p][q] = free[q] & (q < p);
+        free_below[p][q] = eligible[q] & (q < p);
       end
       port_rank_at_least[p] = at_least_of_four(free_below[p]);
       for (int k = 0; k < PORTS; k++) begin
@@ -132,13 +148,16 @@
     end
   end
 
-  // Grants
+  // Grants. A wave's end releases its port whether or not the port is
+  // still enabled.
   always_comb begin
     for (int p = 0; p < PORTS; p++) begin
       for (int s = 0; s < SLICES; s++) begin
-        if (free[p]) begin
+        if (eligible[p]) begin
           owner_next[p][s] = (waiting[s] & (|(slice_rank_is[s] & port_rank_is[p])))
                            | (owner[p][s] & again[s] & nothing_left[p]);
+        end else if (free[p] | ~(started[p] | mask[p])) begin
+          owner_next[p][s] = 1'b0;
         end else begin
           owner_next[p][s] = owner[p][s];
         end
@@ -149,8 +168,10 @@
   always_ff @(posedge core_clk) begin
     if (!reset_n) begin
       owner <= '0;
+      started <= '0;
     end else begin
       owner <= owner_next;
+      started <= (started | push) & ~wave_end;
     end
   end
 
diff -ru a/rtl/rco_launch_port.sv b/rtl/rco_launch_port.sv
--- a/rtl/rco_launch_port.sv
+++ b/rtl/rco_launch_port.sv
@@ -14,6 +14,7 @@
   output logic [63:0]                   lch_data,
   output logic                          lch_last,
   input  logic                          lch_ready,
+  output logic                          last_waiting,
   output logic                          drained
 );
 
@@ -84,4 +85,7 @@
 
   assign drained = ~lch_valid & ~skid_valid;
 
+  // A wave's last record still waits at the pins after this edge
+  assign last_waiting = lch_valid & lch_last & ~lch_ready;
+
 endmodule
diff -ru a/rtl/riez_rco.sv b/rtl/riez_rco.sv
--- a/rtl/riez_rco.sv
+++ b/rtl/riez_rco.sv
@@ -92,6 +92,7 @@
   logic [PORTS-1:0][SLICES-1:0]     owner;
   logic [PORTS-1:0]                 push;
   logic [PORTS-1:0]                 space;
+  logic [PORTS-1:0]                 last_waiting;
   logic [PORTS-1:0]                 port_drained;
 
   // Control and status
@@ -100,6 +101,8 @@
   logic                             hold_enable;
   logic [TIMEOUT_W-1:0]             hold_timeout;
   logic                             hold_flush;
+  logic [PORTS-1:0]                 hold_mask;
+  logic [PORTS-1:0]                 launch_mask;
   logic                             configured;
   logic                             enable;
   logic [TIMEOUT_W-1:0]             timeout;
@@ -408,6 +411,8 @@
     .has_second (has_second),
     .head_last  (head_last),
     .space      (space),
+    .last_waiting (last_waiting),
+    .mask       (launch_mask),
     .owner      (owner),
     .pop        (pop),
     .push       (push)
@@ -426,6 +431,7 @@
       .lch_data    (lch_data[64*p +: 64]),
       .lch_last    (lch_last[p]),
       .lch_ready   (lch_ready[p]),
+      .last_waiting (last_waiting[p]),
       .drained     (port_drained[p])
     );
   end
@@ -450,6 +456,7 @@
     .hold_enable          (hold_enable),
     .hold_timeout         (hold_timeout),
     .hold_flush           (hold_flush),
+    .hold_mask            (hold_mask),
     .snapshot_request     (snapshot_request),
     .snapshot_acknowledge (snapshot_acknowledge),
     .snapshot             (snapshot),
@@ -466,12 +473,14 @@
     .hold_enable        (hold_enable),
     .hold_timeout       (hold_timeout),
     .hold_flush         (hold_flush),
+    .hold_mask          (hold_mask),
     .config_acknowledge (config_acknowledge),
     .configured         (configured),
     .enable             (enable),
     .timeout            (timeout),
     .timeout_load       (timeout_load),
-    .config_flush       (config_flush)
+    .config_flush       (config_flush),
+    .launch_mask        (launch_mask)
   );
 
   rco_counters u_counters (
