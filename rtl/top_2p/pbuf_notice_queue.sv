// ============================================================================
// pbuf_notice_queue.sv : arrival notices of one cluster, paced
// ============================================================================

module pbuf_notice_queue #(
  parameter int DEPTH     = 18,
  parameter int IN_FLIGHT = 5
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,

  // Cell written for this cluster
  input  logic       push,
  input  logic [7:0] push_cell,

  // Room for every entry that the return read side may already have taken
  output logic       room,

  // Partition pins, at most one notice in two cycles
  output logic       arrive_valid,
  output logic [7:0] arrive_cell
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  // ==========================================================================
  // Storage
  // ==========================================================================

  logic [7:0]              cell_q [DEPTH];
  logic [POINTER_BITS-1:0] write_q;
  logic [POINTER_BITS-1:0] read_q;
  logic [COUNT_BITS-1:0]   count_q;
  logic                    arrive_valid_q;
  logic [7:0]              arrive_cell_q;
  logic                    stored;
  logic                    release_slot;
  logic                    release_stored;
  logic                    release_direct;
  logic                    store;

  // A notice leaves in a cycle after one without a notice. The oldest stored
  // notice goes first, and a new one passes straight to the pins only when
  // nothing waits.
  assign stored         = count_q != '0;
  assign release_slot   = !arrive_valid_q;
  assign release_stored = release_slot && stored;
  assign release_direct = release_slot && !stored && push;
  assign store          = push && !release_direct;

  always_ff @(posedge clk) begin
    if (store) begin
      cell_q[write_q] <= push_cell;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q  <= '0;
      count_q <= '0;
    end else begin
      if (store) begin
        write_q <= (write_q == POINTER_BITS'(DEPTH - 1)) ? '0 : write_q + 1'b1;
      end
      if (release_stored) begin
        read_q <= (read_q == POINTER_BITS'(DEPTH - 1)) ? '0 : read_q + 1'b1;
      end
      count_q <= count_q + COUNT_BITS'(store) - COUNT_BITS'(release_stored);
    end
  end

  // ==========================================================================
  // Pins
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid_q <= 1'b0;
    end else begin
      arrive_valid_q <= release_stored || release_direct;
    end
  end

  always_ff @(posedge clk) begin
    if (release_stored) begin
      arrive_cell_q <= cell_q[read_q];
    end else if (release_direct) begin
      arrive_cell_q <= push_cell;
    end
  end

  assign arrive_valid = arrive_valid_q;
  assign arrive_cell  = arrive_cell_q;

  // The read side's decision is a cycle old and up to IN_FLIGHT entries of
  // the bank may follow it, so room is judged against that many
  assign room = count_q <= COUNT_BITS'(DEPTH - IN_FLIGHT);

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

  notice_never_overflows : assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1)
    !(store) || (count_q < COUNT_BITS'(DEPTH)));

  notice_pacing : assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1)
    !(arrive_valid_q) || !(release_stored || release_direct));
`endif

endmodule
