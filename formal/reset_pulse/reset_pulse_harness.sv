// ============================================================================
// reset_pulse_harness.sv : asynchronous clears of the top's reset synchronizers
// ============================================================================

module reset_pulse_harness (
  // Free choices, taken at each rising step edge
  input logic       core_clk_next,
  input logic       mc_clk_next,
  input logic       pclk_next,
  input logic       core_rst_n_next,
  input logic       mc_rst_n_next,
  input logic       presetn_next
);

  localparam int CLOCKS  = 3;
  localparam int SYNCS   = 4;
  localparam int MINIMUM = 2;

  // ==========================================================================
  // Clocks and reset pins
  // ==========================================================================

  // Clocks and pins change only at rising step edges, so the checks below,
  // clocked by the step, see every change of every pin and clock
  logic step;

  reset_pulse_step u_step (
    .step (step)
  );

  logic core_clk   = 1'b0;
  logic mc_clk     = 1'b0;
  logic pclk       = 1'b0;
  logic core_rst_n = 1'b0;
  logic mc_rst_n   = 1'b0;
  logic presetn    = 1'b0;

  always_ff @(posedge step) begin
    core_clk   <= core_clk_next;
    mc_clk     <= mc_clk_next;
    pclk       <= pclk_next;
    core_rst_n <= core_rst_n_next;
    mc_rst_n   <= mc_rst_n_next;
    presetn    <= presetn_next;
  end

  pbuf_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .mc_clk       (mc_clk),
    .mc_rst_n     (mc_rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .port_clk     (8'd0),
    .port_rst_n   (8'hff),
    .scan_clk     (1'b0),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (40'd0),
    .scan_out     (),
    .egress_valid (),
    .egress_data  (),
    .egress_sop   (),
    .egress_eop   (),
    .egress_empty (),
    .egress_ready (8'd0),
    .mcr_valid    (1'b0),
    .mcr_data     (512'd0),
    .mcr_tag      (32'd0),
    .mcr_credit   (),
    .fetch_valid  (),
    .fetch_data   (),
    .apb_addr     (12'd0),
    .apb_sel      (1'b0),
    .apb_enable   (1'b0),
    .apb_write    (1'b0),
    .apb_wdata    (32'd0),
    .apb_strb     (4'd0),
    .apb_prot     (3'd0),
    .apb_rdata    (),
    .apb_ready    (),
    .apb_slverr   (),
    .sched_valid  (8'd0),
    .sched_entry  (128'd0),
    .sched_credit (),
    .desc_in      (320'd0),
    .desc_out     ()
  );

  // ==========================================================================
  // Minimum reset lengths
  // ==========================================================================

  // Each pin, once asserted, stays asserted across at least two rising edges
  // of every functional clock, which each pin's minimum length gives. An
  // edge in the sample at which the pin falls is not counted.
  logic [CLOCKS-1:0] clocks;
  logic [CLOCKS-1:0] clocks_q = '0;
  logic [CLOCKS-1:0] rising;
  logic [2:0]        pins;
  logic [2:0]        pins_q   = '0;
  logic [2:0]        pins_next;

  assign clocks    = {pclk, mc_clk, core_clk};
  assign rising    = clocks & ~clocks_q;
  assign pins      = {presetn, mc_rst_n, core_rst_n};
  assign pins_next = {presetn_next, mc_rst_n_next, core_rst_n_next};

  always_ff @(posedge step) begin
    clocks_q <= clocks;
    pins_q   <= pins;
  end

  for (genvar pin = 0; pin < 3; pin++) begin : g_pin
    for (genvar clock = 0; clock < CLOCKS; clock++) begin : g_clock
      logic [1:0] edges_q = '0;
      logic       counted;

      assign counted = !pins[pin] && !pins_q[pin] && rising[clock];

      always_ff @(posedge step) begin
        if (pins[pin] || pins_q[pin]) begin
          edges_q <= '0;
        end else if (counted && edges_q != 2'(MINIMUM)) begin
          edges_q <= edges_q + 2'd1;
        end
      end

      always_comb begin
        if (!pins[pin] && pins_next[pin]) begin
          assume (32'(edges_q) + 32'(counted) >= MINIMUM);
        end
      end
    end
  end

  // ==========================================================================
  // Property
  // ==========================================================================

  // Every low pulse on the asynchronous clear of a reset synchronizer covers
  // a rising edge of its clock. A shorter pulse, which no timing check
  // bounds, can clear the two stages partly or leave them metastable.
  logic [SYNCS-1:0] clears;
  logic [SYNCS-1:0] sync_clocks;
  logic [SYNCS-1:0] clears_q      = '1;
  logic [SYNCS-1:0] sync_clocks_q = '0;
  logic [SYNCS-1:0] covered_q     = '1;
  logic [SYNCS-1:0] sync_rising;
  logic             started_q     = 1'b0;

  assign clears      = {dut.u_apb_reset_sync.rst_n, dut.u_epoch_reset_sync.rst_n,
                        dut.u_mc_reset_sync.rst_n, dut.u_core_reset_sync.rst_n};
  assign sync_clocks = {dut.u_apb_reset_sync.clk, dut.u_epoch_reset_sync.clk,
                        dut.u_mc_reset_sync.clk, dut.u_core_reset_sync.clk};
  assign sync_rising = sync_clocks & ~sync_clocks_q;

  always_ff @(posedge step) begin
    started_q     <= 1'b1;
    clears_q      <= clears;
    sync_clocks_q <= sync_clocks;
    for (int sync = 0; sync < SYNCS; sync++) begin
      if (clears[sync]) begin
        covered_q[sync] <= 1'b1;
      end else if (clears_q[sync]) begin
        covered_q[sync] <= 1'b0;
      end else if (sync_rising[sync]) begin
        covered_q[sync] <= 1'b1;
      end
    end
  end

  for (genvar sync = 0; sync < SYNCS; sync++) begin : g_sync
    always_comb begin
      if (started_q && clears[sync] && !clears_q[sync]) begin
        clear_covers_edge : assert (covered_q[sync]);
      end
    end

    // Each clear is released, also after a second assertion
    logic released_q = 1'b0;

    always_ff @(posedge step) begin
      if (started_q && clears[sync] && !clears_q[sync]) begin
        released_q <= 1'b1;
      end
    end

    always_comb begin
      if (started_q && clears[sync] && !clears_q[sync]) begin
        clear_released : cover (1'b1);
        clear_released_again : cover (released_q);
      end
    end
  end

endmodule
