// ============================================================================
// read_slots_wait.sv : fetch wait, hold, listing and uncovered count checks
// ============================================================================

package read_slots_wait_pkg;

  // Events seen
  int waiting_picks    = 0;
  int holds            = 0;
  int held_picks       = 0;
  int listed_near      = 0;
  int listed_whole     = 0;
  int run_waiting      = 0;
  int most_uncovered   = 0;

  // Failures
  int far_requests     = 0;
  int hold_passes      = 0;
  int bare_refusals    = 0;
  int unlisted_appends = 0;
  int allowance_errors = 0;
  int run_requests     = 0;

endpackage

module read_slots_wait (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pick_valid,
  input  logic [4:0]  pick_queue,
  input  logic [2:0]  pick_deficit,
  input  logic [1:0]  pick_avail,
  input  logic [4:0]  pick_slot,
  input  logic        entry_valid,
  input  logic [4:0]  entry_queue,
  input  logic        entry_covered,
  input  logic [1:0]  entry_more,
  input  logic [31:0] slot_valid,
  input  logic [31:0] slot_covered,
  input  logic [4:0]  head,
  input  logic        head_valid,
  input  logic        head_covered,
  input  logic [4:0]  head_queue,
  input  logic [31:0] places_full,
  input  logic [31:0] places_empty,
  input  logic        pick_run,
  input  logic        entry_run,
  input  logic        lists_elsewhere,
  input  logic [1:0]  allowances,
  input  logic        departed,
  input  logic [3:0]  op_used,
  input  logic [6:0]  grant_share,
  input  logic        grant_taken,
  input  logic        grant_appended,
  input  logic        block_freed,
  input  logic        fetch_valid,
  input  logic [4:0]  fetch_queue,
  input  logic [2:0]  fetch_count
);

  import pbuf_ref_pkg::fail;
  import read_slots_wait_pkg::*;

  localparam int TAIL_SLOTS = 28;
  localparam int NEAR_SLOTS = 16;
  localparam int REQUESTS   = 4;
  localparam int OP_DEPTH   = 8;

  // Each check prints its first failure in this cluster and counts the rest
  int far_requests_here     = 0;
  int hold_passes_here      = 0;
  int bare_refusals_here    = 0;
  int unlisted_appends_here = 0;
  int allowance_errors_here = 0;
  int run_requests_here     = 0;

  // Requests not yet taken by the reader, with whether each was listed
  int untaken_queue  [$];
  bit untaken_listed [$];

  // Blocks held or asked for, and the share
  longint requests = 0;
  longint freed    = 0;
  int     share    = 0;

  // The pick of the cycle before, as judged then
  bit       last_valid    = 0;
  bit [4:0] last_queue    = 0;
  int       last_gap      = 0;
  bit       last_listed   = 0;
  bit       last_far      = 0;
  bit       last_run_far  = 0;
  bit       last_middle   = 0;
  bit       last_whole    = 0;
  bit       last_excused  = 0;
  bit       last_behind   = 0;
  bit [4:0] last_hold_q   = 0;
  int       last_hold_gap = 0;

  // Another cluster's lists as the fetch stage sees them
  bit       contended      = 0;

  // The allowances as section 6.2 counts them: two at reset, one earned per
  // eight departures, one used by each short listed request in the middle
  // band while another cluster lists
  int       allowance_count = 2;
  int       departures_seen = 0;
  bit       earned_before   = 0;

  // The hold: the earliest pick that waits
  bit       hold_valid = 0;
  bit [4:0] hold_queue = 0;
  bit [4:0] hold_slot  = 0;

  // The cycle's values are sampled at the falling edge, where they are settled
  always @(negedge clk) begin
    bit late;
    int deficit;
    int avail;
    int held;
    int reserved;
    int gap;
    int hold_gap;
    bit stale;
    bit listed;
    bit unheld;
    bit run;
    bit run_far;
    bit far;
    bit whole;
    bit waits;
    bit behind;
    bit excused;
    bit accepted;
    bit request_listed;
    bit head_match;

    if (rst_n !== 1'b1) begin
      untaken_queue.delete();
      untaken_listed.delete();
      requests   = 0;
      freed      = 0;
      last_valid = 0;
      hold_valid = 0;
      contended  = 0;
      allowance_count = 2;
      departures_seen = 0;
      earned_before   = 0;
    end else begin

      // ======================================================================
      // The pick of the cycle before, judged by its request
      // ======================================================================

      accepted       = last_valid && fetch_valid === 1'b1 && fetch_queue == last_queue;
      request_listed = last_listed;

      // A pick in a run whose grant would be its queue's next block waits at
      // the tail while it covers one departure and another cluster lists
      if (accepted && last_run_far) begin
        if (run_requests_here == 0) begin
          fail($sformatf("%m: next block request in a run of queue %0d for %0d cells left %0d entries from the window head",
                         last_queue, fetch_count, last_gap));
        end
        run_requests_here++;
        run_requests++;
      end

      if (accepted && last_listed && last_far && fetch_count < 3'd4) begin
        if (far_requests_here == 0) begin
          fail($sformatf("%m: listed request of queue %0d for %0d cells left %0d entries from the window head",
                         last_queue, fetch_count, last_gap));
        end
        far_requests_here++;
        far_requests++;
      end

      if (accepted && last_behind) begin
        if (hold_passes_here == 0) begin
          fail($sformatf("%m: request of queue %0d, %0d entries from the head, left while a pick of queue %0d, %0d entries from the head, waits",
                         last_queue, last_gap, last_hold_q, last_hold_gap));
        end
        hold_passes_here++;
        hold_passes++;
      end

      if (last_valid && !accepted && !last_excused) begin
        if (bare_refusals_here == 0) begin
          fail($sformatf("%m: pick of queue %0d, %0d entries from the head, refused with no limit of its own",
                         last_queue, last_gap));
        end
        bare_refusals_here++;
        bare_refusals++;
      end

      // The allowance count after the cycle before, against the stage's
      if (accepted && last_listed && last_middle && !last_whole && !earned_before) begin
        allowance_count--;
      end else if (earned_before && !(accepted && last_listed && last_middle && !last_whole) && allowance_count != 2) begin
        allowance_count++;
      end
      if (int'(allowances) != allowance_count) begin
        if (allowance_errors_here == 0) begin
          fail($sformatf("%m: the fetch stage holds %0d allowances, not %0d", allowances, allowance_count));
        end
        allowance_errors_here++;
        allowance_errors++;
      end

      listed_near  += (accepted && last_listed && !last_far) ? 1 : 0;
      listed_whole += (accepted && last_listed && fetch_count == 3'd4) ? 1 : 0;

      // ======================================================================
      // This cycle's pick under the fetch count rules
      // ======================================================================

      // Every request not yet taken counts as a held block
      requests += (fetch_valid === 1'b1) ? 1 : 0;
      held      = int'(requests - freed);
      reserved  = untaken_queue.size() + ((fetch_valid === 1'b1) ? 1 : 0);

      // The hold ends once its departure is covered or has left
      if (hold_valid && (slot_valid[hold_slot] !== 1'b1 || slot_covered[hold_slot] !== 1'b0)) begin
        hold_valid = 0;
      end
      hold_gap = int'(5'(hold_slot - head));

      // An entry of the queue written in this cycle counts, as the fetch stage counts it
      late    = entry_valid === 1'b1 && entry_queue == pick_queue && entry_covered !== 1'b1;
      deficit = late ? ((pick_deficit >= 3'd4) ? 4 : int'(pick_deficit) + 1) : int'(pick_deficit);
      avail   = late ? int'(entry_more) : int'(pick_avail);

      // Listed: both places taken, or a request of the queue not yet taken
      listed = places_full[pick_queue] === 1'b1;
      foreach (untaken_queue[index]) begin
        listed = listed || untaken_queue[index] == int'(pick_queue);
      end

      stale  = fetch_valid === 1'b1 && fetch_queue == pick_queue;
      gap    = int'(5'(pick_slot - head));
      far    = contended && (gap >= TAIL_SLOTS || (gap >= NEAR_SLOTS && allowance_count == 0));
      whole  = (2 * held < share || deficit >= 4 || (listed && 4 * held < 3 * share)) && deficit + avail >= 4;
      run    = late ? entry_run === 1'b1 : pick_run === 1'b1;
      unheld = places_empty[pick_queue] === 1'b1;
      foreach (untaken_queue[index]) begin
        unheld = unheld && untaken_queue[index] != int'(pick_queue);
      end
      run_far = contended && run && !listed && !unheld && gap >= TAIL_SLOTS && deficit < 2;
      waits  = pick_valid === 1'b1 && !stale && deficit != 0 && ((listed && far && !whole) || run_far);

      head_match = head_valid === 1'b1 && head_covered === 1'b0 && head_queue == pick_queue;
      behind = hold_valid && pick_queue != hold_queue && gap > hold_gap;

      // Limits that may refuse a pick: the share, the last block kept for the
      // head, the listed wait and the wait of a run's next block while
      // another cluster lists, the hold, four requests outstanding, and room
      // in the operation queue for an APPEND of every request and a release
      excused = held >= share
             || (held == share - 1 && !head_match)
             || waits
             || behind
             || reserved >= REQUESTS
             || int'(op_used) + reserved + 2 > OP_DEPTH;

      last_valid    = pick_valid === 1'b1 && !stale && deficit != 0;
      last_queue    = pick_queue;
      last_gap      = gap;
      last_listed   = listed;
      last_far      = far;
      last_run_far  = run_far;
      last_middle   = contended && gap >= NEAR_SLOTS && gap < TAIL_SLOTS;
      last_whole    = whole;
      last_excused  = excused;
      last_behind   = behind;
      last_hold_q   = hold_queue;
      last_hold_gap = hold_gap;

      waiting_picks += waits ? 1 : 0;
      run_waiting   += (pick_valid === 1'b1 && !stale && deficit != 0 && run_far) ? 1 : 0;
      held_picks    += (pick_valid === 1'b1 && behind) ? 1 : 0;

      // ======================================================================
      // Hold
      // ======================================================================

      // A waiting pick takes the hold unless it is later than the hold's. A
      // pick of the hold's own queue moves the hold, or ends it when it no
      // longer waits.
      if (pick_valid === 1'b1) begin
        if (!hold_valid || pick_queue == hold_queue) begin
          holds     += (waits && !hold_valid) ? 1 : 0;
          hold_valid = waits;
          hold_queue = pick_queue;
          hold_slot  = pick_slot;
        end else if (waits && gap < hold_gap) begin
          holds++;
          hold_queue = pick_queue;
          hold_slot  = pick_slot;
        end
      end

      // ======================================================================
      // Requests taken by the reader
      // ======================================================================

      // A place of the queue frees only after its request was judged, so a
      // grant whose request was not listed never goes into the top's list
      if (grant_taken === 1'b1 && untaken_queue.size() != 0) begin
        if (grant_appended === 1'b1 && !untaken_listed[0]) begin
          if (unlisted_appends_here == 0) begin
            fail($sformatf("%m: grant of queue %0d appended to the top's list, its request not listed",
                           untaken_queue[0]));
          end
          unlisted_appends_here++;
          unlisted_appends++;
        end
        void'(untaken_queue.pop_front());
        void'(untaken_listed.pop_front());
      end

      // The request in the fetch register was judged in the cycle before
      if (fetch_valid === 1'b1) begin
        untaken_queue.push_back(int'(fetch_queue));
        untaken_listed.push_back(request_listed);
      end

      freed += (block_freed === 1'b1) ? 1 : 0;
      contended      = lists_elsewhere === 1'b1;
      earned_before   = departed === 1'b1 && departures_seen == 7;
      departures_seen = (departures_seen + ((departed === 1'b1) ? 1 : 0)) % 8;
    end
    share = int'(grant_share);
  end

endmodule

// The reader's APPEND of a taken grant and the fetch stage's allowances are
// the signals from inside a unit
bind pbuf_cluster read_slots_wait u_wait (
  .clk            (core_clk),
  .rst_n          (rst_n),
  .pick_valid     (pick_valid),
  .pick_queue     (pick_queue),
  .pick_deficit   (pick_deficit),
  .pick_avail     (pick_avail),
  .pick_slot      (pick_slot),
  .entry_valid    (entry_valid),
  .entry_queue    (entry_queue),
  .entry_covered  (entry_covered),
  .entry_more     (entry_more),
  .slot_valid     (slot_valid),
  .slot_covered   (slot_covered),
  .head           (head),
  .head_valid     (head_valid),
  .head_covered   (head_covered),
  .head_queue     (head_queue),
  .places_full    (places_full),
  .places_empty   (places_empty),
  .pick_run       (pick_run),
  .entry_run      (entry_run),
  .lists_elsewhere (lists_elsewhere),
  .allowances     (u_fetch.allowances_q),
  .departed       (leave),
  .op_used        (op_used),
  .grant_share    (grant_share),
  .grant_taken    (grant_taken),
  .grant_appended (u_reader.push_append),
  .block_freed    (block_freed),
  .fetch_valid    (fetch_valid),
  .fetch_queue    (fetch_queue),
  .fetch_count    (fetch_count)
);

// Most uncovered departures of one queue in a window
module read_slots_uncovered (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  slot_valid,
  input  logic [31:0]  slot_covered,
  input  logic [159:0] slot_queue
);

  import read_slots_wait_pkg::*;

  always @(negedge clk) begin
    int count [32];
    if (rst_n === 1'b1) begin
      count = '{default: 0};
      for (int slot = 0; slot < 32; slot++) begin
        if (slot_valid[slot] === 1'b1 && slot_covered[slot] === 1'b0) begin
          count[slot_queue[5*slot +: 5]]++;
        end
      end
      foreach (count[queue]) begin
        if (count[queue] > most_uncovered) begin
          most_uncovered = count[queue];
        end
      end
    end
  end

endmodule

bind pbuf_cluster read_slots_uncovered u_uncovered (
  .clk          (core_clk),
  .rst_n        (rst_n),
  .slot_valid   (slot_valid),
  .slot_covered (slot_covered),
  .slot_queue   (slot_queue)
);
