diff -ru a/tb/lupus_ref.sv b/tb/lupus_ref.sv
--- a/tb/lupus_ref.sv	2026-12-22 07:38:08.820690723 +0000
+++ b/tb/lupus_ref.sv	2026-12-22 07:38:08.824335864 +0000
@@ -186,6 +186,7 @@
     // STATUS
     int     stat_outside;
     int     stat_refused;
+    bit     stat_held;
     bit     last_corner;
 
     // COUNTS FOR THE RUN
@@ -243,6 +244,7 @@
       room_now = FIFO_DEPTH;
       stat_outside = 0;
       stat_refused = 0;
+      stat_held = 0;
       now = 0;
       birth_serial = 0;
     endfunction
@@ -258,12 +260,25 @@
     function int ready_rule(longint c);
       if (phase0 < 0) return 2;
       if (phase(c) != 0) return 0;
-      foreach (patch_slots[i]) if (patch_slots[i] == c) return 0;
+      if (patch_slot(c)) return 0;
       if (room_now >= 3) return 1;
       if (room_now <= 0) return 0;
       return 2;
     endfunction
 
+    function bit patch_slot(longint c);
+      foreach (patch_slots[i]) if (patch_slots[i] == c) return 1;
+      return 0;
+    endfunction
+
+    // STAT_FLAGS.HELD from the event port in cycle c, asked before cycle(c)
+    function void event_port(longint c, bit ev_valid, bit ev_ready);
+      if (phase0 >= 0 && phase(c) == 0 && ev_valid && !ev_ready && !patch_slot(c)) begin
+        if (!stat_held) note(c, "event refused, HELD set");
+        stat_held = 1;
+      end
+    endfunction
+
     function bit warp_pending();
       return warp_busy;
     endfunction
diff -ru a/tb/lupus_tb.sv b/tb/lupus_tb.sv
--- a/tb/lupus_tb.sv	2026-12-22 07:38:08.820808363 +0000
+++ b/tb/lupus_tb.sv	2026-12-22 07:38:08.824035057 +0000
@@ -241,6 +241,7 @@
 
     if (core_state == CORE_RUN || core_state == CORE_FALLING) begin
       rule = model.ready_rule(c);
+      model.event_port(c, ev_valid, ev_ready);
       if (core_state == CORE_RUN) begin
         if (rule == 0 && ev_ready)
           fail($sformatf("ev_ready high in phase %0d (patch slot or full FIFO, %0d free)", model.phase(c), model.room_now));
@@ -329,13 +330,19 @@
   int     ring_bytes_checked = 0;
   int     ring_frames_taken = 0;
   longint ring_last_write = 0;
+  bit [7:0] ring_expect_care [4];
+  // A STAT_FLAGS read in the first frame after a ring reset may catch the status
+  // copy, so its HELD bit is counted instead of compared.
+  bit     held_wake = 0;
+  int     held_reads = 0;
+  int     held_zeros = 0;
 
   function automatic int register_value(int address);
     case (address)
       'h00, 'h01, 'h02, 'h03, 'h04, 'h05, 'h06: return ring_reg[address] & REG_MASK[address];
       'h10: return model.stat_outside;
       'h11: return model.stat_refused;
-      'h12: return (core_state == CORE_RUN) ? 1 : 0;
+      'h12: return 2 * model.stat_held + ((core_state == CORE_RUN) ? 1 : 0);
       default: return 0;
     endcase
   endfunction
@@ -343,7 +350,7 @@
   always @(posedge ring_clk) begin
     int slot_in, slot_out;
     bit in_valid;
-    bit [7:0] in_data, out_byte;
+    bit [7:0] in_data, out_byte, care;
     slot_in = int'((ring_cycle + 2) % 4);
     slot_out = int'(ring_cycle % 4);
     in_valid = ring_in_valid;
