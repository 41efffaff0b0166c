`timescale 1ps/1ps

module scan_shift_tb;
  import scan_shift_params::*;

  localparam int PERIOD = 10000;
  localparam int ALTERNATING = 64;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic [8:0]  scan_in = 'x;   // an edge before the first drive shifts in X
  logic [8:0]  scan_out;
  logic        ev_ready, warp_ready, trk_valid, ring_out_valid;
  logic [47:0] trk_data;
  logic [7:0]  ring_out_data;

  // Both clocks run in phase: in shift every chain has one clock, and the chains share no flop.
  always #(PERIOD / 2) clk = !clk;
  always #(PERIOD / 2) ring_clk = !ring_clk;

  lupus_eft dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ev_valid       (1'b0),
    .ev_ready       (ev_ready),
    .ev_data        (64'd0),
    .warp_valid     (1'b0),
    .warp_ready     (warp_ready),
    .warp_data      (90'd0),
    .trk_valid      (trk_valid),
    .trk_ready      (1'b0),
    .trk_data       (trk_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // PATTERN
  // Alternating bits first, then a walking one whose spacing differs by chain, so a
  // chain that takes another's input shows up too.
  function automatic bit pattern(int chain, int cycle);
    if (cycle < ALTERNATING) begin
      return bit'((cycle + chain) % 2);
    end
    return bit'((cycle - ALTERNATING) % (7 + chain) == 0);
  endfunction

  // SHIFT AND COMPARE
  int  first_out [CHAINS];
  int  compared [CHAINS];
  int  mismatches [CHAINS];
  int  early [CHAINS];
  bit  failed;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_out[chain] = -1;
      compared[chain] = 0;
      mismatches[chain] = 0;
      early[chain] = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
      @(posedge clk);
      #(PERIOD / 10);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_out[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_out[chain] = cycle;
        end
        if (cycle >= LENGTH[chain] - 1) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern(chain, cycle - LENGTH[chain] + 1) ^ INVERT[chain])) begin
            mismatches[chain]++;
          end
        end else if (!$isunknown(scan_out[chain])) begin
          early[chain]++;
        end
      end
    end

    failed = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN_SHIFT chain %0d length %0d first_out %0d compared %0d mismatches %0d early %0d",
               chain, LENGTH[chain], first_out[chain], compared[chain], mismatches[chain], early[chain]);
      if (first_out[chain] != LENGTH[chain] - 1 || mismatches[chain] != 0 || early[chain] != 0) begin
        failed = 1'b1;
      end
    end
    if (failed) begin
      $display("SCAN_SHIFT RESULT FAIL");
      $error("scan shift mismatch");
    end else begin
      $display("SCAN_SHIFT RESULT PASS");
    end
    $finish;
  end

endmodule
