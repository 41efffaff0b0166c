package lupus_ref_pkg;

  localparam int AHEAD = 255;          // R, ticks a stored pixel may lie ahead
  localparam int MAX_TRACKS = 32;
  localparam int FIFO_DEPTH = 32;
  localparam int TICK_MASK = 32767;
  localparam int CHECK_CYCLES = 20;    // acceptance to check cycle
  localparam int LOAD_CYCLES = 100;    // a ring write reaches the core's copy within this

  localparam int INNER_X [16] = '{0, 1, 2, 3, 3, 3, 2, 1, 0, -1, -2, -3, -3, -3, -2, -1};
  localparam int INNER_Y [16] = '{3, 3, 2, 1, 0, -1, -2, -3, -3, -3, -2, -1, 0, 1, 2, 3};
  localparam int OUTER_X [20] = '{0, 1, 2, 3, 4, 4, 4, 3, 2, 1, 0, -1, -2, -3, -4, -4, -4, -3, -2, -1};
  localparam int OUTER_Y [20] = '{4, 4, 3, 2, 1, 0, -1, -2, -3, -4, -4, -4, -3, -2, -1, 0, 1, 2, 3, 4};

  typedef struct {
    int origin_x;
    int origin_y;
    int age3;
    int age2;
    int age1;
    int inactive;
    bit enable;
    bit spawn_off;
  } config_t;

  typedef struct {
    bit [47:0] data;
    int        birth;
  } report_t;

  typedef struct {
    longint a;
    bit     live;                      // in region and enabled
    int     xl;
    int     yl;
    bit     pol;
    int     e;
    bit     corner;
  } event_t;

  // ARITHMETIC
  function automatic int tick_of(bit [63:0] data);
    int t = int'(data[35:21]);
    return (t == 0) ? 1 : t;
  endfunction

  function automatic int key(int s, int e);
    int d = (s - e) & TICK_MASK;
    return (d - AHEAD - 1) & TICK_MASK;
  endfunction

  function automatic bit stored_wins(bit [15:0] code, int e);
    int d;
    if (code == 16'h0) return 0;
    d = (int'(code[14:0]) - e) & TICK_MASK;
    return d <= AHEAD;
  endfunction

  function automatic int round_pixel(int p);
    return (p + 8) >>> 4;
  endfunction

  function automatic int saturate_q94(longint v);
    if (v > 4095) return 4095;
    if (v < -4096) return -4096;
    return int'(v);
  endfunction

  function automatic int warp_coord(int a, int b, int t, int px, int py);
    longint sum = longint'(a) * px + longint'(b) * py + (longint'(t) <<< 14);
    longint mag = (sum < 0) ? -sum : sum;
    longint q = (mag + 8192) >>> 14;
    return saturate_q94((sum < 0) ? -q : q);
  endfunction

  function automatic int sext(int v, int bits);
    return (v << (32 - bits)) >>> (32 - bits);
  endfunction

  // Ranks are {1, k(s)} for same-polarity pixels and 0 otherwise.
  function automatic bit circle_pass(int rank [], int lo, int hi, int lo_c, int hi_c);
    int n = rank.size();
    for (int p = 0; p < n; p++) begin
      int length = 0;
      int starts = 0;
      if (rank[p] == 0) continue;
      for (int q = 0; q < n; q++) begin
        if (rank[q] >= rank[p]) begin
          length++;
          if (rank[(q + n - 1) % n] < rank[p]) starts++;
        end
      end
      if (starts == 1 && ((length >= lo && length <= hi) || (length >= lo_c && length <= hi_c)))
        return 1;
    end
    return 0;
  endfunction

  function automatic int rank_of(bit [15:0] code, bit pol, int e);
    if (code == 16'h0 || code[15] != pol) return 0;
    return 32768 | key(int'(code[14:0]), e);
  endfunction

  function automatic bit corner_of(bit [15:0] inner [16], bit [15:0] outer [20], bit pol, int e);
    int inner_rank [] = new[16];
    int outer_rank [] = new[20];
    foreach (inner[i]) inner_rank[i] = rank_of(inner[i], pol, e);
    foreach (outer[i]) outer_rank[i] = rank_of(outer[i], pol, e);
    return circle_pass(inner_rank, 3, 6, 10, 13) && circle_pass(outer_rank, 4, 8, 12, 16);
  endfunction

  function automatic bit [47:0] report(int kind, int index, int x, int y, int tick);
    bit [47:0] r;
    r[1:0] = kind[1:0];
    r[6:2] = index[4:0];
    r[19:7] = x[12:0];
    r[32:20] = y[12:0];
    r[47:33] = tick[14:0];
    return r;
  endfunction

  function automatic string report_text(bit [47:0] r);
    string kinds [4] = '{"spawn", "move", "drop", "kind3"};
    return $sformatf("%s track %0d at (%0d, %0d)/16 tick %0d", kinds[r[1:0]], r[6:2],
                     sext(int'(r[19:7]), 13), sext(int'(r[32:20]), 13), r[47:33]);
  endfunction

  class lupus_ref;

    // SETTINGS
    int     n_tracks = 12;
    bit     verbose = 0;
    int     errors = 0;
    config_t cfg;

    // SURFACE
    bit [15:0] surface [128][256];

    // TRACK TABLE
    bit     valid [MAX_TRACKS];
    bit     pending [MAX_TRACKS];       // owes a drop report
    int     px [MAX_TRACKS];
    int     py [MAX_TRACKS];
    int     birth [MAX_TRACKS];
    int     count [MAX_TRACKS];
    int     last [MAX_TRACKS];
    longint armed_from [MAX_TRACKS];
    int     score [MAX_TRACKS][9];
    bit [1:0] weight [MAX_TRACKS][16][16];
    int     birth_serial;
    int     now;

    // SLOT STATE
    longint phase0 = -1;
    event_t checks [$];
    bit     slot_event;
    event_t slot;
    bit     slot_spawn;
    int     slot_add;                   // track that scores, or -1
    int     slot_add_birth;
    int     slot_dx;
    int     slot_dy;
    bit     spawn_written;
    bit     move_written;
    int     moved;                      // track moved in this slot, or -1
    bit     move_due;
    longint move_cycle;
    int     move_track;
    int     move_birth;
    int     move_tick;
    longint patch_slots [$];

    // SPAWN_OFF AROUND A WRITE
    bit     spawn_off_before;           // core's copy before the window
    longint spawn_off_from = -1;        // acceptance cycles that may see either value
    longint spawn_off_to = -1;
    bit     spawn_maybe;                // spawn inside the window, not yet seen at the ports
    int     spawn_maybe_track;
    int     spawn_maybe_birth;
    longint spawn_maybe_slot;

    // WARP
    bit     warp_busy;
    longint warp_cycle;
    int     warp_a [4];
    int     warp_t [2];
    longint last_commit = -1;

    // REPORT FIFO
    int     fifo_count;
    int     fifo_reserved;
    int     room_now;                   // free entries at the start of the cycle
    report_t expected [$];             // spawn and move reports, in push order
    report_t drops [$];                // drop reports, any order
    report_t lost [$];                 // lost by a core reset, still accepted for a few cycles
    longint lost_until;

    // STATUS
    int     stat_outside;
    int     stat_refused;
    bit     stat_held;
    bit     last_corner;

    // COUNTS FOR THE RUN
    int     n_events;
    int     n_corners;
    int     n_spawns;
    int     n_moves;
    int     n_drops;
    int     n_refused;
    int     n_withheld;                 // candidates that SPAWN_OFF kept from spawning
    int     n_window;                   // candidates inside a window, with a free entry
    int     n_window_spawns;
    int     n_commits;
    int     n_reports;

    function new();
      cfg = '{origin_x: 0, origin_y: 0, age3: 25, age2: 100, age1: 400, inactive: 5000, enable: 1, spawn_off: 0};
      core_reset(0);
    endfunction

    function void fail(longint c, string text);
      errors++;
      if (errors <= 40) $display("ERROR cycle %0d: %s", c, text);
    endfunction

    function void note(longint c, string text);
      if (verbose) $display("model %0d: %s", c, text);
    endfunction

    // RESET
    function void core_reset(longint c);
      foreach (surface[x, y]) surface[x][y] = 16'h0;
      foreach (valid[i]) begin
        valid[i] = 0;
        pending[i] = 0;
        count[i] = 0;
        foreach (score[i][k]) score[i][k] = 0;
      end
      lost.delete();
      foreach (expected[i]) lost.push_back(expected[i]);
      foreach (drops[i]) lost.push_back(drops[i]);
      expected.delete();
      drops.delete();
      lost_until = c + 8;
      checks.delete();
      patch_slots.delete();
      phase0 = -1;
      slot_event = 0;
      slot_spawn = 0;
      slot_add = -1;
      spawn_written = 0;
      move_written = 0;
      moved = -1;
      move_due = 0;
      spawn_off_from = -1;
      spawn_off_to = -1;
      spawn_maybe = 0;
      warp_busy = 0;
      fifo_count = 0;
      fifo_reserved = 0;
      room_now = FIFO_DEPTH;
      stat_outside = 0;
      stat_refused = 0;
      stat_held = 0;
      now = 0;
      birth_serial = 0;
    endfunction

    function int phase(longint c);
      if (phase0 < 0) return -1;
      return int'((c - phase0) % 5);
    endfunction

    // ev_ready in cycle c, asked before cycle(c): 0 low, 1 high, 2 either.
    // The FIFO room is judged with a margin because the port register may or
    // may not count as a FIFO entry.
    function int ready_rule(longint c);
      if (phase0 < 0) return 2;
      if (phase(c) != 0) return 0;
      if (patch_slot(c)) return 0;
      if (room_now >= 3) return 1;
      if (room_now <= 0) return 0;
      return 2;
    endfunction

    function bit patch_slot(longint c);
      foreach (patch_slots[i]) if (patch_slots[i] == c) return 1;
      return 0;
    endfunction

    // STAT_FLAGS.HELD from the event port in cycle c, asked before cycle(c)
    function void event_port(longint c, bit ev_valid, bit ev_ready);
      if (phase0 >= 0 && phase(c) == 0 && ev_valid && !ev_ready && !patch_slot(c)) begin
        if (!stat_held) note(c, "event refused, HELD set");
        stat_held = 1;
      end
    endfunction

    function bit warp_pending();
      return warp_busy;
    endfunction

    // CONTROL.SPAWN_OFF
    // Every ring write to 0x00..0x06 reloads the core's copy, so any of them can change
    // the bit. Two windows that touch are merged, because the bit has only two values.
    function void control_write(longint w, bit spawn_off);
      if (spawn_off == cfg.spawn_off) return;
      if (spawn_off_to < w - CHECK_CYCLES - 1) begin
        spawn_off_before = cfg.spawn_off;
        spawn_off_from = w - CHECK_CYCLES;
      end
      spawn_off_to = w + LOAD_CYCLES;
      cfg.spawn_off = spawn_off;
      note(w, $sformatf("SPAWN_OFF %0d written, window %0d to %0d", spawn_off, spawn_off_from, spawn_off_to));
    endfunction

    // 0 or 1, or 2 for either
    function int spawn_off_of(longint a);
      if (a < spawn_off_from) return spawn_off_before;
      if (a <= spawn_off_to) return 2;
      return cfg.spawn_off;
    endfunction

    // A spawn inside the window is kept or undone by what the ports show first. ev_ready
    // low in its patch slot, or its report, keeps it. ev_ready high there, or another
    // report ahead of it, undoes it.
    function void patch_slot_seen(longint c, bit ev_ready);
      if (!spawn_maybe || c != spawn_maybe_slot) return;
      if (room_now < 3) fail(c, "test setup: too little FIFO room to tell a patch slot");
      if (ev_ready) spawn_undo(c);
      else spawn_kept();
    endfunction

    function void spawn_kept();
      spawn_maybe = 0;
      n_window_spawns++;
    endfunction

    function void spawn_undo(longint c);
      int t = spawn_maybe_track;
      spawn_maybe = 0;
      if (!valid[t] || birth[t] != spawn_maybe_birth) begin
        fail(c, "test setup: a spawn inside a SPAWN_OFF window was dropped before its patch slot");
        return;
      end
      foreach (expected[i]) if (expected[i].data[1:0] == 0 && expected[i].birth == spawn_maybe_birth) begin
        expected.delete(i);
        break;
      end
      valid[t] = 0;
      fifo_count--;
      birth_serial--;
      n_spawns--;
      foreach (patch_slots[i]) if (patch_slots[i] == spawn_maybe_slot) begin
        patch_slots.delete(i);
        break;
      end
      note(c, $sformatf("spawn of track %0d not made, SPAWN_OFF already loaded", t));
    endfunction

    // INGRESS
    function void accept_event(longint c, bit [63:0] data);
      event_t ev;
      bit [15:0] inner [16];
      bit [15:0] outer [20];
      int x = int'(data[9:0]);
      int y = int'(data[18:10]);
      n_events++;
      fifo_reserved++;
      ev.a = c;
      ev.pol = data[19];
      ev.e = tick_of(data);
      ev.xl = x - cfg.origin_x;
      ev.yl = y - cfg.origin_y;
      ev.live = 0;
      ev.corner = 0;
      last_corner = 0;
      if (cfg.enable) begin
        if (ev.xl < 0 || ev.xl > 127 || ev.yl < 0 || ev.yl > 255) begin
          if (stat_outside < 65535) stat_outside++;
        end else begin
          ev.live = 1;
          if (ev.xl >= 4 && ev.xl <= 123 && ev.yl >= 4 && ev.yl <= 251) begin
            foreach (inner[i]) inner[i] = surface[ev.xl + INNER_X[i]][ev.yl + INNER_Y[i]];
            foreach (outer[i]) outer[i] = surface[ev.xl + OUTER_X[i]][ev.yl + OUTER_Y[i]];
            ev.corner = corner_of(inner, outer, ev.pol, ev.e);
            last_corner = ev.corner;
            if (ev.corner) n_corners++;
          end
          if (!stored_wins(surface[ev.xl][ev.yl], ev.e))
            surface[ev.xl][ev.yl] = {ev.pol, ev.e[14:0]};
        end
      end
      if (phase(c) != 0) fail(c, $sformatf("event accepted in phase %0d", phase(c)));
      checks.push_back(ev);
    endfunction

    function void accept_warp(longint c, bit [89:0] data);
      if (warp_busy) fail(c, "warp accepted while another one is pending");
      warp_busy = 1;
      warp_cycle = c;
      warp_a[0] = sext(int'(data[15:0]), 16);
      warp_a[1] = sext(int'(data[31:16]), 16);
      warp_a[2] = sext(int'(data[47:32]), 16);
      warp_a[3] = sext(int'(data[63:48]), 16);
      warp_t[0] = sext(int'(data[76:64]), 13);
      warp_t[1] = sext(int'(data[89:77]), 13);
      note(c, $sformatf("warp accepted a=(%0d %0d %0d %0d) t=(%0d %0d)", warp_a[0], warp_a[1],
                        warp_a[2], warp_a[3], warp_t[0], warp_t[1]));
    endfunction

    // TRACK HELPERS
    function int distance_to(int t, int xl, int yl);
      int dx = xl - round_pixel(px[t]);
      int dy = yl - round_pixel(py[t]);
      if (dx < 0) dx = -dx;
      if (dy < 0) dy = -dy;
      return (dx > dy) ? dx : dy;
    endfunction

    function bit outside(int t);
      int rx = round_pixel(px[t]);
      int ry = round_pixel(py[t]);
      return rx < 0 || rx > 127 || ry < 0 || ry > 255;
    endfunction

    function bit [1:0] patch_weight(int xl, int yl, bit pol, int e);
      bit [15:0] code;
      int d;
      int age;
      if (xl < 0 || xl > 127 || yl < 0 || yl > 255) return 0;
      code = surface[xl][yl];
      if (code == 16'h0 || code[15] != pol) return 0;
      d = (int'(code[14:0]) - e) & TICK_MASK;
      if (d <= AHEAD) return 3;
      age = (e - int'(code[14:0])) & TICK_MASK;
      if (age <= cfg.age3) return 3;
      if (age <= cfg.age2) return 2;
      if (age <= cfg.age1) return 1;
      return 0;
    endfunction

    function void push_reserved(longint c, bit [47:0] r, int serial);
      fifo_reserved--;
      fifo_count++;
      expected.push_back('{data: r, birth: serial});
      note(c, report_text(r));
    endfunction

    function void release_entry();
      fifo_reserved--;
    endfunction

    function void drop(longint c, int t, string cause);
      valid[t] = 0;
      pending[t] = 1;
      n_drops++;
      drops.push_back('{data: report(2, t, px[t], py[t], last[t]), birth: birth[t]});
      if (move_due && move_track == t) note(c, $sformatf("move of track %0d cancelled", t));
      note(c, $sformatf("drop track %0d (%s)", t, cause));
    endfunction

    // PHASE 0
    function void check(longint c);
      int near8 = -1;
      bit near16 = 0;
      slot_event = 0;
      slot_spawn = 0;
      slot_add = -1;
      spawn_written = 0;
      move_written = 0;
      moved = -1;
      if (checks.size() == 0 || checks[0].a + 20 > c) return;
      if (checks[0].a + 20 < c) fail(c, "event missed its check cycle");
      slot = checks.pop_front();
      slot_event = 1;
      if (!slot.live) return;
      now = slot.e;
      for (int t = 0; t < n_tracks; t++) begin
        if (!valid[t]) continue;
        if (distance_to(t, slot.xl, slot.yl) <= 16) near16 = 1;
        if (armed_from[t] <= c && distance_to(t, slot.xl, slot.yl) <= 8) begin
          if (near8 >= 0) fail(c, $sformatf("tracks %0d and %0d both within 8", near8, t));
          near8 = t;
        end
      end
      slot_spawn = slot.corner && !near16;
      if (near8 >= 0) begin
        slot_add = near8;
        slot_add_birth = birth[near8];
        slot_dx = slot.xl - round_pixel(px[near8]);
        slot_dy = slot.yl - round_pixel(py[near8]);
      end
    endfunction

    // PHASE 1
    function void spawn(longint c);
      int t = -1;
      int spawn_off;
      if (!slot_spawn) return;
      spawn_off = spawn_off_of(slot.a);
      if (spawn_off == 1) begin
        slot_spawn = 0;
        n_withheld++;
        note(c, $sformatf("spawn at (%0d, %0d) withheld", slot.xl, slot.yl));
        return;
      end
      for (int i = n_tracks - 1; i >= 0; i--) if (!valid[i] && !pending[i]) t = i;
      if (t < 0 && spawn_off == 2) fail(c, "test setup: table full for a corner inside a SPAWN_OFF window");
      if (t < 0) begin
        slot_spawn = 0;
        n_refused++;
        if (stat_refused < 65535) stat_refused++;
        note(c, $sformatf("spawn at (%0d, %0d) refused", slot.xl, slot.yl));
        return;
      end
      valid[t] = 1;
      px[t] = 16 * slot.xl;
      py[t] = 16 * slot.yl;
      count[t] = 0;
      foreach (score[t][k]) score[t][k] = 0;
      last[t] = slot.e;
      birth[t] = birth_serial++;
      armed_from[t] = c + 19;
      for (int i = 0; i < 16; i++)
        for (int j = 0; j < 16; j++)
          weight[t][i][j] = patch_weight(slot.xl - 8 + i, slot.yl - 8 + j, slot.pol, slot.e);
      spawn_written = 1;
      n_spawns++;
      patch_slots.push_back(c + 4);
      push_reserved(c, report(0, t, px[t], py[t], slot.e), birth[t]);
      if (spawn_off == 2) begin
        if (warp_busy) fail(c, "test setup: warp in flight over a spawn inside a SPAWN_OFF window");
        spawn_maybe = 1;
        spawn_maybe_track = t;
        spawn_maybe_birth = birth[t];
        spawn_maybe_slot = c + 4;
        n_window++;
      end
    endfunction

    // PHASE 2
    function void move(longint c);
      int t;
      int best;
      int high;
      if (!move_due || move_cycle != c) return;
      move_due = 0;
      t = move_track;
      if (!valid[t] || birth[t] != move_birth) begin
        release_entry();
        return;
      end
      high = 0;
      for (int k = 0; k < 9; k++) if (score[t][k] > high) high = score[t][k];
      best = 4;
      if (score[t][4] != high)
        for (int k = 8; k >= 0; k--) if (score[t][k] == high) best = k;
      px[t] = saturate_q94(px[t] + 16 * (best % 3 - 1));
      py[t] = saturate_q94(py[t] + 16 * (best / 3 - 1));
      foreach (score[t][k]) score[t][k] = 0;
      count[t] = 0;
      moved = t;
      move_written = 1;
      n_moves++;
      push_reserved(c, report(1, t, px[t], py[t], move_tick), birth[t]);
    endfunction

    // PHASE 3
    function void phase3_drops(longint c);
      bit gone [MAX_TRACKS];
      foreach (gone[i]) gone[i] = 0;
      if (moved >= 0 && valid[moved]) begin
        if (outside(moved)) gone[moved] = 1;
        for (int i = 0; i < n_tracks; i++)
          for (int j = 0; j < n_tracks; j++)
            if (i != j && valid[i] && valid[j] && birth[i] < birth[j] &&
                round_distance(i, j) <= 16) gone[j] = 1;
      end
      for (int t = 0; t < n_tracks; t++) begin
        int age = (now - last[t]) & TICK_MASK;
        int ahead = (last[t] - now) & TICK_MASK;
        if (valid[t] && age > cfg.inactive && !(ahead >= 1 && ahead <= AHEAD)) begin
          if (!gone[t]) note(c, $sformatf("track %0d inactive, age %0d", t, age));
          gone[t] = 1;
        end
      end
      for (int t = 0; t < n_tracks; t++) if (gone[t]) drop(c, t, "phase 3");
    endfunction

    function int round_distance(int i, int j);
      int dx = round_pixel(px[i]) - round_pixel(px[j]);
      int dy = round_pixel(py[i]) - round_pixel(py[j]);
      if (dx < 0) dx = -dx;
      if (dy < 0) dy = -dy;
      return (dx > dy) ? dx : dy;
    endfunction

    // PHASE 4
    function void score_add(longint c);
      int t = slot_add;
      if (!slot_event) return;
      if (slot_spawn) return;
      if (t < 0 || !valid[t] || birth[t] != slot_add_birth) begin
        release_entry();
        return;
      end
      for (int sy = -1; sy <= 1; sy++)
        for (int sx = -1; sx <= 1; sx++) begin
          int i = slot_dx - sx + 8;
          int j = slot_dy - sy + 8;
          int k = (sy + 1) * 3 + sx + 1;
          if (i >= 0 && i <= 15 && j >= 0 && j <= 15) begin
            score[t][k] += weight[t][i][j];
            if (score[t][k] > 1023) score[t][k] = 1023;
          end
        end
      last[t] = slot.e;
      count[t]++;
      if (count[t] == 32) begin
        move_due = 1;
        move_cycle = c + 3;
        move_track = t;
        move_birth = birth[t];
        move_tick = slot.e;
      end else begin
        release_entry();
      end
    endfunction

    function void commit(longint c);
      bit was [MAX_TRACKS];
      bit gone [MAX_TRACKS];
      int nx [MAX_TRACKS];
      int ny [MAX_TRACKS];
      if (!warp_busy || c < warp_cycle + 32 || spawn_written || move_written) return;
      for (int t = 0; t < n_tracks; t++) begin
        was[t] = valid[t];
        gone[t] = 0;
        if (was[t]) begin
          nx[t] = warp_coord(warp_a[0], warp_a[1], warp_t[0], px[t], py[t]);
          ny[t] = warp_coord(warp_a[2], warp_a[3], warp_t[1], px[t], py[t]);
        end
      end
      for (int t = 0; t < n_tracks; t++) if (was[t]) begin
        px[t] = nx[t];
        py[t] = ny[t];
      end
      for (int t = 0; t < n_tracks; t++) if (was[t]) begin
        if (outside(t)) gone[t] = 1;
        for (int o = 0; o < n_tracks; o++)
          if (o != t && was[o] && birth[o] < birth[t] && round_distance(o, t) <= 16) gone[t] = 1;
      end
      for (int t = 0; t < n_tracks; t++) if (gone[t]) drop(c, t, "warp");
      warp_busy = 0;
      last_commit = c;
      n_commits++;
      note(c, "warp commit");
    endfunction

    // ONE CLOCK CYCLE
    // Called once per clk cycle, after the cycle's transfers are known.
    function void cycle(longint c, bit ev_accepted, bit [63:0] ev_data, bit warp_accepted,
                        bit [89:0] warp_data, bit trk_taken, bit [47:0] trk_data);
      bit owes [MAX_TRACKS];
      bit pushed = 0;
      int p;
      room_now = FIFO_DEPTH - fifo_count - fifo_reserved;
      foreach (owes[i]) owes[i] = pending[i];
      while (patch_slots.size() > 0 && patch_slots[0] < c) void'(patch_slots.pop_front());

      if (ev_accepted) accept_event(c, ev_data);
      if (warp_accepted) accept_warp(c, warp_data);

      p = phase(c);
      case (p)
        0: check(c);
        1: begin
          spawn(c);
          pushed = spawn_written;
        end
        2: begin
          move(c);
          pushed = move_written;
        end
        3: phase3_drops(c);
        4: begin
          score_add(c);
          commit(c);
        end
        default: ;
      endcase

      // drop report push, lowest index first
      if (!pushed && room_now >= 3) begin
        for (int t = 0; t < n_tracks; t++) if (owes[t] && pending[t]) begin
          pending[t] = 0;
          fifo_count++;
          break;
        end
      end

      if (trk_taken) take(c, trk_data);
      if (fifo_count + fifo_reserved > FIFO_DEPTH)
        fail(c, $sformatf("model FIFO over full: %0d reports, %0d reserved", fifo_count, fifo_reserved));
    endfunction

    // REPORT CHECK
    function void take(longint c, bit [47:0] r);
      int t = int'(r[6:2]);
      n_reports++;
      if (r[1:0] == 2) begin
        foreach (drops[i]) if (drops[i].data == r) begin
          // A drop that the model has not pushed yet was pushed earlier by the design.
          if (pending[t] && !valid[t] && birth[t] == drops[i].birth) pending[t] = 0;
          else fifo_count--;
          drops.delete(i);
          return;
        end
        if (lost_match(c, r)) return;
        fail(c, $sformatf("unexpected report: %s", report_text(r)));
        foreach (drops[i]) $display("  drop report owed: %s", report_text(drops[i].data));
        return;
      end
      if (spawn_maybe && expected.size() > 0 && expected[0].birth == spawn_maybe_birth && expected[0].data[1:0] == 0) begin
        if (expected[0].data == r) spawn_kept();
        else spawn_undo(c);
      end
      if (expected.size() > 0 && expected[0].data == r) begin
        if (r[1:0] == 0) foreach (drops[i])
          if (drops[i].data[6:2] == t && drops[i].birth < expected[0].birth) begin
            fail(c, $sformatf("%s leaves before the drop report of the previous track", report_text(r)));
            break;
          end
        void'(expected.pop_front());
        fifo_count--;
        return;
      end
      if (lost_match(c, r)) return;
      if (expected.size() > 0) begin
        fail(c, $sformatf("report %s, expected %s", report_text(r), report_text(expected[0].data)));
        void'(expected.pop_front());
      end else begin
        fail(c, $sformatf("unexpected report: %s", report_text(r)));
      end
      fifo_count--;
    endfunction

    function bit lost_match(longint c, bit [47:0] r);
      if (c > lost_until) return 0;
      foreach (lost[i]) if (lost[i].data == r) begin
        lost.delete(i);
        return 1;
      end
      return 0;
    endfunction

    function int owed();
      return expected.size() + drops.size();
    endfunction

    function int live_tracks();
      int n = 0;
      for (int t = 0; t < n_tracks; t++) n += valid[t];
      return n;
    endfunction

    function int find_track(int xl, int yl);
      for (int t = 0; t < n_tracks; t++)
        if (valid[t] && round_pixel(px[t]) == xl && round_pixel(py[t]) == yl) return t;
      return -1;
    endfunction

  endclass

endpackage