@@ -352,9 +359,14 @@
     if (ring_check[slot_out]) begin
       ring_bytes_checked++;
       if (ring_out_valid != ring_expect_valid[slot_out] ||
-          (ring_out_valid && ring_out_data != ring_expect_data[slot_out]))
+          (ring_out_valid && (ring_out_data & ring_expect_care[slot_out]) !=
+                             (ring_expect_data[slot_out] & ring_expect_care[slot_out])))
         fail($sformatf("ring_out %0d/%02h, expected %0d/%02h", ring_out_valid, ring_out_data,
                        ring_expect_valid[slot_out], ring_expect_data[slot_out]));
+      if (ring_out_valid && !ring_expect_care[slot_out][1]) begin
+        held_reads++;
+        if (!ring_out_data[1]) held_zeros++;
+      end
     end
 
     if (!ring_rst_n) begin
@@ -363,6 +375,7 @@
       foreach (ring_check[i]) ring_check[i] = 0;
     end else begin
       out_byte = in_data;
+      care = 8'hFF;
       if (!in_valid) begin
         ring_position = 0;
       end else begin
@@ -375,6 +388,7 @@
           2: begin
             ring_low = in_data;
             if (ring_hop == 0 && ring_command[7]) out_byte = register_value(ring_command[6:0]) & 8'hFF;
