// Core reset synchronizer and the port enable that goes ahead of the core reset.

module lupus_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic ports_enable,
  output logic core_reset
);

  // rst_n is sampled by plain flops, so its assertion is synchronous too. An
  // asynchronous clear would let the ready outputs fall inside the sender's setup window.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
    core_reset <= !stage2;
  end

  assign ports_enable = stage2;

endmodule
