// ============================================================================
// apb_response_step.v : proof step clock, one edge per solver step
// ============================================================================

// Only the Verilog front end has the global clock, so it reads this file
module apb_response_step (
  output reg step
);

  initial step = 1'b0;

  always @($global_clock) step <= !step;

endmodule