+            if (ring_hop == 0 && ring_command == 8'h92 && held_wake) care = 8'hFD;
           end
           default: begin
             if (ring_hop == 0 && ring_command[7]) begin
@@ -393,6 +407,7 @@
       ring_check[slot_in] = 1;
       ring_expect_valid[slot_in] = in_valid;
       ring_expect_data[slot_in] = out_byte;
+      ring_expect_care[slot_in] = care;
     end
     ring_cycle++;
   end
@@ -414,6 +429,23 @@
     repeat (3) ring_byte(0, 0);
   endtask
 
+  // A ring reset of two cycles, and a frame whose first byte arrives in the first
+  // cycle after it (R10). The gap that ends the frame is left to the caller.
+  task automatic ring_reset_frame(bit [7:0] command, bit [15:0] value);
+    @(posedge ring_clk);
+    #1.0;
+    ring_rst_n = 0;
+    repeat (2) @(posedge ring_clk);
+    #1.0;
+    ring_rst_n = 1;
+    ring_in_valid = 1;
+    ring_in_data = 0;
+    ring_byte(1, command);
+    ring_byte(1, value[7:0]);
+    ring_byte(1, value[15:8]);
+    ring_byte(0, 0);
+  endtask
+
   task automatic settle(int cycles);
     repeat (cycles) @(posedge clk);
     #(drive_delay);
@@ -1048,6 +1080,18 @@
     fifo_margin();
   endtask
 
+  // twelve spawn reports, then twelve drop reports, into a FIFO held back from empty
+  task automatic spawn_and_drop();
+    for (int i = 0; i < 12; i++) corner_recipe(12 + 20 * (i % 6), 40 + 30 * (i / 6), 1, 0);
+    drain_stream();
+    settle(60);
+    sensor_us += 2 * 5200;
+    ev(2, 250, 0, sensor_us);
+    sensor_us += 2;
+    drain_stream();
+    settle(60);
+  endtask
+
   // REPORT FIFO MARGIN
   // A drop is pending while the FIFO is two entries short of full and an event
   // may still enter. Reports are held back from a fresh core reset on, so the
@@ -1061,19 +1105,12 @@
     int limit = 0;
     longint accept;
 
+    if (!model.stat_held) fail("test setup: R3 backpressure refused no event");
     core_reset_pulse();
     wait_core_ready();
+    ring_expect('h12, 1);
     trk_mode = READY_HOLD;
-
-    // twelve spawn reports, then twelve drop reports
-    for (int i = 0; i < 12; i++) corner_recipe(12 + 20 * (i % 6), 40 + 30 * (i / 6), 1, 0);
-    drain_stream();
-    settle(60);
-    sensor_us += 2 * 5200;
-    ev(2, 250, 0, sensor_us);
-    sensor_us += 2;
-    drain_stream();
-    settle(60);
+    spawn_and_drop();
     if (model.live_tracks() != 0 || model.fifo_count != 24)
       fail($sformatf("test setup: margin fill holds %0d reports, %0d tracks", model.fifo_count, model.live_tracks()));
 
@@ -1132,6 +1169,8 @@
     if (margin_low == 0 || margin_high == 0)
       fail($sformatf("test setup: margin seen %0d times at one entry, %0d at two", margin_low, margin_high));
     strict_room = 0;
+    if (!model.stat_held) fail("test setup: no event refused at the margin");
+    ring_expect('h12, 3);
 
     // release: every owed report exactly once
     owed = model.owed();
@@ -1140,6 +1179,7 @@
     quiesce();
     if (model.n_reports - reports != owed)
       fail($sformatf("%0d reports after the release, %0d owed", model.n_reports - reports, owed));
+    ring_expect('h12, 3);
     ring_write(5, 5000);
     expire_tracks(2, 250);
   endtask
@@ -1191,19 +1231,8 @@
     ring_write(1, 10);
     traffic(150);
     settle(300);
-    @(posedge ring_clk);
-    #1.0;
-    ring_rst_n = 0;
-    repeat (2) @(posedge ring_clk);
     // R10: a frame in the first cycle after the ring reset ends
-    #1.0;
-    ring_rst_n = 1;
-    ring_in_valid = 1;
-    ring_in_data = 0;
-    ring_byte(1, 8'h03);
-    ring_byte(1, 8'h37);
-    ring_byte(1, 8'h00);
-    ring_byte(0, 0);
+    ring_reset_frame(8'h03, 16'h0037);
     settle(110);
     load_core_config();
     quiesce();
@@ -1212,6 +1241,37 @@
     traffic(100);
     quiesce();
 
+    // HELD set by reports held back, then ring resets
+    expire_tracks();
+    trk_mode = READY_HOLD;
+    spawn_and_drop();
+    for (int i = 0; i < 12; i++) corner_recipe(12 + 20 * (i % 6), 130 + 30 * (i / 6), 1, 0);
+    begin
+      int limit = 0;
+      while (!model.stat_held && limit < 2000) begin
+        settle(1);
+        limit++;
+      end
+    end
+    if (!model.stat_held) fail("test setup: held reports refused no event");
+    ring_expect('h12, 3);
+    trk_mode = READY_ALWAYS;
+    quiesce();
+    expire_tracks();
+
+    // The status copy repeats every six ring_clk cycles, so a ring reset in each
+    // phase of it catches the copy at most once.
+    for (int k = 0; k < 6; k++) begin
+      while (ring_cycle % 6 != k) @(posedge ring_clk);
+      held_wake = 1;
+      ring_reset_frame(8'h92, 16'(rnd()));
+      repeat (3) ring_byte(0, 0);
+      held_wake = 0;
+      ring_expect('h12, 3);
+    end
+    $display("lupus_tb: HELD read 0 in %0d of %0d frames right after a ring reset", held_zeros, held_reads);
+    if (held_reads != 6 || held_zeros < 5) fail("HELD kept by the ring over a ring reset");
+
     // core reset alone after one ring write, mid-traffic
     ring_write(0, 12);
     traffic(200);
@@ -1222,6 +1282,7 @@
     traffic(100);
     quiesce();
     ring_expect('h10, model.stat_outside);
+    ring_expect('h12, 1);
 
     // core reset alone after two ring writes, with an event and a warp
     // waiting in the first cycle after the sweep (R10)
@@ -1933,6 +1994,7 @@
     if (failures == 0) quiesce(60);
     if (core_state == CORE_RUN && model.fifo_reserved != 0)
       fail($sformatf("%0d report entries still reserved at the end", model.fifo_reserved));
+    if (failures == 0) ring_expect('h12, register_value('h12));
     failures += model.errors;
     $display("lupus_tb: %0d events, %0d corners, %0d spawns, %0d moves, %0d drops, %0d refused, %0d warps, %0d reports, %0d ring bytes checked",
              model.n_events, model.n_corners, model.n_spawns, model.n_moves, model.n_drops,
