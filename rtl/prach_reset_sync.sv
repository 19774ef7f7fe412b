// Reset synchronizer, clocked assertion and release

module prach_reset_sync #(
  parameter int PORTS = 1
) (
  input  logic             clk,
  input  logic             test_mode,
  input  logic             async_reset_n,
  output logic             reset,
  output logic [PORTS-1:0] port_ready
);

  logic stage1;
  logic stage2;
  logic stage3;
  logic [PORTS-1:0] port_stage3;

  // Both edges of the reset are taken through the flops, so every output that
  // the reset gates changes only after a clock edge. Each port handshake gets
  // a last stage of its own, because the logic reset fans out to every
  // register and its buffer tree would sit in the paths to the ports.
  always_ff @(posedge clk) begin
    stage1 <= async_reset_n;
    stage2 <= stage1;
    stage3 <= stage2;
    port_stage3 <= {PORTS{stage2}};
  end

  // Bypass the flops in test mode so that scan controls the reset. Each
  // term of the select is a kept net, because synthesis otherwise adds a
  // consensus term through which the raw reset reaches the logic even with
  // test_mode held low.
  (* keep *) logic reset_bypass;
  (* keep *) logic reset_synchronized;
  (* keep *) logic [PORTS-1:0] port_bypass;
  (* keep *) logic [PORTS-1:0] port_synchronized;

  assign reset_bypass = test_mode & ~async_reset_n;
  assign reset_synchronized = ~test_mode & ~stage3;
  assign reset = reset_bypass | reset_synchronized;

  assign port_bypass = {PORTS{test_mode & async_reset_n}};
  assign port_synchronized = {PORTS{~test_mode}} & port_stage3;
  assign port_ready = port_bypass | port_synchronized;

endmodule
