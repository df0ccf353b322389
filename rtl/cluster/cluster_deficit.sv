// ============================================================================
// cluster_deficit.sv : per-queue deficit, surplus and sequence counters
// ============================================================================

module cluster_deficit
  import pbuf_pkg::*;
#(
  parameter int QUEUES = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,

  // New entry
  input  logic                  entry_valid,
  input  logic [QUEUE_BITS-1:0] entry_queue,
  input  logic [1:0]            entry_more,
  output logic                  entry_covered,
  output logic [4:0]            entry_tag,
  output logic                  entry_run,

  // Fetch in its output cycle
  input  logic                  fetch_valid,
  input  logic [QUEUE_BITS-1:0] fetch_queue,
  input  logic [SEQ_BITS-1:0]   fetch_seq_next,
  input  logic [2:0]            fetch_take,
  input  logic [1:0]            fetch_extra,

  // Lookup for the ranked queue
  input  logic [QUEUE_BITS-1:0] pick_queue,
  output logic [2:0]            pick_deficit,
  output logic [1:0]            pick_avail,
  output logic [4:0]            pick_cover,
  output logic [SEQ_BITS-1:0]   pick_seq,
  output logic                  pick_run
);

  // deficit: uncovered entries, first: tag of the first uncovered entry,
  // surplus: fetched cells beyond the entries, avail: known cells beyond those
  typedef struct packed {
    logic [5:0] deficit;
    logic [4:0] first;
    logic [1:0] surplus;
    logic [1:0] avail;
  } counts_t;

  counts_t             counts     [QUEUES];
  counts_t             fetch_next;
  counts_t             entry_next;
  logic [2:0]          deficit_sat[QUEUES];
  logic [SEQ_BITS-1:0] seq        [QUEUES];
  logic [QUEUES-1:0]   fetch_hit;
  logic [QUEUES-1:0]   entry_hit;
  logic [QUEUES-1:0]   counts_load;
  logic [QUEUES-1:0]   counts_clk;
  logic [QUEUES-1:0]   seq_load;
  logic [QUEUES-1:0]   seq_clk;
  logic                fetch_same;
  logic                last_valid_q;
  logic [QUEUE_BITS-1:0] last_queue_q;
  logic [QUEUES-1:0]   run_q;
  logic                entry_same;
  logic                fetch_spare;
  logic                fetch_grow;
  logic                fetch_use;
  logic                entry_spare;
  logic                entry_grow;
  counts_t             fetch_counts;

  // An entry replaces its queue's avail, so the old one is never read
  /* verilator lint_off UNUSEDSIGNAL */
  counts_t             entry_counts;
  /* verilator lint_on UNUSEDSIGNAL */

  // ==========================================================================
  // Cover check of a new entry
  // ==========================================================================

  // A fetch of the same queue in this cycle adds its spare cells at once
  assign entry_counts  = counts[entry_queue];
  assign fetch_same    = fetch_valid & (fetch_queue == entry_queue) & (fetch_extra != 2'd0);
  assign entry_spare   = entry_counts.surplus != 2'd0;
  assign entry_grow    = ~entry_spare;
  assign entry_covered = entry_spare | fetch_same;
  assign entry_tag     = entry_counts.first + entry_counts.deficit[4:0];

  // ==========================================================================
  // Counter updates
  // ==========================================================================

  // The fetch queue's new counters include an entry of the same queue in this cycle
  assign fetch_counts = counts[fetch_queue];
  assign entry_same   = entry_valid & (entry_queue == fetch_queue);
  assign fetch_spare  = (fetch_counts.surplus != 2'd0) | (fetch_extra != 2'd0);
  assign fetch_grow   = entry_same & ~fetch_spare;
  assign fetch_use    = entry_same & fetch_spare;

  always_comb begin
    fetch_next.deficit = fetch_counts.deficit - 6'(fetch_take) + 6'(fetch_grow);
    fetch_next.first   = fetch_counts.first + 5'(fetch_take) + 5'(fetch_use);
    fetch_next.surplus = fetch_counts.surplus + fetch_extra - 2'(fetch_use);
    if (entry_same) begin
      fetch_next.avail = (entry_more > fetch_next.surplus) ? entry_more - fetch_next.surplus : 2'd0;
    end else if (fetch_counts.avail > fetch_extra) begin
      fetch_next.avail = fetch_counts.avail - fetch_extra;
    end else begin
      fetch_next.avail = 2'd0;
    end
  end

  // An entry of another queue than the fetch's
  always_comb begin
    entry_next.deficit = entry_counts.deficit + 6'(entry_grow);
    entry_next.first   = entry_counts.first + 5'(entry_spare);
    entry_next.surplus = entry_counts.surplus - 2'(entry_spare);
    entry_next.avail   = (entry_more > entry_next.surplus) ? entry_more - entry_next.surplus : 2'd0;
  end

  // Counters of each queue
  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_counts
    logic [5:0] deficit_q;
    logic [4:0] cover_q;
    logic [1:0] surplus_q;
    logic [1:0] avail_q;

    assign fetch_hit[queue]   = fetch_valid & (fetch_queue == QUEUE_BITS'(queue));
    assign entry_hit[queue]   = entry_valid & (entry_queue == QUEUE_BITS'(queue));
    assign counts_load[queue] = fetch_hit[queue] | entry_hit[queue] | ~rst_n;

    pbuf_clock_gate u_gate (
      .clk         (clk),
      .enable      (counts_load[queue]),
      .test_enable (scan_en),
      .gated_clk   (counts_clk[queue])
    );

    always_ff @(posedge counts_clk[queue]) begin
      if (!rst_n) begin
        deficit_q <= '0;
        cover_q   <= '0;
        surplus_q <= '0;
        avail_q   <= '0;
      end else if (fetch_hit[queue]) begin
        deficit_q <= fetch_next.deficit;
        cover_q   <= fetch_next.first;
        surplus_q <= fetch_next.surplus;
        avail_q   <= fetch_next.avail;
      end else begin
        deficit_q <= entry_next.deficit;
        cover_q   <= entry_next.first;
        surplus_q <= entry_next.surplus;
        avail_q   <= entry_next.avail;
      end
    end

    assign counts[queue] = {deficit_q, cover_q, surplus_q, avail_q};
  end

  // ==========================================================================
  // Sequence numbers
  // ==========================================================================

  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_seq
    logic [SEQ_BITS-1:0] seq_q;

    assign seq_load[queue] = fetch_hit[queue] | ~rst_n;

    pbuf_clock_gate u_gate (
      .clk         (clk),
      .enable      (seq_load[queue]),
      .test_enable (scan_en),
      .gated_clk   (seq_clk[queue])
    );

    always_ff @(posedge seq_clk[queue]) begin
      if (!rst_n) begin
        seq_q <= '0;
      end else begin
        seq_q <= fetch_seq_next;
      end
    end

    assign seq[queue] = seq_q;
  end

  // ==========================================================================
  // Runs of entries
  // ==========================================================================

  // A queue is in a run while its latest entry came right after another of
  // its own, as the cells of a packet do
  assign entry_run = last_valid_q & (last_queue_q == entry_queue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid_q <= 1'b0;
      last_queue_q <= '0;
      run_q        <= '0;
    end else if (entry_valid) begin
      last_valid_q       <= 1'b1;
      last_queue_q       <= entry_queue;
      run_q[entry_queue] <= entry_run;
    end
  end

  // ==========================================================================
  // Lookup for the ranked queue
  // ==========================================================================

  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      deficit_sat[queue] = (counts[queue].deficit[5:2] != 4'd0) ? 3'd4 : {1'b0, counts[queue].deficit[1:0]};
    end
  end

  assign pick_deficit = deficit_sat[pick_queue];
  assign pick_avail   = counts[pick_queue].avail;
  assign pick_cover   = counts[pick_queue].first;
  assign pick_seq     = seq[pick_queue];
  assign pick_run     = run_q[pick_queue];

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
  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_check
    logic [5:0] deficit_now;
    logic [1:0] surplus_now;

    assign deficit_now = counts[queue].deficit;
    assign surplus_now = counts[queue].surplus;

    assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1) (surplus_now == 2'd0) || (deficit_now == 6'd0));
    assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1) !fetch_hit[queue] || (6'(fetch_take) <= deficit_now));
    assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1) deficit_now <= 6'(WINDOW));
  end
`endif

endmodule
