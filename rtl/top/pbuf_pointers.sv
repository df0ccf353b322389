// ============================================================================
// pbuf_pointers.sv : queue lists, pointer SRAMs and block release
// ============================================================================

module pbuf_pointers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  // Operation channels of the clusters
  input  logic [7:0]  next_valid,
  input  logic [15:0] next_op,
  input  logic [7:0]  next_last,
  input  logic [39:0] next_queue,
  input  logic [47:0] next_block,
  output logic [7:0]  next_ready,

  // Pop answers
  output logic [7:0]  next_resp_valid,
  output logic [4:0]  next_resp_queue,
  output logic [5:0]  next_resp_block,

  // Block release to the allocator
  output logic        release_valid,
  output logic [2:0]  release_cluster,
  output logic [5:0]  release_block,

  // Clusters with listed blocks, and for each whether another one has some
  input  logic [7:0]  lists_held,
  output logic [7:0]  lists_elsewhere
);

  import pbuf_pkg::*;

  localparam int OPERATION_SLOTS = 16;

  typedef struct packed {
    logic [2:0] cluster;
    logic [1:0] op;
    logic       last;
    logic [4:0] local_queue;
    logic [5:0] block;
  } operation_t;

  // ==========================================================================
  // Channel arbitration
  // ==========================================================================

  // Ready is registered, so it never waits on a cluster's valid in the same
  // cycle. Its room check leaves out this cycle's take, which costs a cycle
  // only when the queue is nearly full.
  logic [7:0]  ready_q;
  logic [7:0]  priority_mask_q;
  logic [7:0]  accepted;
  logic        accept;
  logic [7:0]  waiting;
  logic [7:0]  high_waiting;
  logic [7:0]  high_pick;
  logic [7:0]  low_pick;
  logic [7:0]  pick;
  logic [7:0]  pick_and_below;
  logic [4:0]  count_q;
  logic [4:0]  count_d;
  logic [4:0]  count_held;
  logic [4:0]  count_room;
  logic        take;
  logic        direct;
  operation_t  incoming;

  assign accepted = next_valid & ready_q;
  assign accept   = accepted != 8'd0;
  assign waiting  = next_valid & ~accepted;

  assign high_waiting   = waiting & priority_mask_q;
  assign high_pick      = high_waiting & (~high_waiting + 8'd1);
  assign low_pick       = waiting & (~waiting + 8'd1);
  assign pick           = (high_waiting != 8'd0) ? high_pick : low_pick;
  assign pick_and_below = pick | (pick - 8'd1);

  assign count_d    = count_q + {4'd0, accept} - {4'd0, take};
  assign count_held = count_d - {4'd0, direct};
  assign count_room = count_q + {4'd0, accept};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q         <= '0;
      priority_mask_q <= '1;
    end else begin
      ready_q <= (count_room < 5'(OPERATION_SLOTS)) ? pick : 8'd0;
      if (pick != 8'd0) begin
        priority_mask_q <= ~pick_and_below;
      end
    end
  end

  assign next_ready = ready_q;

  always_comb begin
    incoming = '0;
    for (int c = 0; c < CLUSTERS; c++) begin
      if (accepted[c]) begin
        incoming.cluster     = 3'(c);
        incoming.op          = next_op[2*c +: 2];
        incoming.last        = next_last[c];
        incoming.local_queue = next_queue[5*c +: 5];
        incoming.block       = next_block[6*c +: 6];
      end
    end
  end

  // ==========================================================================
  // Operation queue
  // ==========================================================================

  operation_t slot_q [OPERATION_SLOTS];
  logic [3:0] slot_write_q;
  logic [3:0] slot_read_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q      <= '0;
      slot_write_q <= '0;
      slot_read_q  <= '0;
    end else begin
      count_q <= count_held;
      if (accept && !direct) begin
        slot_write_q <= slot_write_q + 4'd1;
      end
      if (take) begin
        slot_read_q <= slot_read_q + 4'd1;
      end
    end
  end

  for (genvar slot = 0; slot < OPERATION_SLOTS; slot++) begin : g_slot
    logic       slot_clk;
    operation_t operation_q;

    pbuf_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && slot_write_q == 4'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      operation_q <= incoming;
    end

    assign slot_q[slot] = operation_q;
  end

  // ==========================================================================
  // Pointer pipeline, a read stage and a write stage
  // ==========================================================================

  // An operation enters the read stage every cycle unless it would read the
  // SRAM that the operation ahead of it writes in that cycle. The stall also
  // covers every hazard on one queue, because each SRAM write is made before
  // the next read of that SRAM, and the link table is written and read in the
  // write stage.
  operation_t  queued;
  operation_t  candidate;
  logic        queued_conflict;
  logic        incoming_conflict;
  logic        candidate_append;
  logic        candidate_writes_head;
  logic        candidate_pop_last;
  logic        from_tail;
  logic        start;
  logic        empty_q;
  logic        read_valid_q;
  logic        read_writes_head_q;
  logic        read_writes_tail_q;

  // A one-block list has the same block in its head and tail words, so its
  // last POP reads the tail while the head is being written
  function automatic logic conflict_of(logic [1:0] op, logic last, logic writes_head, logic writes_tail);
    logic append_read;
    logic pop_read;
    logic pop_last;
    append_read = op == OP_APPEND && !last;
    pop_read    = op == OP_POP && !last;
    pop_last    = op == OP_POP && last;
    return (append_read && writes_tail) || (pop_read && writes_head) || (pop_last && writes_head && writes_tail);
  endfunction

  assign queued            = slot_q[slot_read_q];
  assign queued_conflict   = conflict_of(queued.op, queued.last, read_writes_head_q, read_writes_tail_q);
  assign incoming_conflict = conflict_of(incoming.op, incoming.last, read_writes_head_q, read_writes_tail_q);

  // An operation accepted into an empty queue starts at once. Its slot is
  // written all the same, and the write pointer stays, so the slot is reused.
  assign candidate = empty_q ? incoming : queued;
  assign start     = empty_q ? (accept && !incoming_conflict) : !queued_conflict;
  assign take      = start && !empty_q;
  assign direct    = start && empty_q;

  assign candidate_append      = candidate.op == OP_APPEND;
  assign candidate_pop_last    = candidate.op == OP_POP && candidate.last;
  assign candidate_writes_head = (candidate_append && candidate.last) || (candidate.op == OP_POP && !candidate.last);
  assign from_tail             = candidate_pop_last && read_writes_head_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty_q <= 1'b1;
    end else begin
      empty_q <= count_held == 5'd0;
    end
  end

  // Read stage
  operation_t read_op_q;
  logic       read_from_tail_q;
  logic       read_head;
  logic       read_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q       <= 1'b0;
      read_writes_head_q <= 1'b0;
      read_writes_tail_q <= 1'b0;
    end else begin
      read_valid_q       <= start;
      read_writes_head_q <= start && candidate_writes_head;
      read_writes_tail_q <= start && candidate_append;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_op_q        <= candidate;
      read_from_tail_q <= from_tail;
    end
  end

  assign read_head = read_valid_q && read_op_q.op == OP_POP && !read_from_tail_q;
  assign read_tail = read_valid_q && ((read_op_q.op == OP_APPEND && !read_op_q.last) || read_from_tail_q);

  // Write stage
  logic       write_valid_q;
  operation_t write_op_q;
  logic       write_from_tail_q;
  logic [7:0] write_global_queue;
  logic [6:0] write_global_block;
  logic       is_append;
  logic       is_pop;
  logic       is_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid_q) begin
      write_op_q        <= read_op_q;
      write_from_tail_q <= read_from_tail_q;
    end
  end

  assign write_global_queue = {write_op_q.cluster, write_op_q.local_queue};
  assign write_global_block = {write_op_q.cluster[0], write_op_q.block};
  assign is_append          = write_valid_q && write_op_q.op == OP_APPEND;
  assign is_pop             = write_valid_q && write_op_q.op == OP_POP;
  assign is_free            = write_valid_q && write_op_q.op == OP_FREE;

  // ==========================================================================
  // Head and tail SRAMs, link table
  // ==========================================================================

  logic [5:0]  link_q [BLOCKS];
  logic        write_head;
  logic        write_tail;
  logic        head_ce;
  logic [7:0]  head_addr;
  logic [31:0] head_wdata;
  logic [31:0] head_rdata;
  logic        tail_ce;
  logic [7:0]  tail_addr;
  logic [31:0] tail_wdata;
  logic [31:0] tail_rdata;
  logic [5:0]  popped_block;
  logic [6:0]  old_tail_block;
  logic [6:0]  new_head_block;

  assign popped_block   = write_from_tail_q ? tail_rdata[5:0] : head_rdata[5:0];
  assign old_tail_block = tail_rdata[6:0];

  // An append to an empty list writes both words without a read, and a POP
  // that empties its list writes nothing, so only a POP that read the head
  // word looks up the link table
  assign write_head     = (is_append && write_op_q.last) || (is_pop && !write_op_q.last);
  assign write_tail     = is_append;
  assign new_head_block = (write_op_q.op == OP_POP) ? {write_op_q.cluster[0], link_q[head_rdata[6:0]]} : write_global_block;

  // The write stage owns the port in its cycle, and the stall keeps the read stage off it
  assign head_ce    = read_head || write_head;
  assign head_addr  = write_head ? write_global_queue : {read_op_q.cluster, read_op_q.local_queue};
  assign head_wdata = {25'd0, new_head_block};

  assign tail_ce    = read_tail || write_tail;
  assign tail_addr  = write_tail ? write_global_queue : {read_op_q.cluster, read_op_q.local_queue};
  assign tail_wdata = {25'd0, write_global_block};

  pbuf_sram_pointer u_head_sram (
    .clk   (clk),
    .ce    (head_ce),
    .we    (write_head),
    .addr  (head_addr),
    .wdata (head_wdata),
    .rdata (head_rdata)
  );

  pbuf_sram_pointer u_tail_sram (
    .clk   (clk),
    .ce    (tail_ce),
    .we    (write_tail),
    .addr  (tail_addr),
    .wdata (tail_wdata),
    .rdata (tail_rdata)
  );

  for (genvar block = 0; block < BLOCKS; block++) begin : g_link
    logic       link_clk;
    logic [5:0] successor_q;

    pbuf_clock_gate u_gate (
      .clk         (clk),
      .enable      (is_append && !write_op_q.last && old_tail_block == 7'(block)),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
      successor_q <= write_op_q.block;
    end

    assign link_q[block] = successor_q;
  end

  // ==========================================================================
  // Pop answers and block release
  // ==========================================================================

  logic [7:0] resp_valid_q;
  logic [4:0] resp_queue_q;
  logic [5:0] resp_block_q;
  logic       release_valid_q;
  logic [2:0] release_cluster_q;
  logic [5:0] release_block_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid_q    <= '0;
      release_valid_q <= 1'b0;
    end else begin
      resp_valid_q    <= is_pop ? 8'(1) << write_op_q.cluster : 8'd0;
      release_valid_q <= is_pop || is_free;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid_q) begin
      resp_queue_q      <= write_op_q.local_queue;
      resp_block_q      <= popped_block;
      release_cluster_q <= write_op_q.cluster;
      release_block_q   <= write_op_q.block;
    end
  end

  assign next_resp_valid = resp_valid_q;
  assign next_resp_queue = resp_queue_q;
  assign next_resp_block = resp_block_q;
  assign release_valid   = release_valid_q;
  assign release_cluster = release_cluster_q;
  assign release_block   = release_block_q;

  logic unused_pointer_bits;
  assign unused_pointer_bits = ^{head_rdata[31:7], tail_rdata[31:7]};

  // ==========================================================================
  // Listed blocks elsewhere
  // ==========================================================================

  // Small listed blocks cost this pipeline two operations per cell, which it
  // can take from one or two clusters but not from all eight
  logic [7:0] lists_elsewhere_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lists_elsewhere_q <= '0;
    end else begin
      for (int cluster = 0; cluster < 8; cluster++) begin
        lists_elsewhere_q[cluster] <= (lists_held & ~(8'd1 << cluster)) != 8'd0;
      end
    end
  end

  assign lists_elsewhere = lists_elsewhere_q;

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

  operation_queue_never_overflows : assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1)
    !(accept) || (count_q < 5'(OPERATION_SLOTS)));

  operation_queue_bounded : assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1)
    count_q <= 5'(OPERATION_SLOTS));

  head_port_shared : assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1)
    !(read_head && write_head));

  tail_port_shared : assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1)
    !(read_tail && write_tail));

  known_operation : assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1)
    !(write_valid_q) || (write_op_q.op == OP_APPEND || write_op_q.op == OP_POP || write_op_q.op == OP_FREE));
`endif

endmodule
