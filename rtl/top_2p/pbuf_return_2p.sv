// ============================================================================
// pbuf_return_2p.sv : memory return FIFO for the two-port pool
// ============================================================================

module pbuf_return_2p (
  // Memory-controller side
  input  logic         mc_clk,
  input  logic         mc_rst_n,
  input  logic         test_mode,
  input  logic         core_rst_at_mc_n,
  input  logic         mcr_valid,
  input  logic [511:0] mcr_data,
  input  logic [31:0]  mcr_tag,
  output logic         mcr_credit,

  // Core side
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic [3:0]   epoch,
  output logic         fetch_enable,
  output logic         walk_start,
  output logic         walk_trigger,

  // Entry to the pool writer
  output logic         entry_load,
  output logic         entry_accept,
  output logic [8:0]   entry_cell,
  output logic [2:0]   entry_cluster,
  output logic [511:0] entry_data,
  input  logic         entry_pending,
  input  logic [1:0]   bank_hold,

  // Event pulses for the register file
  output logic         tag_error,
  output logic         epoch_drop,
  output logic         data_error
);

  import pbuf_pkg::*;

  // ==========================================================================
  // Alive flags and their crossings
  // ==========================================================================

  logic mc_alive_q;
  logic core_alive_q;
  logic core_alive_at_mc;
  logic mc_alive_at_core;

  always_ff @(posedge mc_clk) begin
    if (!mc_rst_n) begin
      mc_alive_q <= 1'b0;
    end else begin
      mc_alive_q <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_alive_q <= 1'b0;
    end else begin
      core_alive_q <= 1'b1;
    end
  end

  // The flags cross without reset, so each side sees the other through its own reset
  pbuf_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_alive_sync (
    .clk   (mc_clk),
    .rst_n (1'b1),
    .d     (core_alive_q),
    .q     (core_alive_at_mc)
  );

  pbuf_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_mc_alive_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (mc_alive_q),
    .q     (mc_alive_at_core)
  );

  // ==========================================================================
  // Input register (mc_clk)
  // ==========================================================================

  logic                 input_valid_q;
  logic [CELL_BITS-1:0] input_data_q;
  logic [31:0]          input_tag_q;

  always_ff @(posedge mc_clk) begin
    if (!mc_rst_n) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= mcr_valid;
    end
  end

  always_ff @(posedge mc_clk) begin
    if (mcr_valid) begin
      input_data_q <= mcr_data;
      input_tag_q  <= mcr_tag;
    end
  end

  // ==========================================================================
  // Bank queues
  // ==========================================================================

  logic [1:0] push;
  logic [4:0] write_addr [2];
  logic [6:0] write_credits [2];
  logic [1:0] pop;
  logic [4:0] read_addr [2];
  logic [1:0] read_nonempty;
  logic       write_bank;

  assign write_bank = input_tag_q[TAG_CELL_LSB + 8];
  assign push[0]    = input_valid_q && core_alive_at_mc && !write_bank;
  assign push[1]    = input_valid_q && core_alive_at_mc && write_bank;

  pbuf_return_queue u_queue_bank0 (
    .write_clk        (mc_clk),
    .write_rst_n      (mc_rst_n),
    .test_mode        (test_mode),
    .write_peer_alive (core_alive_at_mc),
    .push             (push[0]),
    .write_addr       (write_addr[0]),
    .write_credits    (write_credits[0]),
    .read_clk         (core_clk),
    .read_rst_n       (core_rst_n),
    .read_peer_alive  (mc_alive_at_core),
    .pop              (pop[0]),
    .read_addr        (read_addr[0]),
    .read_nonempty    (read_nonempty[0])
  );

  pbuf_return_queue u_queue_bank1 (
    .write_clk        (mc_clk),
    .write_rst_n      (mc_rst_n),
    .test_mode        (test_mode),
    .write_peer_alive (core_alive_at_mc),
    .push             (push[1]),
    .write_addr       (write_addr[1]),
    .write_credits    (write_credits[1]),
    .read_clk         (core_clk),
    .read_rst_n       (core_rst_n),
    .read_peer_alive  (mc_alive_at_core),
    .pop              (pop[1]),
    .read_addr        (read_addr[1]),
    .read_nonempty    (read_nonempty[1])
  );

  // ==========================================================================
  // Credits (mc_clk)
  // ==========================================================================

  // An entry that arrives while the core side is down is dropped and credited at once
  logic       drop_credit;
  logic [6:0] owed_q;
  logic [6:0] owed_total;
  logic       credit_q;
  logic       credit_d;

  assign drop_credit = input_valid_q && !core_alive_at_mc;
  assign owed_total  = owed_q + write_credits[0] + write_credits[1] + {6'd0, drop_credit};

  // The pulse is taken from the count with this cycle's credits included, so
  // a read seen in this cycle returns its credit at the next edge
  assign credit_d = owed_total != 7'd0;

  always_ff @(posedge mc_clk) begin
    if (!mc_rst_n) begin
      owed_q   <= '0;
      credit_q <= 1'b0;
    end else begin
      owed_q   <= owed_total - {6'd0, credit_d};
      credit_q <= credit_d;
    end
  end

  assign mcr_credit = credit_q;

  // ==========================================================================
  // Return SRAMs
  // ==========================================================================

  logic        write_enable;
  logic [5:0]  write_address;
  logic [7:0]  word_parity;
  logic [63:0] tag_word;
  logic        read_enable;
  logic [5:0]  read_address;
  logic [63:0] read_word [9];

  always_comb begin
    for (int k = 0; k < WORDS_PER_CELL; k++) begin
      word_parity[k] = ^input_data_q[64*k +: 64];
    end
  end

  assign write_enable  = push != 2'd0;
  assign write_address = write_bank ? {1'b1, write_addr[1]} : {1'b0, write_addr[0]};
  assign tag_word      = {24'd0, word_parity, input_tag_q};

  pbuf_sram_return u_return_sram0 (
    .wclk  (mc_clk),
    .wen   (write_enable),
    .waddr (write_address),
    .wdata (input_data_q[63:0]),
    .rclk  (core_clk),
    .ren   (read_enable),
    .raddr (read_address),
    .rdata (read_word[0])
  );

  pbuf_sram_return u_return_sram1 (
    .wclk  (mc_clk),
    .wen   (write_enable),
    .waddr (write_address),
    .wdata (input_data_q[127:64]),
    .rclk  (core_clk),
    .ren   (read_enable),
    .raddr (read_address),
    .rdata (read_word[1])
  );

  pbuf_sram_return u_return_sram2 (
    .wclk  (mc_clk),
    .wen   (write_enable),
    .waddr (write_address),
    .wdata (input_data_q[191:128]),
    .rclk  (core_clk),
    .ren   (read_enable),
    .raddr (read_address),
    .rdata (read_word[2])
  );

  pbuf_sram_return u_return_sram3 (
    .wclk  (mc_clk),
    .wen   (write_enable),
    .waddr (write_address),
    .wdata (input_data_q[255:192]),
    .rclk  (core_clk),
    .ren   (read_enable),
    .raddr (read_address),
    .rdata (read_word[3])
  );

  pbuf_sram_return u_return_sram4 (
    .wclk  (mc_clk),
    .wen   (write_enable),
    .waddr (write_address),
    .wdata (input_data_q[319:256]),
    .rclk  (core_clk),
    .ren   (read_enable),
    .raddr (read_address),
    .rdata (read_word[4])
  );

  pbuf_sram_return u_return_sram5 (
    .wclk  (mc_clk),
    .wen   (write_enable),
    .waddr (write_address),
    .wdata (input_data_q[383:320]),
    .rclk  (core_clk),
    .ren   (read_enable),
    .raddr (read_address),
    .rdata (read_word[5])
  );

  pbuf_sram_return u_return_sram6 (
    .wclk  (mc_clk),
    .wen   (write_enable),
    .waddr (write_address),
    .wdata (input_data_q[447:384]),
    .rclk  (core_clk),
    .ren   (read_enable),
    .raddr (read_address),
    .rdata (read_word[6])
  );

  pbuf_sram_return u_return_sram7 (
    .wclk  (mc_clk),
    .wen   (write_enable),
    .waddr (write_address),
    .wdata (input_data_q[511:448]),
    .rclk  (core_clk),
    .ren   (read_enable),
    .raddr (read_address),
    .rdata (read_word[7])
  );

  pbuf_sram_return u_return_sram8 (
    .wclk  (mc_clk),
    .wen   (write_enable),
    .waddr (write_address),
    .wdata (tag_word),
    .rclk  (core_clk),
    .ren   (read_enable),
    .raddr (read_address),
    .rdata (read_word[8])
  );

  // ==========================================================================
  // Epoch (mc_clk)
  // ==========================================================================

  // The epoch keeps its value through a reset of either side alone and is
  // cleared only by the joint reset. An advance changes one bit of the Gray
  // code, and advances that meet wait their turn, one a cycle.
  logic [3:0] epoch_mc_q;
  logic [3:0] epoch_gray_mc_q;
  logic [3:0] epoch_mc_d;
  logic       restart_pending_q;
  logic       core_down_pending_q;
  logic       core_alive_seen_q;
  logic       joined_core_reset_q;
  logic       advance_ack_q;
  logic       advance_request_q;
  logic       advance_ack_at_core;
  logic       request_at_mc;
  logic       request_delay1_q;
  logic       request_delay2_q;
  logic       request_waiting;
  logic       advance_restart;
  logic       advance_core_down;
  logic       advance_request;
  logic       advance;
  logic       joint_reset_level;
  logic       joint_reset;
  logic       core_up_at_mc;

  pbuf_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_advance_request_sync (
    .clk   (mc_clk),
    .rst_n (1'b1),
    .d     (advance_request_q),
    .q     (request_at_mc)
  );

  // The request is read two cycles late, so that a core reset, which clears
  // it in the same cycle as the alive flag, is seen as the reset first
  always_ff @(posedge mc_clk) begin
    request_delay1_q <= request_at_mc;
    request_delay2_q <= request_delay1_q;
  end

  // Joint reset. Both levels are already synchronized to mc_clk, asserted at
  // once and released at an edge. Their overlap is sampled again, so that
  // every epoch register takes the joint reset in the same cycle, whatever
  // the width of the overlap.
  assign joint_reset_level = !mc_rst_n && !core_rst_at_mc_n;

  pbuf_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b00)
  ) u_joint_reset_sync (
    .clk   (mc_clk),
    .rst_n (1'b1),
    .d     ({joint_reset_level, core_rst_at_mc_n}),
    .q     ({joint_reset, core_up_at_mc})
  );

  assign request_waiting   = core_alive_at_mc && request_delay2_q != advance_ack_q;
  assign advance_restart   = mc_rst_n && restart_pending_q;
  assign advance_core_down = mc_rst_n && !restart_pending_q && core_down_pending_q;
  assign advance_request   = mc_rst_n && !restart_pending_q && !core_down_pending_q && request_waiting;
  assign advance           = advance_restart || advance_core_down || advance_request;
  assign epoch_mc_d        = epoch_mc_q + {3'd0, advance};

  // Core resets are counted only while the side is out of its own reset
  always_ff @(posedge mc_clk) begin
    if (!mc_rst_n) begin
      core_alive_seen_q <= 1'b0;
    end else begin
      core_alive_seen_q <= core_alive_at_mc;
    end
  end

  // A core reset that began before the joint reset ended belongs to it, even
  // when its alive flag falls after this side has left reset. The mark ends
  // once the core is seen out of reset and alive, so the next core reset
  // alone is counted again.
  always_ff @(posedge mc_clk) begin
    if (joint_reset) begin
      joined_core_reset_q <= 1'b1;
    end else if (core_up_at_mc && core_alive_at_mc) begin
      joined_core_reset_q <= 1'b0;
    end
  end

  // The joint reset sets the acknowledge to the request seen, so a request
  // toggled before the core reset is never granted after it
  always_ff @(posedge mc_clk) begin
    if (joint_reset) begin
      epoch_mc_q          <= '0;
      epoch_gray_mc_q     <= '0;
      restart_pending_q   <= 1'b1;
      core_down_pending_q <= 1'b0;
      advance_ack_q       <= request_delay2_q;
    end else if (!mc_rst_n) begin
      restart_pending_q   <= 1'b1;
      core_down_pending_q <= 1'b0;
    end else begin
      epoch_mc_q      <= epoch_mc_d;
      epoch_gray_mc_q <= epoch_mc_d ^ (epoch_mc_d >> 1);
      if (advance_restart) begin
        restart_pending_q <= 1'b0;
      end
      if (core_alive_seen_q && !core_alive_at_mc && !joined_core_reset_q) begin
        core_down_pending_q <= 1'b1;
      end else if (advance_core_down) begin
        core_down_pending_q <= 1'b0;
      end

      // A request is acknowledged by its own advance, and one that a core
      // reset clears is followed without an advance
      if (advance_request || !core_alive_at_mc) begin
        advance_ack_q <= request_delay2_q;
      end
    end
  end

  // ==========================================================================
  // Epoch view and walk triggers (core_clk)
  // ==========================================================================

  logic [3:0] epoch_gray_at_core;
  logic [3:0] epoch_at_core;
  logic [3:0] epoch_q;
  logic       mc_alive_seen_q;
  logic       walk_start_q;
  logic       epoch_changed;
  logic       walk_start_d;

  pbuf_gray_sync #(
    .WIDTH (4)
  ) u_epoch_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .gray_in  (epoch_gray_mc_q),
    .gray_out (epoch_gray_at_core)
  );

  always_comb begin
    for (int i = 0; i < EPOCH_BITS; i++) begin
      epoch_at_core[i] = ^(epoch_gray_at_core >> i);
    end
  end

  assign epoch_changed = epoch_at_core != epoch_q;
  assign walk_start_d  = epoch_changed || (mc_alive_at_core && !mc_alive_seen_q);

  // The view follows the epoch through a core reset, so a change then starts no walk
  always_ff @(posedge core_clk) begin
    epoch_q         <= epoch_at_core;
    mc_alive_seen_q <= mc_alive_at_core;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      walk_start_q <= 1'b0;
    end else begin
      walk_start_q <= walk_start_d;
    end
  end

  // Fetches resume one cycle after the side is seen back, when the walk has
  // already started, so no grant slips in ahead of the walk
  assign epoch        = epoch_q;
  assign fetch_enable = mc_alive_at_core && mc_alive_seen_q;
  assign walk_start   = walk_start_q;
  assign walk_trigger = walk_start_d;

  // ==========================================================================
  // Read side and entry checks (core_clk)
  // ==========================================================================

  logic        read_bank;
  logic [31:0] entry_tag;
  logic [7:0]  entry_parity;
  logic [7:0]  word_parity_error;

  assign read_address = read_bank ? {1'b1, read_addr[1]} : {1'b0, read_addr[0]};
  assign entry_tag    = read_word[8][31:0];
  assign entry_parity = read_word[8][39:32];

  always_comb begin
    for (int k = 0; k < WORDS_PER_CELL; k++) begin
      word_parity_error[k] = ^read_word[k] != entry_parity[k];
      entry_data[64*k +: 64] = read_word[k];
    end
  end

  pbuf_return_read u_read (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .read_nonempty    (read_nonempty),
    .bank_hold        (bank_hold),
    .pop              (pop),
    .read_enable      (read_enable),
    .read_bank        (read_bank),
    .entry_tag        (entry_tag),
    .entry_data_error (word_parity_error != 8'd0),
    .epoch            (epoch_q),
    .entry_pending    (entry_pending),
    .entry_load       (entry_load),
    .entry_accept     (entry_accept),
    .entry_cell       (entry_cell),
    .entry_cluster    (entry_cluster),
    .tag_error        (tag_error),
    .epoch_drop       (epoch_drop),
    .data_error       (data_error)
  );

  // Advance request and acknowledge. A tag error while a request is still
  // unacknowledged merges into it, because the walk that follows that
  // request's advance reissues every pending cell.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      advance_request_q <= 1'b0;
    end else if (tag_error && advance_request_q == advance_ack_at_core) begin
      advance_request_q <= !advance_request_q;
    end
  end

  pbuf_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_advance_ack_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (advance_ack_q),
    .q     (advance_ack_at_core)
  );

  logic unused_entry_bits;
  assign unused_entry_bits = ^read_word[8][63:40];

  // ==========================================================================
  // Assertions
  // ==========================================================================

`ifndef SYNTHESIS
  // A random start state leaves the reset unknown for up to three edges, and
  // shifting leaves every flop in any state, so the assertions are armed only
  // after three edges in reset with test_mode low
  bit [2:0] mc_reset_history;
  bit       mc_assertions_armed;
  bit [2:0] core_reset_history;
  bit       core_assertions_armed;

  initial begin
    mc_reset_history      = 3'b000;
    mc_assertions_armed   = 1'b0;
    core_reset_history    = 3'b000;
    core_assertions_armed = 1'b0;
  end

  always @(posedge mc_clk or posedge test_mode) begin
    if (test_mode !== 1'b0) begin
      mc_reset_history    <= 3'b000;
      mc_assertions_armed <= 1'b0;
    end else begin
      mc_reset_history <= {mc_reset_history[1:0], mc_rst_n === 1'b0};
      if (mc_reset_history == 3'b111) begin
        mc_assertions_armed <= 1'b1;
      end
    end
  end

  always @(posedge core_clk or posedge test_mode) begin
    if (test_mode !== 1'b0) begin
      core_reset_history    <= 3'b000;
      core_assertions_armed <= 1'b0;
    end else begin
      core_reset_history <= {core_reset_history[1:0], core_rst_n === 1'b0};
      if (core_reset_history == 3'b111) begin
        core_assertions_armed <= 1'b1;
      end
    end
  end

  credits_bounded : assert property (@(posedge mc_clk) disable iff (!mc_assertions_armed || mc_rst_n !== 1'b1)
    owed_q <= 7'(RETURN_CREDITS));
`endif

endmodule
