// Assembly of the bank weight columns into the two template words of a spawn.
module patch_collector (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic [255:0] column_weights,
  input  logic         patch_low_load,
  input  logic         patch_high_load,
  input  logic [2:0]   patch_offset,
  input  logic [3:0]   patch_row,

  output logic         patch_valid,
  output logic [511:0] patch_weights
);

  // COLUMN AND ROW ROTATION

  // Template column i of a word comes from bank (xl + i) mod 8, and template row j
  // from word row (yl + 8 + j) mod 16 of that bank's column.
  logic [255:0] ordered;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 16; j++) begin
        logic [2:0] bank;
        logic [3:0] source_row;
        bank       = patch_offset + 3'(i);
        source_row = patch_row + 4'(8 + j);
        ordered[32*i + 2*j +: 2] = column_weights[32*bank + 2*source_row +: 2];
      end
    end
  end

  // TEMPLATE REGISTERS

  logic [255:0] template_low;
  logic [255:0] template_high;
  logic         low_clock;
  logic         high_clock;

  lupus_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (patch_low_load),
    .test_enable (scan_en),
    .gated_clk   (low_clock)
  );

  lupus_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (patch_high_load),
    .test_enable (scan_en),
    .gated_clk   (high_clock)
  );

  always_ff @(posedge low_clock) begin
    template_low <= ordered;
  end

  always_ff @(posedge high_clock) begin
    template_high <= ordered;
  end

  assign patch_weights = {template_high, template_low};

  // VALID STROBE

  logic high_loaded;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      high_loaded <= 1'b0;
      patch_valid <= 1'b0;
    end else begin
      high_loaded <= patch_high_load;
      patch_valid <= high_loaded;
    end
  end

endmodule
