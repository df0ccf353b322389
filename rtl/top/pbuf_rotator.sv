// ============================================================================
// pbuf_rotator.sv : read schedule and column-to-cluster word rotator
// ============================================================================

module pbuf_rotator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Clusters
  output logic [7:0]   read_slot,
  input  logic [7:0]   read_valid,
  input  logic [63:0]  read_cell,
  output logic [7:0]   rdata_valid,
  output logic [511:0] rdata,

  // Pool
  output logic         phase_odd,
  output logic         request_valid,
  output logic [7:0]   request_cell,
  input  logic [7:0]   column_valid,
  input  logic [511:0] column_word
);

  import pbuf_pkg::*;

  // ==========================================================================
  // Read schedule
  // ==========================================================================

  // Column k is read in phase t by cluster (k - t) mod 8. A cluster gets its
  // slot two cycles before it owns column 0, so its answer is in time for it.
  logic [2:0] phase_q;
  logic [7:0] read_slot_q;
  logic [7:0] answer_q;
  logic [2:0] rotate_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q     <= '0;
      read_slot_q <= '0;
      answer_q    <= '0;
      rotate_q    <= '0;
    end else begin
      phase_q  <= phase_q + 3'd1;
      answer_q <= read_slot_q;
      rotate_q <= phase_q + 3'd7;
      for (int c = 0; c < CLUSTERS; c++) begin
        read_slot_q[c] <= phase_q == 3'(5 - c);
      end
    end
  end

  assign phase_odd = phase_q[0];
  assign read_slot = read_slot_q;

  // ==========================================================================
  // Read request into column 0
  // ==========================================================================

  always_comb begin
    request_valid = 1'b0;
    request_cell  = '0;
    for (int c = 0; c < CLUSTERS; c++) begin
      if (answer_q[c]) begin
        request_valid = read_valid[c];
        request_cell  = read_cell[8*c +: 8];
      end
    end
  end

  // ==========================================================================
  // Rotator
  // ==========================================================================

  // The word of column k read two cycles ago belongs to cluster (k - phase + 2) mod 8
  logic [63:0] step1_word [8];
  logic [63:0] step2_word [8];
  logic [63:0] step3_word [8];
  logic [7:0]  step1_valid;
  logic [7:0]  step2_valid;
  logic [7:0]  step3_valid;
  logic [WORD_BITS-1:0] rotated_q [8];
  logic [7:0]  rotated_valid_q;

  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      step1_word[c]  = rotate_q[0] ? column_word[64*((c + 1) % 8) +: 64] : column_word[64*c +: 64];
      step1_valid[c] = rotate_q[0] ? column_valid[(c + 1) % 8] : column_valid[c];
    end
    for (int c = 0; c < CLUSTERS; c++) begin
      step2_word[c]  = rotate_q[1] ? step1_word[(c + 2) % 8] : step1_word[c];
      step2_valid[c] = rotate_q[1] ? step1_valid[(c + 2) % 8] : step1_valid[c];
    end
    for (int c = 0; c < CLUSTERS; c++) begin
      step3_word[c]  = rotate_q[2] ? step2_word[(c + 4) % 8] : step2_word[c];
      step3_valid[c] = rotate_q[2] ? step2_valid[(c + 4) % 8] : step2_valid[c];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotated_valid_q <= '0;
    end else begin
      rotated_valid_q <= step3_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CLUSTERS; c++) begin
      if (step3_valid[c]) begin
        rotated_q[c] <= step3_word[c];
      end
    end
  end

  assign rdata_valid = rotated_valid_q;

  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      rdata[64*c +: 64] = rotated_q[c];
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

`ifndef SYNTHESIS
  // A random start state leaves the reset unknown for up to three edges, and
  // shifting leaves every flop in any state, so the assertions are armed only
  // after three edges in reset with test_mode low
  bit [2:0] reset_history;
  bit       assertions_armed;

  initial begin
    reset_history    = 3'b000;
    assertions_armed = 1'b0;
  end

  always @(posedge clk or posedge test_mode) begin
    if (test_mode !== 1'b0) begin
      reset_history    <= 3'b000;
      assertions_armed <= 1'b0;
    end else begin
      reset_history <= {reset_history[1:0], rst_n === 1'b0};
      if (reset_history == 3'b111) begin
        assertions_armed <= 1'b1;
      end
    end
  end

  one_slot_per_cycle : assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1)
    (read_slot_q & (read_slot_q - 8'd1)) == 8'd0);

  answer_only_in_slot : assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1)
    (read_valid & ~answer_q) == 8'd0);
`endif

endmodule
