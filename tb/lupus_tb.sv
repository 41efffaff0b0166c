`timescale 1ns / 1ps

module lupus_tb;

  import lupus_ref_pkg::*;

  // PORTS
  logic        clk = 0;
  logic        rst_n = 0;
  logic        ev_valid = 0;
  logic [63:0] ev_data = '0;
  logic        ev_ready;
  logic        warp_valid = 0;
  logic [89:0] warp_data = '0;
  logic        warp_ready;
  logic        trk_valid;
  logic        trk_ready = 1;
  logic [47:0] trk_data;
  logic        ring_clk = 0;
  logic        ring_rst_n = 0;
  logic        ring_in_valid = 0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        scan_en = 0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  lupus_eft dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ev_valid       (ev_valid),
    .ev_ready       (ev_ready),
    .ev_data        (ev_data),
    .warp_valid     (warp_valid),
    .warp_ready     (warp_ready),
    .warp_data      (warp_data),
    .trk_valid      (trk_valid),
    .trk_ready      (trk_ready),
    .trk_data       (trk_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCKS
  real    period_ns = 1.0;
  real    drive_delay = 0.1;
  string  test_name = "workload";
  int     seed = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay = period_ns / 10.0;
    #(period_ns / 2.0);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  real    ring_half_ns = 5.0;           // changed by the write bursts of the ring run

  initial begin
    #3.3;
    forever #(ring_half_ns) ring_clk = ~ring_clk;
  end

  // RUN STATE
  lupus_ref model;
  longint cycle = 0;
  int     failures = 0;
  int     random_state = 1;
  longint sensor_us = 1000;
  int     org_x = 0;                    // core origin, as the tests set it
  int     org_y = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= 40) $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, text);
  endfunction

  function automatic int unsigned rnd();
    int unsigned s = random_state;
    s ^= s << 13;
    s ^= s >> 17;
    s ^= s << 5;
    random_state = s;
    return s;
  endfunction

  function automatic int pick(int lo, int hi);
    return lo + int'(rnd() % (hi - lo + 1));
  endfunction

  // RING REGISTERS AS THE RING HOLDS THEM
  int ring_reg [7];
  localparam int RESET_REG [7] = '{0, 0, 25, 100, 400, 5000, 1};
  localparam int REG_MASK [7] = '{16'h03FF, 16'h01FF, 16'h7FFF, 16'h7FFF, 16'h7FFF, 16'h7FFF, 16'h0003};

  function automatic void load_core_config();
    model.cfg.origin_x = ring_reg[0];
    model.cfg.origin_y = ring_reg[1];
    model.cfg.age3 = ring_reg[2];
    model.cfg.age2 = ring_reg[3];
    model.cfg.age1 = ring_reg[4];
    model.cfg.inactive = ring_reg[5];
    model.cfg.enable = ring_reg[6][0];
    model.cfg.spawn_off = ring_reg[6][1];
    org_x = ring_reg[0];
    org_y = ring_reg[1];
  endfunction

  // EVENT STREAM
  typedef struct {
    bit        gap;
    int        cycles;
    bit [63:0] data;
  } stream_item_t;

  stream_item_t ev_queue [$];
  int     events_accepted = 0;
  longint last_accept = -1;
  bit     hold_stream = 0;

  always @(posedge clk) begin
    bit taken;
    taken = ev_valid && ev_ready;
    #(drive_delay);
    if (taken && ev_queue.size() > 0) void'(ev_queue.pop_front());
    if (hold_stream || ev_queue.size() == 0) begin
      ev_valid = 0;
    end else if (ev_queue[0].gap) begin
      ev_valid = 0;
      ev_queue[0].cycles--;
      if (ev_queue[0].cycles <= 0) void'(ev_queue.pop_front());
    end else begin
      ev_valid = 1;
      ev_data = ev_queue[0].data;
    end
  end

  function automatic bit [63:0] event_word(int x, int y, bit pol, longint t_us);
    bit [63:0] w;
    w[63:44] = rnd();
    w[43:20] = t_us[23:0];
    w[19] = pol;
    w[18:10] = y[8:0];
    w[9:0] = x[9:0];
    return w;
  endfunction

  // local coordinates
  function automatic void ev(int xl, int yl, bit pol, longint t_us);
    ev_queue.push_back('{gap: 0, cycles: 0, data: event_word(xl + org_x, yl + org_y, pol, t_us)});
  endfunction

  function automatic void ev_sensor(int x, int y, bit pol, longint t_us);
    ev_queue.push_back('{gap: 0, cycles: 0, data: event_word(x, y, pol, t_us)});
  endfunction

  function automatic void gap(int cycles);
    ev_queue.push_back('{gap: 1, cycles: cycles, data: '0});
  endfunction

  // REPORT PORT
  localparam int READY_ALWAYS = 0, READY_HOLD = 1, READY_RANDOM = 2;
  int trk_mode = READY_ALWAYS;
  int trk_percent = 70;

  always @(posedge clk) begin
    #(drive_delay);
    case (trk_mode)
      READY_HOLD:   trk_ready = 0;
      READY_RANDOM: trk_ready = (rnd() % 100) < trk_percent;
      default:      trk_ready = 1;
    endcase
  end

  // CORE MONITOR
  localparam int CORE_RUN = 0, CORE_FALLING = 1, CORE_HELD = 2;
  int     core_state = CORE_HELD;
  longint reset_seen = 0;
  longint release_seen = -1;
  int     warps_accepted = 0;
  longint last_warp = -1;
  bit     warp_early = 0;
  longint warp_early_cycle;
  bit [89:0] warp_early_data;
  int     resets_seen = 0;
  bit     warp_ready_last = 0;
  bit     warp_idle_last = 0;

  // workload figures
  bit     measure = 0;
  bit     count_bubbles = 0;
  longint first_accept = -1;
  int     measured_events = 0;
  int     patch_stalls = 0;
  int     bubbles = 0;

  // exact FIFO room checks while reports are held back
  bit     strict_room = 0;
  int     margin_low = 0;
  int     margin_high = 0;

  always @(posedge clk) begin
    longint c;
    bit ev_taken, warp_taken, trk_taken;
    bit [63:0] ev_word;
    bit [89:0] warp_word;
    bit [47:0] trk_word;
    int rule;
    c = cycle;
    ev_taken = ev_valid && ev_ready;
    warp_taken = warp_valid && warp_ready;
    trk_taken = trk_valid && trk_ready;
    ev_word = ev_data;
    warp_word = warp_data;
    trk_word = trk_data;

    if (ev_taken) begin
      events_accepted++;
      last_accept = c;
    end
    if (warp_taken) begin
      warps_accepted++;
      last_warp = c;
    end

    case (core_state)
      CORE_RUN: begin
        if (!rst_n) begin
          core_state = CORE_FALLING;
          reset_seen = c;
        end
      end
      CORE_FALLING: ;
      default: ;
    endcase

    if (core_state == CORE_RUN || core_state == CORE_FALLING) begin
      model.patch_slot_seen(c, ev_ready);
      rule = model.ready_rule(c);
      model.event_port(c, ev_valid, ev_ready);
      if (core_state == CORE_RUN) begin
        if (rule == 0 && ev_ready)
          fail($sformatf("ev_ready high in phase %0d (patch slot or full FIFO, %0d free)", model.phase(c), model.room_now));
        if (rule == 1 && !ev_ready)
          fail($sformatf("ev_ready low in a phase-0 cycle with room (%0d free)", model.room_now));
        // with no warp in flight, warp_ready is high at least every second cycle
        if (model.warp_pending() && warp_ready) fail("warp_ready high while a warp waits for its commit");
        if (!model.warp_pending() && !warp_ready && !warp_ready_last && warp_idle_last)
          fail("warp_ready low two cycles running with no warp pending");
        // With trk_ready held low the model's free count is exact, so the
        // two-entry rule for events is checked without the usual margin.
        if (strict_room && model.phase(c) == 0 && rule != 0) begin
          if (ev_ready != (model.room_now >= 2))
            fail($sformatf("ev_ready %0d with %0d entries free at the start of the previous cycle",
                           ev_ready, model.room_now));
          if (model.room_now == 1) margin_low++;
          if (model.room_now == 2) margin_high++;
        end
      end
      if (measure && model.phase(c) == 0 && first_accept >= 0) begin
        if (rule == 0 && ev_valid) patch_stalls++;
        if (count_bubbles && rule != 0 && ev_valid && !ev_ready) begin
          bubbles++;
          fail("ingress bubble outside a spawn patch slot");
        end
      end
      if (measure && ev_taken) begin
        if (first_accept < 0) first_accept = c;
        measured_events++;
      end
      model.cycle(c, ev_taken, ev_word, warp_taken, warp_word, trk_taken, trk_word);
      if (core_state == CORE_FALLING && c == reset_seen + 2) begin
        model.core_reset(c);
        core_state = CORE_HELD;
        release_seen = -1;
        resets_seen++;
      end
    end else begin
      // held in reset, sweeping or loading
      if (rst_n && release_seen < 0) release_seen = c;
      if (!rst_n) release_seen = -1;
      // From the third cycle after rst_n is sampled low, both ready outputs stay low
      // until the clear sweep after the release is over.
      if ((resets_seen > 0 || c > 8) && (release_seen < 0 || c < release_seen + 256)) begin
        if (warp_ready) fail("warp_ready high during the core reset or the clear sweep");
        if (ev_ready) fail("ev_ready high during the core reset or the clear sweep");
      end
      if (trk_taken) begin
        if (c > reset_seen + 6) fail($sformatf("report after the core reset: %s", report_text(trk_word)));
        else void'(model.lost_match(c, trk_word));
      end
      if (c > reset_seen + 8 && trk_valid) fail("trk_valid high during the core reset");
      if (ev_taken && (!rst_n || release_seen < 0 || c < release_seen + 256))
        fail("event accepted during the reset or the clear sweep");
      if (warp_taken) begin
        if (!rst_n || release_seen < 0 || c < release_seen + 256) fail("warp accepted during the reset or the clear sweep");
        warp_early = 1;
        warp_early_cycle = c;
        warp_early_data = warp_word;
      end
      if (ev_ready && rst_n && release_seen >= 0) begin
        model.phase0 = c;
        load_core_config();
        core_state = CORE_RUN;
        if (warp_early) model.accept_warp(warp_early_cycle, warp_early_data);
        warp_early = 0;
        model.cycle(c, ev_taken, ev_word, 0, '0, trk_taken, trk_word);
      end
    end
    warp_ready_last = warp_ready;
    warp_idle_last = core_state == CORE_RUN && !model.warp_pending();
    if (failures + model.errors > 40) give_up = 1;
    cycle = c + 1;
  end

  // RING MONITOR
  longint ring_cycle = 0;
  bit     ring_check [4];
  bit     ring_expect_valid [4];
  bit [7:0] ring_expect_data [4];
  int     ring_position = 0;
  bit [7:0] ring_hop;
  bit [7:0] ring_command;
  bit [7:0] ring_low;
  int     ring_read_value = 0;
  int     ring_bytes_checked = 0;
  int     ring_frames_taken = 0;
  longint ring_last_write = 0;
  bit [7:0] ring_expect_care [4];
  bit [1:0] ring_read_byte [4];         // 1, 2: low, high data byte of an own read
  int     ring_read_port = 0;           // the value that the instance returned
  // A STAT_FLAGS read in the first frame after a ring reset may catch the first status
  // copy. The reset clears both bits of the ring's copy and the copy brings both back, so
  // they must read 0 or the core's flags together, and the zeros are counted.
  bit     held_wake = 0;
  int     held_reads = 0;
  int     held_zeros = 0;

  function automatic int register_value(int address);
    case (address)
      'h00, 'h01, 'h02, 'h03, 'h04, 'h05, 'h06: return ring_reg[address] & REG_MASK[address];
      'h10: return model.stat_outside;
      'h11: return model.stat_refused;
      'h12: return 2 * model.stat_held + ((core_state == CORE_RUN) ? 1 : 0);
      default: return 0;
    endcase
  endfunction

  always @(posedge ring_clk) begin
    int slot_in, slot_out;
    bit in_valid;
    bit [7:0] in_data, out_byte, care;
    slot_in = int'((ring_cycle + 2) % 4);
    slot_out = int'(ring_cycle % 4);
    in_valid = ring_in_valid;
    in_data = ring_in_data;

    if (ring_check[slot_out]) begin
      ring_bytes_checked++;
      if (ring_out_valid != ring_expect_valid[slot_out] ||
          (ring_out_valid && (ring_out_data & ring_expect_care[slot_out]) !=
                             (ring_expect_data[slot_out] & ring_expect_care[slot_out])))
        fail($sformatf("ring_out %0d/%02h, expected %0d/%02h", ring_out_valid, ring_out_data,
                       ring_expect_valid[slot_out], ring_expect_data[slot_out]));
      if (ring_out_valid && !ring_expect_care[slot_out][1]) begin
        held_reads++;
        if (ring_out_data[1:0] == 2'b00) held_zeros++;
        else if (ring_out_data[1:0] != ring_expect_data[slot_out][1:0])
          fail($sformatf("STAT_FLAGS reads %0d%0d right after a ring reset, expected 00 or %0d%0d", ring_out_data[1],
                         ring_out_data[0], ring_expect_data[slot_out][1], ring_expect_data[slot_out][0]));
      end
      if (ring_read_byte[slot_out] == 1) ring_read_port[7:0] = ring_out_data;
      if (ring_read_byte[slot_out] == 2) ring_read_port[15:8] = ring_out_data;
    end

    if (!ring_rst_n) begin
      foreach (ring_reg[i]) ring_reg[i] = RESET_REG[i];
      ring_position = 0;
      foreach (ring_check[i]) ring_check[i] = 0;
    end else begin
      out_byte = in_data;
      care = 8'hFF;
      ring_read_byte[slot_in] = 0;
      if (!in_valid) begin
        ring_position = 0;
      end else begin
        case (ring_position)
          0: begin
            ring_hop = in_data;
            out_byte = in_data - 8'd1;
          end
          1: ring_command = in_data;
          2: begin
            ring_low = in_data;
            if (ring_hop == 0 && ring_command[7]) begin
              out_byte = register_value(ring_command[6:0]) & 8'hFF;
              ring_read_byte[slot_in] = 1;
            end
            if (ring_hop == 0 && ring_command == 8'h92 && held_wake) care = 8'hFC;
          end
          default: begin
            if (ring_hop == 0 && ring_command[7]) begin
              ring_read_value = register_value(ring_command[6:0]);
              out_byte = ring_read_value >> 8;
              ring_read_byte[slot_in] = 2;
            end
            if (ring_hop == 0 && !ring_command[7] && ring_command[6:0] <= 6) begin
              ring_reg[ring_command[6:0]] = {in_data, ring_low} & REG_MASK[ring_command[6:0]];
              ring_last_write = cycle;
              if (core_state == CORE_RUN) model.control_write(cycle, ring_reg[6][1]);
            end
            if (ring_hop == 0) ring_frames_taken++;
          end
        endcase
        ring_position = (ring_position + 1) % 4;
      end
      ring_check[slot_in] = 1;
      ring_expect_valid[slot_in] = in_valid;
      ring_expect_data[slot_in] = out_byte;
      ring_expect_care[slot_in] = care;
    end
    ring_cycle++;
  end

  // RING DRIVER
  task automatic ring_byte(bit valid, bit [7:0] data);
    @(posedge ring_clk);
    #1.0;
    ring_in_valid = valid;
    ring_in_data = valid ? data : 8'(rnd());
  endtask

  // four bytes with no gap after them
  task automatic ring_frame_bytes(bit [7:0] hop, bit [7:0] command, bit [15:0] value);
    ring_byte(1, hop);
    ring_byte(1, command);
    ring_byte(1, value[7:0]);
    ring_byte(1, value[15:8]);
  endtask

  task automatic ring_frame(bit [7:0] hop, bit [7:0] command, bit [15:0] value, int bytes = 4);
    ring_byte(1, hop);
    if (bytes > 1) ring_byte(1, command);
    if (bytes > 2) ring_byte(1, value[7:0]);
    if (bytes > 3) ring_byte(1, value[15:8]);
    ring_byte(0, 0);
    repeat (3) ring_byte(0, 0);
  endtask

  // A ring reset of two cycles, and a frame whose first byte arrives in the first
  // cycle after it (R10). The gap that ends the frame is left to the caller.
  task automatic ring_reset_frame(bit [7:0] command, bit [15:0] value);
    @(posedge ring_clk);
    #1.0;
    ring_rst_n = 0;
    repeat (2) @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1;
    ring_in_valid = 1;
    ring_in_data = 0;
    ring_byte(1, command);
    ring_byte(1, value[7:0]);
    ring_byte(1, value[15:8]);
    ring_byte(0, 0);
  endtask

  task automatic settle(int cycles);
    repeat (cycles) @(posedge clk);
    #(drive_delay);
  endtask

  // Writes one ring register and waits until the core has loaded it.
  task automatic ring_write(int address, int value);
    ring_frame(0, address[6:0], value[15:0]);
    settle(110);
    if (core_state == CORE_RUN && address <= 6) load_core_config();
  endtask

  task automatic ring_read(int address, output int value);
    ring_frame(0, 8'h80 | address[6:0], 16'(rnd()));
    value = ring_read_value;
  endtask

  // Status reads wait for the copy into the ring domain to catch up.
  task automatic ring_expect(int address, int value);
    int got;
    if (address >= 'h10) settle(500);
    ring_read(address, got);
    if (got != value) fail($sformatf("ring register %02h reads %04h, expected %04h", address, got, value));
  endtask

  // STATUS READS IN A CORE RESET
  localparam string STATUS_NAME [3] = '{"STAT_OUTSIDE", "STAT_REFUSED", "STAT_FLAGS"};

  task automatic status_zero(int address, string when);
    if (ring_read_port != 0)
      fail($sformatf("%s reads %04h %s, expected 0", STATUS_NAME[address - 'h10], ring_read_port, when));
  endtask

  task automatic read_status_zero(string when);
    int got;
    for (int a = 'h10; a <= 'h12; a++) begin
      ring_read(a, got);
      status_zero(a, when);
    end
  endtask

  // A read in the first frame after a ring reset, before any status copy can land.
  task automatic wake_status_zero(int address, string when);
    ring_reset_frame(8'h80 | 8'(address), 16'(rnd()));
    repeat (3) ring_byte(0, 0);
    status_zero(address, when);
  endtask

  // Power-up with rst_n held low: the ring reset has cleared every status copy, and the
  // copies that follow bring the core's cleared counters and flags.
  task automatic power_up_status();
    wake_status_zero('h10, "in the first frame after the power-up ring reset");
    repeat (30) @(posedge ring_clk);
    read_status_zero("30 ring_clk cycles after the power-up ring reset");
  endtask

  // CYCLE CONTROL
  // A warp may be taken a cycle late because warp_ready is high only every
  // second cycle, so a target already passed is not an error.
  task automatic goto_cycle(longint n);
    while (cycle < n) begin
      @(posedge clk);
      #(drive_delay);
    end
  endtask

  function automatic longint next_phase0(longint after);
    longint n = after;
    while (model.phase(n) != 0) n++;
    return n;
  endfunction

  task automatic drain_stream();
    while (ev_queue.size() > 0) begin
      @(posedge clk);
      #(drive_delay);
    end
  endtask

  // Waits until every accepted event has been checked and reported.
  task automatic quiesce(int extra = 40);
    int limit = 0;
    drain_stream();
    settle(extra);
    while ((model.owed() > 0 || model.move_due) && limit < 5000) begin
      settle(1);
      limit++;
    end
    if (limit >= 5000) fail($sformatf("%0d reports never came out", model.owed()));
  endtask

  task automatic wait_core_ready();
    int limit = 0;
    while (core_state != CORE_RUN && limit < 3000) begin
      settle(1);
      limit++;
    end
    if (core_state != CORE_RUN) fail("the core never raised ev_ready after its reset");
  endtask

  // WARPS
  function automatic bit [89:0] warp_word(int a00, int a01, int a10, int a11, int tx, int ty);
    return {ty[12:0], tx[12:0], a11[15:0], a10[15:0], a01[15:0], a00[15:0]};
  endfunction

  // Offers the warp from the current cycle until it is taken.
  task automatic send_warp(bit [89:0] word);
    int prior = warps_accepted;
    warp_valid = 1;
    warp_data = word;
    while (warps_accepted == prior) begin
      @(posedge clk);
      #(drive_delay);
    end
    warp_valid = 0;
    warp_data = {3{30'(rnd())}};
  endtask

  task automatic wait_warp_commit();
    int limit = 0;
    while (model.warp_pending() && limit < 2000) begin
      settle(1);
      limit++;
    end
    if (model.warp_pending()) fail("warp never committed");
  endtask

  localparam int ONE = 16384;

  // FEATURES
  // Corner recipe: a three-pixel inner arc and a four-pixel outer arc on the
  // side given by dir (0 east, 1 south, 2 west, 3 north), then the centre.
  localparam int INNER_START [4] = '{3, 15, 11, 7};
  localparam int OUTER_START [4] = '{3, 19, 13, 9};

  function automatic void corner_recipe(int xl, int yl, bit pol, int dir = 0);
    for (int i = 0; i < 3; i++) begin
      int k = (INNER_START[dir] + i) % 16;
      ev(xl + INNER_X[k], yl + INNER_Y[k], pol, sensor_us);
      sensor_us += 2;
    end
    for (int i = 0; i < 4; i++) begin
      int k = (OUTER_START[dir] + i) % 20;
      ev(xl + OUTER_X[k], yl + OUTER_Y[k], pol, sensor_us);
      sensor_us += 2;
    end
    ev(xl, yl, pol, sensor_us);
    sensor_us += 2;
  endfunction

  // spawns a track and waits until it is armed
  task automatic spawn_track(int xl, int yl, bit pol = 1, int dir = 0, bit must = 1);
    corner_recipe(xl, yl, pol, dir);
    quiesce(45);
    if (must && model.find_track(xl, yl) < 0)
      fail($sformatf("test setup: no track spawned at (%0d, %0d)", xl, yl));
  endtask

  // scores events at track + shift so that the move goes by shift
  function automatic void push_track(int xl, int yl, int sx, int sy, bit pol, int events = 32);
    for (int i = 0; i < events; i++) begin
      ev(xl + sx, yl + sy, pol, sensor_us);
      sensor_us += 1;
    end
  endfunction

  task automatic move_track(int xl, int yl, int sx, int sy, bit pol = 1);
    push_track(xl, yl, sx, sy, pol);
    quiesce(45);
  endtask

  // drops every track by inactivity with one event far from all of them
  task automatic expire_tracks(int xl = 2, int yl = 2);
    sensor_us += 2 * 5200;
    ev(xl, yl, 0, sensor_us);
    sensor_us += 2;
    quiesce(45);
    if (model.live_tracks() != 0) fail("test setup: tracks survived the inactivity flush");
  endtask

  // WORKLOAD
  // Moving corner features, moving edges, noise and a few events outside the
  // region, with near-identity warps at gyro rate.
  localparam int FEATURES = 10;

  task automatic test_workload();
    int fx [FEATURES];
    int fy [FEATURES];
    int vx [FEATURES];
    int vy [FEATURES];
    int fire [FEATURES];
    bit fpol [FEATURES];
    int fdir [FEATURES];
    int edge_x = 20;
    int n_events = 16000;
    bit done = 0;
    longint cycles;
    real rate;
    for (int f = 0; f < FEATURES; f++) begin
      fx[f] = 12 + 24 * (f % 5);
      fy[f] = 30 + 90 * (f / 5) + pick(0, 30);
      vx[f] = pick(-1, 1);
      vy[f] = pick(-1, 1);
      fire[f] = 0;
      fpol[f] = f % 2;
      fdir[f] = f % 4;
    end
    measure = 1;
    count_bubbles = 1;
    fork
      begin
        for (int n = 0; n < n_events; n++) begin
          int r = pick(0, 99);
          while (ev_queue.size() > 64) begin
            @(posedge clk);
            #(drive_delay);
          end
          if (r < 65) begin
            int f = pick(0, FEATURES - 1);
            int k = fire[f] % 8;
            int ox = 0;
            int oy = 0;
            if (k < 3) begin
              ox = INNER_X[(INNER_START[fdir[f]] + k) % 16];
              oy = INNER_Y[(INNER_START[fdir[f]] + k) % 16];
            end else if (k < 7) begin
              ox = OUTER_X[(OUTER_START[fdir[f]] + k - 3) % 20];
              oy = OUTER_Y[(OUTER_START[fdir[f]] + k - 3) % 20];
            end
            ev(fx[f] + ox, fy[f] + oy, fpol[f], sensor_us);
            fire[f]++;
            if (fire[f] % 48 == 0) begin
              fx[f] += vx[f];
              fy[f] += vy[f];
              if (fx[f] < 8 || fx[f] > 119) vx[f] = -vx[f];
              if (fy[f] < 8 || fy[f] > 247) vy[f] = -vy[f];
            end
          end else if (r < 85) begin
            ev(edge_x, pick(40, 200), 1, sensor_us);
            if (pick(0, 40) == 0) edge_x = (edge_x + 1) % 128;
          end else if (r < 98) begin
            ev(pick(0, 127), pick(0, 255), pick(0, 1), sensor_us);
          end else begin
            ev_sensor(128 + pick(0, 300), pick(0, 511), 1, sensor_us);
          end
          if (pick(0, 2) == 0) sensor_us++;
        end
        done = 1;
      end
      begin
        settle(1500);
        while (!done) begin
          send_warp(warp_word(ONE + pick(-6, 6), pick(-6, 6), pick(-6, 6), ONE + pick(-6, 6),
                              pick(-3, 3), pick(-3, 3)));
          settle(pick(2500, 3500));
        end
      end
    join
    drain_stream();
    cycles = last_accept + 5 - first_accept;
    measure = 0;
    quiesce();
    // Each spawn is allowed eight cycles of stall, so the figure takes off eight for
    // each, although the patch slot holds ingress for five.
    rate = measured_events * 1000.0 / (period_ns * (cycles - 8.0 * patch_stalls));
    $display("lupus_tb: %0d events in %0d cycles, %0d patch slots, %0d bubbles", measured_events,
             cycles, patch_stalls, bubbles);
    $display("FIGURE rate_mevps %0.3f", rate);
    if (model.n_spawns < 5 || model.n_moves < 20 || model.n_commits < 3)
      fail("workload did not spawn, move and warp enough tracks");
  endtask

  // RANDOM BURSTS
  // Clustered bursts with times out of order, hazards on one pixel, word and
  // bank, random backpressure, gaps and warps.
  task automatic test_random();
    int n_bursts = 500;
    bit done = 0;
    trk_mode = READY_RANDOM;
    trk_percent = 60;
    fork
      begin
        for (int b = 0; b < n_bursts; b++) begin
          int cx = pick(0, 127);
          int cy = pick(0, 255);
          int kind = pick(0, 11);
          int length = pick(4, 24);
          while (ev_queue.size() > 48) settle(1);
          if (kind == 0) begin
            corner_recipe(pick(6, 121), pick(6, 249), pick(0, 1), pick(0, 3));
          end else if (kind >= 10 && model.live_tracks() > 0) begin
            // scoring burst round a live track
            int t = pick(0, model.n_tracks - 1);
            while (!model.valid[t]) t = (t + 1) % model.n_tracks;
            for (int i = 0; i < 3 * length; i++) begin
              ev(round_pixel(model.px[t]) + pick(-7, 7), round_pixel(model.py[t]) + pick(-7, 7),
                 pick(0, 4) != 0, sensor_us - pick(0, 40));
              if (pick(0, 1) == 0) sensor_us++;
            end
          end else begin
            for (int i = 0; i < length; i++) begin
              int x = cx;
              int y = cy;
              longint t = sensor_us - ((pick(0, 3) == 0) ? pick(0, 480) : 0);
              case (kind)
                1, 2: ;                                         // one pixel
                3, 4: y = (cy & ~15) + pick(0, 15);             // one word
                5, 6: x = (cx & 7) + 8 * pick(0, 15);           // one bank
                10, 11: ;
                default: begin
                  x = cx + pick(-5, 5);
                  y = cy + pick(-5, 5);
                end
              endcase
              if (pick(0, 30) == 0) x = pick(-3, 130);
              if (pick(0, 400) == 0) t = sensor_us - pick(520, 2000);
              ev(x, y, pick(0, 4) != 0, (t < 1) ? 1 : t);
              if (pick(0, 1) == 0) sensor_us++;
              if (pick(0, 12) == 0) gap(pick(1, 12));
            end
          end
          if (pick(0, 80) == 0) sensor_us += pick(3000, 12000);
          if (pick(0, 25) == 0) trk_mode = (trk_mode == READY_HOLD) ? READY_RANDOM : READY_HOLD;
          if (trk_mode == READY_HOLD && pick(0, 3) == 0) trk_mode = READY_RANDOM;
        end
        trk_mode = READY_RANDOM;
        done = 1;
      end
      begin
        settle(500);
        while (!done) begin
          send_warp(warp_word(ONE + pick(-900, 900), pick(-900, 900), pick(-900, 900),
                              ONE + pick(-900, 900), pick(-80, 80), pick(-80, 80)));
          settle(pick(40, 900));
        end
      end
    join
    quiesce();
    if (model.n_spawns < 10 || model.n_drops < 5) fail("random run spawned or dropped too little");
  endtask

  // ONE-CYCLE CORE RESET IN FLIGHT
  // Six spawn reports wait in the FIFO while a seventh corner goes through its check
  // and patch. The reset falls offset cycles after that corner's acceptance, with
  // trk_ready high from a few cycles before it, so that a report may be taken in it.
  localparam int SHORT_RESET_AT [4] = '{19, 20, 30, 31};

  task automatic short_reset_in_flight(int offset);
    longint accept;
    trk_mode = READY_HOLD;
    for (int i = 0; i < 6; i++) corner_recipe(20 + 40 * (i % 3), 60 + 60 * (i / 3), 1, 0);
    corner_recipe(60, 200, 1, 0);
    drain_stream();
    accept = last_accept;
    goto_cycle(accept + offset - 5);
    if (model.live_tracks() < 6 || model.fifo_count < 6)
      fail($sformatf("test setup: %0d tracks and %0d reports ahead of the short reset", model.live_tracks(),
                     model.fifo_count));
    trk_mode = READY_ALWAYS;
    goto_cycle(accept + offset - 3);
    core_reset_pulse(1);
    wait_core_ready();
  endtask

  // REGION EDGES AND HAZARDS
  task automatic test_edges();
    int got;
    ring_write(0, 100);
    ring_write(1, 50);

    // events at both edges of the region and just outside
    for (int i = 0; i < 5; i++) begin
      ev(i, pick(0, 255), 1, sensor_us);
      ev(127 - i, pick(0, 255), 0, sensor_us);
      ev(pick(0, 127), i, 1, sensor_us);
      ev(pick(0, 127), 255 - i, 0, sensor_us);
      ev(i, i, 1, sensor_us);
      ev(127 - i, 255 - i, 1, sensor_us);
      ev(-1 - i, pick(0, 255), 1, sensor_us);
      ev(128 + i, pick(0, 255), 1, sensor_us);
      ev(pick(0, 127), -1 - i, 1, sensor_us);
      ev(pick(0, 127), 256 + i, 1, sensor_us);
      sensor_us += 3;
    end
    ev_sensor(0, 0, 1, sensor_us);
    ev_sensor(1023, 511, 1, sensor_us);
    quiesce();
    ring_expect('h10, model.stat_outside);
    if (model.stat_outside != 22) fail($sformatf("test setup: %0d events outside, expected 22", model.stat_outside));

    // corners at the limits of the corner test, patches over the edge
    spawn_track(4, 4, 1, 0);
    spawn_track(123, 251, 0, 2);
    spawn_track(4, 251, 1, 3);
    spawn_track(123, 4, 0, 1);
    spawn_track(4, 128, 1, 0);
    corner_recipe(3, 60, 1, 0);
    corner_recipe(124, 90, 1, 2);
    corner_recipe(60, 3, 1, 1);
    corner_recipe(60, 252, 1, 3);
    quiesce(45);
    if (model.live_tracks() != 5) fail("test setup: corners outside the test area spawned");

    // moves towards and over the edge
    for (int step = 0; step < 6; step++) begin
      int t = model.find_track(4 - step, 4);
      if (t < 0) break;
      move_track(4 - step, 4, -1, 0, 1);
    end
    for (int step = 0; step < 5; step++) begin
      int t = model.find_track(123 + step, 251);
      if (t < 0) break;
      move_track(123 + step, 251, 0, 1, 0);
    end
    for (int step = 0; step < 3; step++) move_track(4, 128 - step, 0, -1, 1);
    expire_tracks(60, 60);

    // a warp that pushes tracks over each edge
    spawn_track(10, 10, 1, 0);
    spawn_track(117, 245, 1, 2);
    spawn_track(10, 245, 1, 3);
    send_warp(warp_word(ONE, 0, 0, ONE, -16 * 10 - 7, 0));
    wait_warp_commit();
    quiesce();
    spawn_track(20, 20, 1, 0);
    send_warp(warp_word(ONE, 0, 0, ONE, 0, 16 * 236 - 9));
    wait_warp_commit();
    quiesce();
    expire_tracks(60, 60);

    // pixel, word and bank hazards back to back
    for (int r = 0; r < 6; r++) begin
      int x = 20 + 16 * r;
      int y = 40 + 30 * r;
      ev(x, y, 1, sensor_us + 10);
      ev(x, y, 0, sensor_us + 10);
      ev(x, y, 0, sensor_us + 10 - 2 * 255);
      ev(x, y, 0, sensor_us + 10 - 2 * 256);
      ev(x, y, 0, sensor_us + 12);
      ev(x, y + 1, 1, sensor_us + 12);
      ev(x, (y & ~15) + 15, 1, sensor_us + 12);
      ev(x + 8, y, 1, sensor_us + 12);
      ev(x - 8, y + 3, 1, sensor_us + 12);
      ev(x + 3, y + 1, 1, sensor_us + 14);
      corner_recipe(x + 4, y + 8, r % 2, r % 4);
      sensor_us += 40;
    end
    quiesce();
    ring_write(0, 0);
    ring_write(1, 0);
    ring_expect(0, 0);

    // STAT_OUTSIDE past 512
    for (int i = 0; i < 500; i++) ev_sensor(128 + pick(0, 895), pick(0, 511), i % 2, sensor_us);
    quiesce();
    if (model.stat_outside < 512) fail($sformatf("test setup: %0d events outside, expected 512 or more", model.stat_outside));
    ring_expect('h10, model.stat_outside);

    // one-cycle core resets in flight
    // Offsets one cycle apart meet both phases of trk_valid, which is high every second cycle.
    expire_tracks();
    foreach (SHORT_RESET_AT[k]) short_reset_in_flight(SHORT_RESET_AT[k]);
    quiesce();

    // STAT_REFUSED saturation
    // With the table full, one corner's centre is repeated at a fixed tick, so every
    // repeat is a refused spawn, until the counter holds at 65535 (about 328,000 cycles).
    expire_tracks();
    for (int i = 0; i < model.n_tracks; i++) corner_recipe(10 + 22 * (i % 5), 10 + 22 * (i / 5), 1, 0);
    quiesce();
    if (model.live_tracks() != model.n_tracks) fail("test setup: the table is not full");
    corner_recipe(60, 200, 1, 0);
    sensor_us -= 2;
    for (int i = 0; i < 65540; i++) ev(60, 200, 1, sensor_us);
    quiesce();
    if (model.stat_refused != 65535) fail($sformatf("test setup: STAT_REFUSED at %0d, not saturated", model.stat_refused));
    ring_expect('h11, model.stat_refused);
  endtask

  // TRACKS
  task automatic test_tracks();
    int a, b, c, d;
    int patched [4];

    // spawns and templates: rich patches under changed age limits
    ring_write(2, 6);
    ring_write(3, 40);
    ring_write(4, 150);
    for (int r = 0; r < 4; r++) begin
      int x = 20 + 28 * r;
      int y = 30 + 50 * r;
      for (int i = 0; i < 60; i++) begin
        ev(x + pick(-8, 7), y + pick(-8, 7), pick(0, 3) != 0, sensor_us - pick(0, 400));
        if (i % 4 == 0) sensor_us++;
      end
      sensor_us += 5;
      corner_recipe(x, y, 1, r);
      quiesce(45);
      patched[r] = model.find_track(x, y);
      if (patched[r] >= 0) patched[r] = 100 * model.birth[patched[r]] + patched[r];
    end
    for (int k = 0; k < 12; k++) begin
      for (int r = 0; r < 4; r++) begin
        int t = (patched[r] < 0) ? -1 : patched[r] % 100;
        if (t < 0 || !model.valid[t] || model.birth[t] != patched[r] / 100) continue;
        for (int i = 0; i < 32; i++) begin
          ev(round_pixel(model.px[t]) + pick(-6, 6), round_pixel(model.py[t]) + pick(-6, 6), 1, sensor_us);
          if (i % 3 == 0) sensor_us++;
        end
      end
      quiesce(45);
    end
    ring_write(2, 25);
    ring_write(3, 100);
    ring_write(4, 400);
    expire_tracks();

    // a younger track dropped when the older one moves within 16 (R5)
    spawn_track(40, 60, 1, 0);
    spawn_track(58, 60, 1, 0);
    move_track(40, 60, 1, 0);
    if (model.find_track(58, 60) < 0) fail("test setup: track dropped at distance 17");
    move_track(41, 60, 1, 0);
    if (model.find_track(58, 60) >= 0) fail("test setup: younger track kept at distance 16");
    // the older one survives a younger one moving close
    spawn_track(80, 60, 1, 0);
    move_track(80, 60, -1, 0);
    move_track(79, 60, -1, 0);
    expire_tracks();

    // one move drops two tracks while a warp waits (second review, case 2)
    spawn_track(50, 50, 1, 0);
    spawn_track(67, 50, 1, 0);
    spawn_track(50, 67, 1, 0);
    spawn_track(33, 84, 1, 0);
    a = model.find_track(50, 50);
    b = model.find_track(67, 50);
    c = model.find_track(50, 67);
    d = model.find_track(33, 84);
    begin
      longint p0;
      push_track(50, 50, 1, 1, 1, 31);
      quiesce(30);
      p0 = next_phase0(cycle + 45);
      // warp accepted so that its first chance falls in the move slot
      goto_cycle(p0 - 4);
      send_warp(warp_word(ONE * 9 / 10, 0, 0, ONE * 9 / 10, 16 * 5, 16 * 8));
      goto_cycle(p0 - 1);
      ev(51, 51, 1, sensor_us);
      wait_warp_commit();
      quiesce();
      if (a < 0 || b < 0 || c < 0 || d < 0 || !model.valid[a] || model.valid[b] || model.valid[c] || !model.valid[d])
        fail("test setup: case 2 did not leave A and D only");
    end
    expire_tracks();

    // inactivity: limit, the ahead exception and a changed limit
    spawn_track(30, 30, 1, 0);
    a = model.find_track(30, 30);
    begin
      longint base = sensor_us - 2 - (sensor_us - 2) % 2;
      ev(100, 200, 0, base + 2 * 5000);
      quiesce();
      if (a < 0 || !model.valid[a]) fail("test setup: track dropped at age INACTIVE");
      ev(100, 210, 0, base - 2 * 100);
      quiesce();
      if (a < 0 || !model.valid[a]) fail("test setup: track dropped with its last tick ahead of now");
      ev(100, 220, 0, base + 2 * 5001);
      quiesce();
      if (a >= 0 && model.valid[a]) fail("test setup: track kept past INACTIVE");
      sensor_us = base + 2 * 5002;
    end
    ring_write(5, 300);
    spawn_track(30, 30, 1, 0);
    spawn_track(60, 100, 0, 1);
    move_track(60, 100, 0, 1, 0);
    for (int i = 0; i < 10; i++) begin
      ev(110, 20 + i, 1, sensor_us);
      sensor_us += 60;
    end
    quiesce();
    ring_write(5, 5000);
    expire_tracks();

    // refused spawns with a full table
    a = model.stat_refused;
    for (int i = 0; i < model.n_tracks + 3; i++) corner_recipe(10 + 22 * (i % 5), 10 + 22 * (i / 5), 1, 0);
    quiesce();
    ring_expect('h11, model.stat_refused);
    if (model.stat_refused != a + 3) fail("test setup: expected three refused spawns");

    // SPAWN_OFF with the table full: no refusal counted
    ring_write(6, 3);
    for (int i = 0; i < 5; i++) corner_recipe(10 + 22 * i, 100, 1, i % 4);
    quiesce();
    ring_expect('h11, a + 3);
    ring_write(6, 1);
    expire_tracks();

    // SPAWN_OFF with free entries: corners spawn nothing and hold no patch slot, while
    // two older tracks go on scoring, moving, warping and dropping
    spawn_track(30, 40, 1, 0);
    spawn_track(90, 200, 0, 1);
    ring_write(6, 3);
    b = model.n_spawns;
    c = model.n_moves;
    d = model.n_withheld;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 6; i++) corner_recipe(12 + 20 * i, 90 + 20 * k, (i + k) % 2, (i + k) % 4);
      push_track(30 + k, 40, 1, 0, 1);
      push_track(90, 200 - k, 0, -1, 0);
    end
    quiesce();
    send_warp(warp_word(ONE, 0, 0, ONE, 16 * 3, 0));
    wait_warp_commit();
    quiesce();
    if (model.n_spawns != b || model.n_moves != c + 8 || model.n_withheld < d + 20 ||
        model.find_track(37, 40) < 0 || model.find_track(93, 196) < 0)
      fail("test setup: SPAWN_OFF stream did not withhold every corner and move both tracks");
    expire_tracks();
    ring_write(6, 1);
  endtask

  // WARPS
  task automatic test_warps();
    int words [0:119];
    $readmemh("tests/cases/warps.hex", words);

    // arithmetic: model against the generated cases, design by drop reports
    for (int k = 0; k < 24; k++) begin
      int a00 = sext(words[5 * k][15:0], 16);
      int a01 = sext(words[5 * k][31:16], 16);
      int a10 = sext(words[5 * k + 1][15:0], 16);
      int a11 = sext(words[5 * k + 1][31:16], 16);
      int tx = sext(words[5 * k + 2][12:0], 13);
      int ty = sext(words[5 * k + 2][25:13], 13);
      int px = sext(words[5 * k + 3][12:0], 13);
      int py = sext(words[5 * k + 3][25:13], 13);
      if (warp_coord(a00, a01, tx, px, py) != sext(words[5 * k + 4][12:0], 13) ||
          warp_coord(a10, a11, ty, px, py) != sext(words[5 * k + 4][25:13], 13))
        fail($sformatf("model warp arithmetic differs from case %0d", k));
      if (k % 3 == 0) begin
        spawn_track(30, 40, 1, 0);
        spawn_track(90, 200, 0, 1);
        spawn_track(64, 128, 1, 2);
      end
      send_warp(warp_word(a00, a01, a10, a11, tx, ty));
      wait_warp_commit();
      if (k % 3 == 2) expire_tracks(2, 250);
    end
    quiesce();
    expire_tracks(2, 250);

    // a move in each cycle around the commit (R4)
    spawn_track(40, 100, 1, 0);
    for (int k = 0; k < 15; k++) begin
      int t = model.find_track(40 + (k % 2), 100);
      int x = 40 + (k % 2);
      longint p0;
      longint w;
      if (t < 0) begin
        fail("test setup: R4 track lost");
        break;
      end
      push_track(x, 100, (k % 2) ? -1 : 1, 0, 1, 31);
      quiesce(30);
      p0 = next_phase0(cycle + 30);
      w = p0 - 12 + k;
      if (w < p0 - 1) begin
        goto_cycle(w);
        send_warp(warp_word(ONE, 0, 0, ONE, (k % 2) ? -32 : 32, 0));
        goto_cycle(p0 - 1);
        ev(x + ((k % 2) ? -1 : 1), 100, 1, sensor_us);
      end else begin
        goto_cycle(p0 - 1);
        ev(x + ((k % 2) ? -1 : 1), 100, 1, sensor_us);
        goto_cycle(w);
        send_warp(warp_word(ONE, 0, 0, ONE, (k % 2) ? -32 : 32, 0));
      end
      sensor_us += 2;
      wait_warp_commit();
      quiesce();
      // undo the warp so the track is back at its column
      send_warp(warp_word(ONE, 0, 0, ONE, (k % 2) ? 32 : -32, 0));
      wait_warp_commit();
    end
    expire_tracks(2, 250);

    // a spawn in each cycle around the commit (R4, second review case 1)
    for (int k = 0; k < 15; k++) begin
      longint p0;
      longint w;
      spawn_track(40, 100, 1, 0);
      corner_recipe(60, 100, 1, 0);
      void'(ev_queue.pop_back());
      sensor_us -= 2;
      quiesce(30);
      p0 = next_phase0(cycle + 50);
      w = p0 + 20 - 40 + k;
      goto_cycle(w);
      send_warp(warp_word(ONE, 0, 0, ONE, 5 * 16, 0));
      goto_cycle(p0 - 1);
      ev(60, 100, 1, sensor_us);
      sensor_us += 2;
      wait_warp_commit();
      quiesce();
      expire_tracks(2, 250);
    end

    // a warp that closes two pairs and a chain (R5)
    spawn_track(20, 50, 1, 0);
    spawn_track(20, 67, 1, 0);
    spawn_track(80, 50, 1, 0);
    spawn_track(97, 50, 1, 0);
    spawn_track(20, 120, 1, 0);
    spawn_track(37, 120, 1, 0);
    spawn_track(54, 120, 1, 0);
    send_warp(warp_word(ONE * 15 / 16, 0, 0, ONE * 15 / 16, 16 * 2, 16 * 2));
    wait_warp_commit();
    quiesce();
    expire_tracks(2, 250);

    // every track dropped by one warp under held backpressure (R3)
    trk_mode = READY_HOLD;
    for (int i = 0; i < model.n_tracks; i++) corner_recipe(10 + 22 * (i % 5), 10 + 22 * (i / 5), 1, 0);
    gap(150);
    for (int i = 0; i < 3; i++) push_track(10 + 22 * i, 10, 1, 0, 1);
    for (int i = 0; i < 30; i++) ev(120, 250 - i, 0, sensor_us);
    drain_stream();
    settle(400);
    if (model.live_tracks() != model.n_tracks) fail("test setup: R3 table not full");
    send_warp(warp_word(ONE, 0, 0, ONE, 16 * 200, 0));
    settle(300);
    if (model.warp_pending()) fail("test setup: R3 warp did not commit under backpressure");
    for (int i = 0; i < 4; i++) corner_recipe(20 + 30 * i, 230, 1, 0);
    settle(300);
    trk_mode = READY_ALWAYS;
    quiesce();
    if (model.live_tracks() != 4) fail("test setup: R3 respawn count differs");
    expire_tracks(2, 250);

    fifo_margin();
  endtask

  // twelve spawn reports, then twelve drop reports, into a FIFO held back from empty
  task automatic spawn_and_drop();
    for (int i = 0; i < 12; i++) corner_recipe(12 + 20 * (i % 6), 40 + 30 * (i / 6), 1, 0);
    drain_stream();
    settle(60);
    sensor_us += 2 * 5200;
    ev(2, 250, 0, sensor_us);
    sensor_us += 2;
    drain_stream();
    settle(60);
  endtask

  // REPORT FIFO MARGIN
  // A drop is pending while the FIFO is two entries short of full and an event
  // may still enter. Reports are held back from a fresh core reset on, so the
  // model's free count is exact and every entry is accounted for.
  task automatic fifo_margin();
    int track_a, track_b, track_c, filler;
    int delta;
    int prior;
    int owed;
    int reports;
    int limit = 0;
    longint accept;

    if (!model.stat_held) fail("test setup: R3 backpressure refused no event");
    core_reset_pulse();
    wait_core_ready();
    ring_expect('h12, 1);
    trk_mode = READY_HOLD;
    spawn_and_drop();
    if (model.live_tracks() != 0 || model.fifo_count != 24)
      fail($sformatf("test setup: margin fill holds %0d reports, %0d tracks", model.fifo_count, model.live_tracks()));

    // B and C, two fillers and A: 29 reports
    ring_write(5, 100);
    corner_recipe(20, 120, 1, 0);
    corner_recipe(50, 120, 1, 0);
    corner_recipe(80, 120, 1, 0);
    corner_recipe(110, 120, 1, 0);
    corner_recipe(64, 180, 1, 0);
    drain_stream();
    settle(60);
    track_b = model.find_track(20, 120);
    track_c = model.find_track(50, 120);
    filler = model.find_track(80, 120);
    track_a = model.find_track(64, 180);
    if (track_a < 0 || track_b < 0 || track_c < 0 || filler < 0 || model.fifo_count != 29)
      fail($sformatf("test setup: margin tracks missing, %0d reports", model.fifo_count));

    // A scores 31 events, one or two at a time at the margin
    strict_room = 1;
    push_track(64, 180, 1, 0, 1, 31);
    drain_stream();
    while (model.fifo_reserved != 0 && limit < 500) begin
      settle(1);
      limit++;
    end
    if (track_a >= 0 && model.count[track_a] != 31) fail("test setup: A does not hold 31 events");

    // E1 goes past INACTIVE for B and C only
    if (track_c >= 0 && filler >= 0) begin
      delta = (model.last[track_c] + 104 - int'(sensor_us >> 1)) & TICK_MASK;
      sensor_us += 2 * delta;
      if (((int'(sensor_us >> 1) - model.last[filler]) & TICK_MASK) > 100)
        fail("test setup: margin fillers would fall inactive");
    end
    prior = events_accepted;
    ev(65, 180, 1, sensor_us);
    while (events_accepted == prior) settle(1);
    accept = last_accept;

    // nothing offered until c + 5, then E2 and E3
    goto_cycle(accept + 24);
    ev(2, 250, 0, sensor_us);
    ev(2, 248, 0, sensor_us);
    goto_cycle(accept + 28);
    if (last_accept != accept + 25) fail("E2 not accepted in the slot after the inactivity drops");
    if (track_b >= 0 && track_c >= 0 && (model.valid[track_b] || model.valid[track_c] ||
        !model.pending[track_b] || !model.pending[track_c]))
      fail("test setup: B and C not dropped by E1");
    if (track_a >= 0 && (!model.valid[track_a] || model.count[track_a] != 0))
      fail("test setup: A did not move on E1");
    drain_stream();
    settle(80);
    if (track_b >= 0 && !model.pending[track_b]) fail("test setup: B's drop report left at the margin");
    if (margin_low == 0 || margin_high == 0)
      fail($sformatf("test setup: margin seen %0d times at one entry, %0d at two", margin_low, margin_high));
    strict_room = 0;
    if (!model.stat_held) fail("test setup: no event refused at the margin");
    ring_expect('h12, 3);

    // release: every owed report exactly once
    owed = model.owed();
    reports = model.n_reports;
    trk_mode = READY_ALWAYS;
    quiesce();
    if (model.n_reports - reports != owed)
      fail($sformatf("%0d reports after the release, %0d owed", model.n_reports - reports, owed));
    ring_expect('h12, 3);
    ring_write(5, 5000);
    expire_tracks(2, 250);
  endtask

  // RESETS
  task automatic core_reset_pulse(int low_cycles = 20, bit async = 0);
    if (async) #(period_ns - 0.2 - drive_delay);
    rst_n = 0;
    settle(low_cycles);
    rst_n = 1;
  endtask

  task automatic traffic(int events);
    for (int i = 0; i < events; i++) begin
      if (i % 40 == 0) corner_recipe(pick(8, 119), pick(8, 247), 1, pick(0, 3));
      ev(pick(-40, 140), pick(0, 255), pick(0, 1), sensor_us);
      sensor_us++;
    end
  endtask

  // Status reads while rst_n is held low, with three events counted in STAT_OUTSIDE before
  // each reset. The status copy repeats every six ring_clk cycles, and the resets start in
  // phases 0, 1 and 3 of it, so that a copy in flight at the reset cannot hide a stale one.
  task automatic status_in_core_reset();
    int phases [3] = '{0, 1, 3};

    foreach (phases[k]) begin
      for (int i = 0; i < 3; i++) ev_sensor(700, 20 + i, 1, sensor_us++);
      quiesce();
      settle(250);
      while (ring_cycle % 6 != phases[k]) @(posedge ring_clk);
      #1.0;
      rst_n = 0;
      if (k == 1) begin
        // both resets together, as at power-up
        ring_rst_n = 0;
        repeat (40) @(posedge ring_clk);
        wake_status_zero('h10, "in the first frame after both resets together");
        repeat (30) @(posedge ring_clk);
        read_status_zero("30 ring_clk cycles after both resets together");
      end else begin
        repeat (40) @(posedge ring_clk);
        read_status_zero("40 ring_clk cycles into a core reset");
      end
      if (k == 0) begin
        for (int a = 'h10; a <= 'h12; a++) wake_status_zero(a, "in the first frame after a ring reset inside a core reset");
        repeat (30) @(posedge ring_clk);
        read_status_zero("30 ring_clk cycles after a ring reset inside a core reset");
      end
      settle(1);
      rst_n = 1;
      wait_core_ready();
    end
  endtask

  task automatic test_resets();
    longint p0;
    int spawns;

    // R1: a late sensor time right after the reset, and 40 ms later
    sensor_us = 40000;
    spawn_track(30, 30, 1, 0);
    sensor_us += 40000;
    spawn_track(30, 30, 1, 0);
    expire_tracks();

    // R2: ring reset alone after one write, mid-traffic
    ring_write(0, 20);
    traffic(150);
    settle(300);
    @(posedge ring_clk);
    #1.0;
    ring_rst_n = 0;
    repeat (3) @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1;
    quiesce();
    ring_expect(0, 0);
    traffic(100);
    quiesce();
    ring_expect('h10, model.stat_outside);

    // ring reset alone after two writes
    ring_write(0, 30);
    ring_write(1, 10);
    traffic(150);
    settle(300);
    // R10: a frame in the first cycle after the ring reset ends
    ring_reset_frame(8'h03, 16'h0037);
    settle(110);
    load_core_config();
    quiesce();
    ring_expect(3, 16'h0037);
    ring_expect(1, 0);
    traffic(100);
    quiesce();

    // HELD set by reports held back, then ring resets
    expire_tracks();
    trk_mode = READY_HOLD;
    spawn_and_drop();
    for (int i = 0; i < 12; i++) corner_recipe(12 + 20 * (i % 6), 130 + 30 * (i / 6), 1, 0);
    begin
      int limit = 0;
      while (!model.stat_held && limit < 2000) begin
        settle(1);
        limit++;
      end
    end
    if (!model.stat_held) fail("test setup: held reports refused no event");
    ring_expect('h12, 3);
    trk_mode = READY_ALWAYS;
    quiesce();
    expire_tracks();

    // The status copy repeats every six ring_clk cycles, so a ring reset in each
    // phase of it catches the copy at most once.
    for (int k = 0; k < 6; k++) begin
      while (ring_cycle % 6 != k) @(posedge ring_clk);
      held_wake = 1;
      ring_reset_frame(8'h92, 16'(rnd()));
      repeat (3) ring_byte(0, 0);
      held_wake = 0;
      ring_expect('h12, 3);
    end
    $display("lupus_tb: STAT_FLAGS read 0 in %0d of %0d frames right after a ring reset", held_zeros, held_reads);
    if (held_reads != 6 || held_zeros < 5) fail("STAT_FLAGS kept by the ring over a ring reset");

    // status reads in a held core reset, with all three registers non-zero before the first
    for (int i = 0; i < model.n_tracks + 2; i++) corner_recipe(10 + 22 * (i % 5), 10 + 22 * (i / 5), 1, 0);
    quiesce();
    if (model.stat_refused == 0 || !model.stat_held) fail("test setup: STAT_REFUSED or HELD was 0 before the core reset");
    status_in_core_reset();
    ring_expect('h12, 1);

    // SPAWN_OFF kept by the core over a ring reset alone, and gone after the next core reset
    ring_write(6, 3);
    spawns = model.n_spawns;
    @(posedge ring_clk);
    #1.0;
    ring_rst_n = 0;
    repeat (3) @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1;
    ring_expect(6, 1);
    for (int i = 0; i < 6; i++) corner_recipe(12 + 20 * i, 60, 1, i % 4);
    traffic(100);
    quiesce();
    if (model.n_spawns != spawns) fail("test setup: spawns after the ring reset");
    core_reset_pulse(10);
    wait_core_ready();
    for (int i = 0; i < 6; i++) corner_recipe(12 + 20 * i, 60, 1, i % 4);
    quiesce();
    if (model.n_spawns != spawns + 6) fail("test setup: SPAWN_OFF kept over the core reset");
    expire_tracks();

    // core reset alone after a write of SPAWN_OFF
    ring_write(6, 3);
    traffic(100);
    settle(200);
    core_reset_pulse(10);
    wait_core_ready();
    spawns = model.n_spawns;
    for (int i = 0; i < 6; i++) corner_recipe(12 + 20 * i, 90, 0, i % 4);
    traffic(100);
    quiesce();
    if (model.n_spawns != spawns) fail("test setup: spawns after the core reloaded SPAWN_OFF");
    ring_write(6, 1);
    ring_expect(6, 1);

    // core reset alone after one ring write, mid-traffic
    ring_write(0, 12);
    traffic(200);
    settle(400);
    core_reset_pulse(10);
    wait_core_ready();
    if (model.cfg.origin_x != 12 || model.cfg.origin_y != 0) fail("test setup: core reloaded the wrong origin");
    traffic(100);
    quiesce();
    ring_expect('h10, model.stat_outside);
    ring_expect('h12, 1);

    // core reset alone after two ring writes, with an event and a warp
    // waiting in the first cycle after the sweep (R10)
    ring_write(0, 5);
    ring_write(1, 7);
    traffic(200);
    settle(300);
    send_warp(warp_word(ONE, 0, 0, ONE, 3, -3));
    begin
      int prior = warps_accepted;
      int limit = 0;
      warp_valid = 1;
      warp_data = warp_word(ONE, 0, 0, ONE, -3, 3);
      settle(3);
      core_reset_pulse(10);
      while (core_state != CORE_RUN) settle(1);
      if (last_accept != model.phase0) fail("no event taken in the first cycle with ev_ready");
      while (warps_accepted == prior && limit < 100) begin
        settle(1);
        limit++;
      end
      warp_valid = 0;
      if (warps_accepted == prior) fail("warp waiting over the reset never taken");
    end
    traffic(100);
    quiesce();

    // ring write during a core reset
    traffic(100);
    settle(200);
    rst_n = 0;
    settle(5);
    ring_frame(0, 8'h00, 16'd9);
    settle(20);
    rst_n = 1;
    wait_core_ready();
    if (model.cfg.origin_x != 9) fail("test setup: write during the reset not loaded");
    traffic(100);
    quiesce();
    ring_expect('h12, 1);

    // rst_n falling 200 ps before an edge with ev_valid and ev_ready high
    // (second review, case 3)
    ring_write(0, 0);
    ring_write(1, 0);
    traffic(60);
    settle(100);
    p0 = next_phase0(cycle + 5);
    goto_cycle(p0);
    core_reset_pulse(7, 1);
    wait_core_ready();
    traffic(60);
    quiesce();
    ring_expect('h10, model.stat_outside);
    ring_expect('h11, model.stat_refused);

    // a reset pulse of one cycle, sampled once, with warp_ready toggling
    for (int k = 0; k < 2; k++) begin
      traffic(40);
      quiesce();
      settle(k);
      core_reset_pulse(1);
      wait_core_ready();
    end
    traffic(60);
    quiesce();
  endtask

  // SPAWN_OFF WINDOW
  int window_corners = 0;

  function automatic string window_text(longint offset);
    return (offset < 0) ? $sformatf("w - %0d", -offset) : $sformatf("w + %0d", offset);
  endfunction

  function automatic string value_text(int value);
    return (value == 2) ? "either value" : $sformatf("value %0d", value);
  endfunction

  // Resets the core so that w + offset of the next ring write is a phase-0 cycle. The grid
  // starts at the release, so the release cycle is set from the last reset's release to
  // ready latency and the last write's sample cycle, which repeats with ring_clk.
  task automatic align_slots(int offset);
    longint latency = model.phase0 - release_seen;
    longint release_cycle = cycle + 10;
    while ((ring_last_write + offset - latency - release_cycle) % 5 != 0) release_cycle++;
    core_reset_pulse(int'(release_cycle - cycle));
    wait_core_ready();
    $display("lupus_tb: slot grid from cycle %0d, %0d cycles after the release", model.phase0,
             model.phase0 - release_seen);
    if ((ring_last_write + offset - model.phase0) % 5 != 0)
      fail($sformatf("test setup: slot grid from cycle %0d has no phase-0 cycle at %s", model.phase0,
                     window_text(offset)));
  endtask

  // Writes SPAWN_OFF with one corner for each offset, in rising order, whose centre must be
  // accepted in cycle w + offset. The arcs are taken beforehand and each centre is offered
  // three cycles ahead. The frame's last byte is sampled on the fifth ring_clk edge from its
  // start, which gives w before the frame is sent.
  task automatic window_write(bit spawn_off, int offsets [$]);
    bit [63:0] centres [$];
    longint accepted [$];
    longint start, w;
    int period;
    int got;
    bit old_value = model.cfg.spawn_off;
    int spawns = model.n_spawns;
    int withheld = model.n_withheld;
    int window = model.n_window;
    int window_spawns = model.n_window_spawns;
    int want_spawns = 0;
    int want_withheld = 0;
    int want_window = 0;

    foreach (offsets[i]) begin
      stream_item_t centre;
      int n = window_corners++;
      corner_recipe(16 + 32 * (n % 4), 40 + 60 * (n / 4), n % 2, n % 4);
      centre = ev_queue.pop_back();
      centres.push_back(centre.data);
    end
    drain_stream();

    @(posedge ring_clk);
    start = cycle;
    @(posedge ring_clk);
    period = int'(cycle - start);
    start = cycle;
    fork
      ring_frame(0, 8'h06, spawn_off ? 16'h0003 : 16'h0001);
      foreach (offsets[i]) begin
        longint a = start + 5 * period + offsets[i];
        goto_cycle(a - 3);
        ev_queue.push_back('{gap: 0, cycles: 0, data: centres[i]});
        goto_cycle(a + 1);
        accepted.push_back(last_accept);
      end
    join

    // acceptance cycles and the model's rule for them
    w = ring_last_write;
    foreach (offsets[i]) begin
      int want = (offsets[i] < -20) ? old_value : (offsets[i] > 100) ? spawn_off : 2;
      $display("lupus_tb: SPAWN_OFF %0d written in cycle %0d, corner accepted at %s, %s", spawn_off, w,
               window_text(accepted[i] - w), value_text(want));
      if (accepted[i] != w + offsets[i])
        fail($sformatf("test setup: corner accepted at %s, not at %s", window_text(accepted[i] - w),
                       window_text(offsets[i])));
      got = model.spawn_off_of(accepted[i]);
      if (got != want)
        fail($sformatf("test setup: the model gives %s at %s, not %s", value_text(got), window_text(offsets[i]),
                       value_text(want)));
      if (want == 2) want_window++;
      else if (want == 1) want_withheld++;
      else want_spawns++;
    end

    quiesce();
    if (model.n_withheld - withheld != want_withheld || model.n_window - window != want_window ||
        model.n_spawns - spawns != want_spawns + model.n_window_spawns - window_spawns)
      fail("test setup: a corner at the ends of the SPAWN_OFF window was no spawn candidate");
  endtask

  // WRITE BURSTS
  // Every ORIGIN_X written here lies in 200 to 263 and every ORIGIN_Y in 100 to 227. Two
  // events just outside each side of the region as last written then leave exactly one of
  // each pair inside it for any other origin in those ranges, and none of the four is
  // counted with the core disabled, so a stale origin or enable leaves STAT_OUTSIDE short.
  localparam int BURST_LO [2] = '{200, 100};
  localparam int BURST_HI [2] = '{263, 227};

  // A run of writes whose last one goes to last (0x00, 0x01 or 0x06), and four events from
  // the first phase-0 cycle at or after w + 100 on. The last origin differs from every value
  // that its register held since the previous run, and a last CONTROL of 1 follows a 0.
  longint burst_first;                  // earliest and latest first check event, from w
  longint burst_latest;

  task automatic write_burst(int writes, int spacing, int last);
    int addresses [$];
    int values [$];
    int used [2][$];
    longint w, p;

    foreach (used[r]) used[r].push_back(ring_reg[r]);
    for (int i = 0; i < writes; i++) begin
      int a = (i == writes - 1) ? last : (last == 6 && i == writes - 2) ? 6 : pick(0, 6);
      int v;
      case (a)
        0, 1: begin
          bit fresh;
          do begin
            v = pick(BURST_LO[a], BURST_HI[a]);
            fresh = 1;
            foreach (used[a][k]) if (used[a][k] == v) fresh = 0;
          end while (i == writes - 1 && !fresh);
          used[a].push_back(v);
        end
        6: v = (i == writes - 2 && last == 6) ? 0 : 1;
        default: v = ring_reg[a];
      endcase
      addresses.push_back(a);
      values.push_back(v);
    end

    // frames, and a read or another instance's frame between them for spacing 2
    foreach (addresses[i]) begin
      if (i > 0 && spacing == 1) ring_byte(0, 0);
      if (i > 0 && spacing == 2) begin
        if ((i + writes) % 2) ring_frame_bytes(0, 8'h80 | 8'(pick(0, 6)), 16'(rnd()));
        else ring_frame_bytes(8'(pick(1, 9)), 8'(pick(0, 6)), 16'(rnd()));
      end
      ring_frame_bytes(0, 8'(addresses[i]), 16'(values[i]));
    end
    ring_byte(0, 0);

    w = ring_last_write;
    p = next_phase0(w + 100);
    goto_cycle(p - 3);
    load_core_config();
    ev_sensor(org_x - 1, org_y + 128, 1, sensor_us++);
    ev_sensor(org_x + 128, org_y + 128, 0, sensor_us++);
    ev_sensor(org_x + 63, org_y - 1, 1, sensor_us++);
    ev_sensor(org_x + 63, org_y + 256, 0, sensor_us++);
    goto_cycle(p + 1);
    if (last_accept != p) fail($sformatf("test setup: burst check event accepted at w + %0d, not at w + %0d",
                                         last_accept - w, p - w));
    if (p - w < burst_first) burst_first = p - w;
    if (p - w > burst_latest) burst_latest = p - w;
    drain_stream();
  endtask

  // Runs of one to nine writes back to back, one idle cycle apart, and with a frame between
  // them, at three ring_clk periods. Off the nominal period the runs with a frame between
  // are left out, since they add time and no new timing. One read of STAT_OUTSIDE checks
  // each group of nine runs.
  task automatic write_bursts();
    real halves [3] = '{5.0, 4.75, 5.25};
    int order [3] = '{0, 1, 6};
    string spacing_text [3] = '{"back to back", "one idle cycle apart", "with a frame between"};
    int group = 0;
    int got;

    ring_write(0, 231);
    ring_write(1, 163);
    foreach (halves[h]) begin
      ring_half_ns = halves[h];
      for (int spacing = 0; spacing < 3; spacing++) begin
        if (h > 0 && spacing == 2) continue;
        burst_first = 1000;
        burst_latest = 0;
        for (int n = 1; n <= 9; n++) begin
          int last = order[(n + group) % 3];
          if (n == 1 && last == 6) last = group % 2;
          write_burst(n, spacing, last);
        end
        $display("lupus_tb: runs of 1 to 9 writes %s, ring_clk %0.1f ns, first check events at w + %0d to w + %0d",
                 spacing_text[spacing], 2.0 * halves[h], burst_first, burst_latest);
        settle(250);
        ring_read('h10, got);

        // The model takes the count read, so that the next group is judged on its own.
        if (ring_read_port != model.stat_outside) begin
          fail($sformatf("runs of 1 to 9 writes %s, ring_clk %0.1f ns: STAT_OUTSIDE reads %0d, expected %0d, so a last write was not in use by w + 100",
                         spacing_text[spacing], 2.0 * halves[h], ring_read_port, model.stat_outside));
          model.stat_outside = ring_read_port;
        end
        group++;
      end
    end
    ring_half_ns = 5.0;
  endtask

  // RING
  task automatic test_ring();
    int values [7] = '{16'hFFFF, 16'hFFFF, 16'hFFFF, 16'h8000, 16'h7FFF, 16'h1234, 16'hFFFE};
    int got;
    int spawns;
    int withheld;

    ring_expect('h12, 1);
    ring_expect('h10, 0);
    ring_expect('h11, 0);
    for (int a = 0; a < 7; a++) ring_expect(a, RESET_REG[a]);

    // every register written, read back with unused bits clear
    for (int a = 0; a < 7; a++) ring_frame(0, a[6:0], values[a][15:0]);
    for (int a = 0; a < 7; a++) ring_expect(a, values[a] & REG_MASK[a]);
    ring_frame(0, 8'h06, 16'hFFFF);
    ring_expect(6, 16'h0003);
    // read-only and unknown addresses
    ring_frame(0, 8'h10, 16'h5555);
    ring_frame(0, 8'h12, 16'h0000);
    ring_frame(0, 8'h07, 16'h5555);
    ring_frame(0, 8'h7F, 16'h5555);
    ring_expect('h10, 0);
    ring_expect('h12, 1);
    ring_expect('h07, 0);
    ring_expect('h13, 0);
    ring_expect('h7F, 0);

    // hop counting: frames for other instances pass unchanged but for the hop
    for (int h = 1; h <= 9; h++) begin
      ring_frame(h[7:0], 8'h00, 16'hBEEF);
      ring_frame(h[7:0], 8'h85, 16'hCAFE);
    end
    ring_frame(8'hFF, 8'h00, 16'h0001);
    ring_expect(0, 16'h03FF);
    // a partial frame is ended by a gap and writes nothing
    ring_frame(0, 8'h02, 16'h0011, 3);
    ring_frame(0, 8'h02, 16'h0011, 2);
    ring_expect(2, 16'h7FFF);
    // back to back frames
    ring_byte(1, 0);
    ring_byte(1, 8'h02);
    ring_byte(1, 8'h19);
    ring_byte(1, 8'h00);
    ring_byte(1, 3);
    ring_byte(1, 8'h82);
    ring_byte(1, 8'h00);
    ring_byte(1, 8'h00);
    ring_byte(0, 0);
    repeat (3) ring_byte(0, 0);
    ring_expect(2, 16'h0019);

    // disabled core: events have no effect, outside ones are not counted
    for (int a = 0; a < 6; a++) ring_frame(0, a[6:0], RESET_REG[a][15:0]);
    ring_write(6, 0);
    corner_recipe(30, 30, 1, 0);
    ev(200, 30, 1, sensor_us);
    quiesce();
    if (model.n_spawns != 0 || model.stat_outside != 0) fail("test setup: disabled core took effect");
    ring_expect('h10, 0);
    ring_write(6, 1);

    // status counters
    for (int i = 0; i < 37; i++) ev_sensor(300 + i, 20, 1, sensor_us);
    quiesce();
    ring_expect('h10, 37);
    for (int i = 0; i < model.n_tracks + 2; i++) corner_recipe(10 + 22 * (i % 5), 10 + 22 * (i / 5), 1, 0);
    quiesce();
    ring_expect('h11, 2);
    expire_tracks();

    // a short inactivity limit drops a fresh track
    ring_write(5, 1);
    spawn_track(60, 60, 1, 0);
    ev(120, 250, 0, sensor_us + 4);
    sensor_us += 6;
    quiesce();
    if (model.live_tracks() != 0) fail("test setup: INACTIVE of 1 kept the track");

    // SPAWN_OFF set and cleared mid-stream. The corners lie 17 apart and INACTIVE of 1
    // drops each track two events after its spawn, so every corner is a spawn candidate.
    spawns = model.n_spawns;
    withheld = model.n_withheld;
    for (int i = 0; i < 42; i++) corner_recipe(8 + 17 * (i % 7), 8 + 17 * (i / 7), i % 2, i % 4);
    settle(400);
    ring_frame(0, 8'h06, 16'h0003);
    settle(500);
    ring_frame(0, 8'h06, 16'h0001);
    quiesce();
    $display("lupus_tb: %0d of %0d corners inside the SPAWN_OFF windows spawned", model.n_window_spawns,
             model.n_window);
    if (model.n_spawns - spawns < 12 || model.n_withheld - withheld < 8 || model.n_window < 2)
      fail("test setup: SPAWN_OFF stream too short around its writes");
    ring_write(5, 5000);
    ring_expect(5, 5000);

    // SPAWN_OFF at both ends of its window, on three slot grids
    align_slots(-20);
    window_write(1, '{-20, 100});
    window_write(0, '{-20, 100});
    align_slots(-21);
    window_write(1, '{-21});
    window_write(0, '{-21});
    align_slots(101);
    window_write(1, '{101});
    window_write(0, '{101});

    write_bursts();
  endtask

  // SURFACE
  task automatic test_surface();
    int words [0:1919];
    int spot = 0;
    $readmemh("tests/cases/corner_windows.hex", words);

    // R1: a late sensor time right after the reset
    sensor_us = 40000;
    spawn_track(30, 30, 1, 0);
    expire_tracks(2, 2);

    // equal tick of the other polarity keeps the pixel (second review, case 4)
    sensor_us += 1000;
    ev(60 + 3, 60 + 1, 1, 101);
    ev(60 + 3, 60 + 1, 0, 100);
    ev(60 + 3, 60 + 0, 1, 102);
    ev(60 + 3, 60 - 1, 1, 102);
    for (int i = 0; i < 4; i++) ev(60 + OUTER_X[3 + i], 60 + OUTER_Y[3 + i], 1, 103);
    ev(60, 60, 1, 104);
    quiesce(45);
    if (model.find_track(60, 60) < 0) fail("model: equal tick of the other polarity replaced the pixel");
    sensor_us = 2000;
    expire_tracks(2, 2);

    // corner windows with stale, fresh, tied and re-hit pixels
    for (int w = 0; w < 40; w++) begin
      int header = words[48 * w];
      int cx = 8 + 24 * (w % 5);
      int cy = 8 + 24 * (w / 5);
      int tick = header & 32'h7FFF;
      bit pol = header[30];
      int n = (header >> 24) & 63;
      for (int i = 1; i <= n; i++) begin
        int word = words[48 * w + i];
        ev(cx + sext((word >> 24) & 15, 4), cy + sext((word >> 20) & 15, 4), word[16], 2 * (word & 32'h7FFF));
      end
      // clear tracks near the window so that its corner shows as a spawn
      ev(2, 2 + 2 * w, 0, 2 * ((tick + 16000) & 32'h7FFF));
      drain_stream();
      ev(cx, cy, pol, 2 * tick + 1);
      drain_stream();
      settle(2);
      if (model.last_corner != header[31])
        fail($sformatf("model corner decision %0d differs from window %0d", model.last_corner, w));
    end
    quiesce();

    // TEST BOUNDS AND TEMPLATE WEIGHTS
    core_reset_pulse(3);
    wait_core_ready();

    // A south corner one column west of the tested columns spawns nothing. The arcs lie
    // south so that no recipe pixel is left in the window column west of the region.
    sensor_us = 1000;
    corner_recipe(3, 40, 1, 1);
    quiesce(45);
    if (model.live_tracks() != 0) fail("test setup: corner at column 3 spawned");

    // a weight in template row 13 alone decides the move, for a spawn with yl mod 16 below 8
    ev(61, 105, 1, 2 * 990);
    sensor_us = 2 * 1000 - 14;
    spawn_track(60, 100, 1, 3);
    move_track(61, 105, 0, 1);
    if (model.find_track(60, 101) < 0) fail("test setup: row 13 weight did not move the track");

    // weight 3 for a pixel 255 ticks ahead of a spawn tick near the wrap (word row 2 of
    // bank 4, tick bit 1 set)
    ev(60, 162, 1, 2 * 89);
    sensor_us = 2 * 32602 - 14;
    spawn_track(58, 158, 1, 3);
    move_track(60, 162, 1, 0);
    if (model.find_track(59, 158) < 0) fail("test setup: weight ahead of the wrap did not move the track");

    // weights are aged from the spawn tick, not from the tick of the next event
    sensor_us = 2 * 2000 - 14;
    corner_recipe(58, 220, 0, 3);
    ev(20, 200, 0, 2 * 3000);
    quiesce(45);
    move_track(58, 220, 1, 1, 0);
    if (model.find_track(59, 221) < 0) fail("test setup: centre weight did not move the track");
    quiesce();
  endtask

  // CORNER RULE EDGES
  // Windows on a grid 17 apart, so a corner always shows as a spawn. A one-tick
  // inactivity limit drops every track soon after its spawn, and a core reset
  // clears the surface when the grid is used up.
  int edge_words [0:420*48-1];
  int bound_words [0:400*48-1];

  task automatic test_corners();
    int spot = 0;
    $readmemh("tests/cases/edge_windows.hex", edge_words);
    ring_write(5, 1);
    for (int w = 0; w < 420; w++) begin
      int header = edge_words[48 * w];
      int cx = 8 + 17 * (spot % 7);
      int cy = 8 + 17 * (spot / 7);
      int tick = header & 32'h7FFF;
      bit pol = header[30];
      int n = (header >> 24) & 63;
      if (header == 0) break;
      for (int i = 1; i <= n; i++) begin
        int word = edge_words[48 * w + i];
        ev(cx + sext((word >> 24) & 15, 4), cy + sext((word >> 20) & 15, 4), word[16], 2 * (word & 32'h7FFF));
      end
      ev(cx, cy, pol, 2 * tick + 1);
      drain_stream();
      settle(2);
      if (model.last_corner != header[31])
        fail($sformatf("model corner decision %0d differs from edge window %0d", model.last_corner, w));
      spot++;
      if (spot == 7 * 14) begin
        quiesce();
        core_reset_pulse(3);
        wait_core_ready();
        spot = 0;
      end
    end
    quiesce();
    ring_expect('h11, model.stat_refused);
    ring_write(5, 5000);

    // CORNER BOUNDS
    // Each window waits out its spawn cycle, so that the corner decision shows in the
    // spawn count, and each grid of spots starts from a clean surface.
    $readmemh("tests/cases/corner_bounds.hex", bound_words);
    ring_write(5, 1);
    for (int w = 0; w < 400; w++) begin
      int header = bound_words[48 * w];
      int n = (header >> 24) & 63;
      int cx = 8 + 17 * (w % (7 * 14) % 7);
      int cy = 8 + 17 * (w % (7 * 14) / 7);
      int spawns;
      if (header == 0) break;
      if (w % (7 * 14) == 0) begin
        quiesce();
        core_reset_pulse(3);
        wait_core_ready();
      end
      for (int i = 1; i <= n; i++) begin
        int word = bound_words[48 * w + i];
        ev(cx + sext((word >> 24) & 15, 4), cy + sext((word >> 20) & 15, 4), word[16], 2 * (word & 32'h7FFF));
      end
      drain_stream();
      spawns = model.n_spawns;
      ev(cx, cy, header[30], 2 * (header & 32'h7FFF) + 1);
      drain_stream();
      settle(25);
      if (model.last_corner != header[31] || model.n_spawns - spawns != header[31])
        fail($sformatf("bound window %0d: model corner %0d and %0d spawns, expected %0d", w, model.last_corner,
                       model.n_spawns - spawns, header[31]));
    end
    quiesce();
    ring_expect('h11, model.stat_refused);
    ring_write(5, 5000);
  endtask

  // SEPARATION
  // Twelve tracks on a lattice 17 apart, spawned in a shuffled order, part of them
  // dropped and spawned again so that index and birth order differ. Warps that keep
  // or close the spacing and moves onto a neighbour then drop by the age and close
  // matrices.
  int lattice_x [12];
  int lattice_y [12];
  int full_lattices = 0;

  task automatic shuffle(ref int order [12]);
    for (int i = 0; i < 12; i++) order[i] = i;
    for (int i = 11; i > 0; i--) begin
      int j = pick(0, i);
      int k = order[i];
      order[i] = order[j];
      order[j] = k;
    end
  endtask

  task automatic build_lattice(int x0, int y0, bit by_column);
    int order [12];
    int keep [12];
    for (int k = 0; k < 12; k++) begin
      lattice_x[k] = by_column ? x0 + 17 * (k / 6) : x0 + 17 * (k % 6);
      lattice_y[k] = by_column ? y0 + 17 * (k % 6) : y0 + 17 * (k / 6);
    end
    shuffle(order);
    for (int k = 0; k < 12; k++) corner_recipe(lattice_x[order[k]], lattice_y[order[k]], 1, pick(0, 3));
    quiesce(45);

    // refresh a random half, let the rest expire, and spawn those again
    for (int k = 0; k < 12; k++) keep[k] = pick(0, 1);
    sensor_us += 2 * 3000;
    for (int k = 0; k < 12; k++)
      if (keep[k]) begin
        ev(lattice_x[k], lattice_y[k], 1, sensor_us);
        sensor_us += 2;
      end
    sensor_us += 2 * 2300;
    ev(125, 2, 0, sensor_us);
    sensor_us += 2;
    quiesce(45);
    shuffle(order);
    for (int k = 0; k < 12; k++)
      if (!keep[order[k]]) corner_recipe(lattice_x[order[k]], lattice_y[order[k]], 1, pick(0, 3));
    quiesce(45);
    if (model.live_tracks() == 12) full_lattices++;
  endtask

  // Twelve tracks whose index is set by the spawn order. Track 4 sits on row 4, so
  // a warp of -4.5 rows leaves it at py = -8, which still rounds into the region.
  localparam int FULL_X [12] = '{20, 60, 100, 20, 100, 60, 100, 40, 40, 100, 100, 57};
  localparam int FULL_Y [12] = '{200, 200, 200, 240, 4, 240, 240, 120, 137, 60, 120, 120};

  task automatic fill_table();
    core_reset_pulse();
    wait_core_ready();
    for (int t = 0; t < 12; t++) corner_recipe(FULL_X[t], FULL_Y[t], 1, 0);
    quiesce(45);
    for (int t = 0; t < 12; t++)
      if (model.find_track(FULL_X[t], FULL_Y[t]) != t)
        fail($sformatf("test setup: track %0d not spawned at (%0d, %0d)", t, FULL_X[t], FULL_Y[t]));
  endtask

  task automatic test_pairs();
    for (int round = 0; round < 14; round++) begin
      int x0 = pick(8, 30);
      int y0 = pick(8, 150);
      bit by_column = round % 2;
      build_lattice(x0, y0, by_column);

      // spacing kept: a sub-pixel shift, then the shift back
      send_warp(warp_word(ONE, 0, 0, ONE, pick(-7, 7), pick(-7, 7)));
      wait_warp_commit();
      send_warp(warp_word(ONE, 0, 0, ONE, 0, 0));
      wait_warp_commit();
      quiesce();

      // a move onto a neighbour
      for (int m = 0; m < 2; m++) begin
        int k = pick(0, 11);
        int t = model.find_track(lattice_x[k], lattice_y[k]);
        int sx = 0;
        int sy = 0;
        if (t < 0) continue;
        if (by_column) sy = (k % 6 == 5) ? -1 : ((k % 6 == 0) ? 1 : (pick(0, 1) ? 1 : -1));
        else sx = (k % 6 == 5) ? -1 : ((k % 6 == 0) ? 1 : (pick(0, 1) ? 1 : -1));
        move_track(lattice_x[k], lattice_y[k], sx, sy);
      end

      // spacing closed along the lattice rows or columns, or both
      case (round % 3)
        0: send_warp(warp_word(ONE * 16 / 17, 0, 0, ONE, 16 * x0 / 17, 0));
        1: send_warp(warp_word(ONE, 0, 0, ONE * 16 / 17, 0, 16 * y0 / 17));
        default: send_warp(warp_word(ONE * 16 / 17, 0, 0, ONE * 16 / 17, 16 * x0 / 17, 16 * y0 / 17));
      endcase
      wait_warp_commit();
      quiesce();
      expire_tracks(125, 250);
    end
    if (full_lattices < 12) fail($sformatf("test setup: only %0d full lattices", full_lattices));

    // pair 4 and 5 on a clean surface, along each axis and in both age orders
    core_reset_pulse();
    wait_core_ready();
    for (int axis = 0; axis < 2; axis++) begin
      close_pair(axis, 0);
      close_pair(axis, 1);
    end

    // pair 4 and 5 closed by a move between the sweep and the commit
    for (int axis = 0; axis < 2; axis++) late_pair(axis, axis);

    // FULL TABLE
    fill_table();

    // The translation alone lands outside the region, and every track stays in it.
    send_warp(warp_word(ONE, 0, 0, ONE, 0, -72));
    wait_warp_commit();
    quiesce();
    if (model.live_tracks() != 12 || model.py[4] != -8)
      fail("test setup: shift of -4.5 rows dropped a track or missed py = -8 for track 4");

    // Tracks 7 and 11 are closed to 16 by a warp. Track 2 moves after the sweep,
    // so its proximity pass is the last one before the commit.
    begin
      int x = round_pixel(model.px[2]);
      int y = round_pixel(model.py[2]);
      int moves = model.n_moves;
      longint p0;
      push_track(x, y, 1, 0, 1, 31 - model.count[2]);
      quiesce(30);
      p0 = next_phase0(cycle + 30);
      goto_cycle(p0 - 1);
      ev(x + 1, y, 1, sensor_us);
      sensor_us += 2;
      goto_cycle(p0 + 6);
      send_warp(warp_word(ONE * 16 / 17, 0, 0, ONE, 16 * FULL_X[7] / 17, 0));
      wait_warp_commit();
      quiesce();
      if (model.n_moves != moves + 1 || model.move_cycle < last_warp + 20 || model.last_commit <= model.move_cycle)
        fail($sformatf("test setup: move of track 2 in %0d not between the sweep after %0d and the commit in %0d",
                       model.move_cycle, last_warp, model.last_commit));
      if (model.valid[11] || model.live_tracks() != 11 || model.round_distance(7, 11) != 16)
        fail("test setup: the warp did not close tracks 7 and 11 alone");
    end

    // track 7 moves to 16 from the younger track 8
    begin
      int x = round_pixel(model.px[7]);
      int y = round_pixel(model.py[7]);
      move_track(x, y, 0, 1);
      if (model.find_track(x, y + 1) != 7 || model.valid[8] || model.round_distance(7, 8) != 16)
        fail("test setup: move of track 7 did not drop track 8");
    end

    // A corner 12 rows below track 4 must see it within 16 and not spawn.
    begin
      int spawns = model.n_spawns;
      corner_recipe(round_pixel(model.px[4]), 12, 1, 0);
      quiesce();
      if (!model.last_corner || model.n_spawns != spawns || !model.valid[4] || model.py[4] >= 0)
        fail("test setup: corner under track 4 not tested against py = -8");
    end
    expire_tracks(2, 2);

    // YOUNGER TRACK 5
    // Track 5 expires alone and is spawned again 17 columns west of track 7, which
    // then moves one column towards it, so track 5 must drop as the younger.
    for (int t = 0; t < 8; t++) spawn_track(t < 5 ? 20 + 20 * t : t == 5 ? 40 : t == 6 ? 100 : 57, t < 5 ? 200 : 100, 1, 0);
    sensor_us += 2 * 3000;
    for (int t = 0; t < 8; t++) if (t != 5) ev(round_pixel(model.px[t]), round_pixel(model.py[t]), 1, sensor_us);
    sensor_us += 2 * 2300;
    ev(125, 2, 0, sensor_us);
    sensor_us += 2;
    quiesce(45);
    spawn_track(40, 100, 1, 0);
    if (model.find_track(40, 100) != 5 || model.find_track(57, 100) != 7 || model.birth[5] < model.birth[7])
      fail("test setup: track 5 not spawned again after track 7");
    move_track(57, 100, -1, 0);
    if (model.valid[5] || model.find_track(56, 100) != 7)
      fail("test setup: move of track 7 did not drop the younger track 5");
    expire_tracks(2, 2);
  endtask

  localparam int PAIR_X = 40, PAIR_Y = 60;

  // Four fillers take indices 0 to 3, so the pair lands on 4 and 5. With
  // five_older, track 4 expires alone and is spawned again as the younger one.
  task automatic place_pair(int spacing, bit by_column, bit five_older);
    int x4 = PAIR_X;
    int y4 = PAIR_Y;
    int x5 = by_column ? x4 : x4 + spacing;
    int y5 = by_column ? y4 + spacing : y4;

    for (int i = 0; i < 4; i++) spawn_track(20 + 28 * i, 200, 1, 0);
    spawn_track(x4, y4, 1, 0);
    spawn_track(x5, y5, 1, 0);

    if (five_older) begin
      sensor_us += 2 * 3000;
      for (int i = 0; i < 4; i++) begin
        ev(20 + 28 * i, 200, 1, sensor_us);
        sensor_us += 2;
      end
      ev(x5, y5, 1, sensor_us);
      sensor_us += 2 * 2300;
      ev(125, 2, 0, sensor_us);
      sensor_us += 2;
      quiesce(45);
      spawn_track(x4, y4, 1, 0);
    end
    if (model.find_track(x4, y4) != 4 || model.find_track(x5, y5) != 5 || model.live_tracks() != 6 ||
        (model.birth[5] < model.birth[4]) != five_older)
      fail($sformatf("test setup: pair 4/5 not placed at (%0d, %0d) and (%0d, %0d), order %0d",
                     x4, y4, x5, y5, five_older));
  endtask

  // Tracks 4 and 5 are 17 apart and track 5 is the later of the two in the shadow
  // sweep. The identity warp leaves track 5's shadow at the old spacing, so the
  // pair is closed only by track 5's own proximity pass.
  task automatic close_pair(bit by_column, bit five_older);
    place_pair(17, by_column, five_older);
    send_warp(warp_word(ONE, 0, 0, ONE, 0, 0));
    wait_warp_commit();
    contract_pair(by_column, five_older);
  endtask

  // warp by 16/17 along one axis about track 4, which must drop the younger of the pair
  task automatic contract_pair(bit by_column, bit five_older);
    int younger = five_older ? 4 : 5;
    if (by_column) send_warp(warp_word(ONE, 0, 0, ONE * 16 / 17, 0, 16 * PAIR_Y / 17));
    else send_warp(warp_word(ONE * 16 / 17, 0, 0, ONE, 16 * PAIR_X / 17, 0));
    wait_warp_commit();
    quiesce();
    if (model.valid[younger] || !model.valid[9 - younger] || model.live_tracks() != 5 ||
        model.round_distance(4, 5) != 16)
      fail($sformatf("test setup: pair 4/5 not closed to 16 (axis %0d, order %0d)", by_column, five_older));
    expire_tracks(125, 250);
  endtask

  // Tracks 4 and 5 start 18 apart. The warp contracts the axis by 16/17 about
  // track 4, which leaves 17 for the pair as it stands at the acceptance. Track 5
  // then moves one pixel towards track 4 after the sweep, and the commit must see
  // the pair at 16, which only track 5's recompute finds.
  task automatic late_pair(bit by_column, bit five_older);
    int x5 = by_column ? PAIR_X : PAIR_X + 18;
    int y5 = by_column ? PAIR_Y + 18 : PAIR_Y;
    int sx = by_column ? 0 : -1;
    int sy = by_column ? -1 : 0;
    int moves;
    longint p0;

    core_reset_pulse();
    wait_core_ready();
    place_pair(18, by_column, five_older);

    // all but the 32nd event now, that one in p0, so the move is written in p0 + 27
    push_track(x5, y5, sx, sy, 1, 31 - model.count[5]);
    quiesce(30);
    moves = model.n_moves;
    p0 = next_phase0(cycle + 30);
    goto_cycle(p0 - 1);
    ev(x5 + sx, y5 + sy, 1, sensor_us);
    sensor_us += 2;
    goto_cycle(p0 + 6);
    contract_pair(by_column, five_older);

    // The table of 12 is swept by the acceptance plus 20, and the commit
    // must come after the move.
    if (model.n_moves != moves + 1 || model.move_cycle < last_warp + 20 || model.last_commit <= model.move_cycle)
      fail($sformatf("test setup: move in %0d not between the sweep after %0d and the commit in %0d",
                     model.move_cycle, last_warp, model.last_commit));
  endtask

  // TEMPLATES
  // A sparse patch of pixels at every weight level, a spawn on it, and then moves
  // whose result turns on one template weight: 16 events read the weight under test
  // through one shift and 16 read an equal weight through another shift, so the
  // raster order of the two shifts settles the tie and any change of the weight
  // under test changes the move.
  localparam int AGE3 = 40, AGE2 = 120, AGE1 = 300;
  localparam int SHIFT_X [9] = '{-1, 0, 1, -1, 0, 1, -1, 0, 1};
  localparam int SHIFT_Y [9] = '{-1, -1, -1, 0, 0, 0, 1, 1, 1};

  int probe_i [32];
  int probe_j [32];
  int probes_run = 0;
  int probe_events = 32;                // loop bounds kept as variables, not unrolled
  int shift_count = 9;
  int weight_levels = 4;

  // move of track t for the probe events, with weight (ci, cj) replaced by cv
  function automatic int probe_move(int t, int ci, int cj, int cv);
    int score [9];
    int high = 0;
    foreach (score[k]) score[k] = 0;
    for (int e = 0; e < probe_events; e++)
      for (int k = 0; k < shift_count; k++) begin
        int i = probe_i[e] - SHIFT_X[k];
        int j = probe_j[e] - SHIFT_Y[k];
        if (i >= 0 && i <= 15 && j >= 0 && j <= 15)
          score[k] += (i == ci && j == cj) ? cv : int'(model.weight[t][i][j]);
      end
    foreach (score[k]) if (score[k] > high) high = score[k];
    if (score[4] == high) return 4;
    foreach (score[k]) if (score[k] == high) return k;
    return 4;
  endfunction

  // every other value of (ai, aj) below, and of (bi, bj) above, turns the move
  function automatic bit probe_turns(int t, int ai, int aj, int bi, int bj);
    int right = probe_move(t, -1, -1, 0);
    for (int v = 0; v < weight_levels; v++) begin
      if (v < model.weight[t][ai][aj] && probe_move(t, ai, aj, v) == right) return 0;
      if (bi >= 0 && v > model.weight[t][bi][bj] && probe_move(t, bi, bj, v) == right) return 0;
    end
    return 1;
  endfunction

  // Finds shifts for a probe of A (weight lowered) and B (weight raised); B may
  // be A itself for a raise only. Prefers a move back towards (hx, hy).
  function automatic bit plan_probe(int t, int ai, int aj, int bi, int bj, int hx, int hy);
    int rx = round_pixel(model.px[t]);
    int ry = round_pixel(model.py[t]);
    for (int pass = 0; pass < 2; pass++)
      for (int ka = 0; ka < shift_count; ka++)
        for (int kb = 0; kb < shift_count; kb++) begin
          int ia = ai + SHIFT_X[ka];
          int ja = aj + SHIFT_Y[ka];
          int ib = bi + SHIFT_X[kb];
          int jb = bj + SHIFT_Y[kb];
          bit home = (SHIFT_X[ka] * (hx - rx) >= 0) && (SHIFT_Y[ka] * (hy - ry) >= 0);
          if (ka == 4 || kb == 4 || ka == kb) continue;
          if (pass == 0 && !home) continue;
          if (ia < 0 || ia > 16 || ja < 0 || ja > 16 || ib < 0 || ib > 16 || jb < 0 || jb > 16) continue;
          if (rx + ia - 8 < 0 || rx + ia - 8 > 127 || ry + ja - 8 < 0 || ry + ja - 8 > 255) continue;
          if (rx + ib - 8 < 0 || rx + ib - 8 > 127 || ry + jb - 8 < 0 || ry + jb - 8 > 255) continue;
          for (int e = 0; e < probe_events; e++) begin
            probe_i[e] = (e % 2) ? ib : ia;
            probe_j[e] = (e % 2) ? jb : ja;
          end
          if (bi == ai && bj == aj) begin
            if (probe_turns(t, ai, aj, ai, aj)) return 1;
          end else if (probe_turns(t, ai, aj, bi, bj)) begin
            return 1;
          end
        end
    return 0;
  endfunction

  task automatic run_probe(int t, bit pol);
    int rx = round_pixel(model.px[t]);
    int ry = round_pixel(model.py[t]);
    for (int e = 0; e < 32; e++) begin
      ev(rx + probe_i[e] - 8, ry + probe_j[e] - 8, pol, sensor_us);
      sensor_us += 1;
    end
    quiesce(40);
    probes_run++;
  endtask

  function automatic int age_of_level(int level, int variant);
    case (level)
      3: return variant ? AGE3 : 8;
      2: return variant ? AGE2 : AGE3 + 1;
      1: return variant ? AGE1 : AGE2 + 1;
      default: return variant ? AGE1 + 1 : AGE1 + 1 + pick(0, 9000);
    endcase
  endfunction

  function automatic bit on_circle(int dx, int dy);
    for (int k = 0; k < 16; k++) if (INNER_X[k] == dx && INNER_Y[k] == dy) return 1;
    for (int k = 0; k < 20; k++) if (OUTER_X[k] == dx && OUTER_Y[k] == dy) return 1;
    return dx == 0 && dy == 0;
  endfunction

  task automatic template_episode(int n, int cx, int cy, int spawn_tick);
    int dir = n % 4;
    bit pol = n % 2;
    int parity = (n / 2) % 2;
    int phase = n % 3;
    longint base;
    int t;
    int lowered [$];
    int raised [$];

    quiesce();
    core_reset_pulse(3);
    wait_core_ready();

    // spawn at tick spawn_tick, past every tick used so far
    base = ((sensor_us / 65536) + 2) * 65536 + 2 * spawn_tick;

    // recipe arcs first, ages 1 to 7
    for (int i = 0; i < 3; i++) begin
      int k = (INNER_START[dir] + i) % 16;
      ev(cx + INNER_X[k], cy + INNER_Y[k], pol, base - 2 * (7 - i));
    end
    for (int i = 0; i < 4; i++) begin
      int k = (OUTER_START[dir] + i) % 20;
      ev(cx + OUTER_X[k], cy + OUTER_Y[k], pol, base - 2 * (4 - i));
    end

    // sparse patch, every level, off both circles
    for (int i = parity; i < 16; i += 2)
      for (int j = phase; j < 16; j += 3) begin
        int x = cx - 8 + i;
        int y = cy - 8 + j;
        int kind = (i / 2 + 3 * (j / 3) + n) % 7;
        int variant = (i + j + n) % 2;
        if (on_circle(i - 8, j - 8) || x < 0 || x > 127 || y < 0 || y > 255) continue;
        case (kind)
          0, 1, 2, 3: ev(x, y, pol, base - 2 * age_of_level(3 - kind, variant));
          4: ev(x, y, !pol, base - 2 * pick(0, 50));
          5: ev(x, y, pol, base + 2 * (variant ? 255 : pick(0, 254)));
          default: ;
        endcase
      end

    // own-word rows beyond a patch over the top or bottom edge
    if (cy < 8)
      for (int x = cx - 8; x < cx + 8; x++)
        for (int y = cy + 8; y < 16; y++) ev(x, y, pol, base - 2 * (x % 3 + 9));
    if (cy > 247)
      for (int x = cx - 8; x < cx + 8; x++)
        for (int y = 240; y < cy - 8; y++) ev(x, y, pol, base - 2 * (x % 3 + 9));

    ev(cx, cy, pol, base);
    sensor_us = base + 1;
    quiesce(45);
    t = model.find_track(cx, cy);
    if (t < 0) begin
      fail($sformatf("test setup: template episode %0d spawned no track", n));
      return;
    end

    // weights to lower and to raise, recipe pixels included
    for (int i = 0; i < 16; i++)
      for (int j = 0; j < 16; j++) begin
        bit lit = ((i - parity) % 2 == 0) && ((j - phase) % 3 == 0) && i >= parity && j >= phase;
        bit outside = cx - 8 + i < 0 || cx - 8 + i > 127 || cy - 8 + j < 0 || cy - 8 + j > 255;
        if (!lit && !outside && model.weight[t][i][j] == 0) continue;
        if (model.weight[t][i][j] > 0) lowered.push_back(16 * i + j);
        if (model.weight[t][i][j] < 3) raised.push_back(16 * i + j);
      end

    // a lowered weight paired with a raised one of the same value
    while (lowered.size() > 0) begin
      int a = lowered.pop_front();
      int w = model.weight[t][a / 16][a % 16];
      int partner = -1;
      if (!model.valid[t]) break;
      foreach (raised[k]) begin
        int b = raised[k];
        if (b != a && model.weight[t][b / 16][b % 16] == w &&
            plan_probe(t, a / 16, a % 16, b / 16, b % 16, cx, cy)) begin
          partner = k;
          break;
        end
      end
      if (partner >= 0) begin
        raised.delete(partner);
        run_probe(t, pol);
        continue;
      end
      // else any other pixel of that weight, recipe pixels included
      for (int b = 0; b < 256 && partner < 0; b++)
        if (b != a && model.weight[t][b / 16][b % 16] == w && plan_probe(t, a / 16, a % 16, b / 16, b % 16, cx, cy))
          partner = b;
      if (partner >= 0) run_probe(t, pol);
    end
    foreach (raised[k]) begin
      int a = raised[k];
      if (!model.valid[t]) break;
      if (plan_probe(t, a / 16, a % 16, a / 16, a % 16, cx, cy)) run_probe(t, pol);
    end
  endtask

  // recipe arcs at ages 1 to 7 before a spawn at time base
  function automatic void recipe_arcs(int cx, int cy, int dir, longint base);
    for (int i = 0; i < 3; i++) begin
      int k = (INNER_START[dir] + i) % 16;
      ev(cx + INNER_X[k], cy + INNER_Y[k], 1, base - 2 * (7 - i));
    end
    for (int i = 0; i < 4; i++) begin
      int k = (OUTER_START[dir] + i) % 20;
      ev(cx + OUTER_X[k], cy + OUTER_Y[k], 1, base - 2 * (4 - i));
    end
  endfunction

  function automatic int spawned_track(int cx, int cy, string place);
    int t = model.find_track(cx, cy);
    if (t < 0) fail($sformatf("test setup: no track spawned %s", place));
    return t;
  endfunction

  // A ring write of AGE_3 from 40 to 60, timed so that its nominal load (43 cycles
  // after the last byte) lands in phase 3 of the slot after the spawn write, where the
  // patch bounds are set up. Both values give the same template, so the case holds
  // for any load cycle. A patch that mixed the two would drop pixel A to weight 2.
  task automatic age_race();
    int cx = 60;
    int cy = 180;
    longint base;
    longint start;
    longint written;
    longint target;
    longint again;
    int offset;
    int t;

    // slot phase against the ring clock
    start = cycle;
    core_reset_pulse(3);
    wait_core_ready();
    offset = int'((model.phase0 - start) % 5);
    ring_frame(0, 2, AGE3);
    if (model.phase(ring_last_write + 15) != 0) begin
      again = cycle + 1;
      while ((ring_last_write + 15 - again - offset) % 5 != 0) again++;
      goto_cycle(again);
      core_reset_pulse(3);
      wait_core_ready();
    end

    // recipe, A at age 20 and B at age 100
    base = ((sensor_us / 65536) + 2) * 65536 + 2 * 50;
    recipe_arcs(cx, cy, 0, base);
    ev(cx - 5, cy + 5, 1, base - 2 * 20);
    ev(cx + 5, cy - 5, 1, base - 2 * 100);
    drain_stream();

    // spawn 15 cycles after the last byte
    written = ring_last_write;
    fork
      ring_frame(0, 2, 60);
    join_none
    wait (ring_last_write != written);
    target = ring_last_write + 15;
    if (model.phase(target) == 0 && target > cycle + 1) goto_cycle(target - 1);
    ev(cx, cy, 1, base);
    sensor_us = base + 1;
    settle(110);
    load_core_config();
    quiesce(45);
    t = spawned_track(cx, cy, "for the AGE_3 race");
    if (t < 0) return;
    if (!plan_probe(t, 3, 13, 13, 3, cx, cy)) fail("test setup: no probe for the AGE_3 race");
    else run_probe(t, 1);
  endtask

  // Spawn at the east corner bound with a tick in the last 256 of the tick range. Four
  // pixels must weigh 0: the patch column past the east edge (x = 128) beside a fresh
  // pixel in column 0, patch row yl + 5 of the next word beside a fresh pixel in word
  // row 4 above the patch, and pixels older than AGE_1 in banks 6 and 3.
  task automatic bound_patch();
    int cx = 123;
    int cy = 47;
    int probe_i_at [4] = '{13, 3, 11, 0};
    int probe_j_at [4] = '{8, 13, 3, 7};
    longint base;
    int t;

    base = ((sensor_us / 65536) + 2) * 65536 + 2 * 32600;
    recipe_arcs(cx, cy, 2, base);
    ev(0, cy, 1, base - 2 * 5);
    ev(118, cy - 11, 1, base - 2 * 5);
    ev(126, cy - 5, 1, base - 2 * 400);
    ev(115, cy - 1, 1, base - 2 * 400);
    ev(cx, cy, 1, base);
    sensor_us = base + 1;
    quiesce(45);
    t = spawned_track(cx, cy, "at the east corner bound");
    if (t < 0) return;

    foreach (probe_i_at[k]) begin
      int i = probe_i_at[k];
      int j = probe_j_at[k];
      if (model.weight[t][i][j] != 0 || !model.valid[t] || !plan_probe(t, i, j, i, j, cx, cy))
        fail($sformatf("test setup: no probe for template weight (%0d, %0d)", i, j));
      else
        run_probe(t, 1);
    end
  endtask

  // An east-side recipe around xl = 2, where no corner test may run. The event just
  // before it reads an empty window, so no stale pixel west of column 0 breaks the arcs.
  task automatic west_edge_event(int cy);
    for (int i = 0; i < 3; i++) begin
      ev(2 + INNER_X[INNER_START[0] + i], cy + INNER_Y[INNER_START[0] + i], 1, sensor_us);
      sensor_us += 2;
    end
    for (int i = 0; i < 4; i++) begin
      ev(2 + OUTER_X[OUTER_START[0] + i], cy + OUTER_Y[OUTER_START[0] + i], 1, sensor_us);
      sensor_us += 2;
    end
    ev(60, 60, 0, sensor_us);
    ev(2, cy, 1, sensor_us + 2);
    sensor_us += 4;
    quiesce(45);
  endtask

  // Twelve tracks by index, with pairs 2/8 and 4/6 17 apart along x, pair 1/7 18 apart
  // and every other pair at least 40 apart. A warp by 16/17 about x = 30 closes 2/8 and
  // 4/6 in its sweep. Track 1 moves one pixel towards track 7 after the sweep, so
  // only its second pass closes 1/7. Both passes end far from tracks 2 and 4.
  localparam int CLOSE_X [12] = '{90, 48, 30, 90, 30, 90, 47, 30, 47, 90, 90, 30};
  localparam int CLOSE_Y [12] = '{20, 160, 40, 100, 100, 140, 100, 160, 40, 180, 220, 230};

  task automatic close_pairs();
    int moves;
    longint p0;

    core_reset_pulse(3);
    wait_core_ready();
    for (int k = 0; k < 12; k++) corner_recipe(CLOSE_X[k], CLOSE_Y[k], 1, k % 4);
    quiesce(45);
    for (int k = 0; k < 12; k++)
      if (model.find_track(CLOSE_X[k], CLOSE_Y[k]) != k)
        fail($sformatf("test setup: track %0d not at (%0d, %0d)", k, CLOSE_X[k], CLOSE_Y[k]));

    // 32nd event of track 1 in p0, so its move is written in p0 + 27
    push_track(CLOSE_X[1], CLOSE_Y[1], -1, 0, 1, 31 - model.count[1]);
    quiesce(30);
    moves = model.n_moves;
    p0 = next_phase0(cycle + 30);
    goto_cycle(p0 - 1);
    ev(CLOSE_X[1] - 1, CLOSE_Y[1], 1, sensor_us);
    sensor_us += 2;
    goto_cycle(p0 + 6);
    send_warp(warp_word(ONE * 16 / 17, 0, 0, ONE, 16 * 30 / 17, 0));
    wait_warp_commit();
    quiesce();
    if (model.n_moves != moves + 1 || model.move_cycle < last_warp + 20 || model.last_commit <= model.move_cycle)
      fail($sformatf("test setup: move in %0d not between the sweep after %0d and the commit in %0d",
                     model.move_cycle, last_warp, model.last_commit));
    if (model.valid[6] || model.valid[7] || model.valid[8] || model.live_tracks() != 9)
      fail("test setup: the warp did not drop exactly tracks 6, 7 and 8");
  endtask

  task automatic test_templates();
    // Spawn places and ticks spread the lit pixels over the banks, word rows and
    // levels, with the spawn tick on both sides of each age limit.
    int cxs [19] = '{5, 122, 40, 90, 16, 48, 116, 110, 112, 81, 13, 35, 32, 47, 24, 119, 70, 63, 69};
    int cys [19] = '{100, 170, 5, 250, 18, 115, 111, 164, 210, 163, 59, 120, 163, 227, 199, 154, 70, 74, 144};
    int ticks [19] = '{20000, 32000, 30, 20000, 80, 10, 20000, 20, 10, 20, 32000, 20000, 30, 30, 20000, 20000,
                       5000, 5000, 20000};
    ring_write(2, AGE3);
    ring_write(3, AGE2);
    ring_write(4, AGE1);
    for (int n = 0; n < 19; n++) template_episode(n, cxs[n], cys[n], ticks[n]);
    quiesce();
    $display("lupus_tb: %0d template probes", probes_run);
    if (probes_run < 300) fail("test setup: too few template probes");

    // patch and corner bounds, close pairs off the table diagonal
    age_race();
    bound_patch();
    west_edge_event(120);
    close_pairs();
  endtask

  // RUN CONTROL
  longint watchdog_ns = 4_000_000;

  initial begin
    model = new();
    foreach (ring_reg[i]) ring_reg[i] = RESET_REG[i];
    foreach (ring_check[i]) ring_check[i] = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    if ($test$plusargs("verbose")) model.verbose = 1;
    void'($value$plusargs("tracks=%d", model.n_tracks));
    random_state = 32'h9E3779B9 ^ (seed * 7919);
    if (random_state == 0) random_state = 1;
    $display("lupus_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    // power-up: both resets together
    #25.0;
    if (test_name == "resets") power_up_status();
    ring_rst_n = 1;
    #30.0;
    @(posedge clk);
    #(drive_delay);
    rst_n = 1;
    wait_core_ready();

    case (test_name)
      "workload": test_workload();
      "random":   test_random();
      "edges":    test_edges();
      "tracks":   test_tracks();
      "warps":    test_warps();
      "resets":   test_resets();
      "ring":     test_ring();
      "surface":  test_surface();
      "corners":  test_corners();
      "pairs":    test_pairs();
      "templates": test_templates();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

  // stop early once the run has clearly failed
  bit give_up = 0;

  initial begin
    wait (give_up);
    finish_run();
  end

  initial begin
    #1;
    #(watchdog_ns * 1.0);
    fail($sformatf("watchdog: test %s still running after %0d ns", test_name, watchdog_ns));
    finish_run();
  end

  bit finishing = 0;

  task automatic finish_run();
    if (finishing) return;
    finishing = 1;
    trk_mode = READY_ALWAYS;
    hold_stream = 0;
    if (failures == 0) quiesce(60);
    if (core_state == CORE_RUN && model.fifo_reserved != 0)
      fail($sformatf("%0d report entries still reserved at the end", model.fifo_reserved));
    if (failures == 0) ring_expect('h12, register_value('h12));
    failures += model.errors;
    $display("lupus_tb: %0d events, %0d corners, %0d spawns, %0d moves, %0d drops, %0d refused, %0d withheld, %0d warps, %0d reports, %0d ring bytes checked",
             model.n_events, model.n_corners, model.n_spawns, model.n_moves, model.n_drops,
             model.n_refused, model.n_withheld, model.n_commits, model.n_reports, ring_bytes_checked);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("lupus_tb: %0d failures", failures);
      $display("BENCH FAIL");
      $error("lupus_tb: %0d failures", failures);
    end
    $finish;
  endtask

endmodule
