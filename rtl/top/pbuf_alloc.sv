// ============================================================================
// pbuf_alloc.sv : block allocator, grant loop and fetch requests
// ============================================================================

module pbuf_alloc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,

  // Fetch requests from the clusters
  input  logic [7:0]   request_valid,
  input  logic [39:0]  request_queue,
  input  logic [23:0]  request_count,
  input  logic [127:0] request_seq,

  // Grants to the clusters
  output logic [7:0]   grant_valid,
  output logic [5:0]   grant_block,
  output logic [55:0]  grant_share,

  // Register file
  input  logic [55:0]  share,
  output logic [55:0]  held,
  output logic [13:0]  free_count,
  output logic         walk_active,
  output logic         reissue_pulse,

  // Block release from the pointer pipeline
  input  logic         release_valid,
  input  logic [2:0]   release_cluster,
  input  logic [5:0]   release_block,

  // Pending check of the entry read from the return FIFO
  input  logic [8:0]   check_cell,
  output logic         check_pending,
  input  logic         accept_valid,

  // Return side
  input  logic [3:0]   epoch,
  input  logic         fetch_enable,
  input  logic         walk_start,
  input  logic         walk_trigger,

  // North fetch port
  output logic         fetch_valid,
  output logic [47:0]  fetch_data
);

  import pbuf_pkg::*;

  localparam logic [7:0] EVEN_CLUSTERS = 8'h55;
  localparam logic [7:0] ODD_CLUSTERS  = 8'hAA;
  localparam int         WALK_DRAIN    = 8;

  // ==========================================================================
  // Request queues, four per cluster
  // ==========================================================================

  // A cluster keeps at most four requests outstanding until their grants
  // return, so a queue never overflows and a granted slot is not rewritten
  // before the cycle after its grant has read it
  localparam int REQUESTS = 4;

  logic [7:0]            grant;
  logic [3:0]            occupied_q   [CLUSTERS];
  logic [1:0]            read_slot_q  [CLUSTERS];
  logic [1:0]            write_slot_q [CLUSTERS];
  logic [7:0]            request_ready;
  logic [QUEUE_BITS-1:0] slot_queue   [CLUSTERS][REQUESTS];
  logic [1:0]            slot_count   [CLUSTERS][REQUESTS];
  logic [SEQ_BITS-1:0]   slot_seq     [CLUSTERS][REQUESTS];

  // Occupancy is a thermometer code, so its lowest bit is the ready flag
  always_ff @(posedge clk) begin
    for (int c = 0; c < CLUSTERS; c++) begin
      if (!rst_n) begin
        occupied_q[c]   <= '0;
        read_slot_q[c]  <= '0;
        write_slot_q[c] <= '0;
      end else begin
        if (grant[c] && !request_valid[c]) begin
          occupied_q[c] <= {1'b0, occupied_q[c][3:1]};
        end else if (!grant[c] && request_valid[c]) begin
          occupied_q[c] <= {occupied_q[c][2:0], 1'b1};
        end
        if (grant[c]) begin
          read_slot_q[c] <= read_slot_q[c] + 2'd1;
        end
        if (request_valid[c]) begin
          write_slot_q[c] <= write_slot_q[c] + 2'd1;
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      request_ready[c] = occupied_q[c][0];
    end
  end

  // The count is kept modulo 4, which is all that the fetch request carries
  for (genvar c = 0; c < CLUSTERS; c++) begin : g_request
    for (genvar slot = 0; slot < REQUESTS; slot++) begin : g_slot
      logic                  slot_clk;
      logic [QUEUE_BITS-1:0] queue_q;
      logic [1:0]            count_q;
      logic [SEQ_BITS-1:0]   seq_q;

      pbuf_clock_gate u_gate (
        .clk         (clk),
        .enable      (request_valid[c] && write_slot_q[c] == 2'(slot)),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        queue_q <= request_queue[5*c +: 5];
        count_q <= request_count[3*c +: 2];
        seq_q   <= request_seq[16*c +: 16];
      end

      assign slot_queue[c][slot] = queue_q;
      assign slot_count[c][slot] = count_q;
      assign slot_seq[c][slot]   = seq_q;
    end
  end

  logic unused_count_bits;
  assign unused_count_bits = ^{request_count[23], request_count[20], request_count[17], request_count[14],
                               request_count[11], request_count[8], request_count[5], request_count[2]};

  // ==========================================================================
  // Grant loop
  // ==========================================================================

  logic [7:0]  eligible_q;
  logic [1:0]  bank_nonempty_q;
  logic [7:0]  priority_mask_q;
  logic        walk_active_q;
  logic        walk_last;
  logic        pause_d;
  logic        pause_q;
  logic [7:0]  candidate;
  logic [7:0]  high_candidate;
  logic [7:0]  high_grant;
  logic [7:0]  low_grant;
  logic [7:0]  grant_and_below;
  logic [1:0]  bank_grant;
  logic [1:0]  bank_release;
  logic [7:0]  cluster_release;

  // The pause is registered from its next value, so the loop starts at a flop.
  // It follows the mc_clk side's reset one cycle late, well inside the time in
  // which the controller still takes requests.
  assign pause_d = walk_trigger || walk_start || (walk_active_q && !walk_last) || !fetch_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pause_q <= 1'b1;
    end else begin
      pause_q <= pause_d;
    end
  end

  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      candidate[c] = request_ready[c] & eligible_q[c] & bank_nonempty_q[c % 2] & !pause_q;
    end
  end

  // Round robin, starting above the last grant
  assign high_candidate = candidate & priority_mask_q;
  assign high_grant     = high_candidate & (~high_candidate + 8'd1);
  assign low_grant      = candidate & (~candidate + 8'd1);
  assign grant          = (high_candidate != 8'd0) ? high_grant : low_grant;

  assign grant_and_below = grant | (grant - 8'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask_q <= '1;
    end else if (grant != 8'd0) begin
      priority_mask_q <= ~grant_and_below;
    end
  end

  assign bank_grant[0] = |(grant & EVEN_CLUSTERS);
  assign bank_grant[1] = |(grant & ODD_CLUSTERS);

  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      cluster_release[c] = release_valid & (release_cluster == 3'(c));
    end
  end

  assign bank_release[0] = release_valid & !release_cluster[0];
  assign bank_release[1] = release_valid & release_cluster[0];

  // ==========================================================================
  // Held counts and eligibility
  // ==========================================================================

  logic [CLUSTERS-1:0][SHARE_BITS-1:0] held_q;
  logic [CLUSTERS-1:0][SHARE_BITS-1:0] share_q;
  logic [SHARE_BITS-1:0] share_in   [CLUSTERS];
  logic [SHARE_BITS-1:0] held_up    [CLUSTERS];
  logic [SHARE_BITS-1:0] held_down  [CLUSTERS];
  logic [SHARE_BITS-1:0] held_d     [CLUSTERS];
  logic [7:0] below_share;
  logic [7:0] at_share;
  logic [7:0] one_below_share;
  logic [7:0] eligible_d;

  // The next count is one of three, so its sums and compares run beside the arbiter
  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      share_in[c]        = share[7*c +: 7];
      held_up[c]         = held_q[c] + 7'd1;
      held_down[c]       = held_q[c] - 7'd1;
      below_share[c]     = held_q[c] < share_in[c];
      at_share[c]        = held_q[c] == share_in[c];
      one_below_share[c] = held_up[c] == share_in[c];
      if (grant[c] && !cluster_release[c]) begin
        held_d[c]     = held_up[c];
        eligible_d[c] = below_share[c] && !one_below_share[c];
      end else if (!grant[c] && cluster_release[c]) begin
        held_d[c]     = held_down[c];
        eligible_d[c] = below_share[c] || at_share[c];
      end else begin
        held_d[c]     = held_q[c];
        eligible_d[c] = below_share[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CLUSTERS; c++) begin
      if (!rst_n) begin
        held_q[c] <= '0;
      end else begin
        held_q[c] <= held_d[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    share_q <= share;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible_q <= '0;
    end else begin
      eligible_q <= eligible_d;
    end
  end

  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      held[7*c +: 7]        = held_q[c];
      grant_share[7*c +: 7] = share_q[c];
    end
  end

  // ==========================================================================
  // Free lists, one per bank
  // ==========================================================================

  // Blocks leave a fresh counter first, so the list needs no reset of its entries
  logic [6:0] free_q        [2];
  logic [6:0] fresh_q       [2];
  logic [5:0] list_read_q   [2];
  logic [5:0] list_write_q  [2];
  logic [5:0] list_q        [2][BANK_BLOCKS];
  logic [5:0] head_block    [2];
  logic [6:0] free_d        [2];
  logic [1:0] bank_nonempty_d;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      head_block[b] = fresh_q[b][6] ? list_q[b][list_read_q[b]] : fresh_q[b][5:0];
      if (bank_grant[b] && !bank_release[b]) begin
        free_d[b]          = free_q[b] - 7'd1;
        bank_nonempty_d[b] = free_q[b] > 7'd1;
      end else if (!bank_grant[b] && bank_release[b]) begin
        free_d[b]          = free_q[b] + 7'd1;
        bank_nonempty_d[b] = 1'b1;
      end else begin
        free_d[b]          = free_q[b];
        bank_nonempty_d[b] = free_q[b] != 7'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_n) begin
        free_q[b]       <= 7'(BANK_BLOCKS);
        fresh_q[b]      <= '0;
        list_read_q[b]  <= '0;
        list_write_q[b] <= '0;
      end else begin
        free_q[b] <= free_d[b];
        if (bank_grant[b]) begin
          if (fresh_q[b][6]) begin
            list_read_q[b] <= list_read_q[b] + 6'd1;
          end else begin
            fresh_q[b] <= fresh_q[b] + 7'd1;
          end
        end
        if (bank_release[b]) begin
          list_write_q[b] <= list_write_q[b] + 6'd1;
        end
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar entry = 0; entry < BANK_BLOCKS; entry++) begin : g_entry
      logic       entry_clk;
      logic [5:0] entry_q;

      pbuf_clock_gate u_gate (
        .clk         (clk),
        .enable      (bank_release[b] && list_write_q[b] == 6'(entry)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= release_block;
      end

      assign list_q[b][entry] = entry_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_nonempty_q <= '0;
    end else begin
      bank_nonempty_q <= bank_nonempty_d;
    end
  end

  assign free_count = {free_q[1], free_q[0]};

  // ==========================================================================
  // Grant register
  // ==========================================================================

  logic [7:0]  grant_q;
  logic [5:0]  grant_block_q;
  logic [2:0]  granted_cluster;
  logic        granted;
  logic [6:0]  granted_block;
  logic [4:0]  granted_queue;
  logic [1:0]  granted_count;
  logic [15:0] granted_seq;
  logic [1:0]  granted_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= '0;
    end else begin
      grant_q <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (grant != 8'd0) begin
      grant_block_q <= head_block[bank_grant[1]];
    end
  end

  always_comb begin
    granted_cluster = '0;
    for (int c = 0; c < CLUSTERS; c++) begin
      if (grant_q[c]) begin
        granted_cluster = 3'(c);
      end
    end
  end

  assign granted       = grant_q != 8'd0;
  assign granted_block = {granted_cluster[0], grant_block_q};

  // The granted request is the slot just behind the cluster's read pointer
  assign granted_slot  = read_slot_q[granted_cluster] - 2'd1;
  assign granted_queue = slot_queue[granted_cluster][granted_slot];
  assign granted_count = slot_count[granted_cluster][granted_slot];
  assign granted_seq   = slot_seq[granted_cluster][granted_slot];

  assign grant_valid = grant_q;
  assign grant_block = grant_block_q;

  // ==========================================================================
  // Pending cells, block owners and first sequence numbers
  // ==========================================================================

  // A grant is recorded from the north output register, one cycle after the
  // grant register. The walk reads records only after its drain, by which
  // time every grant made before it started is recorded. An accepted entry
  // clears its bit in the next cycle, before a second copy of the cell can
  // reach the check, since each bank is read at most every second cycle.
  localparam int OWNER_BITS = GQUEUE_BITS - 1;

  logic                  record_q;
  logic                  accept_q;
  logic [8:0]            accept_cell_q;
  logic [6:0]            record_block;
  logic [2:0]            record_count;
  logic [511:0]          pending_q;
  logic [511:0]          pending_d;
  logic [OWNER_BITS-1:0] owner_q     [BLOCKS];
  logic [SEQ_BITS-1:0]   first_seq_q [BLOCKS];
  logic [47:0]           fetch_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_q <= 1'b0;
    end else begin
      record_q <= granted;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_q <= 1'b0;
    end else begin
      accept_q <= accept_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_valid) begin
      accept_cell_q <= check_cell;
    end
  end

  assign check_pending = pending_q[check_cell];

  assign record_block = fetch_data_q[FETCH_CELL_LSB + 2 +: 7];
  assign record_count = {1'b0, fetch_data_q[FETCH_COUNT_LSB +: 2]} + 3'd1;

  always_comb begin
    pending_d = pending_q;
    if (accept_q) begin
      pending_d[accept_cell_q] = 1'b0;
    end
    if (record_q) begin
      for (int i = 0; i < CELLS_PER_BLOCK; i++) begin
        if (3'(i) < record_count) begin
          pending_d[{record_block, i[1:0]}] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
    end else begin
      pending_q <= pending_d;
    end
  end

  // The owner's cluster parity is the block's bank, so it is not stored
  for (genvar block = 0; block < BLOCKS; block++) begin : g_block
    logic                  record_clk;
    logic [OWNER_BITS-1:0] block_owner_q;
    logic [SEQ_BITS-1:0]   block_seq_q;

    pbuf_clock_gate u_gate (
      .clk         (clk),
      .enable      (record_q && record_block == 7'(block)),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      block_owner_q <= {fetch_data_q[FETCH_QUEUE_LSB + 6 +: 2], fetch_data_q[FETCH_QUEUE_LSB +: QUEUE_BITS]};
      block_seq_q   <= fetch_data_q[FETCH_SEQ_LSB +: SEQ_BITS];
    end

    assign owner_q[block]     = block_owner_q;
    assign first_seq_q[block] = block_seq_q;
  end

  // ==========================================================================
  // Reissue walk
  // ==========================================================================

  logic [3:0]  walk_drain_q;
  logic [6:0]  walk_block_q;
  logic [3:0]  walk_done_q;
  logic        walk_scan;
  logic [3:0]  walk_cells;
  logic [3:0]  walk_pick;
  logic [1:0]  walk_index;
  logic [3:0]  walk_remaining;
  logic [OWNER_BITS-1:0] walk_owner;
  logic        reissue_q;
  logic [8:0]  reissue_cell_q;
  logic [7:0]  reissue_queue_q;
  logic [15:0] reissue_seq_q;

  assign walk_scan      = walk_active_q && walk_drain_q == 4'd0 && fetch_enable;
  assign walk_cells     = pending_q[4*walk_block_q +: 4] & ~walk_done_q;
  assign walk_pick      = walk_cells & (~walk_cells + 4'd1);
  assign walk_remaining = walk_cells & ~walk_pick;
  assign walk_owner     = owner_q[walk_block_q];
  assign walk_last      = walk_scan && walk_remaining == 4'd0 && walk_block_q == 7'(BLOCKS - 1);

  always_comb begin
    walk_index = 2'd0;
    for (int i = CELLS_PER_BLOCK - 1; i >= 0; i--) begin
      if (walk_cells[i]) begin
        walk_index = 2'(i);
      end
    end
  end

  // The walk waits for cells already past the epoch check to reach the pool
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active_q <= 1'b0;
      walk_drain_q  <= '0;
      walk_block_q  <= '0;
      walk_done_q   <= '0;
    end else if (walk_start) begin
      walk_active_q <= 1'b1;
      walk_drain_q  <= 4'(WALK_DRAIN);
      walk_block_q  <= '0;
      walk_done_q   <= '0;
    end else if (walk_active_q && walk_drain_q != 4'd0) begin
      walk_drain_q <= walk_drain_q - 4'd1;
    end else if (walk_scan) begin
      if (walk_remaining == 4'd0) begin
        walk_block_q <= walk_block_q + 7'd1;
        walk_done_q  <= '0;
        if (walk_last) begin
          walk_active_q <= 1'b0;
        end
      end else begin
        walk_done_q <= walk_done_q | walk_pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reissue_q <= 1'b0;
    end else begin
      reissue_q <= walk_scan && !walk_start && walk_cells != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_scan) begin
      reissue_cell_q  <= {walk_block_q, walk_index};
      reissue_queue_q <= {walk_owner[6:5], walk_block_q[6], walk_owner[4:0]};
      reissue_seq_q   <= first_seq_q[walk_block_q] + {14'd0, walk_index};
    end
  end

  assign walk_active   = walk_active_q;
  assign reissue_pulse = reissue_q;

  // ==========================================================================
  // North output register
  // ==========================================================================

  logic        fetch_valid_q;
  logic [3:0]  decision_epoch_q;
  logic [47:0] grant_request;
  logic [47:0] reissue_request;

  // The epoch of the cycle in which the grant or reissue was decided
  always_ff @(posedge clk) begin
    decision_epoch_q <= epoch;
  end

  always_comb begin
    grant_request                                    = '0;
    grant_request[FETCH_CELL_LSB +: 9]               = {granted_block, 2'd0};
    grant_request[FETCH_QUEUE_LSB +: GQUEUE_BITS]    = {granted_cluster, granted_queue};
    grant_request[FETCH_EPOCH_LSB +: EPOCH_BITS]     = decision_epoch_q;
    grant_request[FETCH_COUNT_LSB +: 2]              = granted_count - 2'd1;
    grant_request[FETCH_SEQ_LSB +: SEQ_BITS]         = granted_seq;
  end

  always_comb begin
    reissue_request                                  = '0;
    reissue_request[FETCH_CELL_LSB +: 9]             = reissue_cell_q;
    reissue_request[FETCH_QUEUE_LSB +: GQUEUE_BITS]  = reissue_queue_q;
    reissue_request[FETCH_EPOCH_LSB +: EPOCH_BITS]   = decision_epoch_q;
    reissue_request[FETCH_SEQ_LSB +: SEQ_BITS]       = reissue_seq_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid_q <= 1'b0;
    end else begin
      fetch_valid_q <= granted | reissue_q;
    end
  end

  always_ff @(posedge clk) begin
    if (granted) begin
      fetch_data_q <= grant_request;
    end else if (reissue_q) begin
      fetch_data_q <= reissue_request;
    end
  end

  assign fetch_valid = fetch_valid_q;
  assign fetch_data  = fetch_data_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic [7:0] queue_full;

  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      queue_full[c] = occupied_q[c][3];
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

  one_grant_per_cycle : assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1)
    (grant & (grant - 8'd1)) == 8'd0);

  for (genvar c = 0; c < CLUSTERS; c++) begin : g_share_check
    grant_within_share : assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1)
      !(grant[c]) || (held_q[c] < share_q[c]));
  end

  grant_to_free_block : assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1)
    !(record_q) || (pending_q[4*record_block +: 4] == 4'd0));

  pending_set_on_accept : assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1)
    !(accept_q) || (pending_q[accept_cell_q]));

  request_queue_never_overflows : assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1)
    (request_valid & queue_full) == 8'd0);

  release_of_held_block : assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1)
    !(release_valid) || (held_q[release_cluster] != 7'd0));

  grant_and_reissue_apart : assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1)
    !(granted && reissue_q));
`endif

endmodule
