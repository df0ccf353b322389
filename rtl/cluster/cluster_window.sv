// ============================================================================
// cluster_window.sv : window of the next 32 scheduled departures
// ============================================================================

module cluster_window
  import pbuf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          test_mode,

  // Schedule input
  input  logic                          sched_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // Bit 15 of the entry is reserved and ignored
  input  logic [15:0]                   sched_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                          sched_drop,

  // New entry to the deficit counters
  output logic                          entry_valid,
  output logic [QUEUE_BITS-1:0]         entry_queue,
  output logic [1:0]                    entry_more,
  input  logic                          entry_covered,
  input  logic [4:0]                    entry_tag,

  // Entries to the ranking
  output logic [WINDOW-1:0]             slot_valid,
  output logic [WINDOW-1:0]             slot_covered,
  output logic [WINDOW*QUEUE_BITS-1:0]  slot_queue,
  output logic [4:0]                    head,

  // Covering by the fetch
  input  logic                          cover_valid,
  input  logic [QUEUE_BITS-1:0]         cover_queue,
  input  logic [4:0]                    cover_first,
  input  logic [2:0]                    cover_take,

  // Head entry
  output logic                          head_valid,
  output logic                          head_covered,
  output logic [QUEUE_BITS-1:0]         head_queue,
  output logic [7:0]                    head_frame,

  // Departure from the head
  input  logic                          leave
);

  // Payload: [4:0] queue, [5] sop, [6] eop, [9:7] last, [12:10] empty, [17:13] tag
  localparam int PAYLOAD_BITS = 18;

  logic                    input_valid_q;
  logic [14:0]             input_entry_q;
  logic                    full;
  logic                    accept;
  logic                    drop_q;
  logic [4:0]              head_q;
  logic [4:0]              tail_q;
  logic [WINDOW-1:0]       valid_q;
  logic [WINDOW-1:0]       covered_q;
  logic [WINDOW-1:0]       load;
  logic [WINDOW-1:0]       leaving;
  logic [4:0]              tag_offset [WINDOW];
  logic [WINDOW-1:0]       tag_match;
  logic [WINDOW-1:0]       cover_hit;
  logic [WINDOW-1:0]       slot_clk;
  logic [PAYLOAD_BITS-1:0] payload_d;
  logic [PAYLOAD_BITS-1:0] payload [WINDOW];
  logic                    head_valid_q;
  logic                    head_covered_q;
  logic [12:0]             head_payload_q;

  // ==========================================================================
  // Input register and window write
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= sched_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_entry_q <= sched_entry[14:0];
  end

  // The tail slot is occupied only when all 32 are
  assign full   = valid_q[tail_q];
  assign accept = input_valid_q & ~full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_q <= 1'b0;
    end else begin
      drop_q <= input_valid_q & full;
    end
  end

  assign sched_drop  = drop_q;
  assign entry_valid = accept;
  assign entry_queue = input_entry_q[ENTRY_QUEUE_LSB +: QUEUE_BITS];
  assign entry_more  = input_entry_q[ENTRY_MORE_LSB +: 2];
  assign payload_d   = {entry_tag, input_entry_q[12:0]};

  always_comb begin
    for (int slot = 0; slot < WINDOW; slot++) begin
      load[slot]    = accept & (tail_q == 5'(slot));
      leaving[slot] = leave & (head_q == 5'(slot));
    end
  end

  // Payload, written once per entry
  for (genvar slot = 0; slot < WINDOW; slot++) begin : g_slot
    logic [PAYLOAD_BITS-1:0] payload_q;

    pbuf_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[slot])
    );

    always_ff @(posedge slot_clk[slot]) begin
      payload_q <= payload_d;
    end

    assign payload[slot]                           = payload_q;
    assign slot_queue[slot*QUEUE_BITS +: QUEUE_BITS] = payload_q[4:0];
  end

  // ==========================================================================
  // Covering by the fetch
  // ==========================================================================

  // Uncovered entries of one queue carry consecutive tags, so a fetch covers
  // the entries whose tag lies less than its take past its first tag
  always_comb begin
    for (int slot = 0; slot < WINDOW; slot++) begin
      tag_offset[slot] = payload[slot][17:13] - cover_first;
      tag_match[slot]  = tag_offset[slot] < {2'b00, cover_take};
      cover_hit[slot]  = cover_valid & valid_q[slot] & ~covered_q[slot] & (payload[slot][4:0] == cover_queue) & tag_match[slot];
    end
  end

  // ==========================================================================
  // Entry state and pointers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q   <= '0;
      covered_q <= '0;
    end else begin
      for (int slot = 0; slot < WINDOW; slot++) begin
        if (load[slot]) begin
          valid_q[slot]   <= 1'b1;
          covered_q[slot] <= entry_covered;
        end else if (leaving[slot]) begin
          valid_q[slot] <= 1'b0;
        end else if (cover_hit[slot]) begin
          covered_q[slot] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      tail_q <= '0;
    end else begin
      head_q <= head_q + 5'(leave);
      tail_q <= tail_q + 5'(accept);
    end
  end

  assign slot_valid   = valid_q;
  assign slot_covered = covered_q;
  assign head         = head_q;

  // ==========================================================================
  // Head entry register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else begin
      head_valid_q <= valid_q[head_q];
    end
  end

  always_ff @(posedge clk) begin
    head_covered_q <= covered_q[head_q];
    head_payload_q <= payload[head_q][12:0];
  end

  assign head_valid   = head_valid_q;
  assign head_covered = head_covered_q;
  assign head_queue   = head_payload_q[4:0];
  assign head_frame   = head_payload_q[12:5];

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
  assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1) (cover_hit & covered_q) == '0);
  assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1) !(leave) || (valid_q[head_q] && covered_q[head_q]));
`endif

endmodule
