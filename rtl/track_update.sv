// Track side of the core: scores, moves, drops and reports around the track table.
module track_update #(
  parameter int N_TRACKS = 16
) (
  input  logic          clk,
  input  logic          core_reset,
  input  logic          ports_enable,
  input  logic          scan_en,
  input  logic [4:0]    slot_phase,
  input  logic          core_ready,
  input  logic [14:0]   cfg_inactive,
  input  logic          cfg_spawn_off,

  input  logic          evt_slot,
  input  logic          evt_valid,
  input  logic [6:0]    evt_x,
  input  logic [7:0]    evt_y,
  input  logic          evt_pol,
  input  logic [14:0]   evt_tick,
  input  logic          evt_corner,
  input  logic          patch_valid,
  input  logic [511:0]  patch_weights,

  output logic          spawn_valid,
  output logic [6:0]    spawn_x,
  output logic [7:0]    spawn_y,
  output logic          spawn_pol,
  output logic [14:0]   spawn_tick,
  output logic          stat_refused_inc,

  input  logic          warp_valid,
  input  logic [89:0]   warp_data,
  output logic          warp_ready,

  input  logic          fifo_drop_room,
  output logic          fifo_push,
  output logic          fifo_push_reserved,
  output logic [47:0]   fifo_push_data,
  output logic          fifo_release
);

  localparam int N = N_TRACKS;

  function automatic logic [4:0] encode(input logic [N-1:0] onehot);
    encode = '0;
    for (int t = 0; t < N; t++) begin
      if (onehot[t]) begin
        encode = encode | 5'(t);
      end
    end
  endfunction

  // CHECKED EVENT
  logic        event_slot;
  logic        event_valid;
  logic        event_corner;
  logic        event_pol;
  logic [6:0]  event_x;
  logic [7:0]  event_y;
  logic [14:0] event_tick;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      event_slot <= 1'b0;
      event_valid <= 1'b0;
    end else if (slot_phase[0]) begin
      event_slot <= evt_slot;
      event_valid <= evt_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_phase[0]) begin
      event_corner <= evt_corner;
      event_pol <= evt_pol;
      event_x <= evt_x;
      event_y <= evt_y;
      event_tick <= evt_tick;
    end
  end

  // TABLE
  logic [N-1:0]     valid;
  logic [N-1:0]     pending;
  logic [N*13-1:0]  position_x;
  logic [N*13-1:0]  position_y;
  logic [N*15-1:0]  last_tick;
  logic [N*90-1:0]  scores;
  logic [N*5-1:0]   counts;
  logic [N*N-1:0]   older;
  logic [N-1:0]     hit;
  logic [N-1:0]     nearby;
  logic [N-1:0]     stale;

  logic [N-1:0]     spawn_track;
  logic [N-1:0]     write_track;
  logic [12:0]      write_x;
  logic [12:0]      write_y;
  logic [N-1:0]     add_track;
  logic [89:0]      score_data;
  logic [4:0]       count_data;
  logic [N-1:0]     arm_track;
  logic [N-1:0]     drop_track;
  logic [N-1:0]     report_taken;
  logic             commit;
  logic [N*13-1:0]  shadow_x;
  logic [N*13-1:0]  shadow_y;
  logic [N-1:0]     warp_drop;
  logic [9:0]       probe_x;
  logic [9:0]       probe_y;

  track_table #(
    .N_TRACKS (N)
  ) table_entries (
    .clk          (clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .slot_phase   (slot_phase),
    .cfg_inactive (cfg_inactive),
    .evt_valid    (evt_valid),
    .evt_x        (evt_x),
    .evt_y        (evt_y),
    .evt_tick     (evt_tick),
    .probe_x      (probe_x),
    .probe_y      (probe_y),
    .spawn_track  (spawn_track),
    .write_track  (write_track),
    .write_x      (write_x),
    .write_y      (write_y),
    .add_track    (add_track),
    .score_data   (score_data),
    .count_data   (count_data),
    .tick_data    (event_tick),
    .arm_track    (arm_track),
    .drop_track   (drop_track),
    .report_taken (report_taken),
    .commit       (commit),
    .shadow_x     (shadow_x),
    .shadow_y     (shadow_y),
    .valid        (valid),
    .pending      (pending),
    .position_x   (position_x),
    .position_y   (position_y),
    .last_tick    (last_tick),
    .scores       (scores),
    .counts       (counts),
    .older        (older),
    .hit          (hit),
    .nearby       (nearby),
    .stale        (stale)
  );

  // SPAWN AND TEMPLATE
  logic         hit_any;
  logic [4:0]   hit_index;
  logic [4:0]   spawn_index;
  logic [255:0] template_word;

  assign hit_any = hit != '0;
  assign hit_index = encode(hit);

  spawn_unit #(
    .N_TRACKS (N)
  ) spawn (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .slot_phase       (slot_phase),
    .event_valid      (event_valid),
    .event_corner     (event_corner),
    .spawn_off        (cfg_spawn_off),
    .event_x          (event_x),
    .event_y          (event_y),
    .event_pol        (event_pol),
    .event_tick       (event_tick),
    .near_any         (nearby != '0),
    .track_valid      (valid),
    .track_pending    (pending),
    .patch_valid      (patch_valid),
    .patch_weights    (patch_weights),
    .read_enable      (hit_any && (slot_phase[1] || slot_phase[2])),
    .read_track       (hit_index),
    .spawn_valid      (spawn_valid),
    .spawn_x          (spawn_x),
    .spawn_y          (spawn_y),
    .spawn_pol        (spawn_pol),
    .spawn_tick       (spawn_tick),
    .spawn_track      (spawn_track),
    .spawn_index      (spawn_index),
    .stat_refused_inc (stat_refused_inc),
    .arm_track        (arm_track),
    .template_word    (template_word)
  );

  // WARP
  warp_unit #(
    .N_TRACKS (N)
  ) warp (
    .clk          (clk),
    .core_reset   (core_reset),
    .ports_enable (ports_enable),
    .scan_en      (scan_en),
    .slot_phase   (slot_phase),
    .core_ready   (core_ready),
    .warp_valid   (warp_valid),
    .warp_data    (warp_data),
    .warp_ready   (warp_ready),
    .track_valid  (valid),
    .track_older  (older),
    .position_x   (position_x),
    .position_y   (position_y),
    .write_track  (write_track),
    .commit       (commit),
    .shadow_x     (shadow_x),
    .shadow_y     (shadow_y),
    .warp_drop    (warp_drop)
  );

  // POSITION READ
  // Phase 0 reads the track about to move, phase 1 the track hit by the event.
  logic [N-1:0] move_track;
  logic [N-1:0] read_select;
  logic [12:0]  read_x;
  logic [12:0]  read_y;

  assign read_select = slot_phase[0] ? move_track : hit;

  always_comb begin
    read_x = '0;
    read_y = '0;
    for (int t = 0; t < N; t++) begin
      if (read_select[t]) begin
        read_x = read_x | position_x[t*13 +: 13];
        read_y = read_y | position_y[t*13 +: 13];
      end
    end
  end

  // OFFSET TO THE TRACK
  // dx = xl - round(px) lies in -8..8, so five bits of the difference suffice.
  logic [4:0] offset_x;
  logic [4:0] offset_y;

  always_ff @(posedge clk) begin
    if (slot_phase[1]) begin
      offset_x <= event_x[4:0] + ~read_x[8:4] + {4'd0, ~read_x[3]};
      offset_y <= event_y[4:0] + ~read_y[8:4] + {4'd0, ~read_y[3]};
    end
  end

  // TEMPLATE WEIGHTS
  // Shift (sx, sy) uses column dx - sx + 8 and row dy - sy + 8, that is
  // column offset k = 1 - sx and row offset m = 1 - sy from dx + 7 and dy + 7.
  logic [2:0][5:0]  column;
  logic [2:0][5:0]  row;
  logic [2:0][31:0] column_bits;
  logic [2:0][2:0][1:0] pick;
  logic [2:0][2:0][1:0] weight;
  logic             weight_clk;

  for (genvar k = 0; k < 3; k++) begin : window
    assign column[k] = {offset_x[4], offset_x} + 6'(7 + k);
    assign row[k] = {offset_y[4], offset_y} + 6'(7 + k);
    assign column_bits[k] = template_word[32*column[k][2:0] +: 32];
  end

  for (genvar k = 0; k < 3; k++) begin : pick_column
    for (genvar m = 0; m < 3; m++) begin : pick_row
      logic in_word;

      assign in_word = slot_phase[2] ? column[k][5:3] == 3'b000 : column[k][5:3] == 3'b001;
      assign pick[k][m] = (in_word && row[m][5:4] == 2'b00) ? column_bits[k][2*row[m][3:0] +: 2] : 2'b00;
    end
  end

  lupus_clock_gate weight_gate (
    .clk         (clk),
    .enable      (hit_any && (slot_phase[2] || slot_phase[3])),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    if (slot_phase[2]) begin
      weight <= pick;
    end else begin
      weight <= weight | pick;
    end
  end

  // SCORE ADD
  // Phase 3 reads the hit track's scores, phase 4 adds the weights. The sums
  // stay in the stage register for the argmax of a move.
  logic [8:0][9:0] stage_sum;
  logic [4:0]      stage_count;
  logic            stage_clk;
  logic [89:0]     read_scores;
  logic [4:0]      read_count;
  logic [8:0][9:0] sums;
  logic            completing;

  always_comb begin
    read_scores = '0;
    read_count = '0;
    for (int t = 0; t < N; t++) begin
      if (hit[t]) begin
        read_scores = read_scores | scores[t*90 +: 90];
        read_count = read_count | counts[t*5 +: 5];
      end
    end
  end

  for (genvar s = 0; s < 9; s++) begin : adder
    logic [10:0] total;

    assign total = {1'b0, stage_sum[s]} + {9'd0, weight[2 - s % 3][2 - s / 3]};
    assign sums[s] = total[10] ? 10'd1023 : total[9:0];
  end

  lupus_clock_gate stage_gate (
    .clk         (clk),
    .enable      (hit_any && (slot_phase[3] || slot_phase[4])),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (slot_phase[3]) begin
      stage_sum <= read_scores;
      stage_count <= read_count;
    end else begin
      stage_sum <= sums;
    end
  end

  assign add_track = slot_phase[4] ? hit & valid : '0;
  assign completing = add_track != '0 && stage_count == 5'd31;
  assign score_data = slot_phase[4] ? sums : '0;
  assign count_data = slot_phase[4] ? stage_count + 5'd1 : '0;

  // MOVE
  // The 32nd add in T+4 requests a move, the argmax runs in T+5, the new
  // position is formed in T+6 and written in T+7.
  logic            move_request;
  logic [4:0]      move_index;
  logic [14:0]     move_tick;
  logic            move_live;
  logic [1:0]      shift_x;         // -1, 0 or 1
  logic [1:0]      shift_y;
  logic [12:0]     base_x;
  logic [12:0]     base_y;
  logic [9:0]      base_round_x;
  logic [9:0]      base_round_y;
  logic [12:0]     move_x;
  logic [12:0]     move_y;
  logic            move_fire;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      move_request <= 1'b0;
    end else if (slot_phase[4]) begin
      move_request <= completing;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_phase[4]) begin
      move_track <= hit;
      move_index <= hit_index;
      move_tick <= event_tick;
    end
  end

  // Highest score, ties to the centre and then to raster order.
  localparam int ORDER [9] = '{4, 0, 1, 2, 3, 5, 6, 7, 8};

  logic [8:0] winner;

  always_comb begin
    for (int a = 0; a < 9; a++) begin
      winner[a] = 1'b1;
      for (int b = 0; b < 9; b++) begin
        if (b < a) begin
          winner[a] = winner[a] & (stage_sum[ORDER[a]] > stage_sum[ORDER[b]]);
        end else if (b > a) begin
          winner[a] = winner[a] & (stage_sum[ORDER[a]] >= stage_sum[ORDER[b]]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      move_live <= 1'b0;
    end else if (slot_phase[0]) begin
      move_live <= move_request && (move_track & valid) != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_phase[0]) begin
      shift_x <= '0;
      shift_y <= '0;
      for (int a = 0; a < 9; a++) begin
        if (winner[a]) begin
          shift_x <= 2'(ORDER[a] % 3 - 1);
          shift_y <= 2'(ORDER[a] / 3 - 1);
        end
      end
      base_x <= read_x;
      base_y <= read_y;
      base_round_x <= {read_x[12], read_x[12:4]} + {9'd0, read_x[3]};
      base_round_y <= {read_y[12], read_y[12:4]} + {9'd0, read_y[3]};
    end
  end

  function automatic logic [12:0] step(input logic [12:0] base, input logic [1:0] shift);
    logic [9:0] high;
    high = {base[12], base[12:4]} + {{8{shift[1]}}, shift};
    if (high[9:8] == 2'b01) begin
      step = 13'h0fff;
    end else if (high[9:8] == 2'b10) begin
      step = 13'h1000;
    end else begin
      step = {high[8:0], base[3:0]};
    end
  endfunction

  always_ff @(posedge clk) begin
    if (slot_phase[1]) begin
      move_x <= step(base_x, shift_x);
      move_y <= step(base_y, shift_y);
      probe_x <= base_round_x + {{8{shift_x[1]}}, shift_x};
      probe_y <= base_round_y + {{8{shift_y[1]}}, shift_y};
    end
  end

  assign move_fire = slot_phase[2] && move_live;

  // TABLE WRITES
  assign write_track = spawn_track | (move_fire ? move_track : '0);
  assign write_x = slot_phase[1] ? {2'b00, event_x, 4'b0000} : move_x;
  assign write_y = slot_phase[1] ? {1'b0, event_y, 4'b0000} : move_y;

  // SEPARATION AND INACTIVITY DROPS
  logic [N-1:0] younger;         // younger than the moved track
  logic         move_done;
  logic         older_close;
  logic         probe_outside;
  logic         self_drop;
  logic [N-1:0] phase_3_drop;

  always_ff @(posedge clk) begin
    if (slot_phase[2]) begin
      for (int u = 0; u < N; u++) begin
        younger[u] <= 1'b0;
        for (int t = 0; t < N; t++) begin
          if (move_track[t] && older[t*N + u]) begin
            younger[u] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      move_done <= 1'b0;
    end else if (slot_phase[2]) begin
      move_done <= move_fire;
    end
  end

  assign older_close = (nearby & ~younger & ~move_track) != '0;
  assign probe_outside = probe_x[9] || probe_x[8:7] != 2'b00 || probe_y[9:8] != 2'b00;
  assign self_drop = move_done && (older_close || probe_outside);
  assign phase_3_drop = slot_phase[3] ? valid & ((nearby & younger & {N{move_done}}) | (move_track & {N{self_drop}}) | stale) : '0;
  assign drop_track = phase_3_drop | warp_drop;

  // REPORTS
  // A drop report in a cycle that also releases a reservation is pushed into
  // that reservation, so push and release never meet in one cycle.
  logic [N-1:0] pending_first;
  logic [12:0]  drop_x;
  logic [12:0]  drop_y;
  logic [14:0]  drop_tick;
  logic         spawned;
  logic         reserved_push;
  logic         release_request;
  logic         drop_push;

  assign pending_first = pending & (~pending + 1'b1);

  always_comb begin
    drop_x = '0;
    drop_y = '0;
    drop_tick = '0;
    for (int t = 0; t < N; t++) begin
      if (pending_first[t]) begin
        drop_x = drop_x | position_x[t*13 +: 13];
        drop_y = drop_y | position_y[t*13 +: 13];
        drop_tick = drop_tick | last_tick[t*15 +: 15];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_phase[1]) begin
      spawned <= spawn_valid;
    end
  end

  assign reserved_push = spawn_valid || move_fire;
  assign release_request = (slot_phase[4] && event_slot && !spawned && !completing)
                        || (slot_phase[2] && move_request && !move_live);
  assign drop_push = !reserved_push && fifo_drop_room && pending != '0;
  assign report_taken = drop_push ? pending_first : '0;

  assign fifo_push = reserved_push || drop_push;
  assign fifo_push_reserved = reserved_push || (drop_push && release_request);
  assign fifo_release = release_request && !drop_push;

  always_comb begin
    if (spawn_valid) begin
      fifo_push_data = {event_tick, 1'b0, event_y, 4'b0000, 2'b00, event_x, 4'b0000, spawn_index, 2'd0};
    end else if (move_fire) begin
      fifo_push_data = {move_tick, move_y, move_x, move_index, 2'd1};
    end else begin
      fifo_push_data = {drop_tick, drop_y, drop_x, encode(pending_first), 2'd2};
    end
  end

endmodule
