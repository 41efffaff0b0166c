`timescale 1ps/1ps

module xprop_tb;

  localparam int CLK_PERIOD = 1000;
  localparam int RING_PERIOD = 10000;
  localparam int RESET_CYCLES = 60;      // six ring cycles, as ring_rst_n is synchronous
  localparam int SWEEP_END = 256;        // cycles after release; a ready that rises earlier starts the check
  localparam int RUN_CYCLES = 3000;
  localparam int SIGNALS = 13;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ev_valid = 1'b0;
  logic [63:0] ev_data = '0;
  logic        warp_valid = 1'b0;
  logic [89:0] warp_data = '0;
  logic        trk_ready = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ev_ready, warp_ready, trk_valid, ring_out_valid;
  logic [47:0] trk_data;
  logic [7:0]  ring_out_data;
  logic [8:0]  scan_out;

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(RING_PERIOD / 2) ring_clk = !ring_clk;

  lupus_eft dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ev_valid       (ev_valid),
    .ev_ready       (ev_ready),
    .ev_data        (ev_data),
    .warp_valid     (warp_valid),
    .warp_ready     (warp_ready),
    .warp_data      (warp_data),
    .trk_valid      (trk_valid),
    .trk_ready      (trk_ready),
    .trk_data       (trk_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  // CONTROL OUTPUTS
  wire [SIGNALS-1:0] control = {scan_out, ring_out_valid, trk_valid, warp_ready, ev_ready};
  string names [SIGNALS] = '{"ev_ready", "warp_ready", "trk_valid", "ring_out_valid",
                             "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]",
                             "scan_out[5]", "scan_out[6]", "scan_out[7]", "scan_out[8]"};

  int unknown [SIGNALS];
  int first_unknown [SIGNALS];
  int ev_ready_first = -1;
  int warp_ready_first = -1;
  int events = 0;
  int warps = 0;
  int reports = 0;
  int checked = 0;
  bit checking = 1'b0;
  bit failed;

  // STIMULUS
  // Inputs change at the falling edge and stay known throughout.
  initial begin
    for (int index = 0; index < SIGNALS; index++) begin
      unknown[index] = 0;
      first_unknown[index] = -1;
    end

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);

    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      if (ev_ready === 1'b1 || warp_ready === 1'b1) begin
        checking = 1'b1;
      end
      if (cycle >= SWEEP_END) begin
        checking = 1'b1;
      end
      if (checking) begin
        checked++;
        for (int index = 0; index < SIGNALS; index++) begin
          if ($isunknown(control[index])) begin
            if (first_unknown[index] < 0) begin
              first_unknown[index] = cycle;
            end
            unknown[index]++;
          end
        end
      end
      if (ev_ready === 1'b1 && ev_ready_first < 0) ev_ready_first = cycle;
      if (warp_ready === 1'b1 && warp_ready_first < 0) warp_ready_first = cycle;
      events += (ev_valid && ev_ready === 1'b1);
      warps += (warp_valid && warp_ready === 1'b1);
      reports += (trk_valid === 1'b1 && trk_ready);

      ev_valid = ($urandom % 3) != 0;
      ev_data = {$urandom, $urandom};
      warp_valid = ($urandom % 8) == 0;
      warp_data = {$urandom, $urandom, $urandom};
      trk_ready = ($urandom % 2) == 0;
      @(negedge clk);
    end

    failed = 1'b0;
    for (int index = 0; index < SIGNALS; index++) begin
      $display("XPROP signal %s unknown_cycles %0d first %0d", names[index], unknown[index], first_unknown[index]);
      failed |= unknown[index] != 0;
    end
    $display("XPROP activity checked_cycles %0d ev_ready_first %0d warp_ready_first %0d events %0d warps %0d reports %0d",
             checked, ev_ready_first, warp_ready_first, events, warps, reports);
    // A run in which the ports never open has shown nothing.
    failed |= ev_ready_first < 0 || warp_ready_first < 0;
    if (failed) begin
      $display("XPROP RESULT FAIL");
      $error("unknown control output, or the ports never opened");
    end else begin
      $display("XPROP RESULT PASS");
    end
    $finish;
  end

endmodule
