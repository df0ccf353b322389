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

  // New entry
  input  logic                  entry_valid,
  input  logic [QUEUE_BITS-1:0] entry_queue,
  input  logic [1:0]            entry_more,
  output logic                  entry_covered,
  output logic [4:0]            entry_tag,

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
  output logic [SEQ_BITS-1:0]   pick_seq
);

  // deficit: uncovered entries, cover: tag of the first uncovered entry,
  // surplus: fetched cells beyond the entries, avail: known cells beyond those
  logic [5:0]          deficit_q  [QUEUES];
  logic [4:0]          cover_q    [QUEUES];
  logic [1:0]          surplus_q  [QUEUES];
  logic [1:0]          avail_q    [QUEUES];
  logic [5:0]          deficit_d  [QUEUES];
  logic [4:0]          cover_d    [QUEUES];
  logic [1:0]          surplus_d  [QUEUES];
  logic [1:0]          avail_d    [QUEUES];
  logic [2:0]          deficit_sat[QUEUES];
  logic [SEQ_BITS-1:0] seq        [QUEUES];
  logic [QUEUES-1:0]   fetch_hit;
  logic [QUEUES-1:0]   entry_hit;
  logic [QUEUES-1:0]   seq_load;
  logic [QUEUES-1:0]   seq_clk;
  logic [2:0]          take       [QUEUES];
  logic [1:0]          extra      [QUEUES];
  logic [QUEUES-1:0]   spare;
  logic [QUEUES-1:0]   grow;
  logic [QUEUES-1:0]   use_spare;
  logic                fetch_same;

  // ==========================================================================
  // Cover check of a new entry
  // ==========================================================================

  // A fetch of the same queue in this cycle adds its spare cells at once
  assign fetch_same    = fetch_valid & (fetch_queue == entry_queue) & (fetch_extra != 2'd0);
  assign entry_covered = (surplus_q[entry_queue] != 2'd0) | fetch_same;
  assign entry_tag     = cover_q[entry_queue] + deficit_q[entry_queue][4:0];

  // ==========================================================================
  // Counter updates
  // ==========================================================================

  // Each queue repeats the cover check locally, which keeps the lookup off these paths
  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      fetch_hit[queue] = fetch_valid & (fetch_queue == QUEUE_BITS'(queue));
      entry_hit[queue] = entry_valid & (entry_queue == QUEUE_BITS'(queue));
      take[queue]      = fetch_hit[queue] ? fetch_take : 3'd0;
      extra[queue]     = fetch_hit[queue] ? fetch_extra : 2'd0;
      spare[queue]     = (surplus_q[queue] != 2'd0) | (fetch_hit[queue] & (fetch_extra != 2'd0));
      grow[queue]      = entry_hit[queue] & ~spare[queue];
      use_spare[queue] = entry_hit[queue] & spare[queue];
      deficit_d[queue] = deficit_q[queue] - 6'(take[queue]) + 6'(grow[queue]);
      cover_d[queue]   = cover_q[queue] + 5'(take[queue]) + 5'(use_spare[queue]);
      surplus_d[queue] = surplus_q[queue] + extra[queue] - 2'(use_spare[queue]);
      if (entry_hit[queue]) begin
        avail_d[queue] = (entry_more > surplus_d[queue]) ? entry_more - surplus_d[queue] : 2'd0;
      end else if (avail_q[queue] > extra[queue]) begin
        avail_d[queue] = avail_q[queue] - extra[queue];
      end else begin
        avail_d[queue] = 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        deficit_q[queue] <= '0;
        cover_q[queue]   <= '0;
        surplus_q[queue] <= '0;
        avail_q[queue]   <= '0;
      end
    end else begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        deficit_q[queue] <= deficit_d[queue];
        cover_q[queue]   <= cover_d[queue];
        surplus_q[queue] <= surplus_d[queue];
        avail_q[queue]   <= avail_d[queue];
      end
    end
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
  // Lookup for the ranked queue
  // ==========================================================================

  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      deficit_sat[queue] = (deficit_q[queue][5:2] != 4'd0) ? 3'd4 : {1'b0, deficit_q[queue][1:0]};
    end
  end

  assign pick_deficit = deficit_sat[pick_queue];
  assign pick_avail   = avail_q[pick_queue];
  assign pick_cover   = cover_q[pick_queue];
  assign pick_seq     = seq[pick_queue];

`ifndef SYNTHESIS
  // A random start state leaves the reset unknown for up to three edges, so
  // the assertions are armed only after three edges in reset
  bit [2:0] reset_history;
  bit       assertions_armed;

  initial begin
    reset_history    = 3'b000;
    assertions_armed = 1'b0;
  end

  always @(posedge clk) begin
    reset_history <= {reset_history[1:0], rst_n === 1'b0};
    if (reset_history == 3'b111) begin
      assertions_armed <= 1'b1;
    end
  end

  // Invariants
  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_check
    logic [5:0] deficit_now;
    logic [1:0] surplus_now;

    assign deficit_now = deficit_q[queue];
    assign surplus_now = surplus_q[queue];

    assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1) (surplus_now == 2'd0) || (deficit_now == 6'd0));
    assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1) !fetch_hit[queue] || (6'(fetch_take) <= deficit_now));
    assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1) deficit_now <= 6'(WINDOW));
  end
`endif

endmodule
