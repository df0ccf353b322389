// ============================================================================
// notice_hold_harness.sv : notice queues and bank hold, any return order
// ============================================================================

module notice_hold_harness
  import pbuf_pkg::*;
#(
  // Highest notice count that the hold lets a queue reach
  parameter int PEAK = 16
) (
  input  logic        rst_n,

  // Bank queues, with free contents
  input  logic [1:0]  read_nonempty,
  input  logic [31:0] entry_tag,
  input  logic        entry_data_error,
  input  logic [3:0]  epoch,
  input  logic        entry_pending,

  // Read schedule, which touches no notice
  input  logic        phase_odd,
  input  logic        request_valid,
  input  logic [7:0]  request_cell
);

  localparam int DEPTH = 18;

  logic         clk;
  logic         started = 1'b0;
  logic [1:0]   bank_hold;
  logic [1:0]   pop;
  logic         read_enable;
  logic         read_bank;
  logic         entry_load;
  logic         entry_accept;
  logic [8:0]   entry_cell;
  logic [2:0]   entry_cluster;
  logic         tag_error;
  logic         epoch_drop;
  logic         data_error;
  logic [7:0]   column_valid;
  logic [511:0] column_word;
  logic [7:0]   arrive_valid;
  logic [63:0]  arrive_cell;

  notice_hold_clock u_clock (
    .clk (clk)
  );

  // ==========================================================================
  // Return read side and pool
  // ==========================================================================

  pbuf_return_read u_read (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .read_nonempty    (read_nonempty),
    .bank_hold        (bank_hold),
    .pop              (pop),
    .read_enable      (read_enable),
    .read_bank        (read_bank),
    .entry_tag        (entry_tag),
    .entry_data_error (entry_data_error),
    .epoch            (epoch),
    .entry_pending    (entry_pending),
    .entry_load       (entry_load),
    .entry_accept     (entry_accept),
    .entry_cell       (entry_cell),
    .entry_cluster    (entry_cluster),
    .tag_error        (tag_error),
    .epoch_drop       (epoch_drop),
    .data_error       (data_error)
  );

  pbuf_pool_2p u_pool (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .phase_odd     (phase_odd),
    .request_valid (request_valid),
    .request_cell  (request_cell),
    .column_valid  (column_valid),
    .column_word   (column_word),
    .entry_load    (entry_load),
    .entry_accept  (entry_accept),
    .entry_cell    (entry_cell),
    .entry_cluster (entry_cluster),
    .entry_data    ('0),
    .bank_hold     (bank_hold),
    .arrive_valid  (arrive_valid),
    .arrive_cell   (arrive_cell)
  );

  // ==========================================================================
  // Environment
  // ==========================================================================

  logic [1:0] issued_q;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!rst_n) begin
      issued_q <= '0;
    end else begin
      issued_q <= pop;
    end
  end

  // The first edge is in reset. The write side files each entry in the
  // queue of its cell's bank, and a cell's bank is its cluster's parity.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (entry_load) begin
      assume (entry_cell[8] == issued_q[1]);
      assume (entry_cluster[0] == entry_cell[8]);
    end
  end

  // ==========================================================================
  // Notice queues
  // ==========================================================================

  logic [7:0] notice_push;
  logic [7:0] notice_store;
  logic [7:0] notice_release;
  logic [4:0] notice_count [CLUSTERS];

  for (genvar c = 0; c < CLUSTERS; c++) begin : g_queue
    assign notice_push[c]    = u_pool.g_notice[c].u_notice_queue.push;
    assign notice_store[c]   = u_pool.g_notice[c].u_notice_queue.store;
    assign notice_release[c] = u_pool.g_notice[c].u_notice_queue.release_stored
                               || u_pool.g_notice[c].u_notice_queue.release_direct;
    assign notice_count[c]   = u_pool.g_notice[c].u_notice_queue.count_q;
  end

  // ==========================================================================
  // Properties
  // ==========================================================================

  // An accepted entry's notice reaches its cluster's queue two cycles after
  // the accept, three after the pop
  logic       accept_q;
  logic       accept_qq;
  logic [2:0] accept_cluster_q;
  logic [2:0] accept_cluster_qq;
  logic [7:0] arrive_last = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_q  <= 1'b0;
      accept_qq <= 1'b0;
    end else begin
      accept_q  <= entry_accept;
      accept_qq <= accept_q;
    end
    accept_cluster_q  <= entry_cluster;
    accept_cluster_qq <= accept_cluster_q;
    arrive_last       <= arrive_valid;
  end

  always_comb begin
    if (started && rst_n) begin
      notice_follows_accept : assert (notice_push == (accept_qq ? 8'(1) << accept_cluster_qq : 8'd0));
      held_bank_not_read : assert ((pop & bank_hold) == 2'b00);
    end
  end

  // No store into a full queue, and no count above the peak
  for (genvar c = 0; c < CLUSTERS; c++) begin : g_check
    always_comb begin
      if (started && rst_n) begin
        notice_never_overflows : assert (!notice_store[c] || notice_count[c] < 5'(DEPTH));
        notice_count_peak : assert (notice_count[c] <= 5'(PEAK));
        notice_pacing : assert (!(arrive_valid[c] && notice_release[c]));
      end
    end

    // Pins in two successive cycles, reset included
    always_comb begin
      if (started) begin
        arrival_pacing : assert (!(arrive_valid[c] && arrive_last[c]));
      end
    end
  end

  // ==========================================================================
  // Reach
  // ==========================================================================

  logic at_peak;

  assign at_peak = notice_count[0] == 5'(PEAK);

  // The reach runs state each goal as a property that must fail, so that
  // the bounded check's trace shows the goal reached
`ifdef REACH_PEAK
  always_comb begin
    if (started && rst_n) begin
      peak_not_reached : assert (!at_peak);
    end
  end
`endif

`ifdef REACH_HOLD
  always_comb begin
    if (started && rst_n) begin
      no_read_in_other_bank_hold : assert (!(bank_hold[0] && pop[1]));
    end
  end
`endif

endmodule
