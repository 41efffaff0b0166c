// Event ingress, slot phase, clear sweep and the static schedule of the surface banks.
module surface_sequencer (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         ports_enable,

  input  logic         ev_valid,
  input  logic [63:0]  ev_data,
  output logic         ev_ready,
  output logic         core_ready,     // clear sweep and first load done

  input  logic [9:0]   cfg_origin_x,
  input  logic [8:0]   cfg_origin_y,
  input  logic [14:0]  cfg_age3,
  input  logic [14:0]  cfg_age2,
  input  logic [14:0]  cfg_age1,
  input  logic         cfg_enable,
  input  logic         cfg_loaded,

  input  logic         fifo_event_room,
  output logic         fifo_reserve,

  input  logic         spawn_valid,
  input  logic [6:0]   spawn_x,
  input  logic [7:0]   spawn_y,
  input  logic         spawn_pol,
  input  logic [14:0]  spawn_tick,

  output logic [4:0]   slot_phase,
  output logic         stat_outside_inc,
  output logic         stat_held_set,

  output logic         evt_slot,
  output logic         evt_valid,
  output logic [6:0]   evt_x,
  output logic [7:0]   evt_y,
  output logic         evt_pol,
  output logic [14:0]  evt_tick,
  output logic         evt_corner,

  output logic         command_read,
  output logic         command_single,
  output logic [2:0]   command_low,
  output logic [3:0]   command_column,
  output logic         command_column_valid,
  output logic [3:0]   command_column_next,
  output logic         command_column_next_valid,
  output logic [3:0]   command_word,
  output logic         command_word_valid,
  output logic         command_window,
  output logic         command_second,
  output logic         command_write,
  output logic         command_write_all,
  output logic [2:0]   command_write_bank,
  output logic [7:0]   command_write_address,

  output logic         slot_load,
  output logic         slot_merge,
  output logic [2:0]   slot_merge_bank,
  output logic [14:0]  slot_tick,
  output logic         slot_pol,
  output logic [3:0]   slot_row,
  output logic [6:0]   slot_newer_high,
  output logic         slot_newer_wrap,
  output logic [44:0]  slot_age_bound,
  output logic [2:0]   slot_age_wrap,

  output logic         window_load,
  output logic         east_load,
  output logic [14:0]  corner_tick,
  output logic         corner_pol,
  output logic [2:0]   corner_offset,
  input  logic         corner,

  output logic         patch_low_load,
  output logic         patch_high_load,
  output logic [2:0]   patch_offset,
  output logic [3:0]   patch_row
);

  // INGRESS REGISTERS

  logic        ingress_valid;
  logic [9:0]  ingress_x;
  logic [8:0]  ingress_y;
  logic        ingress_pol;
  logic [14:0] ingress_time;
  logic        ready_sampled;

  always_ff @(posedge clk) begin
    ingress_valid <= ev_valid;
    ingress_x     <= ev_data[9:0];
    ingress_y     <= ev_data[18:10];
    ingress_pol   <= ev_data[19];
    ingress_time  <= ev_data[35:21];
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ready_sampled <= 1'b0;
    end else begin
      ready_sampled <= ev_ready;
    end
  end

  assign fifo_reserve = ingress_valid & ready_sampled;

  // SLOT PHASE

  always_ff @(posedge clk) begin
    if (core_reset) begin
      slot_phase <= 5'b00001;
    end else begin
      slot_phase <= {slot_phase[3:0], slot_phase[4]};
    end
  end

  // CLEAR SWEEP

  // The bank registers hold word 0 and the command bus word 1 from reset, so the
  // counter starts at 2 and is two cycles ahead of the SRAM write.
  logic [8:0] sweep_word;
  logic       sweeping;
  logic       sweep_done;

  assign sweeping   = ~sweep_word[8];
  assign sweep_done = sweep_word == 9'd258;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sweep_word <= 9'd2;
    end else if (!sweep_done) begin
      sweep_word <= sweep_word + 9'd1;
    end
  end

  // REGION CHECK

  logic [10:0] local_x;
  logic [9:0]  local_y;
  logic        accepted;
  logic        in_region;
  logic        event_valid;
  logic        event_tested;
  logic [14:0] event_tick;
  logic [10:0] window_start;
  logic [10:0] window_end;

  assign local_x      = {1'b0, ingress_x} - {1'b0, cfg_origin_x};
  assign local_y      = {1'b0, ingress_y} - {1'b0, cfg_origin_y};
  assign accepted     = ingress_valid & ready_sampled;
  assign in_region    = (local_x[10:7] == 4'd0) & (local_y[9:8] == 2'd0);
  assign event_valid  = accepted & cfg_enable & in_region;
  assign event_tested = event_valid
                      & (local_x[6:0] >= 7'd4) & (local_x[6:0] <= 7'd123)
                      & (local_y[7:0] >= 8'd4) & (local_y[7:0] <= 8'd251);
  assign event_tick   = (ingress_time == 15'd0) ? 15'd1 : ingress_time;
  assign window_start = {1'b0, ingress_x} - {1'b0, cfg_origin_x} - 11'd4;
  assign window_end   = {1'b0, ingress_x} - {1'b0, cfg_origin_x} + 11'd4;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stat_outside_inc <= 1'b0;
    end else begin
      stat_outside_inc <= accepted & cfg_enable & ~in_region;
    end
  end

  // EVENT SLOT PIPELINE

  // Stage k holds the event accepted 5k + 1 to 5k + 5 cycles ago and shifts at the end
  // of every phase-1 cycle, so stage 3 shows the event in its check cycle.
  logic        stage_slot   [4];
  logic        stage_valid  [4];
  logic        stage_tested [4];
  logic [6:0]  stage_x      [4];
  logic [7:0]  stage_y      [4];
  logic        stage_pol    [4];
  logic [14:0] stage_tick   [4];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int k = 0; k < 4; k++) begin
        stage_slot[k]   <= 1'b0;
        stage_valid[k]  <= 1'b0;
        stage_tested[k] <= 1'b0;
      end
    end else if (slot_phase[1]) begin
      stage_slot[0]   <= accepted;
      stage_valid[0]  <= event_valid;
      stage_tested[0] <= event_tested;
      for (int k = 1; k < 4; k++) begin
        stage_slot[k]   <= stage_slot[k-1];
        stage_valid[k]  <= stage_valid[k-1];
        stage_tested[k] <= stage_tested[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_phase[1]) begin
      stage_x[0]    <= local_x[6:0];
      stage_y[0]    <= local_y[7:0];
      stage_pol[0]  <= ingress_pol;
      stage_tick[0] <= event_tick;
      for (int k = 1; k < 4; k++) begin
        stage_x[k]    <= stage_x[k-1];
        stage_y[k]    <= stage_y[k-1];
        stage_pol[k]  <= stage_pol[k-1];
        stage_tick[k] <= stage_tick[k-1];
      end
    end
  end

  // SPAWN PIPELINE

  // A spawn arrives in phase 1 of the slot before its patch slot and moves along with
  // the slot stages, so a spawn one slot later can follow without a conflict.
  logic        patch_valid  [3];
  logic [6:0]  patch_x      [2];
  logic [7:0]  patch_y      [2];
  logic        patch_pol;
  logic [14:0] patch_tick;
  logic        patch_pol_first;
  logic [14:0] patch_tick_first;
  logic [2:0]  patch_offset_last;
  logic [3:0]  patch_row_last;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int k = 0; k < 3; k++) begin
        patch_valid[k] <= 1'b0;
      end
    end else if (slot_phase[1]) begin
      patch_valid[0] <= spawn_valid;
      patch_valid[1] <= patch_valid[0];
      patch_valid[2] <= patch_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    if (slot_phase[1]) begin
      patch_x[0]        <= spawn_x;
      patch_y[0]        <= spawn_y;
      patch_pol_first   <= spawn_pol;
      patch_tick_first  <= spawn_tick;
      patch_x[1]        <= patch_x[0];
      patch_y[1]        <= patch_y[0];
      patch_pol         <= patch_pol_first;
      patch_tick        <= patch_tick_first;
      patch_offset_last <= patch_x[1][2:0];
      patch_row_last    <= patch_y[1][3:0];
    end
  end

  assign patch_offset = patch_offset_last;
  assign patch_row    = patch_row_last;

  // EVENT READY

  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= sweep_done & cfg_loaded;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ev_ready <= 1'b0;
    end else begin
      ev_ready <= ports_enable & slot_phase[4] & sweep_done & cfg_loaded & fifo_event_room
                & ~patch_valid[0];
    end
  end

  // HELD FLAG

  // In a phase-1 cycle the ingress registers hold ev_valid and ev_ready of the phase-0
  // cycle before it, and patch_valid[0] still holds the value that gated that ev_ready.
  logic ready_seen;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= ready_seen | ready_sampled;
    end
  end

  assign stat_held_set = slot_phase[1] & ingress_valid & ~ready_sampled & ~patch_valid[0] & ready_seen;

  // BANK COMMANDS

  // The command bus leads the SRAM access by two cycles. A slot reads pass 1 (word A,
  // then word B) in phases 3 and 4 and pass 2 in phases 0 and 1, and the event writes
  // its own word with the last pass-2 read.
  logic       event_now;
  logic       patch_now;
  logic [6:0] slot_x;
  logic [7:0] slot_y;
  logic [3:0] word_second;
  logic       word_second_valid;
  logic [7:0] pass_start;

  assign event_now         = stage_valid[0];
  assign patch_now         = patch_valid[1];
  assign slot_x            = event_now ? stage_x[0] : patch_x[1];
  assign slot_y            = event_now ? stage_y[0] : patch_y[1];
  assign word_second       = slot_y[3] ? slot_y[7:4] + 4'd1 : slot_y[7:4] - 4'd1;
  assign word_second_valid = slot_y[3] ? (slot_y[7:4] != 4'd15) : (slot_y[7:4] != 4'd0);
  assign pass_start        = event_now ? {1'b0, slot_x} + 8'd4 : {1'b0, slot_x};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      command_read          <= 1'b0;
      command_write         <= 1'b1;
      command_write_all     <= 1'b1;
      command_write_address <= 8'd1;
    end else if (sweeping) begin
      command_read          <= 1'b0;
      command_write         <= 1'b1;
      command_write_all     <= 1'b1;
      command_write_address <= sweep_word[7:0];
    end else begin
      command_write_all     <= 1'b0;
      command_write_address <= {slot_x[6:3], slot_y[7:4]};
      if (slot_phase[1]) begin
        command_read  <= event_valid | patch_valid[0];
        command_write <= 1'b0;
      end else if (slot_phase[2] || slot_phase[3]) begin
        command_read  <= event_now | patch_now;
        command_write <= 1'b0;
      end else if (slot_phase[4]) begin
        command_read  <= event_now | patch_now;
        command_write <= event_now;
      end else begin
        command_read  <= 1'b0;
        command_write <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    command_write_bank <= slot_x[2:0];
    if (slot_phase[1]) begin
      command_window <= ~patch_valid[0];
      command_single <= 1'b0;
      command_second <= 1'b0;
      command_word   <= patch_valid[0] ? patch_y[0][7:4] : local_y[7:4];
      command_word_valid <= 1'b1;
      if (patch_valid[0]) begin
        command_low               <= patch_x[0][2:0];
        command_column            <= patch_x[0][6:3] - 4'd1;
        command_column_valid      <= patch_x[0][6:3] != 4'd0;
        command_column_next       <= patch_x[0][6:3];
        command_column_next_valid <= 1'b1;
      end else begin
        command_low               <= window_start[2:0];
        command_column            <= window_start[6:3];
        command_column_valid      <= window_start[10:7] == 4'd0;
        command_column_next       <= window_end[6:3];
        command_column_next_valid <= window_end[10:7] == 4'd0;
      end
    end else if (slot_phase[3]) begin
      command_single            <= event_now;
      command_second            <= 1'b0;
      command_word              <= slot_y[7:4];
      command_word_valid        <= 1'b1;
      command_low               <= pass_start[2:0];
      command_column            <= pass_start[6:3];
      command_column_valid      <= ~pass_start[7];
      command_column_next       <= pass_start[6:3] + 4'd1;
      command_column_next_valid <= ~event_now & (pass_start[6:3] != 4'd15);
    end else if (slot_phase[2] || slot_phase[4]) begin
      command_second     <= 1'b1;
      command_word       <= word_second;
      command_word_valid <= word_second_valid;
    end
  end

  // SLOT BUS

  logic [14:0] bound_tick;
  logic [15:0] age_difference [3];

  assign bound_tick        = event_now ? stage_tick[0] : patch_tick;
  assign age_difference[0] = {1'b0, bound_tick} - {1'b0, cfg_age3};
  assign age_difference[1] = {1'b0, bound_tick} - {1'b0, cfg_age2};
  assign age_difference[2] = {1'b0, bound_tick} - {1'b0, cfg_age1};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      slot_load  <= 1'b0;
      slot_merge <= 1'b0;
    end else begin
      slot_load  <= slot_phase[3] & (event_now | patch_now);
      slot_merge <= slot_phase[3] & event_now;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_phase[3]) begin
      slot_merge_bank <= slot_x[2:0];
      slot_tick       <= bound_tick;
      slot_pol        <= event_now ? stage_pol[0] : patch_pol;
      slot_row        <= slot_y[3:0];
      slot_newer_high <= bound_tick[14:8] + 7'd1;
      slot_newer_wrap <= bound_tick[14:8] == 7'h7f;
      for (int k = 0; k < 3; k++) begin
        slot_age_bound[15*k +: 15] <= age_difference[k][14:0];
        slot_age_wrap[k]           <= ~age_difference[k][15];
      end
    end
  end

  // CORNER AND PATCH STROBES

  always_ff @(posedge clk) begin
    if (core_reset) begin
      window_load     <= 1'b0;
      east_load       <= 1'b0;
      patch_low_load  <= 1'b0;
      patch_high_load <= 1'b0;
    end else begin
      window_load     <= slot_phase[1] & stage_tested[0];
      east_load       <= slot_phase[3] & stage_tested[1];
      patch_low_load  <= slot_phase[1] & patch_valid[1];
      patch_high_load <= slot_phase[3] & patch_valid[2];
    end
  end

  assign corner_tick   = stage_tick[1];
  assign corner_pol    = stage_pol[1];
  assign corner_offset = stage_x[1][2:0];

  // CHECK CYCLE OUTPUTS

  always_ff @(posedge clk) begin
    if (core_reset) begin
      evt_slot   <= 1'b0;
      evt_valid  <= 1'b0;
      evt_corner <= 1'b0;
    end else begin
      evt_slot   <= slot_phase[4] & stage_slot[3];
      evt_valid  <= slot_phase[4] & stage_valid[3];
      evt_corner <= slot_phase[4] & stage_tested[3] & corner;
    end
  end

  assign evt_x    = stage_x[3];
  assign evt_y    = stage_y[3];
  assign evt_pol  = stage_pol[3];
  assign evt_tick = stage_tick[3];

endmodule
