diff -ru a/tb/lupus_ref.sv b/tb/lupus_ref.sv
--- a/tb/lupus_ref.sv	2026-12-23 17:59:26.453516957 +0000
+++ b/tb/lupus_ref.sv	2026-12-23 17:59:26.458768581 +0000
@@ -4,6 +4,8 @@
   localparam int MAX_TRACKS = 32;
   localparam int FIFO_DEPTH = 32;
   localparam int TICK_MASK = 32767;
+  localparam int CHECK_CYCLES = 20;    // acceptance to check cycle
+  localparam int LOAD_CYCLES = 100;    // a ring write reaches the core's copy within this
 
   localparam int INNER_X [16] = '{0, 1, 2, 3, 3, 3, 2, 1, 0, -1, -2, -3, -3, -3, -2, -1};
   localparam int INNER_Y [16] = '{3, 3, 2, 1, 0, -1, -2, -3, -3, -3, -2, -1, 0, 1, 2, 3};
@@ -18,6 +20,7 @@
     int age1;
     int inactive;
     bit enable;
+    bit spawn_off;
   } config_t;
 
   typedef struct {
@@ -167,6 +170,15 @@
     int     move_tick;
     longint patch_slots [$];
 
+    // SPAWN_OFF AROUND A WRITE
+    bit     spawn_off_before;           // core's copy before the window
+    longint spawn_off_from = -1;        // acceptance cycles that may see either value
+    longint spawn_off_to = -1;
+    bit     spawn_maybe;                // spawn inside the window, not yet seen at the ports
+    int     spawn_maybe_track;
+    int     spawn_maybe_birth;
+    longint spawn_maybe_slot;
+
     // WARP
     bit     warp_busy;
     longint warp_cycle;
@@ -196,11 +208,14 @@
     int     n_moves;
     int     n_drops;
     int     n_refused;
+    int     n_withheld;                 // candidates that SPAWN_OFF kept from spawning
+    int     n_window;                   // candidates inside a window, with a free entry
+    int     n_window_spawns;
     int     n_commits;
     int     n_reports;
 
     function new();
-      cfg = '{origin_x: 0, origin_y: 0, age3: 25, age2: 100, age1: 400, inactive: 5000, enable: 1};
+      cfg = '{origin_x: 0, origin_y: 0, age3: 25, age2: 100, age1: 400, inactive: 5000, enable: 1, spawn_off: 0};
       core_reset(0);
     endfunction
 
@@ -238,6 +253,9 @@
       move_written = 0;
       moved = -1;
       move_due = 0;
+      spawn_off_from = -1;
+      spawn_off_to = -1;
+      spawn_maybe = 0;
       warp_busy = 0;
       fifo_count = 0;
       fifo_reserved = 0;
@@ -283,6 +301,64 @@
       return warp_busy;
     endfunction
 
+    // CONTROL.SPAWN_OFF
+    // Every ring write to 0x00..0x06 reloads the core's copy, so any of them can change
+    // the bit. Two windows that touch are merged, because the bit has only two values.
+    function void control_write(longint w, bit spawn_off);
+      if (spawn_off == cfg.spawn_off) return;
+      if (spawn_off_to < w - CHECK_CYCLES - 1) begin
+        spawn_off_before = cfg.spawn_off;
+        spawn_off_from = w - CHECK_CYCLES;
+      end
+      spawn_off_to = w + LOAD_CYCLES;
+      cfg.spawn_off = spawn_off;
+      note(w, $sformatf("SPAWN_OFF %0d written, window %0d to %0d", spawn_off, spawn_off_from, spawn_off_to));
+    endfunction
+
+    // 0 or 1, or 2 for either
+    function int spawn_off_of(longint a);
+      if (a < spawn_off_from) return spawn_off_before;
+      if (a <= spawn_off_to) return 2;
+      return cfg.spawn_off;
+    endfunction
+
+    // A spawn inside the window is kept or undone by what the ports show first. ev_ready
+    // low in its patch slot, or its report, keeps it. ev_ready high there, or another
+    // report ahead of it, undoes it.
+    function void patch_slot_seen(longint c, bit ev_ready);
+      if (!spawn_maybe || c != spawn_maybe_slot) return;
+      if (room_now < 3) fail(c, "test setup: too little FIFO room to tell a patch slot");
+      if (ev_ready) spawn_undo(c);
+      else spawn_kept();
+    endfunction
+
+    function void spawn_kept();
+      spawn_maybe = 0;
+      n_window_spawns++;
+    endfunction
+
+    function void spawn_undo(longint c);
+      int t = spawn_maybe_track;
+      spawn_maybe = 0;
+      if (!valid[t] || birth[t] != spawn_maybe_birth) begin
+        fail(c, "test setup: a spawn inside a SPAWN_OFF window was dropped before its patch slot");
+        return;
+      end
+      foreach (expected[i]) if (expected[i].data[1:0] == 0 && expected[i].birth == spawn_maybe_birth) begin
+        expected.delete(i);
+        break;
+      end
+      valid[t] = 0;
+      fifo_count--;
+      birth_serial--;
+      n_spawns--;
+      foreach (patch_slots[i]) if (patch_slots[i] == spawn_maybe_slot) begin
+        patch_slots.delete(i);
+        break;
+      end
+      note(c, $sformatf("spawn of track %0d not made, SPAWN_OFF already loaded", t));
+    endfunction
+
     // INGRESS
     function void accept_event(longint c, bit [63:0] data);
       event_t ev;
@@ -421,8 +497,17 @@
     // PHASE 1
     function void spawn(longint c);
       int t = -1;
+      int spawn_off;
       if (!slot_spawn) return;
+      spawn_off = spawn_off_of(slot.a);
+      if (spawn_off == 1) begin
+        slot_spawn = 0;
+        n_withheld++;
+        note(c, $sformatf("spawn at (%0d, %0d) withheld", slot.xl, slot.yl));
+        return;
+      end
       for (int i = n_tracks - 1; i >= 0; i--) if (!valid[i] && !pending[i]) t = i;
+      if (t < 0 && spawn_off == 2) fail(c, "test setup: table full for a corner inside a SPAWN_OFF window");
       if (t < 0) begin
         slot_spawn = 0;
         n_refused++;
@@ -445,6 +530,14 @@
       n_spawns++;
       patch_slots.push_back(c + 4);
       push_reserved(c, report(0, t, px[t], py[t], slot.e), birth[t]);
+      if (spawn_off == 2) begin
+        if (warp_busy) fail(c, "test setup: warp in flight over a spawn inside a SPAWN_OFF window");
+        spawn_maybe = 1;
+        spawn_maybe_track = t;
+        spawn_maybe_birth = birth[t];
+        spawn_maybe_slot = c + 4;
+        n_window++;
+      end
     endfunction
 
     // PHASE 2
@@ -630,6 +723,10 @@
         foreach (drops[i]) $display("  drop report owed: %s", report_text(drops[i].data));
         return;
       end
+      if (spawn_maybe && expected.size() > 0 && expected[0].birth == spawn_maybe_birth && expected[0].data[1:0] == 0) begin
+        if (expected[0].data == r) spawn_kept();
+        else spawn_undo(c);
+      end
       if (expected.size() > 0 && expected[0].data == r) begin
         if (r[1:0] == 0) foreach (drops[i])
           if (drops[i].data[6:2] == t && drops[i].birth < expected[0].birth) begin
diff -ru a/tb/lupus_tb.sv b/tb/lupus_tb.sv
--- a/tb/lupus_tb.sv	2026-12-23 17:59:26.453589673 +0000
+++ b/tb/lupus_tb.sv	2026-12-23 17:59:26.459276713 +0000
@@ -97,7 +97,7 @@
   // RING REGISTERS AS THE RING HOLDS THEM
   int ring_reg [7];
   localparam int RESET_REG [7] = '{0, 0, 25, 100, 400, 5000, 1};
-  localparam int REG_MASK [7] = '{16'h03FF, 16'h01FF, 16'h7FFF, 16'h7FFF, 16'h7FFF, 16'h7FFF, 16'h0001};
+  localparam int REG_MASK [7] = '{16'h03FF, 16'h01FF, 16'h7FFF, 16'h7FFF, 16'h7FFF, 16'h7FFF, 16'h0003};
 
   function automatic void load_core_config();
     model.cfg.origin_x = ring_reg[0];
