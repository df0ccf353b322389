// ============================================================================
// cluster_staging.sv : two-cell staging buffer ahead of the egress FIFO
// ============================================================================

module cluster_staging
  import pbuf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 test_mode,

  // Slot allocation by a read
  input  logic                 alloc,
  input  logic [7:0]           alloc_frame,
  output logic                 room,

  // Pool words
  input  logic                 rdata_valid,
  input  logic [WORD_BITS-1:0] rdata,

  // Egress FIFO
  input  logic                 port_down,
  input  logic                 fifo_full,
  output logic                 fifo_write,
  output logic [68:0]          fifo_word
);

  localparam int SLOTS = 2;

  // Frame: [0] sop, [1] eop, [4:2] last, [7:5] empty
  logic [SLOTS-1:0]                    busy_q;
  logic [3:0]                          filled_q [SLOTS];
  logic [7:0]                          frame_q  [SLOTS];
  logic                                alloc_ptr_q;
  logic                                fill_ptr_q;
  logic                                drain_ptr_q;
  logic [2:0]                          drain_word_q;
  logic                                drain_done_q;
  logic                                cell_discard_q;
  logic                                fill;
  logic [SLOTS*WORDS_PER_CELL-1:0]     word_load;
  logic [SLOTS*WORDS_PER_CELL-1:0]     word_clk;
  logic [WORD_BITS-1:0]                word [SLOTS*WORDS_PER_CELL];
  logic [7:0]                          drain_frame;
  logic                                word_ready;
  logic                                at_last;
  logic                                discard;
  logic                                advance;
  logic                                last_out;
  logic                                release_slot;
  logic                                sop;
  logic                                eop;

  // ==========================================================================
  // Fill from the pool
  // ==========================================================================

  assign fill = rdata_valid & busy_q[fill_ptr_q] & ~filled_q[fill_ptr_q][3];

  always_comb begin
    for (int index = 0; index < SLOTS * WORDS_PER_CELL; index++) begin
      word_load[index] = fill & (fill_ptr_q == 1'(index / WORDS_PER_CELL)) & (filled_q[fill_ptr_q][2:0] == 3'(index % WORDS_PER_CELL));
    end
  end

  for (genvar index = 0; index < SLOTS * WORDS_PER_CELL; index++) begin : g_word
    logic [WORD_BITS-1:0] word_q;

    pbuf_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_load[index]),
      .test_enable (scan_en),
      .gated_clk   (word_clk[index])
    );

    always_ff @(posedge word_clk[index]) begin
      word_q <= rdata;
    end

    assign word[index] = word_q;
  end

  // ==========================================================================
  // Slot state
  // ==========================================================================

  assign drain_frame  = frame_q[drain_ptr_q];
  assign word_ready   = busy_q[drain_ptr_q] & ~drain_done_q & ({1'b0, drain_word_q} < filled_q[drain_ptr_q]);
  assign at_last      = drain_word_q == drain_frame[4:2];

  // A cell that started while the port was down is discarded whole
  assign discard = port_down | ((drain_word_q != 3'd0) & cell_discard_q);
  assign advance = word_ready & (discard | ~fifo_full);

  // A filled slot is released in the cycle its last word moves on
  assign last_out     = advance & at_last;
  assign release_slot = busy_q[drain_ptr_q] & filled_q[drain_ptr_q][3] & (drain_done_q | last_out);

  // A read decided now takes its slot in the next cycle, so a slot released now is free for it. The older
  // cell's drain often trails its fill under egress back-pressure, and a later release would lose the third
  // of three back-to-back reads.
  assign room = ~busy_q[alloc_ptr_q] | (release_slot & (drain_ptr_q == alloc_ptr_q));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q         <= '0;
      alloc_ptr_q    <= 1'b0;
      fill_ptr_q     <= 1'b0;
      drain_ptr_q    <= 1'b0;
      drain_word_q   <= '0;
      drain_done_q   <= 1'b0;
      cell_discard_q <= 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        filled_q[slot] <= '0;
      end
    end else begin
      if (alloc) begin
        busy_q[alloc_ptr_q]   <= 1'b1;
        filled_q[alloc_ptr_q] <= '0;
        alloc_ptr_q           <= ~alloc_ptr_q;
      end
      if (fill) begin
        filled_q[fill_ptr_q] <= filled_q[fill_ptr_q] + 4'd1;
        if (filled_q[fill_ptr_q][2:0] == 3'd7) begin
          fill_ptr_q <= ~fill_ptr_q;
        end
      end
      if (advance) begin
        if (drain_word_q == 3'd0) begin
          cell_discard_q <= port_down;
        end
        if (at_last) begin
          drain_done_q <= 1'b1;
          drain_word_q <= '0;
        end else begin
          drain_word_q <= drain_word_q + 3'd1;
        end
      end
      if (release_slot) begin
        busy_q[drain_ptr_q] <= 1'b0;
        drain_done_q        <= 1'b0;
        drain_ptr_q         <= ~drain_ptr_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      frame_q[alloc_ptr_q] <= alloc_frame;
    end
  end

  // ==========================================================================
  // Word to the egress FIFO
  // ==========================================================================

  assign sop        = drain_frame[0] & (drain_word_q == 3'd0);
  assign eop        = drain_frame[1] & at_last;
  assign fifo_write = advance & ~discard;
  assign fifo_word  = {eop ? drain_frame[7:5] : 3'd0, eop, sop, word[{drain_ptr_q, drain_word_q}]};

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
  assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1) !(rdata_valid) || (fill));
  assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1) !(alloc) || (room));
  assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1)
                   !(alloc && release_slot) || (alloc_ptr_q != drain_ptr_q));
`endif

endmodule
