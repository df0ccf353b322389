// ============================================================================
// notice_fill_tb.sv : notice queue fill, bank hold and read side alternation
// ============================================================================

`timescale 1ns/1ps

module notice_fill_tb;

  import pbuf_pkg::*;

  // ==========================================================================
  // Limits and minimums
  // ==========================================================================

  localparam int NOTICE_DEPTH     = 18;
  localparam int HOLD_FREE        = 5;
  localparam int WINDOW_CELLS     = 32;
  localparam int RUN_CELLS        = 32;
  localparam int PAIR_CELLS       = 24;
  localparam int MIN_LARGEST      = NOTICE_DEPTH - HOLD_FREE + 1;
  localparam int MIN_HOLDS        = 1;
  localparam int MIN_WAIT_CYCLES  = 4;
  localparam int MIN_ALTERNATIONS = 16;
  localparam int MAX_ERRORS       = 20;
  localparam int IDLE_LIMIT       = 3000;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_clk         = 1'b0;
  logic mc_clk           = 1'b0;
  logic core_rst_n       = 1'b0;
  logic mc_rst_n         = 1'b0;
  logic core_rst_at_mc_n = 1'b0;

  initial begin
    forever #0.5 core_clk = !core_clk;
  end

  initial begin
    #0.37;
    forever #0.5 mc_clk = !mc_clk;
  end

  // ==========================================================================
  // Design: return FIFO, pool and read schedule
  // ==========================================================================

  logic         mcr_valid = 1'b0;
  logic [511:0] mcr_data  = '0;
  logic [31:0]  mcr_tag   = '0;
  logic         mcr_credit;
  logic [3:0]   epoch;
  logic         fetch_enable;
  logic         walk_start;
  logic         walk_trigger;
  logic         entry_load;
  logic         entry_accept;
  logic [8:0]   entry_cell;
  logic [2:0]   entry_cluster;
  logic [511:0] entry_data;
  logic         entry_pending;
  logic [1:0]   bank_hold;
  logic         tag_error;
  logic         epoch_drop;
  logic         data_error;

  pbuf_return_2p u_return (
    .mc_clk           (mc_clk),
    .mc_rst_n         (mc_rst_n),
    .test_mode        (test_mode),
    .core_rst_at_mc_n (core_rst_at_mc_n),
    .mcr_valid        (mcr_valid),
    .mcr_data         (mcr_data),
    .mcr_tag          (mcr_tag),
    .mcr_credit       (mcr_credit),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .epoch            (epoch),
    .fetch_enable     (fetch_enable),
    .walk_start       (walk_start),
    .walk_trigger     (walk_trigger),
    .entry_load       (entry_load),
    .entry_accept     (entry_accept),
    .entry_cell       (entry_cell),
    .entry_cluster    (entry_cluster),
    .entry_data       (entry_data),
    .entry_pending    (entry_pending),
    .bank_hold        (bank_hold),
    .tag_error        (tag_error),
    .epoch_drop       (epoch_drop),
    .data_error       (data_error)
  );

  logic         phase_odd;
  logic         request_valid;
  logic [7:0]   request_cell;
  logic [7:0]   column_valid;
  logic [511:0] column_word;
  logic [7:0]   arrive_valid;
  logic [63:0]  arrive_cell;

  pbuf_pool_2p u_pool (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .phase_odd     (phase_odd),
    .request_valid (request_valid),
    .request_cell  (request_cell),
    .column_valid  (column_valid),
    .column_word   (column_word),
    .entry_load    (entry_load),
    .entry_accept  (entry_accept),
    .entry_cell    (entry_cell),
    .entry_cluster (entry_cluster),
    .entry_data    (entry_data),
    .bank_hold     (bank_hold),
    .arrive_valid  (arrive_valid),
    .arrive_cell   (arrive_cell)
  );

  logic [7:0]   read_slot;
  logic [7:0]   read_valid = '0;
  logic [63:0]  read_cell  = '0;
  logic [7:0]   rdata_valid;
  logic [511:0] rdata;

  pbuf_rotator u_rotator (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_mode     (1'b0),
    .read_slot     (read_slot),
    .read_valid    (read_valid),
    .read_cell     (read_cell),
    .rdata_valid   (rdata_valid),
    .rdata         (rdata),
    .phase_odd     (phase_odd),
    .request_valid (request_valid),
    .request_cell  (request_cell),
    .column_valid  (column_valid),
    .column_word   (column_word)
  );

  // Internal signals that the checks watch
  logic [4:0]   notice_count [CLUSTERS];
  logic [1:0]   queue_nonempty;
  logic [5:0]   queue_entries [2];
  logic [1:0]   queue_pop;
  logic [3:0]   write_enable;
  logic [6:0]   write_address;
  logic [511:0] write_data;

  for (genvar c = 0; c < CLUSTERS; c++) begin : g_count
    assign notice_count[c] = u_pool.g_notice[c].u_notice_queue.count_q;
  end

  assign queue_nonempty   = u_return.u_read.read_nonempty;
  assign queue_entries[0] = u_return.u_queue_bank0.write_seen_q - u_return.u_queue_bank0.read_q;
  assign queue_entries[1] = u_return.u_queue_bank1.write_seen_q - u_return.u_queue_bank1.read_q;
  assign queue_pop      = u_return.u_read.pop;
  assign write_enable   = u_pool.write_enable;
  assign write_address  = u_pool.write_address;
  assign write_data     = u_pool.write_data;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  int           errors = 0;
  bit           report_all = 1'b0;
  bit           traffic_on = 1'b0;
  bit           finished = 1'b0;
  string        order_name = "fill";
  int           plan [$];
  int           free_cells [2][$];
  int           sent_order [CLUSTERS][$];
  int           bank_order [2][$];
  int           ready_cells [CLUSTERS][$];
  int           reading [CLUSTERS][$];
  int           outstanding [CLUSTERS];
  bit [511:0]   cell_data [512];
  bit           pending [512];
  int           credits = RETURN_CREDITS;
  longint       core_cycle = 0;
  longint       last_progress = 0;

  // Figures
  int           sent = 0;
  int           accepted = 0;
  int           written = 0;
  int           arrived = 0;
  int           read_back = 0;
  int           send_stalls = 0;
  int           largest [CLUSTERS];
  longint       hold_cycles [2];
  int           hold_starts [2];
  longint       wait_cycles [2];
  longint       other_reads [2];
  int           wait_largest [2];
  longint       alternations = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS || report_all) begin
      $display("ERROR at %0t: %s", $realtime, message);
    end
  endtask

  // ==========================================================================
  // Return order
  // ==========================================================================

  // The fill order gives one cluster of each bank a run of a whole window
  // back to back, then alternates cells of another cluster of that bank with
  // cells of the other bank. The spread order sends the same cells to the
  // clusters in turn, so no cluster gets more than one cell in eight cycles.
  task automatic add_idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      plan.push_back(-1);
    end
  endtask

  task automatic add_run(input int cluster, input int cells);
    for (int i = 0; i < cells; i++) begin
      plan.push_back(cluster);
    end
  endtask

  task automatic add_pairs(input int held_cluster, input int cells);
    for (int i = 0; i < cells; i++) begin
      plan.push_back(held_cluster);
      plan.push_back(2 * (i % 4) + (1 - held_cluster % 2));
    end
  endtask

  task automatic add_rounds(input int rounds);
    for (int i = 0; i < rounds * CLUSTERS; i++) begin
      plan.push_back(i % CLUSTERS);
    end
  endtask

  task automatic make_plan();
    int counts [CLUSTERS];
    int total;

    add_rounds(2);
    add_idle(60);
    add_run(0, RUN_CELLS);
    add_pairs(2, PAIR_CELLS);
    add_idle(300);
    add_run(7, RUN_CELLS);
    add_pairs(5, PAIR_CELLS);
    add_idle(300);
    add_rounds(2);

    if (order_name == "spread") begin
      total = 0;
      foreach (counts[c]) begin
        counts[c] = 0;
      end
      foreach (plan[i]) begin
        if (plan[i] >= 0) begin
          counts[plan[i]]++;
          total++;
        end
      end
      plan.delete();
      while (total > 0) begin
        for (int c = 0; c < CLUSTERS; c++) begin
          if (counts[c] > 0) begin
            plan.push_back(c);
            counts[c]--;
            total--;
          end else begin
            plan.push_back(-1);
          end
        end
      end
    end else if (order_name != "fill") begin
      fail($sformatf("unknown order '%s'", order_name));
    end
  endtask

  // ==========================================================================
  // Memory controller and allocator models
  // ==========================================================================

  // A cell takes a free pool cell of its cluster's bank and marks it
  // pending. A cluster never has more cells out than its window holds.
  function automatic bit [31:0] make_tag(input int pool_cell, input int cluster);
    bit [31:0] tag;
    tag = '0;
    tag[TAG_CELL_LSB +: 9]           = 9'(pool_cell);
    tag[TAG_QUEUE_LSB +: 8]          = {3'(cluster), 5'($urandom_range(31))};
    tag[TAG_EPOCH_LSB +: EPOCH_BITS] = epoch;
    tag[TAG_PARITY-1:21]             = 10'($urandom);
    tag[TAG_PARITY]                  = ^tag[TAG_PARITY-1:0];
    return tag;
  endfunction

  always @(posedge mc_clk) begin
    mcr_valid <= 1'b0;
    if (mc_rst_n === 1'b1) begin
      if (mcr_credit === 1'b1) begin
        credits++;
        if (credits > RETURN_CREDITS) begin
          fail($sformatf("mcr_credit returns more than %0d credits", RETURN_CREDITS));
        end
      end
      if (traffic_on && plan.size() > 0) begin
        if (plan[0] < 0) begin
          void'(plan.pop_front());
        end else begin
          int cluster;
          int bank;
          cluster = plan[0];
          bank    = cluster % 2;
          if (credits > 0 && free_cells[bank].size() > 0 && outstanding[cluster] < WINDOW_CELLS) begin
            int         pool_cell;
            bit [511:0] data;
            void'(plan.pop_front());
            pool_cell = free_cells[bank].pop_front();
            for (int w = 0; w < 16; w++) begin
              data[32*w +: 32] = $urandom;
            end
            cell_data[pool_cell] = data;
            pending[pool_cell]   = 1'b1;
            sent_order[cluster].push_back(pool_cell);
            bank_order[bank].push_back(pool_cell);
            outstanding[cluster]++;
            credits--;
            sent++;
            last_progress = core_cycle;
            mcr_valid <= 1'b1;
            mcr_tag   <= make_tag(pool_cell, cluster);
            mcr_data  <= data;
          end else begin
            send_stalls++;
          end
        end
      end
    end
  end

  // The pending bit of an accepted cell clears one cycle after the accept,
  // as the allocator's does
  logic       accept_q = 1'b0;
  logic [8:0] accept_cell_q = '0;

  assign entry_pending = pending[entry_cell];

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      if (accept_q) begin
        pending[accept_cell_q] <= 1'b0;
      end
      accept_q      <= entry_accept;
      accept_cell_q <= entry_cell;
    end
  end

  // ==========================================================================
  // Entry, write and notice checks
  // ==========================================================================

  logic       written_expected = 1'b0;
  logic [8:0] written_cell_expected = '0;
  logic [7:0] arrive_last = '0;
  logic [1:0] hold_last = '0;
  logic [1:0] hold_expected = '0;
  bit         hold_expected_valid = 1'b0;
  int         last_bank = -1;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1 && traffic_on) begin
      core_cycle++;

      // Return FIFO entries, in order per bank, every one accepted
      if (tag_error === 1'b1 || epoch_drop === 1'b1 || data_error === 1'b1) begin
        fail($sformatf("entry dropped or flagged: tag_error %b, epoch_drop %b, data_error %b",
                       tag_error, epoch_drop, data_error));
      end
      if (entry_load === 1'b1) begin
        int bank;
        bank = int'(entry_cell[8]);
        if (bank_order[bank].size() == 0) begin
          fail($sformatf("entry of cell %0d read from bank queue %0d, which holds no cell", entry_cell, bank));
        end else if (bank_order[bank][0] != int'(entry_cell)) begin
          fail($sformatf("bank queue %0d gave cell %0d, expected cell %0d", bank, entry_cell, bank_order[bank][0]));
          void'(bank_order[bank].pop_front());
        end else begin
          void'(bank_order[bank].pop_front());
        end
        if (entry_accept !== 1'b1) begin
          fail($sformatf("cell %0d was not accepted", entry_cell));
        end
        if (int'(entry_cluster) % 2 != bank) begin
          fail($sformatf("cell %0d of bank %0d carries cluster %0d", entry_cell, bank, entry_cluster));
        end
      end

      // Every accepted cell is written in the next cycle with its data
      if (written_expected) begin
        logic [3:0] port_enable;
        port_enable = 4'b0001 << written_cell_expected[8:7];
        if (write_enable !== port_enable) begin
          fail($sformatf("cell %0d accepted, write enables %b, expected %b",
                         written_cell_expected, write_enable, port_enable));
        end else if (write_address !== written_cell_expected[6:0]) begin
          fail($sformatf("cell %0d written at address %0d", written_cell_expected, write_address));
        end else if (write_data !== cell_data[written_cell_expected]) begin
          fail($sformatf("cell %0d written with other data", written_cell_expected));
        end else begin
          written++;
        end
      end else if (write_enable !== 4'b0000) begin
        fail($sformatf("write enables %b with no cell accepted", write_enable));
      end
      written_expected      <= entry_accept === 1'b1;
      written_cell_expected <= entry_cell;
      if (entry_accept === 1'b1) begin
        accepted++;
      end

      // Notice queues: occupancy, overflow and the hold that they ask for
      for (int c = 0; c < CLUSTERS; c++) begin
        if (int'(notice_count[c]) > largest[c]) begin
          largest[c] = int'(notice_count[c]);
        end
        if (int'(notice_count[c]) > NOTICE_DEPTH) begin
          fail($sformatf("notice queue of cluster %0d holds %0d notices", c, notice_count[c]));
        end
      end
      if (hold_expected_valid && bank_hold !== hold_expected) begin
        fail($sformatf("bank_hold %b, expected %b from the notice queues", bank_hold, hold_expected));
      end
      for (int b = 0; b < 2; b++) begin
        bit short;
        short = 1'b0;
        for (int c = b; c < CLUSTERS; c += 2) begin
          if (NOTICE_DEPTH - int'(notice_count[c]) < HOLD_FREE) begin
            short = 1'b1;
          end
        end
        hold_expected[b] <= short;
      end
      hold_expected_valid <= 1'b1;

      // Hold figures, and no read of a held bank queue
      for (int b = 0; b < 2; b++) begin
        if (bank_hold[b] === 1'b1) begin
          hold_cycles[b]++;
          if (hold_last[b] !== 1'b1) begin
            hold_starts[b]++;
          end
          if (queue_nonempty[b] === 1'b1) begin
            wait_cycles[b]++;
            if (int'(queue_entries[b]) > wait_largest[b]) begin
              wait_largest[b] = int'(queue_entries[b]);
            end
          end
          if (queue_pop[1 - b] === 1'b1) begin
            other_reads[b]++;
          end
          if (queue_pop[b] === 1'b1) begin
            fail($sformatf("bank queue %0d read while held", b));
          end
        end
      end
      hold_last <= bank_hold;

      // Read side: one entry a cycle from a queue that qualifies, and the
      // bank not taken last when both qualify
      begin
        logic [1:0] qualify;
        qualify = queue_nonempty & ~bank_hold;
        if (qualify != 2'b00 && queue_pop == 2'b00) begin
          fail($sformatf("no bank queue read while %b qualify", qualify));
        end
        if ((queue_pop & ~qualify) != 2'b00) begin
          fail($sformatf("bank queues %b read, only %b qualify", queue_pop, qualify));
        end
        if (qualify == 2'b11 && last_bank >= 0) begin
          if (queue_pop == (2'b01 << last_bank)) begin
            fail($sformatf("bank queue %0d read again while both qualify", last_bank));
          end else begin
            alternations++;
          end
        end
        if (queue_pop == 2'b01) begin
          last_bank = 0;
        end else if (queue_pop == 2'b10) begin
          last_bank = 1;
        end
      end
    end
  end

  // ==========================================================================
  // Pool clock gates
  // ==========================================================================

  // With scan_en low a file's clock pin gets an edge exactly when its port
  // is enabled. The gated edges are counted and compared half a cycle later.
  longint read_clock_edges  = 0;
  longint write_clock_edges = 0;

  for (genvar k = 0; k < WORDS_PER_CELL; k++) begin : g_gate_column
    for (genvar port = 0; port < 4; port++) begin : g_gate_port
      int read_edges  = 0;
      int write_edges = 0;
      int read_seen   = 0;
      int write_seen  = 0;
      bit read_open   = 1'b0;
      bit write_open  = 1'b0;

      always @(posedge u_pool.read_clock[k][port]) begin
        read_edges++;
      end

      always @(posedge u_pool.write_clock[k][port]) begin
        write_edges++;
      end

      always @(posedge core_clk) begin
        read_open  <= u_pool.read_enable[k][port] === 1'b1;
        write_open <= u_pool.write_enable[port] === 1'b1;
      end

      always @(negedge core_clk) begin
        if (core_rst_n === 1'b1 && traffic_on) begin
          if (read_edges - read_seen != int'(read_open)) begin
            fail($sformatf("rclk of u_pool_col%0d_bank%0d_half%0d: %0d edges at an edge with read_enable %0d",
                           k, port / 2, port % 2, read_edges - read_seen, read_open));
          end
          if (write_edges - write_seen != int'(write_open)) begin
            fail($sformatf("wclk of u_pool_col%0d_bank%0d_half%0d: %0d edges at an edge with write_enable %0d",
                           k, port / 2, port % 2, write_edges - write_seen, write_open));
          end
          read_clock_edges  += longint'(read_edges - read_seen);
          write_clock_edges += longint'(write_edges - write_seen);
        end
        read_seen  = read_edges;
        write_seen = write_edges;
      end
    end
  end

  // ==========================================================================
  // Partition models: arrivals, reads and read data
  // ==========================================================================

  // A cluster reads at its slot a cell whose notice came at an earlier edge,
  // and a cell goes back to the free list once its eight words are checked
  int word_count [CLUSTERS];

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1 && traffic_on) begin
      for (int c = 0; c < CLUSTERS; c++) begin
        if (read_slot[c] === 1'b1 && ready_cells[c].size() > 0) begin
          int pool_cell;
          pool_cell = ready_cells[c].pop_front();
          reading[c].push_back(pool_cell);
          read_valid[c]       <= 1'b1;
          read_cell[8*c +: 8] <= 8'(pool_cell);
        end else begin
          read_valid[c] <= 1'b0;
        end

        if (arrive_valid[c] === 1'b1) begin
          int pool_cell;
          pool_cell = int'({c[0], arrive_cell[8*c +: 8]});
          if (arrive_last[c] === 1'b1) begin
            fail($sformatf("cluster %0d got notices in two successive cycles", c));
          end
          if (sent_order[c].size() == 0) begin
            fail($sformatf("cluster %0d got a notice of cell %0d with none due", c, pool_cell));
          end else begin
            if (sent_order[c][0] != pool_cell) begin
              fail($sformatf("cluster %0d got cell %0d, expected cell %0d in the order written",
                             c, pool_cell, sent_order[c][0]));
            end
            void'(sent_order[c].pop_front());
          end
          ready_cells[c].push_back(pool_cell);
          arrived++;
          last_progress = core_cycle;
        end

        if (rdata_valid[c] === 1'b1) begin
          if (reading[c].size() == 0) begin
            fail($sformatf("read data for cluster %0d with no read", c));
          end else begin
            int pool_cell;
            pool_cell = reading[c][0];
            if (rdata[64*c +: 64] !== cell_data[pool_cell][64*word_count[c] +: 64]) begin
              fail($sformatf("cluster %0d cell %0d word %0d: read %h, written %h", c, pool_cell, word_count[c],
                             rdata[64*c +: 64], cell_data[pool_cell][64*word_count[c] +: 64]));
            end
            word_count[c]++;
            if (word_count[c] == WORDS_PER_CELL) begin
              word_count[c] = 0;
              void'(reading[c].pop_front());
              free_cells[c % 2].push_back(pool_cell);
              outstanding[c]--;
              read_back++;
              last_progress = core_cycle;
            end
          end
        end
      end
      arrive_last <= arrive_valid;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int seed;
    int settle;

    $timeformat(-9, 1, " ns", 0);
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("order=%s", order_name));
    void'($urandom(seed));

    for (int b = 0; b < 2; b++) begin
      int cells [$];
      cells.delete();
      for (int i = 0; i < 256; i++) begin
        cells.push_back(256 * b + i);
      end
      cells.shuffle();
      foreach (cells[i]) begin
        free_cells[b].push_back(cells[i]);
      end
      hold_cycles[b]  = 0;
      hold_starts[b]  = 0;
      wait_cycles[b]  = 0;
      other_reads[b]  = 0;
      wait_largest[b] = 0;
    end
    foreach (pending[i]) begin
      pending[i] = 1'b0;
    end
    for (int c = 0; c < CLUSTERS; c++) begin
      outstanding[c] = 0;
      largest[c]     = 0;
      word_count[c]  = 0;
    end
    make_plan();

    // Every reset at once, released 50 ps after an edge of its clock
    repeat (32) @(posedge mc_clk);
    #0.05;
    mc_rst_n = 1'b1;
    repeat (64) @(posedge core_clk);
    #0.05;
    core_rst_n       = 1'b1;
    core_rst_at_mc_n = 1'b1;

    // The epoch settles once both sides see each other
    settle = 0;
    while (fetch_enable !== 1'b1 && settle < 200) begin
      @(posedge core_clk);
      settle++;
    end
    if (fetch_enable !== 1'b1) begin
      fail("the return side never enabled fetches");
    end
    repeat (20) @(posedge core_clk);
    traffic_on = 1'b1;

    // Traffic until every cell is read back and every credit is home
    while (!finished) begin
      @(posedge core_clk);
      if (plan.size() == 0 && read_back == sent && credits == RETURN_CREDITS) begin
        finished = 1'b1;
      end else if (core_cycle - last_progress > longint'(IDLE_LIMIT)) begin
        report_all = 1'b1;
        fail($sformatf("no progress for %0d cycles: %0d cells sent, %0d arrived, %0d read back, %0d credits",
                       IDLE_LIMIT, sent, arrived, read_back, credits));
        finished = 1'b1;
      end else if (core_cycle > 200000) begin
        report_all = 1'b1;
        fail("run still going after 200000 cycles");
        finished = 1'b1;
      end
    end
    repeat (40) @(posedge core_clk);
    report_all = 1'b1;

    // Drained: every queue empty, no hold, no cell waiting
    for (int c = 0; c < CLUSTERS; c++) begin
      if (notice_count[c] !== 5'd0 || sent_order[c].size() != 0 || reading[c].size() != 0) begin
        fail($sformatf("cluster %0d not drained: %0d notices, %0d cells due, %0d reads open",
                       c, notice_count[c], sent_order[c].size(), reading[c].size()));
      end
    end
    if (queue_nonempty !== 2'b00 || bank_hold !== 2'b00) begin
      fail($sformatf("return FIFO not drained: bank queues %b, hold %b", queue_nonempty, bank_hold));
    end
    if (accepted != sent || written != sent || arrived != sent || read_back != sent) begin
      fail($sformatf("%0d cells sent, %0d accepted, %0d written, %0d arrived, %0d read back",
                     sent, accepted, written, arrived, read_back));
    end

    // Figures and the minimums that they must reach
    begin
      int top_cluster;
      top_cluster = 0;
      for (int c = 1; c < CLUSTERS; c++) begin
        if (largest[c] > largest[top_cluster]) begin
          top_cluster = c;
        end
      end
      $display("- notice fill: order %s, seed %0d, %0d cells sent, %0d accepted, %0d written, %0d arrived, %0d read back, %0d send stalls, %0d core cycles",
               order_name, seed, sent, accepted, written, arrived, read_back, send_stalls, core_cycle);
      $display("- notice queues: largest %0d of %0d places (cluster %0d); by cluster %0d %0d %0d %0d %0d %0d %0d %0d",
               largest[top_cluster], NOTICE_DEPTH, top_cluster, largest[0], largest[1], largest[2], largest[3],
               largest[4], largest[5], largest[6], largest[7]);
      for (int b = 0; b < 2; b++) begin
        $display("- bank %0d: held %0d cycles in %0d holds, entries waiting in %0d of them (up to %0d seen by the read side), %0d reads of bank %0d meanwhile",
                 b, hold_cycles[b], hold_starts[b], wait_cycles[b], wait_largest[b], other_reads[b], 1 - b);
      end
      $display("- read side: %0d cycles with both bank queues ready, each taking the bank not taken last",
               alternations);
      $display("- pool clock pins: %0d rclk and %0d wclk edges in %0d cycles of 32 pins each",
               read_clock_edges, write_clock_edges, core_cycle);
      if (largest[top_cluster] < MIN_LARGEST) begin
        fail($sformatf("no notice queue reached %0d notices (largest %0d)", MIN_LARGEST, largest[top_cluster]));
      end
      for (int b = 0; b < 2; b++) begin
        if (hold_starts[b] < MIN_HOLDS) begin
          fail($sformatf("bank queue %0d was never held", b));
        end
        if (wait_cycles[b] < longint'(MIN_WAIT_CYCLES)) begin
          fail($sformatf("entries waited in held bank queue %0d for %0d cycles, fewer than %0d",
                         b, wait_cycles[b], MIN_WAIT_CYCLES));
        end
      end
      if (alternations < longint'(MIN_ALTERNATIONS)) begin
        fail($sformatf("both bank queues were ready in %0d cycles, fewer than %0d", alternations, MIN_ALTERNATIONS));
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed", errors);
    end
    $finish;
  end

endmodule
