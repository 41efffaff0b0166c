diff -ru a/rtl/config_ring.sv b/rtl/config_ring.sv
--- a/rtl/config_ring.sv	2026-12-22 07:03:29.269283655 +0000
+++ b/rtl/config_ring.sv	2026-12-22 07:03:29.478727183 +0000
@@ -11,6 +11,7 @@
   output logic [7:0]  ring_out_data,
   input  logic        stat_outside_inc,
   input  logic        stat_refused_inc,
+  input  logic        stat_held_set,
   output logic [9:0]  cfg_origin_x,
   output logic [8:0]  cfg_origin_y,
   output logic [14:0] cfg_age3,
@@ -30,7 +31,7 @@
   logic [79:0] load_data;
   logic        status_request;
   logic        status_ack;
-  logic [32:0] status_data;
+  logic [33:0] status_data;
 
   ring_node u_node (
     .ring_clk        (ring_clk),
@@ -142,6 +143,18 @@
     end
   end
 
+  // HELD FLAG
+
+  logic stat_held;
+
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      stat_held <= 1'b0;
+    end else if (stat_held_set) begin
+      stat_held <= 1'b1;
+    end
+  end
+
   // STATUS COPY
 
   // Four-phase handshake that never stops: the request rises while the
@@ -157,7 +170,7 @@
 
   always_ff @(posedge clk) begin
     if (!status_request && !status_ack_sync) begin
-      status_data <= {cfg_loaded, stat_refused, stat_outside};
+      status_data <= {stat_held, cfg_loaded, stat_refused, stat_outside};
     end
   end
 
diff -ru a/rtl/lupus_eft.sv b/rtl/lupus_eft.sv
--- a/rtl/lupus_eft.sv	2026-12-22 07:03:29.269462688 +0000
+++ b/rtl/lupus_eft.sv	2026-12-22 07:03:29.480959156 +0000
@@ -54,6 +54,7 @@
   logic        cfg_loaded;
   logic        stat_outside_inc;
   logic        stat_refused_inc;
+  logic        stat_held_set;
 
   config_ring u_config_ring (
     .clk              (clk),
@@ -66,6 +67,7 @@
     .ring_out_data    (ring_out_data),
     .stat_outside_inc (stat_outside_inc),
     .stat_refused_inc (stat_refused_inc),
+    .stat_held_set    (stat_held_set),
     .cfg_origin_x     (cfg_origin_x),
     .cfg_origin_y     (cfg_origin_y),
     .cfg_age3         (cfg_age3),
@@ -182,6 +184,7 @@
     .spawn_tick                (spawn_tick),
     .slot_phase                (slot_phase),
     .stat_outside_inc          (stat_outside_inc),
+    .stat_held_set             (stat_held_set),
     .evt_slot                  (evt_slot),
     .evt_valid                 (evt_valid),
     .evt_x                     (evt_x),
diff -ru a/rtl/ring_node.sv b/rtl/ring_node.sv
--- a/rtl/ring_node.sv	2026-12-22 07:03:29.269689571 +0000
+++ b/rtl/ring_node.sv	2026-12-22 07:03:29.479997254 +0000
@@ -14,7 +14,7 @@
   output logic [79:0] load_data,
   input  logic        status_request,
   output logic        status_ack,
-  input  logic [32:0] status_data
+  input  logic [33:0] status_data
 );
 
   // PORT REGISTERS
@@ -91,6 +91,7 @@
   logic [15:0] stat_outside;
   logic [15:0] stat_refused;
   logic        stat_loaded;
+  logic        stat_held;
 
   logic        write_strobe;
   logic [14:0] write_value;  // bit 15 is unused by every register
@@ -136,7 +137,7 @@
       7'h06:   read_value = {15'd0, enable};
       7'h10:   read_value = stat_outside;
       7'h11:   read_value = stat_refused;
-      7'h12:   read_value = {15'd0, stat_loaded};
+      7'h12:   read_value = {14'd0, stat_held, stat_loaded};
       default: read_value = 16'd0;
     endcase
   end
@@ -181,7 +182,16 @@
   always_ff @(posedge ring_clk) begin
     status_ack <= status_request_sync;
     if (status_request_sync && !status_ack) begin
-      {stat_loaded, stat_refused, stat_outside} <= status_data;
+      {stat_loaded, stat_refused, stat_outside} <= status_data[32:0];
+    end
+  end
+
+  // Unlike the other status copies, HELD goes back to 0 with the ring reset.
+  always_ff @(posedge ring_clk) begin
+    if (ring_reset) begin
+      stat_held <= 1'b0;
+    end else if (status_request_sync && !status_ack) begin
+      stat_held <= status_data[33];
     end
   end
 
diff -ru a/rtl/surface_sequencer.sv b/rtl/surface_sequencer.sv
--- a/rtl/surface_sequencer.sv	2026-12-22 07:03:29.269798382 +0000
+++ b/rtl/surface_sequencer.sv	2026-12-22 07:03:29.477192612 +0000
@@ -28,6 +28,7 @@
 
   output logic [4:0]   slot_phase,
   output logic         stat_outside_inc,
+  output logic         stat_held_set,
 
   output logic         evt_slot,
   output logic         evt_valid,
@@ -274,6 +275,22 @@
     end
   end
 
+  // HELD FLAG
+
+  // In a phase-1 cycle the ingress registers hold ev_valid and ev_ready of the phase-0
+  // cycle before it, and patch_valid[0] still holds the value that gated that ev_ready.
+  logic ready_seen;
+
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      ready_seen <= 1'b0;
+    end else begin
+      ready_seen <= ready_seen | ready_sampled;
+    end
+  end
+
+  assign stat_held_set = slot_phase[1] & ingress_valid & ~ready_sampled & ~patch_valid[0] & ready_seen;
+
   // BANK COMMANDS
 
   // The command bus leads the SRAM access by two cycles. A slot reads pass 1 (word A,
