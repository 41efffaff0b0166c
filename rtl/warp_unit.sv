// Affine warp of the track positions into shadow registers, and its commit.
module warp_unit #(
  parameter int N_TRACKS = 16
) (
  input  logic                          clk,
  input  logic                          core_reset,
  input  logic                          ports_enable,
  input  logic                          scan_en,
  input  logic [4:0]                    slot_phase,
  input  logic                          core_ready,     // clear sweep and first load done

  input  logic                          warp_valid,
  input  logic [89:0]                   warp_data,
  output logic                          warp_ready,

  input  logic [N_TRACKS-1:0]           track_valid,
  input  logic [N_TRACKS*N_TRACKS-1:0]  track_older,
  input  logic [N_TRACKS*13-1:0]        position_x,
  input  logic [N_TRACKS*13-1:0]        position_y,
  input  logic [N_TRACKS-1:0]           write_track,    // spawn or move written this cycle

  output logic                          commit,
  output logic [N_TRACKS*13-1:0]        shadow_x,
  output logic [N_TRACKS*13-1:0]        shadow_y,
  output logic [N_TRACKS-1:0]           warp_drop
);

  function automatic logic within_16(input logic [9:0] d);
    within_16 = (d[9:5] == 5'b00000 && (!d[4] || d[3:0] == 4'b0000)) || d[9:4] == 6'b111111;
  endfunction

  // PORT
  logic        warp_valid_q;
  logic        ready_before;
  logic        data_clk;
  logic [89:0] warp_data_q;
  logic        accept;
  logic        busy;

  always_ff @(posedge clk) begin
    warp_valid_q <= warp_valid;
  end

  // The data register loads only while warp_ready is 1, so it holds the
  // accepted warp until its commit.
  lupus_clock_gate data_gate (
    .clk         (clk),
    .enable      (warp_ready),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    warp_data_q <= warp_data;
  end

  assign accept = warp_valid_q && ready_before;

  // An acceptance is seen only in the cycle after it, through the port register,
  // so warp_ready rests for a cycle after every cycle in which it was 1.
  always_ff @(posedge clk) begin
    warp_ready <= ports_enable && !core_reset && core_ready && !warp_ready && !accept && (!busy || commit);
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ready_before <= 1'b0;
      busy <= 1'b0;
    end else begin
      ready_before <= warp_ready;
      busy <= (busy && !commit) || accept;
    end
  end

  // COMMIT WINDOW
  logic [5:0] elapsed;      // cycles since acceptance, saturates at 32
  logic       slot_written;

  always_ff @(posedge clk) begin
    if (accept) begin
      elapsed <= 6'd2;
    end else if (!elapsed[5]) begin
      elapsed <= elapsed + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset || slot_phase[4]) begin
      slot_written <= 1'b0;
    end else if (write_track != '0) begin
      slot_written <= 1'b1;
    end
  end

  // ISSUE
  logic [N_TRACKS-1:0] dirty;
  logic [N_TRACKS-1:0] issue;
  logic [4:0]          issue_index;
  logic [12:0]         issue_x;
  logic [12:0]         issue_y;

  assign issue = busy ? dirty & (~dirty + 1'b1) : '0;

  always_comb begin
    issue_index = '0;
    issue_x = '0;
    issue_y = '0;
    for (int t = 0; t < N_TRACKS; t++) begin
      if (issue[t]) begin
        issue_index = issue_index | 5'(t);
        issue_x = issue_x | position_x[t*13 +: 13];
        issue_y = issue_y | position_y[t*13 +: 13];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      dirty <= '0;
    end else if (accept) begin
      dirty <= '1;
    end else begin
      dirty <= (dirty & ~issue) | write_track;
    end
  end

  // MULTIPLY
  // Each coordinate is split into a low unsigned half and a high signed half,
  // so every product register holds a 16 x 7 or 16 x 6 product.
  logic               operand_valid;
  logic [4:0]         operand_index;
  logic signed [12:0] operand_x;
  logic signed [12:0] operand_y;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= issue != '0;
    end
  end

  always_ff @(posedge clk) begin
    operand_index <= issue_index;
    operand_x <= issue_x;
    operand_y <= issue_y;
  end

  logic signed [15:0] a00;
  logic signed [15:0] a01;
  logic signed [15:0] a10;
  logic signed [15:0] a11;
  logic signed [12:0] tx;
  logic signed [12:0] ty;

  assign a00 = warp_data_q[15:0];
  assign a01 = warp_data_q[31:16];
  assign a10 = warp_data_q[47:32];
  assign a11 = warp_data_q[63:48];
  assign tx = warp_data_q[76:64];
  assign ty = warp_data_q[89:77];

  logic signed [7:0]  low_x;
  logic signed [7:0]  low_y;
  logic signed [5:0]  high_x;
  logic signed [5:0]  high_y;

  assign low_x = {1'b0, operand_x[6:0]};
  assign low_y = {1'b0, operand_y[6:0]};
  assign high_x = operand_x[12:7];
  assign high_y = operand_y[12:7];

  logic               product_valid;
  logic [4:0]         product_index;
  logic signed [23:0] product_00_low;
  logic signed [23:0] product_01_low;
  logic signed [23:0] product_10_low;
  logic signed [23:0] product_11_low;
  logic signed [21:0] product_00_high;
  logic signed [21:0] product_01_high;
  logic signed [21:0] product_10_high;
  logic signed [21:0] product_11_high;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_index <= operand_index;
    product_00_low <= a00 * low_x;
    product_01_low <= a01 * low_y;
    product_10_low <= a10 * low_x;
    product_11_low <= a11 * low_y;
    product_00_high <= a00 * high_x;
    product_01_high <= a01 * high_y;
    product_10_high <= a10 * high_x;
    product_11_high <= a11 * high_y;
  end

  // SUM
  // The sum is in units of 2^-18 and carries the half unit of the rounding.
  logic signed [30:0] sum_x;
  logic signed [30:0] sum_y;
  logic               sum_valid;
  logic [4:0]         sum_index;
  logic [16:0]        sum_x_high;
  logic [16:0]        sum_y_high;
  logic               sum_x_tie;
  logic               sum_y_tie;

  assign sum_x = ((31'(product_00_high) + 31'(product_01_high)) <<< 7)
               + 31'(product_00_low) + 31'(product_01_low)
               + (31'(tx) <<< 14) + 31'sd8192;
  assign sum_y = ((31'(product_10_high) + 31'(product_11_high)) <<< 7)
               + 31'(product_10_low) + 31'(product_11_low)
               + (31'(ty) <<< 14) + 31'sd8192;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_index <= product_index;
    sum_x_high <= sum_x[30:14];
    sum_y_high <= sum_y[30:14];
    sum_x_tie <= sum_x[13:0] == 14'd0;
    sum_y_tie <= sum_y[13:0] == 14'd0;
  end

  // ROUND AND SATURATE
  // floor(sum) is one too high on a negative tie, which must round away from zero.
  function automatic logic [12:0] round_q94(input logic [16:0] high, input logic tie);
    logic down;
    down = tie && (high[16] || high == 17'd0);
    if (!high[16] && high[15:12] != 4'd0) begin
      round_q94 = 13'h0fff;
    end else if (high[16] && (high[15:12] != 4'hf || high[11:0] == 12'd0)) begin
      round_q94 = 13'h1000;
    end else begin
      round_q94 = high[12:0] - {12'd0, down};
    end
  endfunction

  logic [12:0] warped_x;
  logic [12:0] warped_y;
  logic        latest_valid;
  logic [4:0]  latest_index;
  logic [12:3] latest_x;         // only the bits that set the rounded position
  logic [12:3] latest_y;

  assign warped_x = round_q94(sum_x_high, sum_x_tie);
  assign warped_y = round_q94(sum_y_high, sum_y_tie);

  for (genvar t = 0; t < N_TRACKS; t++) begin : track
    logic [12:0] shadow_entry_x;
    logic [12:0] shadow_entry_y;

    always_ff @(posedge clk) begin
      if (sum_valid && sum_index == 5'(t)) begin
        shadow_entry_x <= warped_x;
        shadow_entry_y <= warped_y;
      end
    end

    assign shadow_x[t*13 +: 13] = shadow_entry_x;
    assign shadow_y[t*13 +: 13] = shadow_entry_y;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      latest_valid <= 1'b0;
    end else begin
      latest_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    latest_index <= sum_index;
    latest_x <= warped_x[12:3];
    latest_y <= warped_y[12:3];
  end

  // PROXIMITY
  logic       proximity_valid;
  logic [4:0] proximity_index;
  logic [9:0] rounded_x;
  logic [9:0] rounded_y;
  logic       rounded_outside;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      proximity_valid <= 1'b0;
    end else begin
      proximity_valid <= latest_valid;
    end
  end

  always_ff @(posedge clk) begin
    proximity_index <= latest_index;
    rounded_x <= {latest_x[12], latest_x[12:4]} + {9'd0, latest_x[3]};
    rounded_y <= {latest_y[12], latest_y[12:4]} + {9'd0, latest_y[3]};
  end

  assign rounded_outside = rounded_x[9] || rounded_x[8:7] != 2'b00 || rounded_y[9:8] != 2'b00;

  logic [N_TRACKS-1:0] close_to_latest;
  logic [N_TRACKS-1:0] outside;

  for (genvar t = 0; t < N_TRACKS; t++) begin : compare
    logic [9:0] distance_x;
    logic [9:0] distance_y;
    logic [12:3] other_x;
    logic [12:3] other_y;

    assign other_x = shadow_x[t*13 + 3 +: 10];
    assign other_y = shadow_y[t*13 + 3 +: 10];
    assign distance_x = rounded_x + {~other_x[12], ~other_x[12:4]} + {9'd0, ~other_x[3]};
    assign distance_y = rounded_y + {~other_y[12], ~other_y[12:4]} + {9'd0, ~other_y[3]};
    assign close_to_latest[t] = within_16(distance_x) && within_16(distance_y);

    always_ff @(posedge clk) begin
      if (proximity_valid && proximity_index == 5'(t)) begin
        outside[t] <= rounded_outside;
      end
    end
  end

  // Pairs within 16 on the shadows, upper half stored.
  logic [N_TRACKS*N_TRACKS-1:0] close;

  for (genvar i = 0; i < N_TRACKS; i++) begin : close_row
    for (genvar j = 0; j < N_TRACKS; j++) begin : close_column
      if (i < j) begin : stored
        logic pair;

        always_ff @(posedge clk) begin
          if (proximity_valid && proximity_index == 5'(i)) begin
            pair <= close_to_latest[j];
          end else if (proximity_valid && proximity_index == 5'(j)) begin
            pair <= close_to_latest[i];
          end
        end

        assign close[i*N_TRACKS + j] = pair;
      end else if (i > j) begin : mirrored
        assign close[i*N_TRACKS + j] = close_row[j].close_column[i].stored.pair;
      end else begin : diagonal
        assign close[i*N_TRACKS + j] = 1'b0;
      end
    end
  end

  // COMMIT
  logic idle;

  assign idle = dirty == '0 && !operand_valid && !product_valid && !sum_valid && !latest_valid && !proximity_valid;
  assign commit = slot_phase[4] && busy && elapsed[5] && !slot_written && idle;

  for (genvar u = 0; u < N_TRACKS; u++) begin : drop
    logic [N_TRACKS-1:0] elder_close;

    for (genvar v = 0; v < N_TRACKS; v++) begin : elder
      assign elder_close[v] = track_valid[v] && track_older[v*N_TRACKS + u] && close[u*N_TRACKS + v];
    end

    assign warp_drop[u] = commit && track_valid[u] && (outside[u] || elder_close != '0);
  end

endmodule
