// ============================================================================
// pbuf_macro_clock_gate.sv : clock gate for one register file clock pin
// ============================================================================

module pbuf_macro_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The gate drives a 25 fF register file clock pin on its own. The one-times
  // gate of the common wrapper gives about 400 ps of transition there at SS.
  ICGx8DC_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
