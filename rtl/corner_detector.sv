// Window registers and circle ranks of the corner test.
module corner_detector (
  input  logic          clk,
  input  logic          scan_en,

  input  logic [1151:0] column_slices,
  input  logic          window_load,
  input  logic          east_load,
  input  logic [14:0]   corner_tick,
  input  logic          corner_pol,
  input  logic [2:0]    corner_offset,

  output logic          corner
);

  // CIRCLE OFFSETS

  localparam int INNER = 16;
  localparam int OUTER = 20;

  localparam int INNER_DX [INNER] = '{ 0,  1,  2,  3,  3,  3,  2,  1,  0, -1, -2, -3, -3, -3, -2, -1};
  localparam int INNER_DY [INNER] = '{ 3,  3,  2,  1,  0, -1, -2, -3, -3, -3, -2, -1,  0,  1,  2,  3};
  localparam int OUTER_DX [OUTER] = '{ 0,  1,  2,  3,  4,  4,  4,  3,  2,  1,
                                       0, -1, -2, -3, -4, -4, -4, -3, -2, -1};
  localparam int OUTER_DY [OUTER] = '{ 4,  4,  3,  2,  1,  0, -1, -2, -3, -4,
                                      -4, -4, -3, -2, -1,  0,  1,  2,  3,  4};

  // WINDOW REGISTERS

  // window[b] holds the slice of bank b, column xl - 4 + ((b - xl + 4) mod 8). The
  // bank of column xl - 4 then delivers column xl + 4, of which only rows yl - 1 to
  // yl + 1 lie on a circle, so window_east keeps those three.
  logic [143:0] window [8];
  logic [47:0]  window_east;
  logic [14:0]  event_bound;
  logic         event_pol;
  logic [2:0]   event_offset;
  logic         window_clock;
  logic         east_clock;
  logic [2:0]   east_bank;

  lupus_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_load),
    .test_enable (scan_en),
    .gated_clk   (window_clock)
  );

  always_ff @(posedge window_clock) begin
    for (int b = 0; b < 8; b++) begin
      window[b] <= column_slices[144*b +: 144];
    end
    event_bound  <= corner_tick + 15'd256;
    event_pol    <= corner_pol;
    event_offset <= corner_offset;
  end

  assign east_bank = event_offset + 3'd4;

  lupus_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (east_load),
    .test_enable (scan_en),
    .gated_clk   (east_clock)
  );

  always_ff @(posedge east_clock) begin
    window_east <= column_slices[144*east_bank + 48 +: 48];
  end

  // PIXEL RANKS

  // A pixel of the event's polarity ranks {1, (s - e - 256) mod 2^15}. The key is
  // kept as the tick and an upper flag (s < e + 256 modulo 2^15), which orders ahead
  // of the tick, so no pixel needs a subtractor.
  logic                rank_load;
  logic                rank_clock;
  logic [15*INNER-1:0] inner_tick;
  logic [INNER-1:0]    inner_valid;
  logic [INNER-1:0]    inner_upper;
  logic [15*OUTER-1:0] outer_tick;
  logic [OUTER-1:0]    outer_valid;
  logic [OUTER-1:0]    outer_upper;

  always_ff @(posedge clk) begin
    rank_load <= east_load;
  end

  lupus_clock_gate u_rank_gate (
    .clk         (clk),
    .enable      (rank_load),
    .test_enable (scan_en),
    .gated_clk   (rank_clock)
  );

  function automatic logic [15:0] pixel(input int dx, input int dy);
    logic [2:0] bank;
    if (dx == 4) begin
      return window_east[16*(dy + 1) +: 16];
    end
    bank = event_offset + 3'(dx);
    return window[bank][16*(dy + 4) +: 16];
  endfunction

  always_ff @(posedge rank_clock) begin
    for (int k = 0; k < INNER; k++) begin
      logic [15:0] code;
      code = pixel(INNER_DX[k], INNER_DY[k]);
      inner_tick[15*k +: 15] <= code[14:0];
      inner_valid[k]         <= (code != 16'd0) && (code[15] == event_pol);
      inner_upper[k]         <= code[14:0] < event_bound;
    end
    for (int k = 0; k < OUTER; k++) begin
      logic [15:0] code;
      code = pixel(OUTER_DX[k], OUTER_DY[k]);
      outer_tick[15*k +: 15] <= code[14:0];
      outer_valid[k]         <= (code != 16'd0) && (code[15] == event_pol);
      outer_upper[k]         <= code[14:0] < event_bound;
    end
  end

  // ARC TESTS

  logic inner_pass;
  logic outer_pass;

  corner_circle #(
    .SIZE           (INNER),
    .ARC_MIN        (3),
    .ARC_MAX        (6),
    .COMPLEMENT_MIN (10),
    .COMPLEMENT_MAX (13)
  ) u_inner (
    .clk        (clk),
    .rank_tick  (inner_tick),
    .rank_valid (inner_valid),
    .rank_upper (inner_upper),
    .pass       (inner_pass)
  );

  corner_circle #(
    .SIZE           (OUTER),
    .ARC_MIN        (4),
    .ARC_MAX        (8),
    .COMPLEMENT_MIN (12),
    .COMPLEMENT_MAX (16)
  ) u_outer (
    .clk        (clk),
    .rank_tick  (outer_tick),
    .rank_valid (outer_valid),
    .rank_upper (outer_upper),
    .pass       (outer_pass)
  );

  always_ff @(posedge clk) begin
    corner <= inner_pass & outer_pass;
  end

endmodule
