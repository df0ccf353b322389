// ============================================================================
// ICGx8DC_ASAP7_75t_L.sv : model of the kit eight-times clock gate
// ============================================================================

module ICGx8DC_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  // Transparent while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
