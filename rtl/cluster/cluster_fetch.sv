// ============================================================================
// cluster_fetch.sv : fetch policy, request register and grants
// ============================================================================

module cluster_fetch
  import pbuf_pkg::*;
#(
  parameter int OP_DEPTH = 8,
  parameter int OP_BITS  = $clog2(OP_DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,

  // Ranked queue and its counters
  input  logic                   pick_valid,
  input  logic [QUEUE_BITS-1:0]  pick_queue,
  input  logic [2:0]             pick_deficit,
  input  logic [1:0]             pick_avail,
  input  logic [4:0]             pick_cover,
  input  logic [SEQ_BITS-1:0]    pick_seq,
  input  logic [4:0]             pick_slot,
  input  logic                   pick_run,
  input  logic                   entry_run,

  // Entry written in this cycle
  input  logic                   entry_valid,
  input  logic [QUEUE_BITS-1:0]  entry_queue,
  input  logic                   entry_covered,
  input  logic [1:0]             entry_more,

  // Window state and head entry
  input  logic [WINDOW-1:0]      slot_valid,
  input  logic [WINDOW-1:0]      slot_covered,
  input  logic [4:0]             head,
  input  logic                   head_valid,
  input  logic                   head_covered,
  input  logic [QUEUE_BITS-1:0]  head_queue,
  input  logic                   departed,

  // Queues whose next grant is listed or that hold no block, and whether
  // another cluster lists blocks
  input  logic [31:0]            places_full,
  input  logic [31:0]            places_empty,
  input  logic                   lists_elsewhere,

  // Pointer operation queue
  input  logic [OP_BITS-1:0]     op_used,

  // Grants and held blocks
  input  logic                   grant_valid,
  input  logic [5:0]             grant_block,
  input  logic [SHARE_BITS-1:0]  grant_share,
  input  logic                   grant_taken,
  input  logic                   block_freed,
  output logic                   grant_pending,
  output logic [QUEUE_BITS-1:0]  grant_queue,
  output logic [2:0]             grant_count,
  output logic [5:0]             grant_block_held,
  output logic [2:0]             op_reserved,
  output logic [SHARE_BITS-1:0]  held_blocks,

  // Fetch request
  output logic                   fetch_valid,
  output logic [QUEUE_BITS-1:0]  fetch_queue,
  output logic [2:0]             fetch_count,
  output logic [SEQ_BITS-1:0]    fetch_seq,
  output logic [SEQ_BITS-1:0]    fetch_seq_next,
  output logic [2:0]             fetch_take,
  output logic [1:0]             fetch_extra,
  output logic [4:0]             cover_first,

  // Queue in the fetch register and share state, for the ranking
  output logic                   requested_valid,
  output logic [QUEUE_BITS-1:0]  requested_queue,
  output logic                   pick_open
);

  // Fields: seq, first cover tag, extra, take, count, queue
  localparam int FIELD_BITS = SEQ_BITS + 5 + 2 + 3 + 3 + QUEUE_BITS;
  localparam int REQUESTS   = 4;

  // While another cluster lists blocks, a listed pick short of a whole block
  // waits at the window's tail, where a queue scheduled at full rate fills
  // its block in three entry times. Nearer than that it needs an allowance,
  // earned once every eight departures and kept up to two, until it is near
  // the head, where a departure is read 128 cycles later. Short listed blocks
  // of all eight clusters then add at most a quarter of an operation a cycle.
  localparam int TAIL_SLOTS           = 28;
  localparam int NEAR_SLOTS           = 16;
  localparam int ALLOWANCE_DEPARTURES = 8;

  logic                  fetch_valid_q;
  logic [SHARE_BITS-1:0] share_q;
  logic [SHARE_BITS-1:0] held_q;
  logic [SHARE_BITS-1:0] held_plus_q;
  logic [SHARE_BITS-1:0] held_plus_keep;
  logic [SHARE_BITS-1:0] held_plus_grow;
  logic [2:0]            write_ptr_q;
  logic [2:0]            grant_ptr_q;
  logic [2:0]            take_ptr_q;
  logic [QUEUE_BITS-1:0] request_queue_q [REQUESTS];
  logic [2:0]            request_count_q [REQUESTS];
  logic [5:0]            request_block_q [REQUESTS];
  logic [2:0]            waiting;
  logic [2:0]            ungranted;
  logic [2:0]            reserved;
  logic                  requests_full;
  logic                  stale;
  logic                  held_full;
  logic                  held_last;
  logic                  held_low;
  logic                  held_three;
  logic                  late;
  logic [2:0]            deficit_late;
  logic [2:0]            deficit_use;
  logic [1:0]            avail_use;
  logic                  whole_use;
  logic                  whole_count;
  logic [3:0]            queued_same;
  logic                  listed;
  logic                  listed_whole;
  logic                  single_early;
  logic                  single_late;
  logic                  contended_q;
  logic [4:0]            pick_distance;
  logic                  far_tail;
  logic                  far_middle;
  logic                  far;
  logic [2:0]            departures_q;
  logic [1:0]            allowances_q;
  logic                  allowance_earned;
  logic                  allowance_used;
  logic                  unheld;
  logic                  listed_wait;
  logic                  run_use;
  logic                  run_wait;
  logic                  hold_valid_q;
  logic [QUEUE_BITS-1:0] hold_queue_q;
  logic [4:0]            hold_slot_q;
  logic                  hold_live;
  logic [4:0]            hold_distance;
  logic                  hold_match;
  logic                  hold_earlier;
  logic                  hold_refusal;
  logic                  hold_load;
  logic [5:0]            size_early;
  logic [5:0]            size_late;
  logic [2:0]            count;
  logic [2:0]            take;
  logic                  head_match;
  logic                  policy_ok;
  logic                  op_room;
  logic                  accept;
  logic [FIELD_BITS-1:0] field_d;
  logic [FIELD_BITS-1:0] field_q;
  logic                  field_load;
  logic                  field_clk;

  // Cells to fetch and departures to cover, as {take, count}. Above half
  // the share a pick outside a run covers one departure, or two when it is
  // listed, because its queue's departures lie apart and a block held for a
  // far one keeps the share from nearer ones.
  function automatic logic [5:0] fetch_size(
    input logic [2:0] deficit,
    input logic [1:0] avail,
    input logic       low,
    input logic       last_block,
    input logic       single,
    input logic       pair
  );
    logic [3:0] sum;
    logic [2:0] cells;
    logic [2:0] covers;
    sum = {1'b0, deficit} + {2'b0, avail};
    if (last_block) begin
      cells = 3'd1;
    end else if (low || deficit == 3'd4) begin
      cells = (sum > 4'd4) ? 3'd4 : sum[2:0];
    end else begin
      cells = single ? 3'd1 : ((pair && deficit > 3'd2) ? 3'd2 : deficit);
    end
    covers = (cells < deficit) ? cells : deficit;
    return {covers, cells};
  endfunction

  // ==========================================================================
  // Policy for the ranked queue
  // ==========================================================================

  always_ff @(posedge clk) begin
    share_q <= grant_share;
  end

  // Every request not yet taken counts as a held block
  assign held_full  = held_plus_q >= share_q;
  assign held_last  = (held_plus_q + SHARE_BITS'(1)) == share_q;
  assign held_low   = {held_plus_q, 1'b0} < {1'b0, share_q};
  assign held_three = {held_plus_q, 2'b00} < ({1'b0, share_q, 1'b0} + {2'b00, share_q});

  // An uncovered entry of the same queue written in this cycle is not yet counted
  assign late         = entry_valid & (entry_queue == pick_queue) & ~entry_covered;
  assign deficit_late = (pick_deficit == 3'd4) ? 3'd4 : pick_deficit + 3'd1;
  assign deficit_use  = late ? deficit_late : pick_deficit;
  assign avail_use    = late ? entry_more : pick_avail;
  assign whole_use    = ({1'b0, deficit_use} + {2'b0, avail_use}) >= 4'd4;

  // A listed block costs the same two pointer operations at any size, so
  // below three quarters of the share it takes every cell that avail shows
  assign listed_whole = listed & held_three;

  // Above half the share a pick outside a run, whose queue's latest entry
  // did not come right after another of its own, takes one cell unless it
  // is listed, and a listed one at most two: its departures may lie far
  // apart, and a block held for a far one keeps the share from nearer ones
  assign run_use      = late ? entry_run : pick_run;
  assign single_early = ~listed & ~pick_run;
  assign single_late  = ~listed & ~entry_run;

  assign size_early   = fetch_size(pick_deficit, pick_avail, held_low | listed_whole, held_last, single_early,
                                   listed & ~pick_run);
  assign size_late    = fetch_size(deficit_late, entry_more, held_low | listed_whole, held_last, single_late,
                                   listed & ~entry_run);
  assign take         = late ? size_late[5:3] : size_early[5:3];
  assign count        = late ? size_late[2:0] : size_early[2:0];

  // A pick is listed when both places of its queue are taken, counting the
  // requests of the queue that the reader has not yet taken, or while the
  // queue has such a request
  always_comb begin
    for (int index = 0; index < REQUESTS; index++) begin
      queued_same[index] = ({1'b0, 2'(index) - take_ptr_q[1:0]} < waiting)
                         & (request_queue_q[index] == pick_queue);
    end
  end

  assign listed = places_full[pick_queue] | (queued_same != 4'd0);

  // The queue holds no block and asks for none
  assign unheld = places_empty[pick_queue] & (queued_same == 4'd0);

  // A listed block costs an APPEND and a POP. The pointer pipeline that every
  // cluster shares cannot take small listed blocks from all of them, so while
  // another cluster lists blocks a listed pick that would fetch fewer than
  // four cells waits for more entries of its queue until its first uncovered
  // departure comes near the head. A cluster alone never waits here, since
  // its own lists alone take at most a quarter of the pipeline. The last
  // block under the share is near.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      contended_q <= 1'b0;
    end else begin
      contended_q <= lists_elsewhere;
    end
  end

  assign pick_distance = pick_slot - head;
  assign far_tail      = pick_distance >= 5'(TAIL_SLOTS);
  assign far_middle    = pick_distance >= 5'(NEAR_SLOTS);
  assign far           = far_tail | (far_middle & (allowances_q == 2'd0));
  assign whole_count   = (held_low | (deficit_use == 3'd4) | listed_whole) & whole_use;
  assign listed_wait   = contended_q & listed & far & ~whole_count;

  // A pick in a run whose grant would be its queue's next block waits at the
  // tail too while it covers one departure, so that the next block covers
  // two when its queue goes on. Its departures are read right after the
  // current block's, and the POP of a listed block behind a one-cell next
  // block, issued when the current block finishes, has one read slot's time.
  assign run_wait      = contended_q & run_use & ~listed & ~unheld & far_tail & (deficit_use < 3'd2);

  // Allowances for short listed blocks away from the head
  assign allowance_earned = departed & (departures_q == 3'(ALLOWANCE_DEPARTURES - 1));
  assign allowance_used   = accept & contended_q & listed & far_middle & ~whole_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      departures_q <= '0;
      allowances_q <= 2'd2;
    end else begin
      departures_q <= departures_q + 3'(departed);
      if (allowance_used && !allowance_earned) begin
        allowances_q <= allowances_q - 2'd1;
      end else if (allowance_earned && !allowance_used && allowances_q != 2'd2) begin
        allowances_q <= allowances_q + 2'd1;
      end
    end
  end

  // While a pick waits, picks of later departures wait behind it, so
  // that requests still leave in the order of their first uncovered
  // departures. An earlier pick, such as one refused for room before, is
  // never held, since the window head may be waiting for it. The hold ends
  // once its departure is covered, because its queue may never be picked
  // again, and a pick whose counters are stale sets no hold.
  assign hold_live     = hold_valid_q & slot_valid[hold_slot_q] & ~slot_covered[hold_slot_q];
  assign hold_distance = hold_slot_q - head;
  assign hold_earlier  = pick_distance < hold_distance;
  assign hold_match    = ~hold_live | (pick_queue == hold_queue_q) | hold_earlier;
  assign hold_refusal  = (listed_wait | run_wait) & (deficit_use != 3'd0) & ~stale;
  assign hold_load     = pick_valid & (~hold_live | (pick_queue == hold_queue_q) | (hold_earlier & hold_refusal));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid_q <= 1'b0;
      hold_queue_q <= '0;
      hold_slot_q  <= '0;
    end else if (hold_load) begin
      hold_valid_q <= hold_refusal;
      hold_queue_q <= pick_queue;
      hold_slot_q  <= pick_slot;
    end
  end

  // The last block under the share serves only the window head
  assign head_match = head_valid & ~head_covered & (head_queue == pick_queue);
  assign policy_ok  = (deficit_use != 3'd0) & ~held_full & (~held_last | head_match) & ~listed_wait & ~run_wait;

  // The counters of the queue in the fetch register change only at the end of this cycle
  assign stale = fetch_valid_q & (fetch_queue == pick_queue);

  // Room for an append of every request not yet taken, this one and one release
  assign op_room = ({1'b0, op_used} + (OP_BITS+1)'(reserved) + (OP_BITS+1)'(2)) <= (OP_BITS+1)'(OP_DEPTH);
  assign accept  = pick_valid & ~stale & ~requests_full & op_room & policy_ok & hold_match;

  // ==========================================================================
  // Fetch request register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid_q <= 1'b0;
    end else begin
      fetch_valid_q <= accept;
    end
  end

  assign field_d = {pick_seq, pick_cover, 2'(count - take), take, count, pick_queue};

  assign field_load = accept | ~rst_n;

  pbuf_clock_gate u_field_gate (
    .clk         (clk),
    .enable      (field_load),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    if (!rst_n) begin
      field_q <= '0;
    end else begin
      field_q <= field_d;
    end
  end

  assign fetch_valid    = fetch_valid_q;
  assign fetch_queue    = field_q[4:0];
  assign fetch_count    = field_q[7:5];
  assign fetch_take     = field_q[10:8];
  assign fetch_extra    = field_q[12:11];
  assign cover_first    = field_q[17:13];
  assign fetch_seq      = field_q[33:18];

  // The queue's next sequence number is formed after the register, off the ranking path
  assign fetch_seq_next = fetch_seq + SEQ_BITS'(fetch_count);

  // ==========================================================================
  // Outstanding requests
  // ==========================================================================

  // Grants return in request order, so one queue of requests serves both the
  // grants and their hand-over to the reader
  assign waiting       = write_ptr_q - take_ptr_q;
  assign ungranted     = write_ptr_q - grant_ptr_q;
  assign reserved      = waiting + 3'(fetch_valid_q);
  assign requests_full = reserved >= 3'(REQUESTS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      grant_ptr_q <= '0;
      take_ptr_q  <= '0;
    end else begin
      write_ptr_q <= write_ptr_q + 3'(fetch_valid_q);
      grant_ptr_q <= grant_ptr_q + 3'(grant_valid);
      take_ptr_q  <= take_ptr_q + 3'(grant_taken);
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < REQUESTS; index++) begin
      if (fetch_valid_q && write_ptr_q[1:0] == 2'(index)) begin
        request_queue_q[index] <= fetch_queue;
        request_count_q[index] <= fetch_count;
      end
      if (grant_valid && grant_ptr_q[1:0] == 2'(index)) begin
        request_block_q[index] <= grant_block;
      end
    end
  end

  assign grant_pending    = grant_ptr_q != take_ptr_q;
  assign grant_queue      = request_queue_q[take_ptr_q[1:0]];
  assign grant_count      = request_count_q[take_ptr_q[1:0]];
  assign grant_block_held = request_block_q[take_ptr_q[1:0]];

  // ==========================================================================
  // Held blocks
  // ==========================================================================

  assign held_plus_keep = held_plus_q - SHARE_BITS'(block_freed);
  assign held_plus_grow = held_plus_keep + SHARE_BITS'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q      <= '0;
      held_plus_q <= '0;
    end else begin
      held_q      <= held_q + SHARE_BITS'(grant_taken) - SHARE_BITS'(block_freed);
      held_plus_q <= accept ? held_plus_grow : held_plus_keep;
    end
  end

  assign op_reserved     = reserved;
  assign held_blocks     = held_q;
  assign requested_valid = fetch_valid_q;
  assign requested_queue = fetch_queue;
  assign pick_open       = ~held_full & ~held_last;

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
  assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1) !(fetch_valid_q) || (fetch_count >= 3'd1 && fetch_count <= 3'd4));
  assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1) !(fetch_valid_q) || (fetch_take >= 3'd1 && fetch_take <= fetch_count));
  assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1) !(fetch_valid_q) || (waiting < 3'(REQUESTS)));
  assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1) !(grant_valid) || (ungranted != 3'd0));
  assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1) !(grant_taken) || (grant_pending));
  assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1) waiting <= 3'(REQUESTS));
  assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1) held_plus_q == held_q + SHARE_BITS'(reserved));
  assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1) !(block_freed) || (held_q != '0 || grant_taken));
`endif

endmodule
