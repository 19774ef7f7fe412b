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

  logic test_mode_n;

  // Bypass the flops in test mode so that scan controls the reset. The
  // select is built from kit cells because synthesis otherwise adds a
  // consensus term through which the raw reset reaches the logic even with
  // test_mode held low.
  INVx1_ASAP7_75t_L u_test_mode_inverter (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AOI22x1_ASAP7_75t_L u_reset_select (
    .A1 (test_mode),
    .A2 (async_reset_n),
    .B1 (test_mode_n),
    .B2 (stage3),
    .Y  (reset)
  );

endmodule