@@ -107,6 +107,7 @@
     model.cfg.age1 = ring_reg[4];
     model.cfg.inactive = ring_reg[5];
     model.cfg.enable = ring_reg[6][0];
+    model.cfg.spawn_off = ring_reg[6][1];
     org_x = ring_reg[0];
     org_y = ring_reg[1];
   endfunction
@@ -240,6 +241,7 @@
     endcase
 
     if (core_state == CORE_RUN || core_state == CORE_FALLING) begin
+      model.patch_slot_seen(c, ev_ready);
       rule = model.ready_rule(c);
       model.event_port(c, ev_valid, ev_ready);
       if (core_state == CORE_RUN) begin
@@ -398,6 +400,7 @@
             if (ring_hop == 0 && !ring_command[7] && ring_command[6:0] <= 6) begin
               ring_reg[ring_command[6:0]] = {in_data, ring_low} & REG_MASK[ring_command[6:0]];
               ring_last_write = cycle;
+              if (core_state == CORE_RUN) model.control_write(cycle, ring_reg[6][1]);
             end
             if (ring_hop == 0) ring_frames_taken++;
           end
@@ -1005,7 +1008,37 @@
     quiesce();
     ring_expect('h11, model.stat_refused);
     if (model.stat_refused != a + 3) fail("test setup: expected three refused spawns");
+
+    // SPAWN_OFF with the table full: no refusal counted
+    ring_write(6, 3);
+    for (int i = 0; i < 5; i++) corner_recipe(10 + 22 * i, 100, 1, i % 4);
+    quiesce();
+    ring_expect('h11, a + 3);
+    ring_write(6, 1);
     expire_tracks();
+
+    // SPAWN_OFF with free entries: corners spawn nothing and hold no patch slot, while
+    // two older tracks go on scoring, moving, warping and dropping
+    spawn_track(30, 40, 1, 0);
+    spawn_track(90, 200, 0, 1);
+    ring_write(6, 3);
+    b = model.n_spawns;
+    c = model.n_moves;
+    d = model.n_withheld;
+    for (int k = 0; k < 4; k++) begin
+      for (int i = 0; i < 6; i++) corner_recipe(12 + 20 * i, 90 + 20 * k, (i + k) % 2, (i + k) % 4);
+      push_track(30 + k, 40, 1, 0, 1);
+      push_track(90, 200 - k, 0, -1, 0);
+    end
+    quiesce();
+    send_warp(warp_word(ONE, 0, 0, ONE, 16 * 3, 0));
+    wait_warp_commit();
+    quiesce();
+    if (model.n_spawns != b || model.n_moves != c + 8 || model.n_withheld < d + 20 ||
+        model.find_track(37, 40) < 0 || model.find_track(93, 196) < 0)
+      fail("test setup: SPAWN_OFF stream did not withhold every corner and move both tracks");
+    expire_tracks();
+    ring_write(6, 1);
   endtask
 
   // WARPS
@@ -1251,6 +1284,7 @@
 
   task automatic test_resets();
     longint p0;
+    int spawns;
 
     // R1: a late sensor time right after the reset, and 40 ms later
     sensor_us = 40000;
@@ -1321,6 +1355,41 @@
     $display("lupus_tb: HELD read 0 in %0d of %0d frames right after a ring reset", held_zeros, held_reads);
     if (held_reads != 6 || held_zeros < 5) fail("HELD kept by the ring over a ring reset");
 
+    // SPAWN_OFF kept by the core over a ring reset alone, and gone after the next core reset
+    ring_write(6, 3);
+    spawns = model.n_spawns;
+    @(posedge ring_clk);
+    #1.0;
+    ring_rst_n = 0;
+    repeat (3) @(posedge ring_clk);
+    #1.0;
+    ring_rst_n = 1;
+    ring_expect(6, 1);
+    for (int i = 0; i < 6; i++) corner_recipe(12 + 20 * i, 60, 1, i % 4);
+    traffic(100);
+    quiesce();
+    if (model.n_spawns != spawns) fail("test setup: spawns after the ring reset");
+    core_reset_pulse(10);
+    wait_core_ready();
+    for (int i = 0; i < 6; i++) corner_recipe(12 + 20 * i, 60, 1, i % 4);
+    quiesce();
+    if (model.n_spawns != spawns + 6) fail("test setup: SPAWN_OFF kept over the core reset");
+    expire_tracks();
+
+    // core reset alone after a write of SPAWN_OFF
+    ring_write(6, 3);
+    traffic(100);
+    settle(200);
+    core_reset_pulse(10);
+    wait_core_ready();
+    spawns = model.n_spawns;
+    for (int i = 0; i < 6; i++) corner_recipe(12 + 20 * i, 90, 0, i % 4);
+    traffic(100);
+    quiesce();
+    if (model.n_spawns != spawns) fail("test setup: spawns after the core reloaded SPAWN_OFF");
+    ring_write(6, 1);
+    ring_expect(6, 1);
+
     // core reset alone after one ring write, mid-traffic
     ring_write(0, 12);
     traffic(200);
@@ -1400,10 +1469,107 @@
     quiesce();
   endtask
 
+  // SPAWN_OFF WINDOW
+  int window_corners = 0;
+
+  function automatic string window_text(longint offset);
+    return (offset < 0) ? $sformatf("w - %0d", -offset) : $sformatf("w + %0d", offset);
+  endfunction
+
+  function automatic string value_text(int value);
+    return (value == 2) ? "either value" : $sformatf("value %0d", value);
+  endfunction
+
+  // Resets the core so that w + offset of the next ring write is a phase-0 cycle. The grid
+  // starts at the release, so the release cycle is set from the last reset's release to
+  // ready latency and the last write's sample cycle, which repeats with ring_clk.
+  task automatic align_slots(int offset);
+    longint latency = model.phase0 - release_seen;
+    longint release_cycle = cycle + 10;
+    while ((ring_last_write + offset - latency - release_cycle) % 5 != 0) release_cycle++;
+    core_reset_pulse(int'(release_cycle - cycle));
+    wait_core_ready();
+    $display("lupus_tb: slot grid from cycle %0d, %0d cycles after the release", model.phase0,
+             model.phase0 - release_seen);
+    if ((ring_last_write + offset - model.phase0) % 5 != 0)
+      fail($sformatf("test setup: slot grid from cycle %0d has no phase-0 cycle at %s", model.phase0,
+                     window_text(offset)));
+  endtask
+
+  // Writes SPAWN_OFF with one corner for each offset, in rising order, whose centre must be
+  // accepted in cycle w + offset. The arcs are taken beforehand and each centre is offered
+  // three cycles ahead. The frame's last byte is sampled on the fifth ring_clk edge from its
+  // start, which gives w before the frame is sent.
+  task automatic window_write(bit spawn_off, int offsets [$]);
+    bit [63:0] centres [$];
+    longint accepted [$];
+    longint start, w;
+    int period;
+    int got;
+    bit old_value = model.cfg.spawn_off;
+    int spawns = model.n_spawns;
+    int withheld = model.n_withheld;
+    int window = model.n_window;
+    int window_spawns = model.n_window_spawns;
+    int want_spawns = 0;
+    int want_withheld = 0;
+    int want_window = 0;
+
+    foreach (offsets[i]) begin
+      stream_item_t centre;
+      int n = window_corners++;
+      corner_recipe(16 + 32 * (n % 4), 40 + 60 * (n / 4), n % 2, n % 4);
+      centre = ev_queue.pop_back();
+      centres.push_back(centre.data);
+    end
+    drain_stream();
+
+    @(posedge ring_clk);
+    start = cycle;
+    @(posedge ring_clk);
+    period = int'(cycle - start);
+    start = cycle;
+    fork
+      ring_frame(0, 8'h06, spawn_off ? 16'h0003 : 16'h0001);
+      foreach (offsets[i]) begin
+        longint a = start + 5 * period + offsets[i];
+        goto_cycle(a - 3);
+        ev_queue.push_back('{gap: 0, cycles: 0, data: centres[i]});
+        goto_cycle(a + 1);
+        accepted.push_back(last_accept);
+      end
+    join
+
+    // acceptance cycles and the model's rule for them
+    w = ring_last_write;
+    foreach (offsets[i]) begin
+      int want = (offsets[i] < -20) ? old_value : (offsets[i] > 100) ? spawn_off : 2;
+      $display("lupus_tb: SPAWN_OFF %0d written in cycle %0d, corner accepted at %s, %s", spawn_off, w,
+               window_text(accepted[i] - w), value_text(want));
+      if (accepted[i] != w + offsets[i])
+        fail($sformatf("test setup: corner accepted at %s, not at %s", window_text(accepted[i] - w),
+                       window_text(offsets[i])));
+      got = model.spawn_off_of(accepted[i]);
+      if (got != want)
+        fail($sformatf("test setup: the model gives %s at %s, not %s", value_text(got), window_text(offsets[i]),
+                       value_text(want)));
+      if (want == 2) want_window++;
+      else if (want == 1) want_withheld++;
+      else want_spawns++;
+    end
+
+    quiesce();
+    if (model.n_withheld - withheld != want_withheld || model.n_window - window != want_window ||
+        model.n_spawns - spawns != want_spawns + model.n_window_spawns - window_spawns)
+      fail("test setup: a corner at the ends of the SPAWN_OFF window was no spawn candidate");
+  endtask
+
   // RING
   task automatic test_ring();
     int values [7] = '{16'hFFFF, 16'hFFFF, 16'hFFFF, 16'h8000, 16'h7FFF, 16'h1234, 16'hFFFE};
     int got;
+    int spawns;
+    int withheld;
 
     ring_expect('h12, 1);
     ring_expect('h10, 0);
@@ -1413,6 +1579,8 @@
     // every register written, read back with unused bits clear
     for (int a = 0; a < 7; a++) ring_frame(0, a[6:0], values[a][15:0]);
     for (int a = 0; a < 7; a++) ring_expect(a, values[a] & REG_MASK[a]);
+    ring_frame(0, 8'h06, 16'hFFFF);
+    ring_expect(6, 16'h0003);
     // read-only and unknown addresses
     ring_frame(0, 8'h10, 16'h5555);
     ring_frame(0, 8'h12, 16'h0000);
@@ -1474,8 +1642,34 @@
     sensor_us += 6;
     quiesce();
     if (model.live_tracks() != 0) fail("test setup: INACTIVE of 1 kept the track");
+
+    // SPAWN_OFF set and cleared mid-stream. The corners lie 17 apart and INACTIVE of 1
+    // drops each track two events after its spawn, so every corner is a spawn candidate.
+    spawns = model.n_spawns;
+    withheld = model.n_withheld;
+    for (int i = 0; i < 42; i++) corner_recipe(8 + 17 * (i % 7), 8 + 17 * (i / 7), i % 2, i % 4);
+    settle(400);
+    ring_frame(0, 8'h06, 16'h0003);
+    settle(500);
+    ring_frame(0, 8'h06, 16'h0001);
+    quiesce();
+    $display("lupus_tb: %0d of %0d corners inside the SPAWN_OFF windows spawned", model.n_window_spawns,
+             model.n_window);
+    if (model.n_spawns - spawns < 12 || model.n_withheld - withheld < 8 || model.n_window < 2)
+      fail("test setup: SPAWN_OFF stream too short around its writes");
     ring_write(5, 5000);
     ring_expect(5, 5000);
+
+    // SPAWN_OFF at both ends of its window, on three slot grids
+    align_slots(-20);
+    window_write(1, '{-20, 100});
+    window_write(0, '{-20, 100});
+    align_slots(-21);
+    window_write(1, '{-21});
+    window_write(0, '{-21});
+    align_slots(101);
+    window_write(1, '{101});
+    window_write(0, '{101});
   endtask
 
   // SURFACE
@@ -2351,9 +2545,9 @@
       fail($sformatf("%0d report entries still reserved at the end", model.fifo_reserved));
     if (failures == 0) ring_expect('h12, register_value('h12));
     failures += model.errors;
-    $display("lupus_tb: %0d events, %0d corners, %0d spawns, %0d moves, %0d drops, %0d refused, %0d warps, %0d reports, %0d ring bytes checked",
+    $display("lupus_tb: %0d events, %0d corners, %0d spawns, %0d moves, %0d drops, %0d refused, %0d withheld, %0d warps, %0d reports, %0d ring bytes checked",
              model.n_events, model.n_corners, model.n_spawns, model.n_moves, model.n_drops,
-             model.n_refused, model.n_commits, model.n_reports, ring_bytes_checked);
+             model.n_refused, model.n_withheld, model.n_commits, model.n_reports, ring_bytes_checked);
     if (failures == 0) begin
       $display("BENCH PASS");
     end else begin
