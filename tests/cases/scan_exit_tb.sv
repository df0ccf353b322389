// ============================================================================
// scan_exit_tb.sv : traffic, scan shift, test mode exit, traffic
// ============================================================================

module scan_exit_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int      CLUSTERS          = 8;
  localparam int      QUEUES_USED       = 4;
  localparam int      WINDOW            = 32;
  localparam int      RETURN_CREDITS    = 32;
  localparam int      CORE_RESET_CYCLES = 64;
  localparam int      MC_RESET_CYCLES   = 32;
  localparam int      PORT_RESET_CYCLES = 32;
  localparam int      APB_RESET_CYCLES  = 8;
  localparam int      SETTLE_EDGES      = 8;
  localparam int      SCAN_CYCLES       = 40;
  localparam int      CELLS_BEFORE      = 64;
  localparam int      CELLS_AFTER       = 48;
  localparam int      LATENCY_MIN       = 20;
  localparam int      LATENCY_MAX       = 60;
  localparam int      READY_PERCENT     = 80;
  localparam realtime CORE_PERIOD       = 1.000;
  localparam realtime MC_PERIOD         = 1.000;
  localparam realtime PORT_PERIOD       = 1.176;
  localparam realtime APB_PERIOD        = 10.000;
  localparam realtime SCAN_PERIOD       = 10.000;
  localparam realtime WATCHDOG_NS       = 30000.0;

  int failures   = 0;
  int generation = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20) begin
      $display("- FAIL at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("- %s", message);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic       core_clk = 1'b0;
  logic       mc_clk   = 1'b0;
  logic       pclk     = 1'b0;
  logic       scan_clk = 1'b0;
  logic [7:0] port_clk;

  // While clocks_held is set, each clock finishes its high phase and then
  // stays low
  bit clocks_held = 0;

  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = ~core_clk & ~(clocks_held & ~core_clk);
    end
  end

  initial begin
    #0.37;
    forever begin
      #(MC_PERIOD / 2.0);
      mc_clk = ~mc_clk & ~(clocks_held & ~mc_clk);
    end
  end

  initial begin
    #2.3;
    forever begin
      #(APB_PERIOD / 2.0);
      pclk = ~pclk & ~(clocks_held & ~pclk);
    end
  end

  for (genvar port = 0; port < 8; port++) begin : g_port_clock
    logic clock = 1'b0;
    initial begin
      #(0.11 + 0.137 * port);
      forever begin
        #(PORT_PERIOD / 2.0);
        clock = ~clock & ~(clocks_held & ~clock);
      end
    end
    assign port_clk[port] = clock;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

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
  logic [7:0]   egress_ready = '0;
  logic         mcr_valid    = 1'b0;
  logic [511:0] mcr_data     = '0;
  logic [31:0]  mcr_tag      = '0;
  logic         mcr_credit;
  logic         fetch_valid;
  logic [47:0]  fetch_data;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic [7:0]   sched_valid  = '0;
  logic [127:0] sched_entry  = '0;
  logic [7:0]   sched_credit;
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
    .apb_addr     (12'd0),
    .apb_sel      (1'b0),
    .apb_enable   (1'b0),
    .apb_write    (1'b0),
    .apb_wdata    (32'd0),
    .apb_strb     (4'd0),
    .apb_prot     (3'd0),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .sched_valid  (sched_valid),
    .sched_entry  (sched_entry),
    .sched_credit (sched_credit),
    .desc_in      (320'd0),
    .desc_out     (desc_out)
  );

  // ==========================================================================
  // Cells
  // ==========================================================================

  typedef struct {
    int         generation;
    int         gqueue;
    int         seq;
    logic       sop;
    logic       eop;
    logic [2:0] last;
    logic [2:0] empty;
    int         more;
  } cell_t;

  typedef struct {
    int         generation;
    int         gqueue;
    int         seq;
    int         pool_cell;
    int         epoch;
    realtime    due;
  } return_t;

  function automatic logic [63:0] cell_word(int gen, int gqueue, int seq, int word);
    logic [31:0] identity;
    logic [31:0] mixed;
    identity = {gen[3:0], word[2:0], 1'b1, gqueue[7:0], seq[15:0]};
    mixed    = identity * 32'h9E37_79B1;
    mixed    = mixed ^ (mixed >> 15);
    return {identity, mixed};
  endfunction

  // ==========================================================================
  // Judging
  // ==========================================================================

  // The models judge the block's outputs only while judging is set: from
  // SETTLE_EDGES edges after the release of the power-up reset until test
  // mode is entered
  bit judging = 0;

  cell_t   plan     [CLUSTERS][$];
  cell_t   expected [CLUSTERS][$];
  int      seq_next [CLUSTERS * 32];
  int      credits  [CLUSTERS];
  int      sent     [CLUSTERS];
  int      credited [CLUSTERS];
  int      done     [CLUSTERS];
  return_t pending  [$];
  int      mc_credits = RETURN_CREDITS;
  int      requested  = 0;
  int      returned   = 0;

  // Packets of 1 to 4 cells on QUEUES_USED queues of each cluster. Every
  // planned cell is in external memory, so more counts the later cells of its
  // queue.
  task automatic plan_cells(int cells);
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      int left = cells;
      while (left > 0) begin
        int queue  = $urandom_range(QUEUES_USED - 1, 0);
        int length = $urandom_range(4, 1);
        if (length > left) begin
          length = left;
        end
        for (int index = 0; index < length; index++) begin
          cell_t departure;
          departure.generation = generation;
          departure.gqueue     = 32 * cluster + queue;
          departure.seq        = seq_next[32 * cluster + queue];
          departure.sop        = index == 0;
          departure.eop        = index == length - 1;
          departure.last       = departure.eop ? 3'($urandom_range(7, 0)) : 3'd7;
          departure.empty      = departure.eop ? 3'($urandom_range(7, 0)) : 3'd0;
          departure.more       = 0;
          seq_next[32 * cluster + queue]++;
          plan[cluster].push_back(departure);
        end
        left -= length;
      end
      for (int index = 0; index < plan[cluster].size(); index++) begin
        for (int later = index + 1; later < plan[cluster].size() && plan[cluster][index].more < 3; later++) begin
          if (plan[cluster][later].gqueue == plan[cluster][index].gqueue) begin
            plan[cluster][index].more++;
          end
        end
      end
    end
  endtask

  // The core reset restarts every sequence number, and the flushed cells and
  // credits are forgotten
  function automatic void forget_traffic();
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      plan[cluster].delete();
      expected[cluster].delete();
      credits[cluster]  = WINDOW;
      sent[cluster]     = 0;
      credited[cluster] = 0;
      done[cluster]     = 0;
    end
    for (int gqueue = 0; gqueue < CLUSTERS * 32; gqueue++) begin
      seq_next[gqueue] = 0;
    end
    pending.delete();
    mc_credits = RETURN_CREDITS;
    requested  = 0;
    returned   = 0;
    generation++;
  endfunction

  function automatic int cells_left();
    int count = 0;
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      count += plan[cluster].size() + expected[cluster].size();
    end
    return count;
  endfunction

  // ==========================================================================
  // Scheduler
  // ==========================================================================

  always @(posedge core_clk) begin
    sched_valid <= '0;
    sched_entry <= '0;
    if (judging) begin
      if ($isunknown(sched_credit)) begin
        fail($sformatf("sched_credit is unknown: %b", sched_credit));
      end
      for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
        if (sched_credit[cluster] === 1'b1) begin
          credits[cluster]++;
          credited[cluster]++;
          if (credits[cluster] > WINDOW) begin
            fail($sformatf("cluster %0d returned more than %0d schedule credits", cluster, WINDOW));
          end
        end
        if (credits[cluster] > 0 && plan[cluster].size() > 0) begin
          automatic cell_t departure = plan[cluster].pop_front();
          sched_valid[cluster]            <= 1'b1;
          sched_entry[16 * cluster +: 16] <= {1'b0, 2'(departure.more), departure.empty, departure.last,
                                              departure.eop, departure.sop, 5'(departure.gqueue % 32)};
          credits[cluster]--;
          sent[cluster]++;
          expected[cluster].push_back(departure);
        end
      end
    end
  end

  // ==========================================================================
  // Memory controller
  // ==========================================================================

  always @(posedge core_clk) begin
    if (judging) begin
      if ($isunknown(fetch_valid)) begin
        fail("fetch_valid is unknown");
      end else if (fetch_valid) begin
        automatic int address = int'(fetch_data[8:0]);
        automatic int queue   = int'(fetch_data[16:9]);
        automatic int epoch   = int'(fetch_data[20:17]);
        automatic int count   = int'(fetch_data[22:21]) + 1;
        automatic int seq     = int'(fetch_data[38:23]);
        if (fetch_data[47:39] != '0 || queue % 32 >= QUEUES_USED) begin
          fail($sformatf("fetch request %h is malformed", fetch_data));
        end
        for (int index = 0; index < count; index++) begin
          return_t entry;
          entry.generation = generation;
          entry.gqueue     = queue;
          entry.seq        = (seq + index) % 65536;
          entry.pool_cell  = address + index;
          entry.epoch      = epoch;
          entry.due        = $realtime + MC_PERIOD * $urandom_range(LATENCY_MAX, LATENCY_MIN);
          pending.push_back(entry);
          requested++;
        end
      end
    end
  end

  always @(posedge mc_clk) begin
    mcr_valid <= 1'b0;
    if (judging) begin
      if ($isunknown(mcr_credit)) begin
        fail("mcr_credit is unknown");
      end else if (mcr_credit) begin
        mc_credits++;
        if (mc_credits > RETURN_CREDITS) begin
          fail($sformatf("more than %0d return credits", RETURN_CREDITS));
        end
      end
      if (mc_credits > 0 && pending.size() > 0 && pending[0].due <= $realtime) begin
        automatic return_t     entry = pending.pop_front();
        automatic logic [31:0] tag   = '0;
        tag[8:0]   = 9'(entry.pool_cell);
        tag[16:9]  = 8'(entry.gqueue);
        tag[20:17] = 4'(entry.epoch);
        tag[31]    = ^tag[30:0];
        for (int word = 0; word < 8; word++) begin
          mcr_data[64 * word +: 64] <= cell_word(entry.generation, entry.gqueue, entry.seq, word);
        end
        mcr_tag   <= tag;
        mcr_valid <= 1'b1;
        mc_credits--;
        returned++;
      end
    end
  end

  // ==========================================================================
  // MACs
  // ==========================================================================

  for (genvar port = 0; port < 8; port++) begin : g_mac
    int word = 0;

    always @(posedge port_clk[port]) begin
      egress_ready[port] <= $urandom_range(99, 0) < READY_PERCENT;
      if (judging) begin
        if ($isunknown(egress_valid[port])) begin
          fail($sformatf("egress_valid[%0d] is unknown", port));
        end else if (egress_valid[port] && egress_ready[port]) begin
          if (expected[port].size() == 0) begin
            fail($sformatf("port %0d: word %h with no departure expected", port, egress_data[64 * port +: 64]));
          end else begin
            automatic cell_t       departure = expected[port][0];
            automatic logic [63:0] data      = cell_word(departure.generation, departure.gqueue, departure.seq,
                                                         word);
            automatic bit          sop       = departure.sop && word == 0;
            automatic bit          eop       = departure.eop && word == int'(departure.last);
            automatic logic [2:0]  empty     = eop ? departure.empty : 3'd0;
            if (egress_data[64 * port +: 64] !== data || egress_sop[port] !== sop || egress_eop[port] !== eop
                || egress_empty[3 * port +: 3] !== empty) begin
              fail($sformatf("port %0d: queue %0d cell %0d word %0d is %h sop %b eop %b empty %0d, not %h %b %b %0d",
                             port, departure.gqueue, departure.seq, word, egress_data[64 * port +: 64],
                             egress_sop[port], egress_eop[port], egress_empty[3 * port +: 3], data, sop, eop, empty));
            end
            if (word == int'(departure.last)) begin
              void'(expected[port].pop_front());
              done[port]++;
              word = 0;
            end else begin
              word++;
            end
          end
        end
      end else begin
        word = 0;
      end
    end
  end

  // ==========================================================================
  // Sequences
  // ==========================================================================

  // Every reset pin is held for its minimum length from the first edge of its
  // clock and released 0.3 periods after an edge
  task automatic release_resets();
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #(0.3 * CORE_PERIOD);
        core_rst_n = 1'b1;
      end
      begin
        repeat (MC_RESET_CYCLES) @(posedge mc_clk);
        #(0.3 * MC_PERIOD);
        mc_rst_n = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        #(0.3 * APB_PERIOD);
        presetn = 1'b1;
      end
    join_none
    for (int index = 0; index < 8; index++) begin
      fork
        automatic int port = index;
        begin
          repeat (PORT_RESET_CYCLES) @(posedge port_clk[port]);
          #(0.3 * PORT_PERIOD);
          port_rst_n[port] = 1'b1;
        end
      join_none
    end
    wait fork;
    repeat (SETTLE_EDGES) @(posedge core_clk);
    #0.1;
  endtask

  task automatic assert_resets();
    core_rst_n = 1'b0;
    mc_rst_n   = 1'b0;
    presetn    = 1'b0;
    port_rst_n = '0;
  endtask

  task automatic stop_clocks();
    clocks_held = 1;
    wait (!core_clk && !mc_clk && !pclk && port_clk == '0);
    #(CORE_PERIOD);
  endtask

  task automatic start_clocks();
    clocks_held = 0;
  endtask

  task automatic wait_delivered(string where, int limit_cycles);
    int cycles = 0;
    while (cells_left() > 0 && cycles < limit_cycles) begin
      @(posedge core_clk);
      cycles++;
    end
    if (cells_left() > 0) begin
      fail($sformatf("%s: %0d cells still planned or expected after %0d core cycles", where, cells_left(),
                     limit_cycles));
    end
  endtask

  task automatic report_traffic(string where);
    int sent_all     = 0;
    int done_all     = 0;
    int credited_all = 0;
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      sent_all     += sent[cluster];
      done_all     += done[cluster];
      credited_all += credited[cluster];
    end
    note($sformatf("%s: %0d entries sent, %0d schedule credits, %0d cells left egress, %0d requested, %0d returned",
                   where, sent_all, credited_all, done_all, requested, returned));
  endtask

  // Test mode entry: every clock stopped low, test_mode 1, then SCAN_CYCLES
  // shift cycles of random scan_in
  task automatic scan_shift();
    judging     = 0;
    stop_clocks();
    sched_valid = '0;
    mcr_valid   = 1'b0;
    test_mode   = 1'b1;
    note($sformatf("test_mode rose at %0d ps", longint'($realtime * 1000.0)));
    #(SCAN_PERIOD);
    scan_en = 1'b1;
    for (int cycle = 0; cycle < SCAN_CYCLES; cycle++) begin
      scan_in  = {$urandom(), $urandom()};
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
    end
    note($sformatf("test mode: %0d shift cycles on scan_clk", SCAN_CYCLES));
  endtask

  // Test mode exit through the power-up reset: scan_en low with scan_clk
  // stopped, every reset pin asserted, the functional clocks stopped,
  // test_mode low, then the clocks again with each reset at its minimum
  // length
  task automatic scan_exit();
    #(SCAN_PERIOD / 2.0);
    scan_en = 1'b0;
    scan_in = '0;
    #(SCAN_PERIOD);
    assert_resets();
    #(SCAN_PERIOD);
    test_mode = 1'b0;
    note($sformatf("test_mode fell at %0d ps", longint'($realtime * 1000.0)));
    #(SCAN_PERIOD);
    forget_traffic();
    start_clocks();
    release_resets();
    note("test mode left through the power-up reset");
  endtask

  task automatic check_credits(string where);
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      if (credits[cluster] != WINDOW) begin
        fail($sformatf("%s: cluster %0d holds %0d of %0d schedule credits", where, cluster, credits[cluster], WINDOW));
      end
    end
    if (mc_credits != RETURN_CREDITS || pending.size() != 0) begin
      fail($sformatf("%s: %0d of %0d return credits, %0d cells not returned", where, mc_credits, RETURN_CREDITS,
                     pending.size()));
    end
  endtask

  initial begin
    automatic int unsigned seed_value = 1;
    void'($value$plusargs("seed=%d", seed_value));
    void'($urandom(seed_value));

    // Power-up reset and traffic, entered into test mode with half of the
    // cells still on their way
    forget_traffic();
    release_resets();
    judging = 1;
    plan_cells(CELLS_BEFORE);
    wait (done.sum() >= CLUSTERS * CELLS_BEFORE / 2);
    report_traffic("before test mode");

    scan_shift();
    scan_exit();

    // Traffic after the exit, every cell delivered and every credit back
    judging = 1;
    plan_cells(CELLS_AFTER);
    wait_delivered("after test mode", 20000);
    repeat (100) @(posedge core_clk);
    report_traffic("after test mode");
    check_credits("after test mode");

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed", failures);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog at %0.0f ns", WATCHDOG_NS));
    $display("BENCH FAIL: %0d checks failed", failures);
    $finish;
  end

endmodule
