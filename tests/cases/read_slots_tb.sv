// ============================================================================
// read_slots_tb.sv : read slot figure with busy queues
// ============================================================================

module read_slots_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pbuf_ref_pkg::*;

  parameter int QUEUES = 32;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int      CORE_RESET_CYCLES = 64;
  localparam int      MC_RESET_CYCLES   = 32;
  localparam int      PORT_RESET_CYCLES = 32;
  localparam int      APB_RESET_CYCLES  = 8;
  localparam int      SHARE_RESET       = 16;
  localparam realtime CORE_PERIOD       = 1.000;
  localparam realtime MC_PERIOD         = 1.000;
  localparam realtime PORT_PERIOD       = 1.176;
  localparam realtime APB_PERIOD        = 10.000;
  localparam int      PROGRESS_CYCLES   = 2500;
  localparam int      DRAIN_CYCLES      = 6000;
  localparam int      PLAN_AHEAD        = 64;

  // Traffic: one queue per cluster with more = 3 (deep) or more = 0 (just
  // written), two or three queues with more = 0 (pair, trio), or single
  // cells of every queue of the cluster in turn (spread)
  string traffic;
  int    latency;
  int    warmup_cycles;
  int    measure_cycles;
  int    min_figure;
  bit    corrupt_data;
  int    busy_queues;
  int    queue_offset;
  int    entry_rate;
  int    share_limit;
  int    busy_queue [CLUSTERS];
  int    latency_max;
  int    busy_clusters;
  int    turn_more;
  bit    fetch_check;
  int    run_favour;
  int    run_longest;
  bit    in_order;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic       core_clk;
  logic       mc_clk;
  logic       pclk;
  logic [7:0] port_clk;

  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    mc_clk = 1'b0;
    #0.37;
    forever #(MC_PERIOD / 2.0) mc_clk = ~mc_clk;
  end

  initial begin
    pclk = 1'b0;
    #2.3;
    forever #(APB_PERIOD / 2.0) pclk = ~pclk;
  end

  for (genvar port = 0; port < 8; port++) begin : g_port_clock
    logic clock;
    initial begin
      clock = 1'b0;
      #(0.11 + 0.137 * port);
      forever #(PORT_PERIOD / 2.0) clock = ~clock;
    end
    assign port_clk[port] = clock;
  end

  always @(negedge core_clk) begin
    core_cycle++;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         core_rst_n;
  logic         mc_rst_n;
  logic         presetn;
  logic [7:0]   port_rst_n;

  logic [7:0]   egress_valid;
  logic [511:0] egress_data;
  logic [7:0]   egress_sop;
  logic [7:0]   egress_eop;
  logic [23:0]  egress_empty;
  logic [7:0]   egress_ready;

  logic         mcr_valid;
  logic [511:0] mcr_data;
  logic [511:0] mcr_data_in;
  logic [31:0]  mcr_tag;
  logic         mcr_credit;

  logic         fetch_valid;
  logic [47:0]  fetch_data;

  logic [11:0]  apb_addr;
  logic         apb_sel;
  logic         apb_enable;
  logic         apb_write;
  logic [31:0]  apb_wdata;
  logic [3:0]   apb_strb;
  logic [2:0]   apb_prot;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;

  logic [7:0]   sched_valid;
  logic [127:0] sched_entry;
  logic [7:0]   sched_credit;

  logic [319:0] desc_out;
  logic [39:0]  scan_out;

  // A bad input for the bench's own data check: one bit of every returned cell flipped
  assign mcr_data_in = corrupt_data ? (mcr_data ^ 512'd1 << 77) : mcr_data;

  pbuf_top #(
    .QUEUES (QUEUES)
  ) dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .mc_clk       (mc_clk),
    .mc_rst_n     (mc_rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .port_clk     (port_clk),
    .port_rst_n   (port_rst_n),
    .scan_clk     (1'b0),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (40'd0),
    .scan_out     (scan_out),
    .egress_valid (egress_valid),
    .egress_data  (egress_data),
    .egress_sop   (egress_sop),
    .egress_eop   (egress_eop),
    .egress_empty (egress_empty),
    .egress_ready (egress_ready),
    .mcr_valid    (mcr_valid),
    .mcr_data     (mcr_data_in),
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
    .desc_in      (320'd0),
    .desc_out     (desc_out)
  );

  // ==========================================================================
  // Models
  // ==========================================================================

  pbuf_sched_model u_sched (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .sched_valid  (sched_valid),
    .sched_entry  (sched_entry),
    .sched_credit (sched_credit)
  );

  pbuf_mc_model u_mc (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .fetch_valid (fetch_valid),
    .fetch_data  (fetch_data),
    .mc_clk      (mc_clk),
    .mc_rst_n    (mc_rst_n),
    .mcr_valid   (mcr_valid),
    .mcr_data    (mcr_data),
    .mcr_tag     (mcr_tag),
    .mcr_credit  (mcr_credit)
  );

  pbuf_apb_master u_apb (
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_addr   (apb_addr),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_wdata  (apb_wdata),
    .apb_strb   (apb_strb),
    .apb_prot   (apb_prot),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr)
  );

  for (genvar port = 0; port < 8; port++) begin : g_mac
    pbuf_mac_model #(
      .PORT (port)
    ) u_mac (
      .port_clk     (port_clk[port]),
      .port_rst_n   (port_rst_n[port]),
      .egress_valid (egress_valid[port]),
      .egress_data  (egress_data[64*port +: 64]),
      .egress_sop   (egress_sop[port]),
      .egress_eop   (egress_eop[port]),
      .egress_empty (egress_empty[3*port +: 3]),
      .egress_ready (egress_ready[port])
    );
  end

  // ==========================================================================
  // Traffic
  // ==========================================================================

  bit refill = 0;
  int next_queue [CLUSTERS] = '{default: 0};
  int packet_size [CLUSTERS][32];
  int packet_index[CLUSTERS][32];

  // One cell of the next queue in turn, continuing that queue's packet
  function automatic void plan_turn(int cluster);
    plan_t entry;
    int    turn;
    int    queue;
    turn  = next_queue[cluster];
    queue = (busy_queue[cluster] + 7 * turn) % QUEUES;
    if (packet_index[cluster][turn] >= packet_size[cluster][turn]) begin
      packet_size[cluster][turn]  = random_range(1, 8);
      packet_index[cluster][turn] = 0;
    end
    entry.queue = queue;
    entry.sop   = packet_index[cluster][turn] == 0;
    entry.eop   = packet_index[cluster][turn] == packet_size[cluster][turn] - 1;
    entry.last  = entry.eop ? 3'(random_range(0, 7)) : 3'd7;
    entry.empty = entry.eop ? 3'(random_range(0, 7)) : 3'd0;
    plan[cluster].push_back(entry);
    stock[cluster * 32 + queue] += 1;
    packet_index[cluster][turn]++;
    next_queue[cluster] = (turn + 1) % busy_queues;
  endfunction

  // Runs of one queue, each a few packets of 1 to 6 cells with short last
  // cells, the queue drawn from all of the cluster's queues or, in favour
  // percent of the runs, its busy queue. Each run's cells are written to
  // memory 1 to 3 cells ahead of the scheduler.
  int run_queue [CLUSTERS] = '{default: 0};
  int run_left  [CLUSTERS] = '{default: 0};
  int ahead     [256]      = '{default: 1};

  function automatic void plan_random(int cluster);
    plan_t entry;
    int    cells;
    if (run_left[cluster] <= 0) begin
      run_queue[cluster] = chance(run_favour) ? busy_queue[cluster] : random_range(0, QUEUES - 1);
      run_left[cluster]  = random_range(1, run_longest);
      ahead[cluster * 32 + run_queue[cluster]] = random_range(1, 3);
    end
    cells = random_range(1, 6);
    for (int index = 0; index < cells; index++) begin
      entry.queue = run_queue[cluster];
      entry.sop   = index == 0;
      entry.eop   = index == cells - 1;
      entry.last  = entry.eop ? 3'(random_range(0, 7)) : 3'd7;
      entry.empty = entry.eop ? 3'(random_range(0, 7)) : 3'd0;
      plan[cluster].push_back(entry);
    end
    run_left[cluster] -= cells;
  endfunction

  // Cells are in memory up to the queue's write-ahead beyond the scheduled
  // ones, and never taken back
  function automatic void write_ahead(int cluster);
    int planned [32];
    int gqueue;
    int shown;
    planned = '{default: 0};
    foreach (plan[cluster][index]) begin
      planned[plan[cluster][index].queue]++;
    end
    for (int queue = 0; queue < QUEUES; queue++) begin
      gqueue = cluster * 32 + queue;
      shown  = sched_seq[gqueue] + ((planned[queue] < ahead[gqueue] + 1) ? planned[queue] : ahead[gqueue] + 1);
      if (shown > stock[gqueue]) begin
        stock[gqueue] = shown;
      end
    end
  endfunction

  function automatic bit queue_planned(int cluster, int queue);
    foreach (plan[cluster][index]) begin
      if (plan[cluster][index].queue == queue) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Packets of 1 to 8 cells of the busy queue, or single cells over every
  // queue in turn, planned ahead of the scheduler. With more = 0 each cell
  // exists in memory from the cycle of its entry only.
  always @(negedge core_clk) begin
    int gqueue;
    for (int cluster = 0; cluster < busy_clusters; cluster++) begin
      while (refill && plan[cluster].size() < PLAN_AHEAD) begin
        if (traffic == "turn") begin
          plan_turn(cluster);
        end else if (traffic == "random") begin
          plan_random(cluster);
        end else if (traffic == "spread") begin
          plan_packet(cluster, next_queue[cluster], 1);
          next_queue[cluster] = (next_queue[cluster] + 1) % QUEUES;
        end else begin
          plan_packet(cluster, (busy_queue[cluster] + 7 * random_range(0, busy_queues - 1)) % QUEUES,
                      random_range(1, 8));
        end
      end
      if (traffic == "random") begin
        write_ahead(cluster);
      end
      for (int busy = 0; traffic != "deep" && traffic != "spread" && traffic != "random" && !(traffic == "turn" && turn_more != 0) && busy < busy_queues; busy++) begin
        gqueue        = cluster * 32 + (busy_queue[cluster] + 7 * busy) % QUEUES;
        stock[gqueue] = sched_seq[gqueue] + (queue_planned(cluster, gqueue % 32) ? 1 : 0);
      end
    end
  end

  // ==========================================================================
  // Controller order
  // ==========================================================================

  // The controller model sends each cell when it is due, so cells of
  // different requests pass each other. With in_order a cell is never due
  // before the cells of earlier requests, so cells leave in request order,
  // each still at least its drawn latency after its request.
  bit      order_seen [int];
  realtime order_due = 0.0;

  always @(negedge core_clk) begin
    return_t entry;
    int      position;
    if (in_order) begin
      for (int index = 0; index < outstanding.size(); index++) begin
        if (!order_seen.exists(outstanding[index].key)) begin
          order_seen[outstanding[index].key] = 1;
          entry = outstanding[index];
          if (entry.due < order_due) begin
            entry.due = order_due;
          end
          order_due = entry.due;
          outstanding.delete(index);
          position = outstanding.size();
          while (position > 0 && outstanding[position-1].due > entry.due) begin
            position--;
          end
          outstanding.insert(position, entry);
          index = -1;
        end
      end
    end
  end

  // ==========================================================================
  // Read slot figure (specification section 15.1)
  // ==========================================================================

  // A read at slot T is credited at the edge T + 4. Slot T is blocked when the
  // words of the cells credited by T - 8, less the words taken at egress before
  // the edge T - 1, exceed the egress FIFO and its output register.
  localparam int CREDIT_EDGE = 4;
  localparam int PORT_WORDS  = 9;
  localparam int HISTORY     = 16;

  bit      measuring                        = 0;
  longint  slot_edge                        = 0;
  int      slot_phase     [CLUSTERS]        = '{default: -1};
  longint  taken_words    [CLUSTERS]        = '{default: 0};
  realtime taken_time     [CLUSTERS]        = '{default: -1.0};
  longint  taken_before   [CLUSTERS][HISTORY];
  longint  words_through  [CLUSTERS][HISTORY];
  longint  words_last     [CLUSTERS]        = '{default: 0};
  longint  words_older    [CLUSTERS]        = '{default: 0};
  longint  slots_open     [CLUSTERS]        = '{default: 0};
  longint  slots_blocked  [CLUSTERS]        = '{default: 0};
  longint  slot_reads     [CLUSTERS]        = '{default: 0};
  longint  full_slots     [CLUSTERS]        = '{default: 0};

  function automatic int history_index(longint edge_number);
    return int'(edge_number % longint'(HISTORY));
  endfunction

  for (genvar port = 0; port < 8; port++) begin : g_taken
    always @(posedge port_clk[port]) begin
      if (port_rst_n[port] && egress_valid[port] === 1'b1 && egress_ready[port] === 1'b1) begin
        taken_words[port]++;
        taken_time[port] = $realtime;
      end
    end
  end

  // A beat on a port edge that meets this core edge is not yet seen by the
  // FIFO's writer, so it is left out whichever process runs first
  always @(posedge core_clk) begin
    longint words;
    longint room_proof;
    int     now;
    bit     credit;
    bit     blocked;
    slot_edge++;
    now = history_index(slot_edge);
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      taken_before[cluster][now] = taken_words[cluster] - ((taken_time[cluster] == $realtime) ? 1 : 0);
      credit = sched_credit[cluster] === 1'b1;
      if (!core_rst_n || core_in_reset) begin
        slot_phase[cluster] = -1;
      end else if (credit && slot_phase[cluster] < 0) begin
        slot_phase[cluster] = int'(slot_edge % 64'd8);
      end else if (credit && int'(slot_edge % 64'd8) != slot_phase[cluster]) begin
        fail($sformatf("sched_credit[%0d] pulses %0d cycles off its read slot", cluster,
                       (int'(slot_edge % 64'd8) - slot_phase[cluster] + 8) % 8));
      end

      if (measuring && slot_phase[cluster] >= 0 && int'(slot_edge % 64'd8) == slot_phase[cluster]) begin
        words   = words_through[cluster][history_index(slot_edge - longint'(CREDIT_EDGE) - 5)]
                  - taken_before[cluster][history_index(slot_edge - longint'(CREDIT_EDGE) - 1)];
        blocked = words > longint'(PORT_WORDS);

        // Staging is full when the older of its two newest cells, with the cells
        // before it, holds more words than egress can take by the slot
        room_proof = words_older[cluster] - taken_before[cluster][history_index(slot_edge - longint'(CREDIT_EDGE) - 1)];
        if (room_proof > longint'(PORT_WORDS)) begin
          full_slots[cluster]++;
          if (!blocked) begin
            fail($sformatf("cluster %0d: read slot counted open with %0d words beyond egress capacity",
                           cluster, room_proof - longint'(PORT_WORDS)));
          end
          if (credit) begin
            fail($sformatf("cluster %0d: read with both staging cells held and %0d words beyond egress capacity",
                           cluster, room_proof - longint'(PORT_WORDS)));
          end
        end

        if (blocked) begin
          slots_blocked[cluster]++;
        end else begin
          slots_open[cluster]++;
          slot_reads[cluster] += credit ? 1 : 0;
        end
      end
    end
  end

  always @(negedge core_clk) begin
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      words_through[cluster][history_index(slot_edge)] = credit_words[cluster];
      if (credit_words[cluster] != words_last[cluster]) begin
        words_older[cluster] = words_last[cluster];
        words_last[cluster]  = credit_words[cluster];
      end
    end
  end

  // Every entry of a busy queue carries the traffic's more field
  always @(posedge core_clk) begin
    int more;
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      more = int'(sched_entry[16*cluster+13 +: 2]);
      if (measuring && traffic != "spread" && traffic != "random" && !(traffic == "turn" && turn_more != 0) && sched_valid[cluster] === 1'b1
          && more != ((traffic == "deep") ? 3 : 0)) begin
        fail($sformatf("cluster %0d: entry with more = %0d in %s traffic", cluster, more, traffic));
      end
    end
  end

  // ==========================================================================
  // Fetch latency without contention (requirements, known risks)
  // ==========================================================================

  // A cell requested more than LATENCY_LIMIT cycles after its schedule entry
  // fails unless its cluster held its share, or all but the last block of it,
  // in some cycle in between. Blocks asked for count as held.
  int     latency_cells      = 0;
  int     latency_worst_seen = 0;
  int     latency_excused    = 0;
  int     latency_late       = 0;
  longint limit_cycle [CLUSTERS] = '{default: -1};
  logic [CLUSTERS-1:0] share_limited;

  assign share_limited[0] = dut.u_cluster0.u_fetch.held_plus_q + 7'd1 >= dut.u_cluster0.u_fetch.share_q;
  assign share_limited[1] = dut.u_cluster1.u_fetch.held_plus_q + 7'd1 >= dut.u_cluster1.u_fetch.share_q;
  assign share_limited[2] = dut.u_cluster2.u_fetch.held_plus_q + 7'd1 >= dut.u_cluster2.u_fetch.share_q;
  assign share_limited[3] = dut.u_cluster3.u_fetch.held_plus_q + 7'd1 >= dut.u_cluster3.u_fetch.share_q;
  assign share_limited[4] = dut.u_cluster4.u_fetch.held_plus_q + 7'd1 >= dut.u_cluster4.u_fetch.share_q;
  assign share_limited[5] = dut.u_cluster5.u_fetch.held_plus_q + 7'd1 >= dut.u_cluster5.u_fetch.share_q;
  assign share_limited[6] = dut.u_cluster6.u_fetch.held_plus_q + 7'd1 >= dut.u_cluster6.u_fetch.share_q;
  assign share_limited[7] = dut.u_cluster7.u_fetch.held_plus_q + 7'd1 >= dut.u_cluster7.u_fetch.share_q;

  always @(posedge core_clk) begin
    int     gqueue;
    int     count;
    int     seq;
    int     cluster;
    int     key;
    int     cycles;
    for (int index = 0; index < CLUSTERS; index++) begin
      if (share_limited[index] === 1'b1) begin
        limit_cycle[index] = core_cycle;
      end
    end
    if (fetch_check && measuring && fetch_valid === 1'b1) begin
      gqueue  = int'(fetch_data[16:9]);
      count   = int'(fetch_data[22:21]) + 1;
      seq     = int'(fetch_data[38:23]);
      cluster = gqueue / 32;
      for (int index = 0; index < count; index++) begin
        key = cell_key(generation, gqueue, seq + index);
        if (entry_cycle_of.exists(key)) begin
          cycles = int'(core_cycle - entry_cycle_of[key]);
          latency_cells++;
          if (cycles > latency_worst_seen) begin
            latency_worst_seen = cycles;
          end
          if (cycles > LATENCY_LIMIT) begin
            if (limit_cycle[cluster] >= entry_cycle_of[key]) begin
              latency_excused++;
            end else begin
              if (latency_late == 0) begin
                fail($sformatf("fetch of queue %0d seq %0d left %0d core cycles after its schedule entry, share not at its limit",
                               gqueue, seq + index, cycles));
              end
              latency_late++;
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // Progress
  // ==========================================================================

  always @(posedge core_clk) begin
    if (core_in_reset || mc_in_reset || (planned_total() == 0 && outstanding.size() == 0)) begin
      progress_cycle = core_cycle;
    end else if (core_cycle - progress_cycle > longint'(PROGRESS_CYCLES)) begin
      fail($sformatf("no progress for %0d core cycles with %0d departures outstanding",
                     PROGRESS_CYCLES, planned_total()));
      finish_run();
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic release_resets();
    joint_reset_asserted();
    core_reset_asserted(16 * CORE_PERIOD, 1);
    mc_reset_asserted(1);
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #(0.3 * CORE_PERIOD);
        clear_blocks();
        core_rst_n = 1'b1;
        core_reset_released();
        for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
          share[cluster] = SHARE_RESET;
        end
      end
      begin
        repeat (MC_RESET_CYCLES) @(posedge mc_clk);
        #(0.3 * MC_PERIOD);
        mc_rst_n    = 1'b1;
        mc_in_reset = 0;
      end
      begin
        repeat (PORT_RESET_CYCLES) @(posedge port_clk[7]);
        #(0.3 * PORT_PERIOD);
        port_rst_n = '1;
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        #(0.3 * APB_PERIOD);
        presetn = 1'b1;
      end
    join
  endtask

  // A share lowered before traffic, while every cluster holds no block, lets
  // the fetch wait pile up uncovered departures of one queue in the window
  task automatic lower_shares();
    logic [31:0] rdata;
    bit          error;
    int          cycles;
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      u_apb.transfer(ADDR_SHARE + 12'(4 * cluster), 1, 32'(share_limit), 4'hF, rdata, error, cycles);
      if (error) begin
        fail($sformatf("SHARE[%0d] write of %0d ended with PSLVERR", cluster, share_limit));
      end
      share[cluster] = share_limit;
    end
  endtask

  function automatic bit drained();
    if (planned_total() != 0 || outstanding.size() != 0 || mc_credits != RETURN_CREDITS) begin
      return 0;
    end
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      if (sched_credits[cluster] != WINDOW) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed", failures);
    end
    $finish;
  endtask

  task automatic report_figure();
    real    figure;
    longint missed;
    longint opened;
    figure = 0.0;
    for (int cluster = 0; cluster < busy_clusters; cluster++) begin
      if (slots_open[cluster] == 0) begin
        fail($sformatf("cluster %0d: no open read slot in the measured window", cluster));
      end else begin
        figure += 1000.0 / real'(busy_clusters) * real'(slot_reads[cluster]) / real'(slots_open[cluster]);
      end
      $display("- cluster %0d: %0d reads in %0d open read slots, %0d blocked, %0d with staging full",
               cluster, slot_reads[cluster], slots_open[cluster], slots_blocked[cluster], full_slots[cluster]);
    end
    $display("- pointer operations in %0d cycles: %0d APPEND, %0d POP, %0d FREE, %0d stall cycles, %0d cycles with the operation queue full",
             measure_cycles, dut.u_pointers.u_count.appends, dut.u_pointers.u_count.pops,
             dut.u_pointers.u_count.frees, dut.u_pointers.u_count.stalls, dut.u_pointers.u_count.full);
    $display("- fetch waits: %0d picks waiting, %0d of them next blocks in a run, %0d holds, %0d picks held behind one, %0d listed requests near the head, %0d of 4 cells",
             read_slots_wait_pkg::waiting_picks, read_slots_wait_pkg::run_waiting, read_slots_wait_pkg::holds,
             read_slots_wait_pkg::held_picks, read_slots_wait_pkg::listed_near, read_slots_wait_pkg::listed_whole);
    $display("- most uncovered departures of one queue in a window: %0d", read_slots_wait_pkg::most_uncovered);
    $display("- fetch wait failures: %0d small listed requests far from the head, %0d short next blocks of a run from the tail, %0d requests past a waiting pick, %0d picks refused with no limit, %0d unlisted grants appended, %0d cycles with a wrong allowance count",
             read_slots_wait_pkg::far_requests, read_slots_wait_pkg::run_requests, read_slots_wait_pkg::hold_passes,
             read_slots_wait_pkg::bare_refusals, read_slots_wait_pkg::unlisted_appends, read_slots_wait_pkg::allowance_errors);
    // A listed pick waits only short of a block, which more = 3 never leaves
    // it, and only while another cluster lists
    if ((traffic == "written" || traffic == "pair" || traffic == "trio") && busy_clusters > 1
        && (read_slots_wait_pkg::waiting_picks == 0 || read_slots_wait_pkg::listed_near == 0)) begin
      fail("the fetch wait checks saw no listed pick waiting or no listed request near the head");
    end
    // Runs of one queue over all queues start next blocks at the tail
    if (traffic == "random" && busy_clusters > 1 && read_slots_wait_pkg::run_waiting == 0) begin
      fail("the fetch wait checks saw no next block of a run waiting at the tail");
    end
    if (share_limit > 0 && read_slots_wait_pkg::most_uncovered < 17) begin
      fail($sformatf("with share %0d no queue had more than %0d uncovered departures in a window, not 17",
                     share_limit, read_slots_wait_pkg::most_uncovered));
    end
    // A lowered share refuses far picks before a hold can form
    if (busy_queues > 1 && traffic != "turn" && share_limit == 0 && read_slots_wait_pkg::held_picks == 0) begin
      fail("the fetch order check saw no pick held behind a waiting listed pick");
    end
    if (fetch_check) begin
      $display("- fetch latency: %0d cells checked, worst %0d cycles, %0d later than %0d cycles with the share at its limit in between, %0d without",
               latency_cells, latency_worst_seen, latency_excused, LATENCY_LIMIT, latency_late);
      if (latency_cells == 0) begin
        fail("fetch latency check saw no cell fetched after its schedule entry");
      end
    end
    // A floor of 1,000 asks for a read at every open slot, which the
    // figure's rounding to a whole number would not show
    missed = 0;
    opened = 0;
    for (int cluster = 0; cluster < busy_clusters; cluster++) begin
      missed += slots_open[cluster] - slot_reads[cluster];
      opened += slots_open[cluster];
    end
    $display("- open read slots without a read: %0d of %0d (figure %0.1f)", missed, opened, figure);
    if (min_figure >= 1000 && missed != 0) begin
      fail($sformatf("%0d of %0d open read slots without a read (%s traffic, controller latency %0d)",
                     missed, opened, traffic, latency));
    end
    $display("FIGURE cells_per_kcycle %0d", int'(figure));
    if (int'(figure) < min_figure) begin
      fail($sformatf("read slot figure %0d is below %0d (%s traffic, controller latency %0d)",
                     int'(figure), min_figure, traffic, latency));
    end
  endtask

  initial begin
    int unsigned seed_value;
    int          stable;
    core_rst_n = 1'b0;
    mc_rst_n   = 1'b0;
    presetn    = 1'b0;
    port_rst_n = '0;
    if (!$value$plusargs("traffic=%s", traffic)) begin
      traffic = "deep";
    end
    latency        = 200;
    latency_max    = -1;
    busy_clusters  = CLUSTERS;
    turn_more      = 0;
    run_favour     = 0;
    run_longest    = 21;
    busy_queues    = 1;
    queue_offset   = 0;
    entry_rate     = 100;
    share_limit    = 0;
    warmup_cycles  = 1500;
    measure_cycles = 4000;
    min_figure     = 1000;
    seed_value     = 1;
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("warmup=%d", warmup_cycles));
    void'($value$plusargs("cycles=%d", measure_cycles));
    void'($value$plusargs("min_figure=%d", min_figure));
    void'($value$plusargs("seed=%d", seed_value));
    void'($value$plusargs("queue_offset=%d", queue_offset));
    void'($value$plusargs("entry_rate=%d", entry_rate));
    void'($value$plusargs("share=%d", share_limit));
    void'($value$plusargs("latency_max=%d", latency_max));
    void'($value$plusargs("clusters=%d", busy_clusters));
    void'($value$plusargs("more=%d", turn_more));
    void'($value$plusargs("turn=%d", busy_queues));
    void'($value$plusargs("favour=%d", run_favour));
    void'($value$plusargs("run=%d", run_longest));
    in_order     = $test$plusargs("in_order");
    corrupt_data = $test$plusargs("corrupt_data");
    fetch_check  = $test$plusargs("fetch_check");
    if (traffic == "turn") begin
      if (busy_queues < 1 || busy_queues > QUEUES) begin
        fail($sformatf("turn of %0d queues at QUEUES %0d", busy_queues, QUEUES));
        finish_run();
      end
    end else if (traffic == "pair") begin
      busy_queues = 2;
    end else if (traffic == "trio") begin
      busy_queues = 3;
    end else if (traffic != "deep" && traffic != "written" && traffic != "spread" && traffic != "random") begin
      fail($sformatf("unknown traffic %s", traffic));
      finish_run();
    end
    seed(seed_value);
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      busy_queue[cluster]  = (4 * cluster + queue_offset) % QUEUES;
      sched_rate[cluster]  = entry_rate;
      ready_mode[cluster]  = 0;
      share[cluster]       = SHARE_RESET;
    end
    mc_latency_min = latency;
    mc_latency_max = (latency_max >= latency) ? latency_max : latency;
    clear_blocks();
    $display("- %s traffic, %0d busy queues from queue %0d in %0d clusters, controller latency %0d to %0d, QUEUES %0d, share %0d, warm-up %0d, measured %0d core cycles",
             traffic, busy_queues, queue_offset, busy_clusters, mc_latency_min, mc_latency_max, QUEUES,
             (share_limit > 0) ? share_limit : SHARE_RESET, warmup_cycles, measure_cycles);

    release_resets();
    if (share_limit > 0) begin
      lower_shares();
    end
    repeat (20) @(posedge core_clk);

    // Warm-up, measured window, then drain with every cell checked at egress
    refill = 1;
    repeat (warmup_cycles) @(posedge core_clk);
    measuring = 1;
    dut.u_pointers.u_count.counting = 1;
    repeat (measure_cycles) @(posedge core_clk);
    measuring = 0;
    dut.u_pointers.u_count.counting = 0;
    refill = 0;
    report_figure();

    stable = 0;
    for (int cycle = 0; cycle < DRAIN_CYCLES && stable < 32; cycle++) begin
      @(posedge core_clk);
      stable = drained() ? stable + 1 : 0;
    end
    if (stable < 32) begin
      fail($sformatf("traffic did not drain in %0d core cycles (controller holds %0d cells, %0d credits)",
                     DRAIN_CYCLES, outstanding.size(), mc_credits));
    end
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      if (expected[cluster].size() != 0 || done_total[cluster] != sent_total[cluster]) begin
        fail($sformatf("port %0d: %0d departures sent, %0d delivered, %0d awaiting egress",
                       cluster, sent_total[cluster], done_total[cluster], expected[cluster].size()));
      end
    end
    $display("- %0d grants, %0d departures delivered and checked at egress", grants_seen, done_total.sum());
    finish_run();
  end

  initial begin
    wait (core_rst_n === 1'b1);
    #((warmup_cycles + measure_cycles + DRAIN_CYCLES + 2000) * CORE_PERIOD);
    fail("watchdog: the run did not end");
    finish_run();
  end

endmodule
