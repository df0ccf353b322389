// ============================================================================
// cluster_op_queue.sv : pointer operation queue to the top
// ============================================================================

module cluster_op_queue #(
  parameter int WIDTH      = 14,
  parameter int DEPTH      = 8,
  parameter int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_data,
  input  logic                  head_ready,
  output logic [COUNT_BITS-1:0] used
);

  logic [WIDTH-1:0]      entry_q [DEPTH];
  logic [COUNT_BITS-1:0] count_q;
  logic                  pop;
  logic [COUNT_BITS-1:0] write_index;

  assign head_valid  = count_q != '0;
  assign head_data   = entry_q[0];
  assign used        = count_q;
  assign pop         = head_valid & head_ready;
  assign write_index = pop ? count_q - COUNT_BITS'(1) : count_q;

  // Entry zero drives the port, later entries shift down on a pop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < DEPTH; index++) begin
        entry_q[index] <= '0;
      end
    end else begin
      for (int index = 0; index < DEPTH; index++) begin
        if (push && write_index == COUNT_BITS'(index)) begin
          entry_q[index] <= push_data;
        end else if (pop && index < DEPTH - 1) begin
          entry_q[index] <= entry_q[index+1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      count_q <= count_q + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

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

  // Invariants
  assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1) !(push) || (count_q < COUNT_BITS'(DEPTH) || pop));
`endif

endmodule
