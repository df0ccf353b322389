// ============================================================================
// notice_hold_clock.v : proof clock, one edge per solver step
// ============================================================================

// The writer's clock gate has a latch that needs both clock phases, so the
// proof takes one solver step per phase. The Verilog front end reads this
// file, because only it has the global clock.

module notice_hold_clock (
  output reg clk
);

  initial clk = 1'b0;

  always @($global_clock) clk <= !clk;

endmodule
