// Reset synchronizer, clocked assertion and release

module prach_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic async_reset_n,
  output logic reset
);

  logic stage1;
  logic stage2;
  logic stage3;

  // Both edges of the reset are taken through the flops, so every output that
  // the reset gates changes only after a clock edge.
  always_ff @(posedge clk) begin
    stage1 <= async_reset_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // Bypass the flops in test mode so that scan controls the reset
  assign reset = test_mode ? ~async_reset_n : ~stage3;

endmodule
