// ============================================================================
// fetch_seq_clock.v : proof clock, one edge per solver step
// ============================================================================

// The clock gate's latch needs both clock phases, so the proof runs with one
// solver step per clock phase. This file is read by the Verilog front end,
// which has the global clock that the SystemVerilog front end lacks.

module fetch_seq_clock (
  output reg clk
);

  initial clk = 1'b0;

  always @($global_clock) clk <= !clk;

endmodule
