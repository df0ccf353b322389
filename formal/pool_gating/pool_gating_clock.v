// ============================================================================
// pool_gating_clock.v : proof clock, one edge per solver step
// ============================================================================

// The register file clock gates have latches that need both clock phases,
// so the proof takes one solver step per phase. The Verilog front end reads
// this file, because only it has the global clock.

module pool_gating_clock (
  output reg clk
);

  initial clk = 1'b0;

  always @($global_clock) clk <= !clk;

endmodule
