// ============================================================================
// apb_response_sync.sv : two-flop synchronizer with one edge of uncertainty
// ============================================================================

// Stands in for pbuf_sync in the proof. A first stage whose input has just
// changed may keep its old value for one edge, as a flop that resolves late
// does, so two bits launched together can arrive one edge apart.
module pbuf_sync #(
  parameter int          WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_stage1_q;
  logic [WIDTH-1:0] sync_stage2_q;
  logic [WIDTH-1:0] late_q;
  logic [WIDTH-1:0] resolve_late;

  // Left undriven, so the proof script makes it a free choice at every step
  logic [WIDTH-1:0] metastable_choice;

  assign resolve_late = metastable_choice & (d ^ sync_stage1_q) & ~late_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_stage1_q <= RESET_VALUE;
      sync_stage2_q <= RESET_VALUE;
      late_q        <= '0;
    end else begin
      sync_stage1_q <= (d & ~resolve_late) | (sync_stage1_q & resolve_late);
      sync_stage2_q <= sync_stage1_q;
      late_q        <= resolve_late;
    end
  end

  assign q = sync_stage2_q;

endmodule
