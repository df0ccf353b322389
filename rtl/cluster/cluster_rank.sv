// ============================================================================
// cluster_rank.sv : earliest uncovered departure ranking
// ============================================================================

module cluster_rank
  import pbuf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Window state
  input  logic [WINDOW-1:0]             slot_valid,
  input  logic [WINDOW-1:0]             slot_covered,
  input  logic [WINDOW*QUEUE_BITS-1:0]  slot_queue,
  input  logic [4:0]                    head,

  // Queue in the fetch register, and whether a pick is refused only for its counters
  input  logic                          requested_valid,
  input  logic [QUEUE_BITS-1:0]         requested_queue,
  input  logic                          pick_open,

  // Ranked queue and the slot of its first uncovered departure
  output logic                          pick_valid,
  output logic [QUEUE_BITS-1:0]         pick_queue,
  output logic [4:0]                    pick_slot
);

  logic [WINDOW-1:0]     in_fetch;
  logic [WINDOW-1:0]     in_pick;
  logic [WINDOW-1:0]     candidate;
  logic [WINDOW-1:0]     upper;
  logic [WINDOW-1:0]     mask_all_q;
  logic [WINDOW-1:0]     mask_upper_q;
  logic [WINDOW-1:0]     first_all;
  logic [WINDOW-1:0]     first_upper;
  logic [WINDOW-1:0]     chosen;
  logic [QUEUE_BITS-1:0] chosen_queue;
  logic [4:0]            chosen_slot;
  logic                  pick_valid_q;
  logic [QUEUE_BITS-1:0] pick_queue_q;
  logic [4:0]            pick_slot_q;

  // Lowest set bit, through a logarithmic prefix OR
  function automatic logic [WINDOW-1:0] lowest_set(input logic [WINDOW-1:0] bits);
    logic [WINDOW-1:0] below;
    below = bits << 1;
    below = below | (below << 1);
    below = below | (below << 2);
    below = below | (below << 4);
    below = below | (below << 8);
    below = below | (below << 16);
    return bits & ~below;
  endfunction

  // ==========================================================================
  // Stage one: candidate masks
  // ==========================================================================

  // A queue is skipped while it is in the fetch register, because the window does
  // not yet show the entries that its request covers. The pick is skipped too
  // unless the share limit can refuse it, so a refused pick is ranked again at once.
  always_comb begin
    for (int slot = 0; slot < WINDOW; slot++) begin
      in_fetch[slot]  = requested_valid & (slot_queue[slot*QUEUE_BITS +: QUEUE_BITS] == requested_queue);
      in_pick[slot]   = pick_valid_q & pick_open & (slot_queue[slot*QUEUE_BITS +: QUEUE_BITS] == pick_queue_q);
      candidate[slot] = slot_valid[slot] & ~slot_covered[slot] & ~in_fetch[slot] & ~in_pick[slot];
      upper[slot]     = 5'(slot) >= head;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_all_q   <= '0;
      mask_upper_q <= '0;
    end else begin
      mask_all_q   <= candidate;
      mask_upper_q <= candidate & upper;
    end
  end

  // ==========================================================================
  // Stage two: first candidate from the head
  // ==========================================================================

  // Slots at or above the head come first, then the wrapped part
  assign first_all   = lowest_set(mask_all_q);
  assign first_upper = lowest_set(mask_upper_q);
  assign chosen      = (mask_upper_q != '0) ? first_upper : first_all;

  always_comb begin
    chosen_queue = '0;
    chosen_slot  = '0;
    for (int slot = 0; slot < WINDOW; slot++) begin
      chosen_queue = chosen_queue | ({QUEUE_BITS{chosen[slot]}} & slot_queue[slot*QUEUE_BITS +: QUEUE_BITS]);
      chosen_slot  = chosen_slot | ({5{chosen[slot]}} & 5'(slot));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid_q <= 1'b0;
      pick_queue_q <= '0;
      pick_slot_q  <= '0;
    end else begin
      pick_valid_q <= mask_all_q != '0;
      pick_queue_q <= chosen_queue;
      pick_slot_q  <= chosen_slot;
    end
  end

  assign pick_valid = pick_valid_q;
  assign pick_queue = pick_queue_q;
  assign pick_slot  = pick_slot_q;

endmodule
