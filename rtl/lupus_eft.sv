// Lupus-EFT event-camera feature tracker, one flat block on clk and ring_clk.

module lupus_eft #(
  parameter int N_TRACKS = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ev_valid,
  output logic        ev_ready,
  input  logic [63:0] ev_data,
  input  logic        warp_valid,
  output logic        warp_ready,
  input  logic [89:0] warp_data,
  output logic        trk_valid,
  input  logic        trk_ready,
  output logic [47:0] trk_data,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // SCAN

  // The chains are stitched after placement.
  assign scan_out = 9'd0;

  // RESET

  logic ports_enable;
  logic core_reset;

  lupus_reset_sync u_reset_sync (
    .clk          (clk),
    .rst_n        (rst_n),
    .ports_enable (ports_enable),
    .core_reset   (core_reset)
  );

  // CONFIGURATION RING

  logic [9:0]  cfg_origin_x;
  logic [8:0]  cfg_origin_y;
  logic [14:0] cfg_age3;
  logic [14:0] cfg_age2;
  logic [14:0] cfg_age1;
  logic [14:0] cfg_inactive;
  logic        cfg_enable;
  logic        cfg_spawn_off;
  logic        cfg_loaded;
  logic        stat_outside_inc;
  logic        stat_refused_inc;
  logic        stat_held_set;

  config_ring u_config_ring (
    .clk              (clk),
    .core_reset       (core_reset),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .stat_outside_inc (stat_outside_inc),
    .stat_refused_inc (stat_refused_inc),
    .stat_held_set    (stat_held_set),
    .cfg_origin_x     (cfg_origin_x),
    .cfg_origin_y     (cfg_origin_y),
    .cfg_age3         (cfg_age3),
    .cfg_age2         (cfg_age2),
    .cfg_age1         (cfg_age1),
    .cfg_inactive     (cfg_inactive),
    .cfg_enable       (cfg_enable),
    .cfg_spawn_off    (cfg_spawn_off),
    .cfg_loaded       (cfg_loaded)
  );

  // REPORT FIFO

  logic        fifo_reserve;
  logic        fifo_push;
  logic        fifo_push_reserved;
  logic [47:0] fifo_push_data;
  logic        fifo_release;
  logic        fifo_event_room;
  logic        fifo_drop_room;

  report_fifo u_report_fifo (
    .clk                (clk),
    .core_reset         (core_reset),
    .fifo_reserve       (fifo_reserve),
    .fifo_push          (fifo_push),
    .fifo_push_reserved (fifo_push_reserved),
    .fifo_push_data     (fifo_push_data),
    .fifo_release       (fifo_release),
    .fifo_event_room    (fifo_event_room),
    .fifo_drop_room     (fifo_drop_room),
    .trk_valid          (trk_valid),
    .trk_ready          (trk_ready),
    .trk_data           (trk_data)
  );

  // SURFACE SIDE

  logic [4:0]    slot_phase;
  logic          evt_slot;
  logic          evt_valid;
  logic [6:0]    evt_x;
  logic [7:0]    evt_y;
  logic          evt_pol;
  logic [14:0]   evt_tick;
  logic          evt_corner;
  logic          spawn_valid;
  logic [6:0]    spawn_x;
  logic [7:0]    spawn_y;
  logic          spawn_pol;
  logic [14:0]   spawn_tick;
  logic          patch_valid;
  logic [511:0]  patch_weights;

  logic          command_read;
  logic          command_single;
  logic [2:0]    command_low;
  logic [3:0]    command_column;
  logic          command_column_valid;
  logic [3:0]    command_column_next;
  logic          command_column_next_valid;
  logic [3:0]    command_word;
  logic          command_word_valid;
  logic          command_window;
  logic          command_second;
  logic          command_write;
  logic          command_write_all;
  logic [2:0]    command_write_bank;
  logic [7:0]    command_write_address;
  logic          slot_load;
  logic          slot_merge;
  logic [2:0]    slot_merge_bank;
  logic [14:0]   slot_tick;
  logic          slot_pol;
  logic [3:0]    slot_row;
  logic [6:0]    slot_newer_high;
  logic          slot_newer_wrap;
  logic [44:0]   slot_age_bound;
  logic [2:0]    slot_age_wrap;
  logic          window_load;
  logic          east_load;
  logic [14:0]   corner_tick;
  logic          corner_pol;
  logic [2:0]    corner_offset;
  logic          corner;
  logic          patch_low_load;
  logic          patch_high_load;
  logic [2:0]    patch_offset;
  logic [3:0]    patch_row;
  logic [1151:0] column_slices;  // 144 bits a bank, bank 0 lowest
  logic [255:0]  column_weights; // 32 bits a bank, bank 0 lowest
  logic          core_ready;

  surface_sequencer u_sequencer (
    .clk                       (clk),
    .core_reset                (core_reset),
    .ports_enable              (ports_enable),
    .ev_valid                  (ev_valid),
    .ev_data                   (ev_data),
    .ev_ready                  (ev_ready),
    .core_ready                (core_ready),
    .cfg_origin_x              (cfg_origin_x),
    .cfg_origin_y              (cfg_origin_y),
    .cfg_age3                  (cfg_age3),
    .cfg_age2                  (cfg_age2),
    .cfg_age1                  (cfg_age1),
    .cfg_enable                (cfg_enable),
    .cfg_loaded                (cfg_loaded),
    .fifo_event_room           (fifo_event_room),
    .fifo_reserve              (fifo_reserve),
    .spawn_valid               (spawn_valid),
    .spawn_x                   (spawn_x),
    .spawn_y                   (spawn_y),
    .spawn_pol                 (spawn_pol),
    .spawn_tick                (spawn_tick),
    .slot_phase                (slot_phase),
    .stat_outside_inc          (stat_outside_inc),
    .stat_held_set             (stat_held_set),
    .evt_slot                  (evt_slot),
    .evt_valid                 (evt_valid),
    .evt_x                     (evt_x),
    .evt_y                     (evt_y),
    .evt_pol                   (evt_pol),
    .evt_tick                  (evt_tick),
    .evt_corner                (evt_corner),
    .command_read              (command_read),
    .command_single            (command_single),
    .command_low               (command_low),
    .command_column            (command_column),
    .command_column_valid      (command_column_valid),
    .command_column_next       (command_column_next),
    .command_column_next_valid (command_column_next_valid),
    .command_word              (command_word),
    .command_word_valid        (command_word_valid),
    .command_window            (command_window),
    .command_second            (command_second),
    .command_write             (command_write),
    .command_write_all         (command_write_all),
    .command_write_bank        (command_write_bank),
    .command_write_address     (command_write_address),
    .slot_load                 (slot_load),
    .slot_merge                (slot_merge),
    .slot_merge_bank           (slot_merge_bank),
    .slot_tick                 (slot_tick),
    .slot_pol                  (slot_pol),
    .slot_row                  (slot_row),
    .slot_newer_high           (slot_newer_high),
    .slot_newer_wrap           (slot_newer_wrap),
    .slot_age_bound            (slot_age_bound),
    .slot_age_wrap             (slot_age_wrap),
    .window_load               (window_load),
    .east_load                 (east_load),
    .corner_tick               (corner_tick),
    .corner_pol                (corner_pol),
    .corner_offset             (corner_offset),
    .corner                    (corner),
    .patch_low_load            (patch_low_load),
    .patch_high_load           (patch_high_load),
    .patch_offset              (patch_offset),
    .patch_row                 (patch_row)
  );

  // SURFACE BANKS

  surface_bank #(
    .BANK (0)
  ) u_bank_0 (
    .clk                       (clk),
    .core_reset                (core_reset),
    .scan_en                   (scan_en),
    .command_read              (command_read),
    .command_single            (command_single),
    .command_low               (command_low),
    .command_column            (command_column),
    .command_column_valid      (command_column_valid),
    .command_column_next       (command_column_next),
    .command_column_next_valid (command_column_next_valid),
    .command_word              (command_word),
    .command_word_valid        (command_word_valid),
    .command_window            (command_window),
    .command_second            (command_second),
    .command_write             (command_write),
    .command_write_all         (command_write_all),
    .command_write_bank        (command_write_bank),
    .command_write_address     (command_write_address),
    .slot_load                 (slot_load),
    .slot_merge                (slot_merge),
    .slot_merge_bank           (slot_merge_bank),
    .slot_tick                 (slot_tick),
    .slot_pol                  (slot_pol),
    .slot_row                  (slot_row),
    .slot_newer_high           (slot_newer_high),
    .slot_newer_wrap           (slot_newer_wrap),
    .slot_age_bound            (slot_age_bound),
    .slot_age_wrap             (slot_age_wrap),
    .column_slice              (column_slices[143:0]),
    .column_weights            (column_weights[31:0])
  );

  surface_bank #(
    .BANK (1)
  ) u_bank_1 (
    .clk                       (clk),
    .core_reset                (core_reset),
    .scan_en                   (scan_en),
    .command_read              (command_read),
    .command_single            (command_single),
    .command_low               (command_low),
    .command_column            (command_column),
    .command_column_valid      (command_column_valid),
    .command_column_next       (command_column_next),
    .command_column_next_valid (command_column_next_valid),
    .command_word              (command_word),
    .command_word_valid        (command_word_valid),
    .command_window            (command_window),
    .command_second            (command_second),
    .command_write             (command_write),
    .command_write_all         (command_write_all),
    .command_write_bank        (command_write_bank),
    .command_write_address     (command_write_address),
    .slot_load                 (slot_load),
    .slot_merge                (slot_merge),
    .slot_merge_bank           (slot_merge_bank),
    .slot_tick                 (slot_tick),
    .slot_pol                  (slot_pol),
    .slot_row                  (slot_row),
    .slot_newer_high           (slot_newer_high),
    .slot_newer_wrap           (slot_newer_wrap),
    .slot_age_bound            (slot_age_bound),
    .slot_age_wrap             (slot_age_wrap),
    .column_slice              (column_slices[287:144]),
    .column_weights            (column_weights[63:32])
  );

  surface_bank #(
    .BANK (2)
  ) u_bank_2 (
    .clk                       (clk),
    .core_reset                (core_reset),
    .scan_en                   (scan_en),
    .command_read              (command_read),
    .command_single            (command_single),
    .command_low               (command_low),
    .command_column            (command_column),
    .command_column_valid      (command_column_valid),
    .command_column_next       (command_column_next),
    .command_column_next_valid (command_column_next_valid),
    .command_word              (command_word),
    .command_word_valid        (command_word_valid),
    .command_window            (command_window),
    .command_second            (command_second),
    .command_write             (command_write),
    .command_write_all         (command_write_all),
    .command_write_bank        (command_write_bank),
    .command_write_address     (command_write_address),
    .slot_load                 (slot_load),
    .slot_merge                (slot_merge),
    .slot_merge_bank           (slot_merge_bank),
    .slot_tick                 (slot_tick),
    .slot_pol                  (slot_pol),
    .slot_row                  (slot_row),
    .slot_newer_high           (slot_newer_high),
    .slot_newer_wrap           (slot_newer_wrap),
    .slot_age_bound            (slot_age_bound),
    .slot_age_wrap             (slot_age_wrap),
    .column_slice              (column_slices[431:288]),
    .column_weights            (column_weights[95:64])
  );

  surface_bank #(
    .BANK (3)
  ) u_bank_3 (
    .clk                       (clk),
    .core_reset                (core_reset),
    .scan_en                   (scan_en),
    .command_read              (command_read),
    .command_single            (command_single),
    .command_low               (command_low),
    .command_column            (command_column),
    .command_column_valid      (command_column_valid),
    .command_column_next       (command_column_next),
    .command_column_next_valid (command_column_next_valid),
    .command_word              (command_word),
    .command_word_valid        (command_word_valid),
    .command_window            (command_window),
    .command_second            (command_second),
    .command_write             (command_write),
    .command_write_all         (command_write_all),
    .command_write_bank        (command_write_bank),
    .command_write_address     (command_write_address),
    .slot_load                 (slot_load),
    .slot_merge                (slot_merge),
    .slot_merge_bank           (slot_merge_bank),
    .slot_tick                 (slot_tick),
    .slot_pol                  (slot_pol),
    .slot_row                  (slot_row),
    .slot_newer_high           (slot_newer_high),
    .slot_newer_wrap           (slot_newer_wrap),
    .slot_age_bound            (slot_age_bound),
    .slot_age_wrap             (slot_age_wrap),
    .column_slice              (column_slices[575:432]),
    .column_weights            (column_weights[127:96])
  );

  surface_bank #(
    .BANK (4)
  ) u_bank_4 (
    .clk                       (clk),
    .core_reset                (core_reset),
    .scan_en                   (scan_en),
    .command_read              (command_read),
    .command_single            (command_single),
    .command_low               (command_low),
    .command_column            (command_column),
    .command_column_valid      (command_column_valid),
    .command_column_next       (command_column_next),
    .command_column_next_valid (command_column_next_valid),
    .command_word              (command_word),
    .command_word_valid        (command_word_valid),
    .command_window            (command_window),
    .command_second            (command_second),
    .command_write             (command_write),
    .command_write_all         (command_write_all),
    .command_write_bank        (command_write_bank),
    .command_write_address     (command_write_address),
    .slot_load                 (slot_load),
    .slot_merge                (slot_merge),
    .slot_merge_bank           (slot_merge_bank),
    .slot_tick                 (slot_tick),
    .slot_pol                  (slot_pol),
    .slot_row                  (slot_row),
    .slot_newer_high           (slot_newer_high),
    .slot_newer_wrap           (slot_newer_wrap),
    .slot_age_bound            (slot_age_bound),
    .slot_age_wrap             (slot_age_wrap),
    .column_slice              (column_slices[719:576]),
    .column_weights            (column_weights[159:128])
  );

  surface_bank #(
    .BANK (5)
  ) u_bank_5 (
    .clk                       (clk),
    .core_reset                (core_reset),
    .scan_en                   (scan_en),
    .command_read              (command_read),
    .command_single            (command_single),
    .command_low               (command_low),
    .command_column            (command_column),
    .command_column_valid      (command_column_valid),
    .command_column_next       (command_column_next),
    .command_column_next_valid (command_column_next_valid),
    .command_word              (command_word),
    .command_word_valid        (command_word_valid),
    .command_window            (command_window),
    .command_second            (command_second),
    .command_write             (command_write),
    .command_write_all         (command_write_all),
    .command_write_bank        (command_write_bank),
    .command_write_address     (command_write_address),
    .slot_load                 (slot_load),
    .slot_merge                (slot_merge),
    .slot_merge_bank           (slot_merge_bank),
    .slot_tick                 (slot_tick),
    .slot_pol                  (slot_pol),
    .slot_row                  (slot_row),
    .slot_newer_high           (slot_newer_high),
    .slot_newer_wrap           (slot_newer_wrap),
    .slot_age_bound            (slot_age_bound),
    .slot_age_wrap             (slot_age_wrap),
    .column_slice              (column_slices[863:720]),
    .column_weights            (column_weights[191:160])
  );

  surface_bank #(
    .BANK (6)
  ) u_bank_6 (
    .clk                       (clk),
    .core_reset                (core_reset),
    .scan_en                   (scan_en),
    .command_read              (command_read),
    .command_single            (command_single),
    .command_low               (command_low),
    .command_column            (command_column),
    .command_column_valid      (command_column_valid),
    .command_column_next       (command_column_next),
    .command_column_next_valid (command_column_next_valid),
    .command_word              (command_word),
    .command_word_valid        (command_word_valid),
    .command_window            (command_window),
    .command_second            (command_second),
    .command_write             (command_write),
    .command_write_all         (command_write_all),
    .command_write_bank        (command_write_bank),
    .command_write_address     (command_write_address),
    .slot_load                 (slot_load),
    .slot_merge                (slot_merge),
    .slot_merge_bank           (slot_merge_bank),
    .slot_tick                 (slot_tick),
    .slot_pol                  (slot_pol),
    .slot_row                  (slot_row),
    .slot_newer_high           (slot_newer_high),
    .slot_newer_wrap           (slot_newer_wrap),
    .slot_age_bound            (slot_age_bound),
    .slot_age_wrap             (slot_age_wrap),
    .column_slice              (column_slices[1007:864]),
    .column_weights            (column_weights[223:192])
  );

  surface_bank #(
    .BANK (7)
  ) u_bank_7 (
    .clk                       (clk),
    .core_reset                (core_reset),
    .scan_en                   (scan_en),
    .command_read              (command_read),
    .command_single            (command_single),
    .command_low               (command_low),
    .command_column            (command_column),
    .command_column_valid      (command_column_valid),
    .command_column_next       (command_column_next),
    .command_column_next_valid (command_column_next_valid),
    .command_word              (command_word),
    .command_word_valid        (command_word_valid),
    .command_window            (command_window),
    .command_second            (command_second),
    .command_write             (command_write),
    .command_write_all         (command_write_all),
    .command_write_bank        (command_write_bank),
    .command_write_address     (command_write_address),
    .slot_load                 (slot_load),
    .slot_merge                (slot_merge),
    .slot_merge_bank           (slot_merge_bank),
    .slot_tick                 (slot_tick),
    .slot_pol                  (slot_pol),
    .slot_row                  (slot_row),
    .slot_newer_high           (slot_newer_high),
    .slot_newer_wrap           (slot_newer_wrap),
    .slot_age_bound            (slot_age_bound),
    .slot_age_wrap             (slot_age_wrap),
    .column_slice              (column_slices[1151:1008]),
    .column_weights            (column_weights[255:224])
  );

  // CORNER TEST AND PATCH

  corner_detector u_corner (
    .clk           (clk),
    .scan_en       (scan_en),
    .column_slices (column_slices),
    .window_load   (window_load),
    .east_load     (east_load),
    .corner_tick   (corner_tick),
    .corner_pol    (corner_pol),
    .corner_offset (corner_offset),
    .corner        (corner)
  );

  patch_collector u_patch (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .column_weights  (column_weights),
    .patch_low_load  (patch_low_load),
    .patch_high_load (patch_high_load),
    .patch_offset    (patch_offset),
    .patch_row       (patch_row),
    .patch_valid     (patch_valid),
    .patch_weights   (patch_weights)
  );

  // TRACK SIDE


  track_update #(
    .N_TRACKS (N_TRACKS)
  ) u_update (
    .clk                (clk),
    .core_reset         (core_reset),
    .ports_enable       (ports_enable),
    .scan_en            (scan_en),
    .slot_phase         (slot_phase),
    .core_ready         (core_ready),
    .cfg_inactive       (cfg_inactive),
    .cfg_spawn_off      (cfg_spawn_off),
    .evt_slot           (evt_slot),
    .evt_valid          (evt_valid),
    .evt_x              (evt_x),
    .evt_y              (evt_y),
    .evt_pol            (evt_pol),
    .evt_tick           (evt_tick),
    .evt_corner         (evt_corner),
    .patch_valid        (patch_valid),
    .patch_weights      (patch_weights),
    .spawn_valid        (spawn_valid),
    .spawn_x            (spawn_x),
    .spawn_y            (spawn_y),
    .spawn_pol          (spawn_pol),
    .spawn_tick         (spawn_tick),
    .stat_refused_inc   (stat_refused_inc),
    .warp_valid         (warp_valid),
    .warp_data          (warp_data),
    .warp_ready         (warp_ready),
    .fifo_drop_room     (fifo_drop_room),
    .fifo_push          (fifo_push),
    .fifo_push_reserved (fifo_push_reserved),
    .fifo_push_data     (fifo_push_data),
    .fifo_release       (fifo_release)
  );

endmodule
