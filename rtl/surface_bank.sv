// One surface bank: SRAM, merge, window column slice and patch weight quantizer.
module surface_bank #(
  parameter int BANK = 0
) (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic         command_read,
  input  logic         command_single,
  input  logic [2:0]   command_low,
  input  logic [3:0]   command_column,
  input  logic         command_column_valid,
  input  logic [3:0]   command_column_next,
  input  logic         command_column_next_valid,
  input  logic [3:0]   command_word,
  input  logic         command_word_valid,
  input  logic         command_window,
  input  logic         command_second,
  input  logic         command_write,
  input  logic         command_write_all,
  input  logic [2:0]   command_write_bank,
  input  logic [7:0]   command_write_address,

  input  logic         slot_load,
  input  logic         slot_merge,
  input  logic [2:0]   slot_merge_bank,
  input  logic [14:0]  slot_tick,
  input  logic         slot_pol,
  input  logic [3:0]   slot_row,
  input  logic [6:0]   slot_newer_high,
  input  logic         slot_newer_wrap,
  input  logic [44:0]  slot_age_bound,
  input  logic [2:0]   slot_age_wrap,

  output logic [143:0] column_slice,
  output logic [31:0]  column_weights
);

  localparam logic [2:0] BANK_INDEX = 3'(BANK);

  // COMMAND DECODE

  logic write_here;
  logic read_here;
  logic use_next;
  logic column_ok;
  logic read_ok;
  logic [3:0] read_column;

  assign write_here  = command_write & (command_write_all | (command_write_bank == BANK_INDEX));
  assign read_here   = command_read & (~command_single | (command_low == BANK_INDEX));
  assign use_next    = BANK_INDEX < command_low;
  assign column_ok   = use_next ? command_column_next_valid : command_column_valid;
  assign read_ok     = read_here & column_ok & command_word_valid & ~write_here;
  assign read_column = use_next ? command_column_next : command_column;

  // ADDRESS AND CONTROL REGISTERS

  // The reset value is a write of word 0, which is the first word of the clear sweep.
  logic       sram_enable;
  logic       sram_write;
  logic [7:0] sram_address;
  logic       access_read;
  logic       access_window;
  logic       access_patch;
  logic       access_second;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sram_enable   <= 1'b1;
      sram_write    <= 1'b1;
      sram_address  <= 8'd0;
      access_read   <= 1'b0;
      access_window <= 1'b0;
      access_patch  <= 1'b0;
      access_second <= 1'b0;
    end else begin
      sram_enable   <= write_here | read_ok;
      sram_write    <= write_here;
      sram_address  <= write_here ? command_write_address : {read_column, command_word};
      access_read   <= read_ok;
      access_window <= read_ok & command_window;
      access_patch  <= read_here & ~command_window;
      access_second <= command_second;
    end
  end

  // READ PIPELINE TAGS

  logic output_read;
  logic output_window;
  logic output_patch;
  logic output_second;
  logic data_valid;
  logic data_window;
  logic data_patch;
  logic data_second;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      output_read   <= 1'b0;
      output_window <= 1'b0;
      output_patch  <= 1'b0;
      output_second <= 1'b0;
      data_valid    <= 1'b0;
      data_window   <= 1'b0;
      data_patch    <= 1'b0;
      data_second   <= 1'b0;
    end else begin
      output_read   <= access_read;
      output_window <= access_window;
      output_patch  <= access_patch;
      output_second <= access_second;
      data_valid    <= output_read;
      data_window   <= output_window;
      data_patch    <= output_patch;
      data_second   <= output_second;
    end
  end

  // SRAM AND READ DATA

  logic [255:0] sram_read_data;
  logic [255:0] write_data;
  logic [255:0] read_data;
  logic         read_clock;

  lupus_sram_256x256 u_sram (
    .clk   (clk),
    .ce    (sram_enable),
    .we    (sram_write),
    .addr  (sram_address),
    .wdata (write_data),
    .rdata (sram_read_data)
  );

  lupus_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (output_read),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= sram_read_data;
  end

  // SLOT REGISTERS

  logic        slot_clock;
  logic [14:0] tick;
  logic        polarity;
  logic [3:0]  row;
  logic [6:0]  newer_high;
  logic        newer_wrap;
  logic [44:0] age_bound;
  logic [2:0]  age_wrap;
  logic        merge_enable;

  lupus_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_load),
    .test_enable (scan_en),
    .gated_clk   (slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    tick       <= slot_tick;
    polarity   <= slot_pol;
    row        <= slot_row;
    newer_high <= slot_newer_high;
    newer_wrap <= slot_newer_wrap;
    age_bound  <= slot_age_bound;
    age_wrap   <= slot_age_wrap;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      merge_enable <= 1'b0;
    end else begin
      merge_enable <= slot_load & slot_merge & (slot_merge_bank == BANK_INDEX);
    end
  end

  // ROW COMPARES

  // A stored tick s is compared with bounds (e + X) mod 2^15 so that no row needs a
  // subtractor: (s - e) mod 2^15 >= X holds when s >= bound and s < e if e + X wraps,
  // and when s >= bound or s < e otherwise.
  logic [14:0] newer_bound;
  logic [15:0] empty;
  logic [15:0] older;
  logic [15:0] same;
  logic [1:0]  weight [16];

  assign newer_bound = {newer_high, tick[7:0]};

  always_comb begin
    for (int r = 0; r < 16; r++) begin
      logic [15:0] code;
      logic        earlier;
      logic        age_ok [3];
      code     = read_data[16*r +: 16];
      earlier   = code[14:0] < tick;
      empty[r] = code == 16'd0;
      same[r]  = ~empty[r] & (code[15] == polarity);
      if (newer_wrap) begin
        older[r] = (code[14:0] >= newer_bound) & earlier;
      end else begin
        older[r] = (code[14:0] >= newer_bound) | earlier;
      end
      for (int k = 0; k < 3; k++) begin
        if (age_wrap[k]) begin
          age_ok[k] = (code[14:0] >= age_bound[15*k +: 15]) & earlier;
        end else begin
          age_ok[k] = (code[14:0] >= age_bound[15*k +: 15]) | earlier;
        end
      end
      if (!same[r]) begin
        weight[r] = 2'd0;
      end else if (!older[r] || age_ok[0]) begin
        weight[r] = 2'd3;
      end else if (age_ok[1]) begin
        weight[r] = 2'd2;
      end else if (age_ok[2]) begin
        weight[r] = 2'd1;
      end else begin
        weight[r] = 2'd0;
      end
    end
  end

  // OWN WORD MERGE

  logic [255:0] merged;
  logic         write_clock;

  always_comb begin
    for (int r = 0; r < 16; r++) begin
      if ((row == 4'(r)) && (empty[r] || older[r])) begin
        merged[16*r +: 16] = {polarity, tick};
      end else begin
        merged[16*r +: 16] = read_data[16*r +: 16];
      end
    end
  end

  lupus_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (merge_enable | core_reset),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  // Reset loads the empty code that the clear sweep writes.
  always_ff @(posedge write_clock) begin
    if (core_reset) begin
      write_data <= '0;
    end else begin
      write_data <= merged;
    end
  end

  // WINDOW COLUMN SELECTION

  // Slice row i is surface row yl - 4 + i, found at word row (yl - 4 + i) mod 16 of
  // the own word or of the second word.
  logic [8:0]   window_own;
  logic [8:0]   window_enable;
  logic [8:0]   window_clock;

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      window_own[i]    = ({1'b0, row} + 5'(i) >= 5'd4) && ({1'b0, row} + 5'(i) <= 5'd19);
      window_enable[i] = data_window & (data_second ? ~window_own[i] : window_own[i]);
    end
  end

  for (genvar i = 0; i < 9; i++) begin : g_window_row
    logic [3:0]  source_row;
    logic [15:0] window_column;

    assign source_row = row + 4'(12 + i);

    lupus_clock_gate u_window_gate (
      .clk         (clk),
      .enable      (window_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (window_clock[i])
    );

    always_ff @(posedge window_clock[i]) begin
      window_column <= read_data[16*source_row +: 16];
    end

    assign column_slice[16*i +: 16] = window_column;
  end

  // PATCH WEIGHTS

  // Word row r belongs to the patch rows yl - 8 to yl + 7 of the own word when it
  // lies within 8 rows of yl, and to the second word otherwise.
  logic [31:0] weight_column;
  logic [15:0] patch_own;
  logic        weight_clock;

  always_comb begin
    for (int r = 0; r < 16; r++) begin
      if (row[3]) begin
        patch_own[r] = 5'(r) + 5'd8 >= {1'b0, row};
      end else begin
        patch_own[r] = 5'(r) <= {1'b0, row} + 5'd7;
      end
    end
  end

  lupus_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (data_patch),
    .test_enable (scan_en),
    .gated_clk   (weight_clock)
  );

  always_ff @(posedge weight_clock) begin
    for (int r = 0; r < 16; r++) begin
      if (data_second ^ patch_own[r]) begin
        weight_column[2*r +: 2] <= data_valid ? weight[r] : 2'd0;
      end
    end
  end

  assign column_weights = weight_column;

endmodule
