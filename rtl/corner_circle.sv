// Arc test of one circle of ranked pixels.
module corner_circle #(
  parameter int SIZE           = 16,
  parameter int ARC_MIN        = 3,
  parameter int ARC_MAX        = 6,
  parameter int COMPLEMENT_MIN = 10,
  parameter int COMPLEMENT_MAX = 13
) (
  input  logic               clk,
  input  logic [15*SIZE-1:0] rank_tick,
  input  logic [SIZE-1:0]    rank_valid,
  input  logic [SIZE-1:0]    rank_upper,
  output logic               pass
);

  // RANK COMPARE MATRIX

  // member[p][q] is 1 when pixel q ranks at least as high as pixel p. Ranks of valid
  // pixels order first by the upper flag and then by tick. An invalid pixel ranks
  // lowest, so its set is the whole circle, which is never a single arc.
  logic [SIZE-1:0] member_next [SIZE];
  logic [SIZE-1:0] member      [SIZE];

  always_comb begin
    for (int p = 0; p < SIZE; p++) begin
      member_next[p]    = '0;
      member_next[p][p] = 1'b1;
    end
    for (int p = 0; p < SIZE; p++) begin
      for (int q = p + 1; q < SIZE; q++) begin
        logic greater;
        logic equal;
        logic q_at_least_p;
        logic p_at_least_q;
        greater = rank_tick[15*q +: 15] > rank_tick[15*p +: 15];
        equal   = rank_tick[15*q +: 15] == rank_tick[15*p +: 15];
        if (rank_upper[q] != rank_upper[p]) begin
          q_at_least_p = rank_upper[q];
          p_at_least_q = rank_upper[p];
        end else begin
          q_at_least_p = greater | equal;
          p_at_least_q = ~greater;
        end
        member_next[p][q] = ~rank_valid[p] | (rank_valid[q] & q_at_least_p);
        member_next[q][p] = ~rank_valid[q] | (rank_valid[p] & p_at_least_q);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < SIZE; p++) begin
      member[p] <= member_next[p];
    end
  end

  // ARC SHAPE AND LENGTH

  localparam int COUNT_BITS = $clog2(SIZE + 1);

  logic                  single_next [SIZE];
  logic [COUNT_BITS-1:0] length_next [SIZE];
  logic                  single      [SIZE];
  logic [COUNT_BITS-1:0] length      [SIZE];

  function automatic logic [COUNT_BITS-1:0] population(input logic [SIZE-1:0] bits);
    logic [COUNT_BITS-1:0] partial [2*SIZE];
    for (int k = 0; k < SIZE; k++) begin
      partial[SIZE + k] = COUNT_BITS'(bits[k]);
    end
    for (int k = SIZE - 1; k > 0; k--) begin
      partial[k] = partial[2*k] + partial[2*k + 1];
    end
    return partial[1];
  endfunction

  always_comb begin
    for (int p = 0; p < SIZE; p++) begin
      logic rising;
      logic any;
      logic several;
      any     = 1'b0;
      several = 1'b0;
      for (int k = 0; k < SIZE; k++) begin
        rising  = member[p][k] & ~member[p][(k + SIZE - 1) % SIZE];
        several = several | (any & rising);
        any     = any | rising;
      end
      single_next[p] = any & ~several;
      length_next[p] = population(member[p]);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < SIZE; p++) begin
      single[p] <= single_next[p];
      length[p] <= length_next[p];
    end
  end

  // CIRCLE RESULT

  logic [SIZE-1:0] pixel_pass;

  always_comb begin
    for (int p = 0; p < SIZE; p++) begin
      pixel_pass[p] = single[p]
                    & (((length[p] >= COUNT_BITS'(ARC_MIN)) && (length[p] <= COUNT_BITS'(ARC_MAX)))
                    || ((length[p] >= COUNT_BITS'(COMPLEMENT_MIN))
                    && (length[p] <= COUNT_BITS'(COMPLEMENT_MAX))));
    end
  end

  always_ff @(posedge clk) begin
    pass <= |pixel_pass;
  end

endmodule
