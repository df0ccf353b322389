// ============================================================================
// cluster_reader.sv : head reads, queue blocks and pointer operations
// ============================================================================

module cluster_reader
  import pbuf_pkg::*;
#(
  parameter int QUEUES   = 32,
  parameter int OP_DEPTH = 8,
  parameter int OP_BITS  = $clog2(OP_DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,

  // Head entry
  input  logic                  head_valid,
  input  logic                  head_covered,
  input  logic [QUEUE_BITS-1:0] head_queue,
  input  logic [7:0]            head_frame,

  // Pool arrivals and reads
  input  logic                  arrive_valid,
  input  logic [7:0]            arrive_cell,
  input  logic                  read_slot,
  output logic                  read_valid,
  output logic [7:0]            read_cell,
  output logic [7:0]            read_frame,
  input  logic                  staging_room,
  input  logic                  port_down,

  // Departures
  output logic                  leave,
  output logic                  sched_credit,
  output logic                  egress_drop,

  // Oldest grant not yet taken
  input  logic                  grant_pending,
  input  logic [QUEUE_BITS-1:0] grant_queue,
  input  logic [5:0]            grant_block,
  input  logic [2:0]            grant_count,
  input  logic [2:0]            op_reserved,
  output logic                  grant_taken,

  // Pointer operations
  output logic                  next_valid,
  output logic [1:0]            next_op,
  output logic                  next_last,
  output logic [QUEUE_BITS-1:0] next_queue,
  output logic [5:0]            next_block,
  input  logic                  next_ready,
  input  logic                  next_resp_valid,
  input  logic [QUEUE_BITS-1:0] next_resp_queue,
  input  logic [5:0]            next_resp_block,
  output logic [OP_BITS-1:0]    op_used,
  output logic                  block_freed,

  // Queues whose next grant is listed or that hold no block, and whether
  // any queue lists blocks in the top
  output logic [31:0]           places_full,
  output logic [31:0]           places_empty,
  output logic                  lists_held
);

  // Departure fields: [1:0] index, [7:2] block, [12:8] queue, [13] last cell, [21:14] frame
  localparam int DEPART_BITS = 22;

  logic                   arrive_valid_q;
  logic [7:0]             arrive_cell_q;
  logic                   answer_valid_q;
  logic [QUEUE_BITS-1:0]  answer_queue_q;
  logic [5:0]             answer_block_q;
  logic [QUEUES-1:0]      cur_valid_q;
  logic [5:0]             cur_block_q  [QUEUES];
  logic [1:0]             cur_index_q  [QUEUES];
  logic [QUEUES-1:0]      nxt_valid_q;
  logic [5:0]             nxt_block_q  [QUEUES];
  logic [5:0]             list_len     [QUEUES];
  logic [5:0]             list_len_next;
  logic [QUEUES-1:0]      list_load;
  logic [QUEUES-1:0]      list_clk;
  logic [1:0]             pop_pending_q [QUEUES];
  logic [2:0]             places_taken [QUEUES];
  logic [QUEUES-1:0]      places_full_q;
  logic [QUEUES-1:0]      places_empty_q;
  logic [QUEUES-1:0]      listing;
  logic                   lists_held_q;
  logic [1:0]             last_index_q [BANK_BLOCKS];
  logic [255:0]           arrived_q;
  logic                   near_ready_q;
  logic [QUEUE_BITS-1:0]  near_queue_q;
  logic [5:0]             near_block_q;
  logic [1:0]             near_index_q;
  logic [7:0]             near_frame_q;
  logic                   ready_q;
  logic [DEPART_BITS-1:0] candidate_q;
  logic [1:0]             settle_q;
  logic                   update;
  logic                   ready;
  logic                   op_room;
  logic                   go_read;
  logic                   go_drop;
  logic                   read_valid_q;
  logic                   drop_q;
  logic                   credit_q;
  logic                   egress_drop_q;
  logic                   depart_load;
  logic                   depart_clk;
  logic [DEPART_BITS-1:0] depart_q;
  logic [5:0]             depart_block;
  logic [QUEUE_BITS-1:0]  depart_queue;
  logic                   depart_last;
  logic                   bypass;
  logic                   next_bypass;
  logic [QUEUES-1:0]      advance;
  logic [QUEUES-1:0]      finish;
  logic [QUEUES-1:0]      granted;
  logic [QUEUES-1:0]      answered;
  logic [QUEUES-1:0]      answer_to_current;
  logic                   push_append;
  logic                   push_release;
  logic                   pop_list;
  logic                   push;
  logic [13:0]            push_data;
  logic [13:0]            head_data;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid_q <= 1'b0;
      answer_valid_q <= 1'b0;
    end else begin
      arrive_valid_q <= arrive_valid;
      answer_valid_q <= next_resp_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrive_cell_q  <= arrive_cell;
    answer_queue_q <= next_resp_queue;
    answer_block_q <= next_resp_block;
  end

  // ==========================================================================
  // Head cell lookup
  // ==========================================================================

  // Two stages after the head register: the queue's current cell, then its arrival.
  // Every input only turns ready on, except a departure, after which settle_q
  // masks the three stages until they have been refilled.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      near_ready_q <= 1'b0;
      ready_q      <= 1'b0;
    end else begin
      near_ready_q <= head_valid & head_covered & cur_valid_q[head_queue];
      ready_q      <= near_ready_q & arrived_q[{near_block_q, near_index_q}];
    end
  end

  always_ff @(posedge clk) begin
    near_queue_q <= head_queue;
    near_block_q <= cur_block_q[head_queue];
    near_index_q <= cur_index_q[head_queue];
    near_frame_q <= head_frame;
    candidate_q  <= {near_frame_q, near_index_q == last_index_q[near_block_q], near_queue_q, near_block_q, near_index_q};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_q <= 2'd3;
    end else if (update) begin
      settle_q <= 2'd3;
    end else if (settle_q != 2'd0) begin
      settle_q <= settle_q - 2'd1;
    end
  end

  // ==========================================================================
  // Read or drop at the read slot
  // ==========================================================================

  assign ready   = ready_q & (settle_q == 2'd0) & ~update;
  assign op_room = ({1'b0, op_used} + (OP_BITS+1)'(op_reserved)) < (OP_BITS+1)'(OP_DEPTH);
  assign go_read = read_slot & ready & ~port_down & staging_room & op_room;
  assign go_drop = read_slot & ready & port_down & op_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q  <= 1'b0;
      drop_q        <= 1'b0;
      credit_q      <= 1'b0;
      egress_drop_q <= 1'b0;
    end else begin
      read_valid_q  <= go_read;
      drop_q        <= go_drop;
      credit_q      <= update;
      egress_drop_q <= drop_q;
    end
  end

  assign depart_load = go_read | go_drop | ~rst_n;

  pbuf_clock_gate u_depart_gate (
    .clk         (clk),
    .enable      (depart_load),
    .test_enable (scan_en),
    .gated_clk   (depart_clk)
  );

  always_ff @(posedge depart_clk) begin
    if (!rst_n) begin
      depart_q <= '0;
    end else begin
      depart_q <= candidate_q;
    end
  end

  assign depart_block = depart_q[7:2];
  assign depart_queue = depart_q[12:8];
  assign depart_last  = depart_q[13];

  // The departure's state changes in the cycle after its decision
  assign update       = read_valid_q | drop_q;
  assign leave        = update;
  assign read_valid   = read_valid_q;
  assign read_cell    = depart_q[7:0];
  assign read_frame   = depart_q[21:14];
  assign sched_credit = credit_q;
  assign egress_drop  = egress_drop_q;

  // ==========================================================================
  // Queue blocks
  // ==========================================================================

  // A grant waits one cycle when a departure updates the queue state
  assign grant_taken = grant_pending & ~update;
  assign pop_list    = list_len[depart_queue] != 6'd0;

  // A queue has two places, current and next, and each pending answer holds
  // the place that its block will fill. A grant to an empty list takes the
  // first free place, and a grant behind one pending answer goes to next,
  // because the answer is older and will become current.
  assign bypass      = ~cur_valid_q[grant_queue] & (list_len[grant_queue] == 6'd0)
                     & (pop_pending_q[grant_queue] == 2'd0);
  assign next_bypass = ~nxt_valid_q[grant_queue] & (list_len[grant_queue] == 6'd0)
                     & (cur_valid_q[grant_queue] ? (pop_pending_q[grant_queue] == 2'd0)
                                                 : (pop_pending_q[grant_queue] == 2'd1));

  // An answer is placed after the same cycle's update of its queue
  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      advance[queue]           = update & (depart_queue == QUEUE_BITS'(queue));
      finish[queue]            = advance[queue] & depart_last;
      granted[queue]           = grant_taken & (grant_queue == QUEUE_BITS'(queue));
      answered[queue]          = answer_valid_q & (answer_queue_q == QUEUE_BITS'(queue));
      answer_to_current[queue] = answered[queue] & (finish[queue] ? ~nxt_valid_q[queue] : ~cur_valid_q[queue]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid_q <= '0;
      nxt_valid_q <= '0;
      for (int queue = 0; queue < QUEUES; queue++) begin
        pop_pending_q[queue] <= '0;
      end
    end else begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        if (finish[queue]) begin
          cur_valid_q[queue] <= nxt_valid_q[queue];
          nxt_valid_q[queue] <= 1'b0;
        end
        if (granted[queue]) begin
          if (bypass) begin
            cur_valid_q[queue] <= 1'b1;
          end else if (next_bypass) begin
            nxt_valid_q[queue] <= 1'b1;
          end
        end
        if (answer_to_current[queue]) begin
          cur_valid_q[queue] <= 1'b1;
        end else if (answered[queue]) begin
          nxt_valid_q[queue] <= 1'b1;
        end
        pop_pending_q[queue] <= pop_pending_q[queue]
                              + {1'b0, finish[queue] & pop_list}
                              - {1'b0, answered[queue]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      if (advance[queue] && !depart_last) begin
        cur_index_q[queue] <= cur_index_q[queue] + 2'd1;
      end
      if (finish[queue] && nxt_valid_q[queue]) begin
        cur_block_q[queue] <= nxt_block_q[queue];
        cur_index_q[queue] <= 2'd0;
      end
      if (granted[queue] && bypass) begin
        cur_block_q[queue] <= grant_block;
        cur_index_q[queue] <= 2'd0;
      end
      if (answer_to_current[queue]) begin
        cur_block_q[queue] <= answer_block_q;
        cur_index_q[queue] <= 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      if (granted[queue] && next_bypass) begin
        nxt_block_q[queue] <= grant_block;
      end
      if (answered[queue] && !answer_to_current[queue]) begin
        nxt_block_q[queue] <= answer_block_q;
      end
    end
  end

  // Both places taken, with this cycle's grant and without this cycle's
  // finish, so the fetch sees every grant that it no longer holds itself
  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      places_taken[queue] = {2'b00, cur_valid_q[queue]} + {2'b00, nxt_valid_q[queue]} + {1'b0, pop_pending_q[queue]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      places_full_q  <= '0;
      places_empty_q <= '0;
    end else begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        places_full_q[queue]  <= (places_taken[queue] >= 3'd2) | ((places_taken[queue] == 3'd1) & granted[queue]);
        places_empty_q[queue] <= (places_taken[queue] == 3'd0) & ~granted[queue];
      end
    end
  end

  assign places_full  = 32'(places_full_q);
  assign places_empty = 32'(places_empty_q);

  // Some queue lists blocks in the top, for the other clusters' fetch policy
  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      listing[queue] = list_len[queue] != 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lists_held_q <= 1'b0;
    end else begin
      lists_held_q <= listing != '0;
    end
  end

  assign lists_held = lists_held_q;

  // List lengths. A grant never meets a departure update, so at most one
  // list changes in a cycle and one adder serves every queue.
  assign list_len_next = update ? list_len[depart_queue] - 6'd1 : list_len[grant_queue] + 6'd1;

  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_list
    logic [5:0] list_len_q;

    assign list_load[queue] = (finish[queue] & pop_list) | (granted[queue] & push_append) | ~rst_n;

    pbuf_clock_gate u_gate (
      .clk         (clk),
      .enable      (list_load[queue]),
      .test_enable (scan_en),
      .gated_clk   (list_clk[queue])
    );

    always_ff @(posedge list_clk[queue]) begin
      if (!rst_n) begin
        list_len_q <= '0;
      end else begin
        list_len_q <= list_len_next;
      end
    end

    assign list_len[queue] = list_len_q;
  end

  // Index of the last cell fetched into each block
  always_ff @(posedge clk) begin
    for (int block = 0; block < BANK_BLOCKS; block++) begin
      if (grant_taken && grant_block == 6'(block)) begin
        last_index_q[block] <= 2'(grant_count - 3'd1);
      end
    end
  end

  // ==========================================================================
  // Arrived cells
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived_q <= '0;
    end else begin
      for (int index = 0; index < 256; index++) begin
        if (arrive_valid_q && arrive_cell_q == 8'(index)) begin
          arrived_q[index] <= 1'b1;
        end else if (update && depart_q[7:0] == 8'(index)) begin
          arrived_q[index] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Pointer operations
  // ==========================================================================

  assign push_append  = grant_taken & ~bypass & ~next_bypass;
  assign push_release = update & depart_last;
  assign push         = push_append | push_release;

  // The top needs no list length: an APPEND is marked when its list is empty
  // and a POP when it takes the list's only block
  always_comb begin
    if (push_append) begin
      push_data = {OP_APPEND, list_len[grant_queue] == 6'd0, grant_queue, grant_block};
    end else if (pop_list) begin
      push_data = {OP_POP, list_len[depart_queue] == 6'd1, depart_queue, depart_block};
    end else begin
      push_data = {OP_FREE, 1'b0, depart_queue, depart_block};
    end
  end

  cluster_op_queue #(
    .WIDTH (14),
    .DEPTH (OP_DEPTH)
  ) u_op_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .push       (push),
    .push_data  (push_data),
    .head_valid (next_valid),
    .head_data  (head_data),
    .head_ready (next_ready),
    .used       (op_used)
  );

  assign next_op     = head_data[13:12];
  assign next_last   = head_data[11];
  assign next_queue  = head_data[10:6];
  assign next_block  = head_data[5:0];
  assign block_freed = next_valid & next_ready & (next_op != OP_APPEND);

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
  assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1) !(push_append && push_release));
  assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1) !(answer_valid_q) || (pop_pending_q[answer_queue_q] != 2'd0 && !(cur_valid_q[answer_queue_q] && nxt_valid_q[answer_queue_q])));
  assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1) !(update) || (arrived_q[depart_q[7:0]]));
  assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1) !(arrive_valid_q) || (!arrived_q[arrive_cell_q]));

  // Places of each queue
  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_places
    wire [2:0] taken = {2'b00, cur_valid_q[queue]} + {2'b00, nxt_valid_q[queue]} + {1'b0, pop_pending_q[queue]};

    assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1) taken <= 3'd2);
    assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1) !(nxt_valid_q[queue]) || (cur_valid_q[queue] || pop_pending_q[queue] == 2'd1));
    assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1) (list_len[queue] == 6'd0) || (taken == 3'd2));
  end
`endif

endmodule
