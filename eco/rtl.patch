--- a/rtl/config_ring.sv
+++ b/rtl/config_ring.sv
@@ -19,6 +19,7 @@
   output logic [14:0] cfg_age1,
   output logic [14:0] cfg_inactive,
   output logic        cfg_enable,
+  output logic        cfg_spawn_off,
   output logic        cfg_loaded
 );
 
@@ -28,7 +29,7 @@
   logic        ring_reset_hold;
   logic        load_request;
   logic        load_ack;
-  logic [79:0] load_data;
+  logic [80:0] load_data;
   logic        status_request;
   logic        status_ack;
   logic [33:0] status_data;
@@ -120,7 +121,7 @@
 
   always_ff @(posedge clk) begin
     if (!core_reset && load_done) begin
-      {cfg_enable, cfg_inactive, cfg_age1, cfg_age2, cfg_age3, cfg_origin_y, cfg_origin_x} <= load_data;
+      {cfg_spawn_off, cfg_enable, cfg_inactive, cfg_age1, cfg_age2, cfg_age3, cfg_origin_y, cfg_origin_x} <= load_data;
     end
   end
 
--- a/rtl/lupus_eft.sv
+++ b/rtl/lupus_eft.sv
@@ -51,6 +51,7 @@
   logic [14:0] cfg_age1;
   logic [14:0] cfg_inactive;
   logic        cfg_enable;
+  logic        cfg_spawn_off;
   logic        cfg_loaded;
   logic        stat_outside_inc;
   logic        stat_refused_inc;
@@ -75,6 +76,7 @@
     .cfg_age1         (cfg_age1),
     .cfg_inactive     (cfg_inactive),
     .cfg_enable       (cfg_enable),
+    .cfg_spawn_off    (cfg_spawn_off),
     .cfg_loaded       (cfg_loaded)
   );
 
@@ -551,6 +553,7 @@
     .slot_phase         (slot_phase),
     .core_ready         (core_ready),
     .cfg_inactive       (cfg_inactive),
+    .cfg_spawn_off      (cfg_spawn_off),
     .evt_slot           (evt_slot),
     .evt_valid          (evt_valid),
     .evt_x              (evt_x),
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -11,7 +11,7 @@
   output logic        ring_reset_hold,  // ring reset towards the core
   input  logic        load_request,
   output logic        load_ack,
-  output logic [79:0] load_data,
+  output logic [80:0] load_data,
   input  logic        status_request,
   output logic        status_ack,
   input  logic [33:0] status_data
@@ -88,6 +88,7 @@
   logic [14:0] age1;
   logic [14:0] inactive;
   logic        enable;
+  logic        spawn_off;
   logic [15:0] stat_outside;
   logic [15:0] stat_refused;
   logic        stat_loaded;
@@ -108,6 +109,7 @@
       age1 <= 15'd400;
       inactive <= 15'd5000;
       enable <= 1'b1;
+      spawn_off <= 1'b0;
       write_flag <= 1'b0;
     end else if (write_strobe) begin
       case (command[6:0])
@@ -117,7 +119,10 @@
         7'h03:   age2 <= write_value[14:0];
         7'h04:   age1 <= write_value[14:0];
         7'h05:   inactive <= write_value[14:0];
-        7'h06:   enable <= write_value[0];
+        7'h06:   begin
+          enable <= write_value[0];
+          spawn_off <= write_value[1];
+        end
         default: ;
       endcase
       if (command[6:0] <= 7'h06) begin
@@ -134,7 +139,7 @@
       7'h03:   read_value = {1'b0, age2};
       7'h04:   read_value = {1'b0, age1};
       7'h05:   read_value = {1'b0, inactive};
-      7'h06:   read_value = {15'd0, enable};
+      7'h06:   read_value = {14'd0, spawn_off, enable};
       7'h10:   read_value = stat_outside;
       7'h11:   read_value = stat_refused;
       7'h12:   read_value = {14'd0, stat_held, stat_loaded};
@@ -165,7 +170,7 @@
   always_ff @(posedge ring_clk) begin
     load_ack <= load_request_sync;
     if (load_request_sync && !load_ack) begin
-      load_data <= {enable, inactive, age1, age2, age3, origin_y, origin_x};
+      load_data <= {spawn_off, enable, inactive, age1, age2, age3, origin_y, origin_x};
     end
   end
 
--- a/rtl/spawn_unit.sv
+++ b/rtl/spawn_unit.sv
@@ -9,6 +9,7 @@
 
   input  logic                 event_valid,   // checked event, held for its slot
   input  logic                 event_corner,
+  input  logic                 spawn_off,     // core's copy of CONTROL.SPAWN_OFF
   input  logic [6:0]           event_x,
   input  logic [7:0]           event_y,
   input  logic                 event_pol,
@@ -61,7 +62,9 @@
   end
 
   // DECISION
-  assign candidate = slot_phase[1] && event_valid && event_corner && !near_any;
+  // While SPAWN_OFF is set, a corner with no track near it is no candidate: it spawns
+  // nothing and is not counted as refused.
+  assign candidate = slot_phase[1] && event_valid && event_corner && !spawn_off && !near_any;
   assign spawn_valid = candidate && (free != '0);
   assign spawn_track = spawn_valid ? first_free : '0;
   assign spawn_x = event_x;
--- a/rtl/track_update.sv
+++ b/rtl/track_update.sv
@@ -9,6 +9,7 @@
   input  logic [4:0]    slot_phase,
   input  logic          core_ready,
   input  logic [14:0]   cfg_inactive,
+  input  logic          cfg_spawn_off,
 
   input  logic          evt_slot,
   input  logic          evt_valid,
@@ -167,6 +168,7 @@
     .slot_phase       (slot_phase),
     .event_valid      (event_valid),
     .event_corner     (event_corner),
+    .spawn_off        (cfg_spawn_off),
     .event_x          (event_x),
     .event_y          (event_y),
     .event_pol        (event_pol),
