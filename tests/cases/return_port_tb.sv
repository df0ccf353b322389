// ============================================================================
// return_port_tb.sv : return credit loop, joint reset and tag errors
// ============================================================================

module return_port_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam realtime PERIOD        = 1.000;
  localparam realtime PORT_PERIOD   = 1.176;
  localparam realtime APB_PERIOD    = 10.000;
  localparam int      CREDITS       = 32;
  localparam int      LOOP_LIMIT    = 13;
  localparam int      LOOP_CELLS    = 256;
  localparam int      MC_RESET      = 33;
  localparam int      CORE_RESET    = 65;
  localparam int      SETTLE_CYCLES = 400;
  localparam int      MERGE_LIMIT   = 16;
  localparam int      STATUS_TRIES  = 20;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic         core_clk   = 1'b0;
  logic         mc_clk     = 1'b0;
  logic         pclk       = 1'b0;
  logic [7:0]   port_clk   = '0;
  logic         scan_clk   = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         mc_rst_n   = 1'b0;
  logic         presetn    = 1'b0;
  logic [7:0]   port_rst_n = '0;
  logic         test_mode  = 1'b0;
  logic         scan_en    = 1'b0;
  logic [39:0]  scan_in    = '0;
  logic [39:0]  scan_out;
  logic [7:0]   egress_valid;
  logic [511:0] egress_data;
  logic [7:0]   egress_sop;
  logic [7:0]   egress_eop;
  logic [23:0]  egress_empty;
  logic [7:0]   egress_ready = '1;
  logic         mcr_valid    = 1'b0;
  logic [511:0] mcr_data     = '0;
  logic [31:0]  mcr_tag      = '0;
  logic         mcr_credit;
  logic         fetch_valid;
  logic [47:0]  fetch_data;
  logic [11:0]  apb_addr     = '0;
  logic         apb_sel      = 1'b0;
  logic         apb_enable   = 1'b0;
  logic         apb_write    = 1'b0;
  logic [31:0]  apb_wdata    = '0;
  logic [3:0]   apb_strb     = '0;
  logic [2:0]   apb_prot     = '0;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic [7:0]   sched_valid  = '0;
  logic [127:0] sched_entry  = '0;
  logic [7:0]   sched_credit;
  logic [319:0] desc_in      = '0;
  logic [319:0] desc_out;

  pbuf_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .mc_clk       (mc_clk),
    .mc_rst_n     (mc_rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .port_clk     (port_clk),
    .port_rst_n   (port_rst_n),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .egress_valid (egress_valid),
    .egress_data  (egress_data),
    .egress_sop   (egress_sop),
    .egress_eop   (egress_eop),
    .egress_empty (egress_empty),
    .egress_ready (egress_ready),
    .mcr_valid    (mcr_valid),
    .mcr_data     (mcr_data),
    .mcr_tag      (mcr_tag),
    .mcr_credit   (mcr_credit),
    .fetch_valid  (fetch_valid),
    .fetch_data   (fetch_data),
    .apb_addr     (apb_addr),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_wdata    (apb_wdata),
    .apb_strb     (apb_strb),
    .apb_prot     (apb_prot),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .sched_valid  (sched_valid),
    .sched_entry  (sched_entry),
    .sched_credit (sched_credit),
    .desc_in      (desc_in),
    .desc_out     (desc_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // core_clk and mc_clk both run at 1.0 GHz. mc_clk's rising edges come
  // +mc_phase_ps after core_clk's, 0 for edges at the same instants.
  int mc_phase_ps = 0;

  initial begin
    forever begin
      #(PERIOD / 2) core_clk = 1'b1;
      #(PERIOD / 2) core_clk = 1'b0;
    end
  end

  initial begin
    void'($value$plusargs("mc_phase_ps=%d", mc_phase_ps));
    #(mc_phase_ps / 1000.0);
    forever begin
      #(PERIOD / 2) mc_clk = 1'b1;
      #(PERIOD / 2) mc_clk = 1'b0;
    end
  end

  always #(APB_PERIOD / 2) pclk = ~pclk;

  for (genvar port = 0; port < 8; port++) begin : g_port_clock
    initial begin
      #(PORT_PERIOD * port / 8);
      forever #(PORT_PERIOD / 2) port_clk[port] = ~port_clk[port];
    end
  end

  // ==========================================================================
  // Memory controller
  // ==========================================================================

  // The controller holds 32 credits, spends one per cell and reuses a credit
  // at the edge after it takes the pulse. A cell is driven after an edge and
  // taken by the input register at the next one. Each cell is timed from the
  // edge that takes it to the edge at which the controller takes its credit,
  // the oldest open cell owning the next pulse.
  typedef enum int {
    SEND_NONE,
    SEND_STALE,
    SEND_BAD_TAG
  } send_t;

  int      credits     = CREDITS;
  int      to_send     = 0;
  int      send_gap    = 1;
  int      gap_left    = 0;
  send_t   send_kind   = SEND_NONE;
  int      sent        = 0;
  int      taken_cells = 0;
  int      returned    = 0;
  int      extra       = 0;
  int      longest     = 0;
  int      shortest    = 1 << 30;
  longint  mc_edge     = 0;
  longint  open_cells [$];

  // A cell of the earlier epoch 0, whose copy the read side drops by its
  // epoch and credits like any other. Cells alternate between the banks.
  function automatic logic [31:0] cell_tag(int index, bit bad_parity);
    logic [31:0] tag;
    tag        = '0;
    tag[8]     = index[0];
    tag[7:0]   = 8'(index >> 1);
    tag[16:9]  = 8'(index % 7);
    tag[20:17] = 4'd0;
    tag[31]    = ^tag[30:0] ^ bad_parity;
    return tag;
  endfunction

  always @(posedge mc_clk) begin
    mc_edge++;
    if (mc_rst_n !== 1'b1) begin
      // The controller shares the reset, so its credits restart at 32
      credits   <= CREDITS;
      mcr_valid <= 1'b0;
      open_cells.delete();
    end else begin
      if (mcr_valid === 1'b1) begin
        open_cells.push_back(mc_edge);
        taken_cells++;
      end
      if (mcr_credit === 1'b1) begin
        if (open_cells.size() == 0) begin
          extra++;
        end else begin
          int loop_cycles;
          loop_cycles = int'(mc_edge - open_cells.pop_front());
          returned++;
          if (loop_cycles > longest) begin
            longest = loop_cycles;
          end
          if (loop_cycles < shortest) begin
            shortest = loop_cycles;
          end
        end
      end
      if (to_send > 0 && gap_left > 0) begin
        credits   <= credits + int'(mcr_credit === 1'b1);
        mcr_valid <= 1'b0;
        gap_left  = gap_left - 1;
      end else if (to_send > 0 && credits + int'(mcr_credit === 1'b1) > 0) begin
        credits   <= credits + int'(mcr_credit === 1'b1) - 1;
        mcr_valid <= 1'b1;
        mcr_tag   <= cell_tag(sent, send_kind == SEND_BAD_TAG);
        mcr_data  <= {8{64'(sent)}};
        to_send   = to_send - 1;
        gap_left  = send_gap - 1;
        sent++;
      end else begin
        credits   <= credits + int'(mcr_credit === 1'b1);
        mcr_valid <= 1'b0;
      end
    end
  end

  // Cells GAP cycles apart, the first driven after the next mc_clk edge
  task automatic send_cells(int count, send_t kind, int gap = 1);
    @(negedge mc_clk);
    send_kind = kind;
    send_gap  = gap;
    gap_left  = 0;
    to_send   = count;
    while (to_send != 0) begin
      @(negedge mc_clk);
    end
    @(posedge mc_clk);
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  localparam logic [11:0] ADDR_STATUS = 12'h004;

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    @(posedge pclk);
    apb_addr   <= address;
    apb_write  <= 1'b0;
    apb_sel    <= 1'b1;
    apb_enable <= 1'b0;
    @(posedge pclk);
    apb_enable <= 1'b1;
    do begin
      @(posedge pclk);
    end while (apb_ready !== 1'b1);
    data  = apb_rdata;
    error = apb_slverr;
    apb_sel    <= 1'b0;
    apb_enable <= 1'b0;
  endtask

  // The epoch from STATUS, once the pclk side sees the core again
  task automatic read_epoch(output int epoch_value);
    logic [31:0] data;
    logic        error;
    epoch_value = -1;
    for (int attempt = 0; attempt < STATUS_TRIES; attempt++) begin
      apb_read(ADDR_STATUS, data, error);
      if (error === 1'b0) begin
        epoch_value = int'(data[3:0]);
        return;
      end
      repeat (4) @(posedge pclk);
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic reset_all();
    {core_rst_n, mc_rst_n, presetn, port_rst_n} = '0;
    #(200.0);
    {core_rst_n, mc_rst_n, presetn, port_rst_n} = '1;
    repeat (SETTLE_CYCLES) @(posedge core_clk);
  endtask

  // The mc_clk reset lasts 33 cycles and the core reset 65. The later reset
  // is asserted LEAD before the earlier one is released at the pin, or after
  // it for a negative LEAD, which is still joint up to one mc_clk cycle.
  task automatic joint_reset(bit core_first, realtime lead);
    if (core_first) begin
      @(posedge core_clk);
      #0.05;
      fork
        begin
          core_rst_n = 1'b0;
          #(CORE_RESET * PERIOD);
          core_rst_n = 1'b1;
        end
        begin
          #(CORE_RESET * PERIOD - lead);
          mc_rst_n = 1'b0;
          #(MC_RESET * PERIOD);
          mc_rst_n = 1'b1;
        end
      join
    end else begin
      @(posedge mc_clk);
      #0.05;
      fork
        begin
          mc_rst_n = 1'b0;
          #(MC_RESET * PERIOD);
          mc_rst_n = 1'b1;
        end
        begin
          #(MC_RESET * PERIOD - lead);
          core_rst_n = 1'b0;
          #(CORE_RESET * PERIOD);
          core_rst_n = 1'b1;
        end
      join
    end
    repeat (SETTLE_CYCLES) @(posedge core_clk);
  endtask

  task automatic core_reset_alone();
    @(posedge core_clk);
    #0.05;
    core_rst_n = 1'b0;
    #(CORE_RESET * PERIOD);
    core_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge core_clk);
  endtask

  // Tag errors far apart, each advancing the epoch once. An epoch above the
  // target is first brought back by a reset of every pin at once.
  task automatic raise_epoch(int target, output int reached);
    read_epoch(reached);
    if (reached > target) begin
      reset_all();
      read_epoch(reached);
    end
    while (reached >= 0 && reached < target) begin
      send_cells(1, SEND_BAD_TAG);
      repeat (SETTLE_CYCLES) @(posedge core_clk);
      read_epoch(reached);
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  int failures = 0;

  // Credit loop: a backlog of 32 cells, then one cell whenever a credit is
  // back, for LOOP_CELLS cells in all
  task automatic test_credit_loop();
    send_cells(LOOP_CELLS, SEND_STALE);
    repeat (200) @(posedge mc_clk);
    $display("credit loop at mc_clk phase %0d ps: %0d cells taken, %0d credits returned, loop %0d to %0d mc_clk cycles",
             mc_phase_ps, taken_cells, returned, shortest, longest);
    if (taken_cells != LOOP_CELLS || returned != taken_cells || extra != 0) begin
      failures++;
      $display("FAIL credit loop: %0d cells taken, %0d credits returned, %0d pulses with no cell open",
               taken_cells, returned, extra);
    end
    if (longest > LOOP_LIMIT) begin
      failures++;
      $display("FAIL credit loop: a cell taken at edge n had its credit taken at edge n + %0d, limit n + %0d",
               longest, LOOP_LIMIT);
    end
  endtask

  // Joint resets in both orders, each lead and each start epoch. A negative
  // lead asserts the later reset after the earlier one's release, which is
  // still joint while that release has not passed the second mc_clk edge
  // after the pin. The mc_clk reset is released 50 ps after an mc_clk edge,
  // so its gap may reach 1.8 ns at any phase. The core reset is released 50
  // ps after a core_clk edge, so its gap stays under one mc_clk cycle.
  task automatic test_joint_reset();
    realtime mc_first_leads [12]  = '{0.2, 0.4, 0.6, 0.8, 1.0, 1.2, -0.2, -0.5, -0.8, -1.2, -1.5, -1.8};
    realtime core_first_leads [9] = '{0.2, 0.4, 0.6, 0.8, 1.0, 1.2, -0.2, -0.5, -0.8};
    realtime leads [$];
    int      reached;
    int      after;
    int      cases;
    int      good;
    cases = 0;
    good  = 0;
    for (int order = 0; order < 2; order++) begin
      leads.delete();
      if (order == 1) begin
        foreach (core_first_leads[i]) begin
          leads.push_back(core_first_leads[i]);
        end
      end else begin
        foreach (mc_first_leads[i]) begin
          leads.push_back(mc_first_leads[i]);
        end
      end
      for (int start = 1; start <= 3; start++) begin
        foreach (leads[i]) begin
          raise_epoch(start, reached);
          if (reached != start) begin
            failures++;
            $display("FAIL joint reset: tag errors left the epoch at %0d, not %0d", reached, start);
            continue;
          end
          joint_reset(order == 1, leads[i]);
          read_epoch(after);
          cases++;
          $display("joint reset, %s first, lead %.1f ns, epoch %0d before: epoch %0d after",
                   order == 1 ? "core" : "mc_clk", leads[i], start, after);
          if (after != 1) begin
            failures++;
            $display("FAIL joint reset: %s reset first, lead %.1f ns, epoch %0d before, epoch %0d after, expected 1",
                     order == 1 ? "core" : "mc_clk", leads[i], start, after);
            continue;
          end

          // The next core reset alone advances the epoch once
          core_reset_alone();
          read_epoch(after);
          if (after == 2) begin
            good++;
          end else begin
            failures++;
            $display("FAIL joint reset: %s reset first, lead %.1f ns, epoch %0d after the next core reset alone, expected 2",
                     order == 1 ? "core" : "mc_clk", leads[i], after);
          end
        end
      end
    end
    $display("joint reset at mc_clk phase %0d ps: %0d of %0d cases end at epoch 1, and at 2 after the next core reset",
             mc_phase_ps, good, cases);
  endtask

  // Two tag errors GAP mc_clk cycles apart, for each gap: the largest gap
  // at which they still make one advance
  task automatic test_merge();
    int epoch_before;
    int epoch_after;
    int widest;
    widest = 0;
    for (int gap = 1; gap <= MERGE_LIMIT; gap++) begin
      read_epoch(epoch_before);
      send_cells(2, SEND_BAD_TAG, gap);
      repeat (SETTLE_CYCLES) @(posedge core_clk);
      read_epoch(epoch_after);
      $display("tag errors %0d mc_clk cycles apart: %0d advance(s)", gap, (epoch_after - epoch_before + 16) % 16);
      if ((epoch_after - epoch_before + 16) % 16 == 1 && gap == widest + 1) begin
        widest = gap;
      end
    end
    $display("merge window at mc_clk phase %0d ps: tag errors up to %0d mc_clk cycles apart make one advance",
             mc_phase_ps, widest);
  endtask

  // ==========================================================================
  // Verdict
  // ==========================================================================

  string test_name = "credit_loop";

  initial begin
    void'($value$plusargs("test=%s", test_name));
    reset_all();
    case (test_name)
      "credit_loop": test_credit_loop();
      "joint_reset": test_joint_reset();
      "merge":       test_merge();
      default: begin
        failures++;
        $display("FAIL unknown test %s", test_name);
      end
    endcase
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("return_port_tb: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #(5_000_000.0);
    $display("BENCH FAIL");
    $error("return_port_tb: time-out");
    $finish;
  end

endmodule
