// Spawn decision, template writes and the template SRAM.
module spawn_unit #(
  parameter int N_TRACKS = 16
) (
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 scan_en,
  input  logic [4:0]           slot_phase,

  input  logic                 event_valid,   // checked event, held for its slot
  input  logic                 event_corner,
  input  logic                 spawn_off,     // core's copy of CONTROL.SPAWN_OFF
  input  logic [6:0]           event_x,
  input  logic [7:0]           event_y,
  input  logic                 event_pol,
  input  logic [14:0]          event_tick,
  input  logic                 near_any,
  input  logic [N_TRACKS-1:0]  track_valid,
  input  logic [N_TRACKS-1:0]  track_pending,

  input  logic                 patch_valid,
  input  logic [511:0]         patch_weights,
  input  logic                 read_enable,
  input  logic [4:0]           read_track,

  output logic                 spawn_valid,
  output logic [6:0]           spawn_x,
  output logic [7:0]           spawn_y,
  output logic                 spawn_pol,
  output logic [14:0]          spawn_tick,
  output logic [N_TRACKS-1:0]  spawn_track,
  output logic [4:0]           spawn_index,
  output logic                 stat_refused_inc,
  output logic [N_TRACKS-1:0]  arm_track,
  output logic [255:0]         template_word
);

  function automatic logic valid_of(input logic [N_TRACKS-1:0] vector, input logic [4:0] index);
    valid_of = 1'b0;
    for (int t = 0; t < N_TRACKS; t++) begin
      if (index == 5'(t)) begin
        valid_of = vector[t];
      end
    end
  endfunction

  // FREE ENTRY
  logic [N_TRACKS-1:0] free;
  logic [N_TRACKS-1:0] first_free;
  logic                candidate;

  assign free = ~track_valid & ~track_pending;
  assign first_free = free & (~free + 1'b1);

  always_comb begin
    spawn_index = '0;
    for (int t = 0; t < N_TRACKS; t++) begin
      if (first_free[t]) begin
        spawn_index = spawn_index | 5'(t);
      end
    end
  end

  // DECISION
  // While SPAWN_OFF is set, a corner with no track near it is no candidate: it spawns
  // nothing and is not counted as refused.
  assign candidate = slot_phase[1] && event_valid && event_corner && !spawn_off && !near_any;
  assign spawn_valid = candidate && (free != '0);
  assign spawn_track = spawn_valid ? first_free : '0;
  assign spawn_x = event_x;
  assign spawn_y = event_y;
  assign spawn_pol = event_pol;
  assign spawn_tick = event_tick;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stat_refused_inc <= 1'b0;
    end else begin
      stat_refused_inc <= candidate && (free == '0);
    end
  end

  // SPAWNS AWAITING THEIR PATCH
  // The patch of the spawn in T+1 arrives in T+16, three slots later. A record
  // dies when its track is dropped, so a reused index is never armed early.
  logic [2:0]      record_valid;
  logic [2:0]      record_alive;
  logic [2:0][4:0] record_index;
  logic [2:0]      record_live;

  for (genvar r = 0; r < 3; r++) begin : record
    assign record_live[r] = record_alive[r] & valid_of(track_valid, record_index[r]);
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      record_valid <= '0;
    end else if (slot_phase[1]) begin
      record_valid <= {record_valid[1:0], spawn_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (slot_phase[1]) begin
      record_index <= {record_index[1:0], spawn_index};
      record_alive <= {record_live[1:0], 1'b1};
    end else begin
      record_alive <= record_live;
    end
  end

  // TEMPLATE WRITE
  logic           write_valid;
  logic           write_alive;
  logic [4:0]     write_index;
  logic           write_live;
  logic           writing;
  logic           patch_clk;
  logic [511:0]   patch;

  assign write_live = write_alive & valid_of(track_valid, write_index);
  assign writing = write_valid && (slot_phase[3] || slot_phase[4]);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_valid <= 1'b0;
    end else if (slot_phase[1]) begin
      write_valid <= patch_valid && record_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    if (slot_phase[1]) begin
      write_index <= record_index[2];
      write_alive <= record_live[2];
    end else begin
      write_alive <= write_live;
    end
  end

  lupus_clock_gate patch_gate (
    .clk         (clk),
    .enable      (patch_valid),
    .test_enable (scan_en),
    .gated_clk   (patch_clk)
  );

  always_ff @(posedge patch_clk) begin
    patch <= patch_weights;
  end

  for (genvar t = 0; t < N_TRACKS; t++) begin : arm
    assign arm_track[t] = write_valid && write_live && slot_phase[4] && write_index == 5'(t);
  end

  // TEMPLATE SRAM
  // Reads of words 2t and 2t+1 in phases 1 and 2, writes in phases 3 and 4.
  logic         sram_ce;
  logic         sram_we;
  logic [5:0]   sram_addr;
  logic [255:0] sram_wdata;

  assign sram_ce = read_enable || writing;
  assign sram_we = writing;
  assign sram_addr = writing ? {write_index, slot_phase[4]} : {read_track, slot_phase[2]};
  assign sram_wdata = slot_phase[4] ? patch[511:256] : patch[255:0];

  lupus_sram_64x256 template_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (template_word)
  );

endmodule
