// Configuration ring with the core's copy of the ring registers and the status counters.

module config_ring (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        stat_outside_inc,
  input  logic        stat_refused_inc,
  input  logic        stat_held_set,
  output logic [9:0]  cfg_origin_x,
  output logic [8:0]  cfg_origin_y,
  output logic [14:0] cfg_age3,
  output logic [14:0] cfg_age2,
  output logic [14:0] cfg_age1,
  output logic [14:0] cfg_inactive,
  output logic        cfg_enable,
  output logic        cfg_spawn_off,
  output logic        cfg_loaded
);

  // RING DOMAIN

  logic        write_flag;
  logic        ring_reset_hold;
  logic        load_request;
  logic        load_ack;
  logic [81:0] load_data;
  logic        status_request;
  logic        status_ack;
  logic [33:0] status_data;

  ring_node u_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .write_flag      (write_flag),
    .ring_reset_hold (ring_reset_hold),
    .load_request    (load_request),
    .load_ack        (load_ack),
    .load_data       (load_data),
    .status_request  (status_request),
    .status_ack      (status_ack),
    .status_data     (status_data)
  );

  // SYNCHRONIZERS

  logic write_flag_sync;
  logic ring_reset_sync;
  logic load_ack_sync;
  logic status_ack_sync;

  lupus_sync u_write_flag_sync (
    .clk (clk),
    .d   (write_flag),
    .q   (write_flag_sync)
  );

  lupus_sync u_ring_reset_sync (
    .clk (clk),
    .d   (ring_reset_hold),
    .q   (ring_reset_sync)
  );

  lupus_sync u_load_ack_sync (
    .clk (clk),
    .d   (load_ack),
    .q   (load_ack_sync)
  );

  lupus_sync u_status_ack_sync (
    .clk (clk),
    .d   (status_ack),
    .q   (status_ack_sync)
  );

  // CONFIGURATION LOAD

  // A load starts after every core reset and whenever the write flag differs
  // from its value in the last loaded snapshot. The ring takes the flag into
  // the snapshot with the words, so every write is either in the words that
  // the core loads or differs from the flag that it keeps, and starts the next
  // load. The ring reset abandons a load in flight and re-arms the detector on
  // the flag's reset value without loading. The first load after a core reset
  // stays owed until one completes, so it waits for the ring reset to end.
  logic load_first;
  logic flag_seen;
  logic load_start;
  logic load_done;

  assign load_start = !load_request && !load_ack_sync && !ring_reset_sync
                      && (load_first || write_flag_sync != flag_seen);
  assign load_done = load_request && load_ack_sync && !ring_reset_sync;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      load_request <= 1'b0;
      load_first <= 1'b1;
      flag_seen <= write_flag_sync;
      cfg_loaded <= 1'b0;
    end else begin
      if (ring_reset_sync) begin
        flag_seen <= write_flag_sync;
      end else if (load_done) begin
        flag_seen <= load_data[81];
      end
      if (load_start) begin
        load_request <= 1'b1;
      end else if (ring_reset_sync || load_done) begin
        load_request <= 1'b0;
      end
      if (load_done) begin
        load_first <= 1'b0;
        cfg_loaded <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset && load_done) begin
      {cfg_spawn_off, cfg_enable, cfg_inactive, cfg_age1, cfg_age2, cfg_age3, cfg_origin_y, cfg_origin_x} <= load_data[80:0];
    end
  end

  // STATUS COUNTERS

  logic [15:0] stat_outside;
  logic [15:0] stat_refused;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stat_outside <= 16'd0;
      stat_refused <= 16'd0;
    end else begin
      if (stat_outside_inc && stat_outside != 16'hffff) begin
        stat_outside <= stat_outside + 16'd1;
      end
      if (stat_refused_inc && stat_refused != 16'hffff) begin
        stat_refused <= stat_refused + 16'd1;
      end
    end
  end

  // HELD FLAG

  logic stat_held;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stat_held <= 1'b0;
    end else if (stat_held_set) begin
      stat_held <= 1'b1;
    end
  end

  // STATUS COPY

  // Four-phase handshake that never stops for a core reset, so the ring sees
  // the cleared counters and flags while the core is in reset: the request
  // rises while the acknowledge is low and falls while it is high. Only the
  // ring reset holds the request low, which starts the handshake from a known
  // state at power-up. The held copy changes only between handshakes.
  always_ff @(posedge clk) begin
    if (ring_reset_sync) begin
      status_request <= 1'b0;
    end else begin
      status_request <= !status_ack_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (!status_request && !status_ack_sync) begin
      status_data <= {stat_held, cfg_loaded, stat_refused, stat_outside};
    end
  end

endmodule
