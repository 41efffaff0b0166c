// Track entries with their range comparators and inactivity checks.
module track_table #(
  parameter int N_TRACKS = 16
) (
  input  logic                     clk,
  input  logic                     core_reset,
  input  logic                     scan_en,
  input  logic [4:0]               slot_phase,
  input  logic [14:0]              cfg_inactive,

  input  logic                     evt_valid,
  input  logic [6:0]               evt_x,
  input  logic [7:0]               evt_y,
  input  logic [14:0]              evt_tick,
  input  logic [9:0]               probe_x,       // rounded position of the moved track
  input  logic [9:0]               probe_y,

  input  logic [N_TRACKS-1:0]      spawn_track,
  input  logic [N_TRACKS-1:0]      write_track,   // spawn or move write
  input  logic [12:0]              write_x,
  input  logic [12:0]              write_y,
  input  logic [N_TRACKS-1:0]      add_track,
  input  logic [89:0]              score_data,
  input  logic [4:0]               count_data,
  input  logic [14:0]              tick_data,
  input  logic [N_TRACKS-1:0]      arm_track,
  input  logic [N_TRACKS-1:0]      drop_track,
  input  logic [N_TRACKS-1:0]      report_taken,
  input  logic                     commit,
  input  logic [N_TRACKS*13-1:0]   shadow_x,
  input  logic [N_TRACKS*13-1:0]   shadow_y,

  output logic [N_TRACKS-1:0]      valid,
  output logic [N_TRACKS-1:0]      pending,
  output logic [N_TRACKS*13-1:0]   position_x,
  output logic [N_TRACKS*13-1:0]   position_y,
  output logic [N_TRACKS*15-1:0]   last_tick,
  output logic [N_TRACKS*90-1:0]   scores,
  output logic [N_TRACKS*5-1:0]    counts,
  output logic [N_TRACKS*N_TRACKS-1:0] older,  // bit i*N+j: i is older than j
  output logic [N_TRACKS-1:0]      hit,
  output logic [N_TRACKS-1:0]      nearby,
  output logic [N_TRACKS-1:0]      stale
);

  // Distance d = a - round(p) lies in -16..16 or -8..8.
  function automatic logic within_16(input logic [9:0] d);
    within_16 = (d[9:5] == 5'b00000 && (!d[4] || d[3:0] == 4'b0000)) || d[9:4] == 6'b111111;
  endfunction

  function automatic logic within_8(input logic [9:0] d);
    within_8 = (d[9:4] == 6'b000000 && (!d[3] || d[2:0] == 3'b000)) || d[9:3] == 7'b1111111;
  endfunction

  // BROADCAST OPERAND
  logic [9:0] operand_x;
  logic [9:0] operand_y;

  assign operand_x = slot_phase[0] ? {3'b000, evt_x} : probe_x;
  assign operand_y = slot_phase[0] ? {2'b00, evt_y} : probe_y;

  // INACTIVITY WINDOW
  // A track is stale when last lies in the circular range stale_low..stale_high,
  // which holds the ages INACTIVE+1 up to 2^15-256 seen from now.
  logic [14:0] now;
  logic [14:0] stale_low;
  logic [14:0] stale_high;
  logic        stale_never;
  logic        stale_wraps;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      now <= '0;
    end else if (slot_phase[0] && evt_valid) begin
      now <= evt_tick;
    end
  end

  always_ff @(posedge clk) begin
    stale_low <= now + 15'd256;
    stale_high <= now + ~cfg_inactive;
    stale_never <= cfg_inactive >= 15'd32512;
  end

  assign stale_wraps = stale_low > stale_high;

  // ENTRIES
  logic [N_TRACKS-1:0] within_near;
  logic [N_TRACKS-1:0] within_hit;
  logic [N_TRACKS-1:0] armed;
  logic [N_TRACKS-1:0] inactive;

  for (genvar t = 0; t < N_TRACKS; t++) begin : track
    logic [12:0]     pos_x;
    logic [12:0]     pos_y;
    logic [14:0]     last;
    logic [8:0][9:0] score;
    logic [4:0]      count;
    logic            score_clk;
    logic [9:0]      distance_x;
    logic [9:0]      distance_y;
    logic            above_low;
    logic            below_high;
    logic            entry_valid;
    logic            entry_pending;
    logic            entry_armed;

    // Position
    always_ff @(posedge clk) begin
      if (commit && valid[t]) begin
        pos_x <= shadow_x[t*13 +: 13];
        pos_y <= shadow_y[t*13 +: 13];
      end else if (write_track[t]) begin
        pos_x <= write_x;
        pos_y <= write_y;
      end
    end

    always_ff @(posedge clk) begin
      if (spawn_track[t] || add_track[t]) begin
        last <= tick_data;
      end
    end

    // Scores and count
    // Spawns and moves load zeros from the shared bus, adds load the sums.
    lupus_clock_gate score_gate (
      .clk         (clk),
      .enable      (add_track[t] | write_track[t]),
      .test_enable (scan_en),
      .gated_clk   (score_clk)
    );

    always_ff @(posedge score_clk) begin
      score <= score_data;
      count <= count_data;
    end

    // Flags
    always_ff @(posedge clk) begin
      if (core_reset) begin
        entry_valid <= 1'b0;
        entry_pending <= 1'b0;
      end else begin
        entry_valid <= (entry_valid & ~drop_track[t]) | spawn_track[t];
        entry_pending <= (entry_pending & ~report_taken[t]) | drop_track[t];
      end
    end

    always_ff @(posedge clk) begin
      if (spawn_track[t]) begin
        entry_armed <= 1'b0;
      end else if (arm_track[t]) begin
        entry_armed <= 1'b1;
      end
    end

    // Range comparators
    // round(p) = p[12:4] + p[3], so a - round(p) = a + ~p[12:4] + ~p[3].
    assign distance_x = operand_x + {~pos_x[12], ~pos_x[12:4]} + {9'd0, ~pos_x[3]};
    assign distance_y = operand_y + {~pos_y[12], ~pos_y[12:4]} + {9'd0, ~pos_y[3]};
    assign within_near[t] = within_16(distance_x) && within_16(distance_y);
    assign within_hit[t] = within_8(distance_x) && within_8(distance_y);

    // Inactivity comparators
    assign above_low = last >= stale_low;
    assign below_high = last <= stale_high;
    assign inactive[t] = !stale_never && (stale_wraps ? (above_low || below_high) : (above_low && below_high));

    assign valid[t] = entry_valid;
    assign pending[t] = entry_pending;
    assign armed[t] = entry_armed;
    assign position_x[t*13 +: 13] = pos_x;
    assign position_y[t*13 +: 13] = pos_y;
    assign last_tick[t*15 +: 15] = last;
    assign scores[t*90 +: 90] = score;
    assign counts[t*5 +: 5] = count;
  end

  // BIRTH ORDER
  // Only the upper half is stored, a spawned track is younger than every other.
  for (genvar i = 0; i < N_TRACKS; i++) begin : age_row
    for (genvar j = 0; j < N_TRACKS; j++) begin : age_column
      if (i < j) begin : stored
        logic elder;

        always_ff @(posedge clk) begin
          if (spawn_track[j]) begin
            elder <= 1'b1;
          end else if (spawn_track[i]) begin
            elder <= 1'b0;
          end
        end

        assign older[i*N_TRACKS + j] = elder;
      end else if (i > j) begin : mirrored
        assign older[i*N_TRACKS + j] = ~age_row[j].age_column[i].stored.elder;
      end else begin : diagonal
        assign older[i*N_TRACKS + j] = 1'b0;
      end
    end
  end

  // CHECK RESULTS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      hit <= '0;
      nearby <= '0;
      stale <= '0;
    end else begin
      if (slot_phase[0]) begin
        hit <= within_hit & valid & armed & {N_TRACKS{evt_valid}};
      end
      if (slot_phase[0] || slot_phase[2]) begin
        nearby <= within_near & valid;
      end
      if (slot_phase[2]) begin
        stale <= inactive & valid;
      end
    end
  end

endmodule
