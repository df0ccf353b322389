// ============================================================================
// apb_response_harness.sv : APB response words against core resets
// ============================================================================

module apb_response_harness #(
  parameter int REACH = 0
) (
  // Free choices, taken at each rising step edge
  input logic        pclk_next,
  input logic        rst_n_next,
  input logic        presetn_next,
  input logic [11:0] apb_addr_next,
  input logic        apb_sel_next,
  input logic        apb_enable_next,
  input logic        apb_write_next,
  input logic [31:0] apb_wdata_next,
  input logic [3:0]  apb_strb_next
);

  localparam int PCLK_PHASE_MIN = 2;
  localparam int PCLK_PHASE_MAX = 3;
  localparam int CORE_RESET_MIN = 7;
  localparam int APB_RESET_MIN  = 7;
  localparam logic [1:0] WAIT   = 2'd1;

  // ==========================================================================
  // Clocks, resets and APB inputs
  // ==========================================================================

  // Everything changes only at rising step edges, where the checks below
  // sample. core_clk toggles at every one, and each pclk phase lasts 2 or 3
  // of them, so pclk runs 2 to 3 times slower at any phase, which leaves the
  // core less time than the 10 core_clk cycles of a pclk cycle.
  logic step;

  apb_response_step u_step (
    .step (step)
  );

  logic        clk        = 1'b0;
  logic        pclk       = 1'b0;
  logic        rst_n      = 1'b0;
  logic        presetn    = 1'b0;
  logic [11:0] apb_addr   = '0;
  logic        apb_sel    = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write  = 1'b0;
  logic [31:0] apb_wdata  = '0;
  logic [3:0]  apb_strb   = '0;
  logic [2:0]  pclk_phase = '0;
  logic        clk_rises;
  logic        pclk_rises;

  assign clk_rises  = !clk;
  assign pclk_rises = !pclk && pclk_next;

  always_ff @(posedge step) begin
    clk <= !clk;
    pclk <= pclk_next;
    pclk_phase <= (pclk_next != pclk) ? 3'd1 : pclk_phase + 3'd1;

    // The core reset is a core_clk register of the top, and presetn and the
    // bus are pclk signals
    if (clk_rises) begin
      rst_n <= rst_n_next;
    end
    if (pclk_rises) begin
      presetn    <= presetn_next;
      apb_addr   <= apb_addr_next;
      apb_sel    <= apb_sel_next;
      apb_enable <= apb_enable_next;
      apb_write  <= apb_write_next;
      apb_wdata  <= apb_wdata_next;
      apb_strb   <= apb_strb_next;
    end
  end

  always_comb begin
    if (pclk_next != pclk) begin
      assume (pclk_phase >= 3'(PCLK_PHASE_MIN));
    end else begin
      assume (pclk_phase < 3'(PCLK_PHASE_MAX));
    end
  end

  // Minimum reset lengths in pclk edges, the edge at which a reset falls
  // included: the core's 64 core_clk cycles span 7 pclk edges and the pclk
  // side's 8 pclk cycles also 7 or more
  logic [2:0] core_reset_edges = '0;
  logic [2:0] apb_reset_edges  = '0;

  always_ff @(posedge step) begin
    if (rst_n) begin
      core_reset_edges <= '0;
    end else if (pclk_rises && core_reset_edges != 3'(CORE_RESET_MIN)) begin
      core_reset_edges <= core_reset_edges + 3'd1;
    end
    if (presetn) begin
      apb_reset_edges <= '0;
    end else if (pclk_rises && apb_reset_edges != 3'(APB_RESET_MIN)) begin
      apb_reset_edges <= apb_reset_edges + 3'd1;
    end
  end

  always_comb begin
    if (!rst_n && rst_n_next) begin
      assume (core_reset_edges == 3'(CORE_RESET_MIN));
    end
    if (!presetn && presetn_next) begin
      assume (apb_reset_edges == 3'(APB_RESET_MIN));
    end
  end

  // ==========================================================================
  // Register file
  // ==========================================================================

  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic [55:0] share;

  pbuf_regs dut (
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_addr    (apb_addr),
    .apb_sel     (apb_sel),
    .apb_enable  (apb_enable),
    .apb_write   (apb_write),
    .apb_wdata   (apb_wdata),
    .apb_strb    (apb_strb),
    .apb_prot    (3'd0),
    .apb_rdata   (apb_rdata),
    .apb_ready   (apb_ready),
    .apb_slverr  (apb_slverr),
    .clk         (clk),
    .rst_n       (rst_n),
    .share       (share),
    .held        (56'd0),
    .free_count  (14'd0),
    .epoch       (4'd0),
    .walk_active (1'b0),
    .sched_drop  (8'd0),
    .egress_drop (8'd0),
    .tag_error   (1'b0),
    .epoch_drop  (1'b0),
    .data_error  (1'b0),
    .reissue     (1'b0)
  );

  // ==========================================================================
  // Properties
  // ==========================================================================

  // The response toggle and every pclk flop that can still hold an older
  // value of it. While they differ, the pclk side can take the words at an
  // edge not yet passed. The seen toggle counts only in WAIT, because IDLE,
  // the only way into WAIT, loads it from the second stage.
  logic        toggle;
  logic        toggle_stage1;
  logic        toggle_stage2;
  logic        toggle_seen;
  logic [32:0] words;
  logic        settled;
  logic        answer_taken;

  assign toggle        = dut.response_toggle_q;
  assign toggle_stage1 = dut.u_apb_slave.u_core_sync.sync_stage1_q[0];
  assign toggle_stage2 = dut.u_apb_slave.u_core_sync.sync_stage2_q[0];
  assign toggle_seen   = dut.u_apb_slave.response_seen_q;
  assign words         = {dut.response_error_q, dut.response_rdata_q};
  assign settled       = toggle_stage1 == toggle && toggle_stage2 == toggle
                         && (dut.u_apb_slave.state_q != WAIT || toggle_seen == toggle);

  logic        armed_q       = 1'b0;
  logic        settled_q     = 1'b1;
  logic [32:0] words_q       = '0;
  logic        pclk_q        = 1'b0;
  logic        state_wait_q  = 1'b0;
  logic        answered_q    = 1'b0;
  logic        request_q     = 1'b0;
  logic        perform_q     = 1'b0;
  logic        clk_q         = 1'b0;
  logic        performed_q   = 1'b0;

  // A perform counts for the request that the pclk side sent last
  always_ff @(posedge step) begin
    armed_q      <= armed_q || (rst_n && presetn);
    settled_q    <= settled;
    words_q      <= words;
    pclk_q       <= pclk;
    clk_q        <= clk;
    state_wait_q <= dut.u_apb_slave.state_q == WAIT;
    answered_q   <= dut.u_apb_slave.answered;
    request_q    <= dut.u_apb_slave.request_toggle_q;
    perform_q    <= dut.perform;
    if (dut.u_apb_slave.request_toggle_q != request_q) begin
      performed_q <= 1'b0;
    end else if (clk && !clk_q && perform_q) begin
      performed_q <= 1'b1;
    end
  end

  assign answer_taken = pclk && !pclk_q && state_wait_q && answered_q;

  always_comb begin
    if (armed_q) begin
      // The words change only while no toggle change is on its way
      words_still : assert (words == words_q || settled_q);

      // An answer taken is the core's answer to the request, never a toggle
      // change made by a core reset
      answer_performed : assert (!answer_taken || performed_q);
    end
  end

  // ==========================================================================
  // Reach
  // ==========================================================================

  // A run with REACH set asserts that its event never happens, and passes
  // only with a trace that shows it: 1 an answer taken, 2 an answer taken
  // after a core reset, 3 an access refused because a core reset was seen
  logic core_reset_seen_q = 1'b0;

  always_ff @(posedge step) begin
    if (armed_q && !rst_n) begin
      core_reset_seen_q <= 1'b1;
    end
  end

  always_comb begin
    if (armed_q) begin
      case (REACH)
        1: reach_answer : assert (!answer_taken);
        2: reach_answer_after_reset : assert (!(answer_taken && core_reset_seen_q));
        3: reach_refused : assert (!(pclk && !pclk_q && state_wait_q && !dut.u_apb_slave.core_alive_at_pclk));
        default: ;
      endcase
    end
  end

endmodule
