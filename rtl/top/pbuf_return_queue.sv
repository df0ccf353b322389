// ============================================================================
// pbuf_return_queue.sv : pointers of one return FIFO bank queue
// ============================================================================

module pbuf_return_queue (
  // Write side, mc_clk
  input  logic       write_clk,
  input  logic       write_rst_n,
  input  logic       test_mode,
  input  logic       write_peer_alive,
  input  logic       push,
  output logic [4:0] write_addr,
  output logic [6:0] write_credits,

  // Read side, core_clk
  input  logic       read_clk,
  input  logic       read_rst_n,
  input  logic       read_peer_alive,
  input  logic       pop,
  output logic [4:0] read_addr,
  output logic       read_nonempty
);

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic [5:0] write_q;
  logic [5:0] write_d;
  logic [5:0] write_gray_q;
  logic [5:0] read_gray_q;
  logic [5:0] read_gray_synced;
  logic [5:0] read_synced;
  logic [5:0] read_delay1_q;
  logic [5:0] read_delay2_q;
  logic [5:0] read_seen_q;
  logic       write_active;

  assign write_active = write_rst_n && write_peer_alive;
  assign write_d      = write_active ? write_q + {5'd0, push} : 6'd0;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_q       <= '0;
      write_gray_q  <= '0;
      read_delay1_q <= '0;
      read_delay2_q <= '0;
      read_seen_q   <= '0;
    end else begin
      write_q       <= write_d;
      write_gray_q  <= write_d ^ (write_d >> 1);
      read_delay1_q <= read_synced;
      read_delay2_q <= read_delay1_q;
      read_seen_q   <= write_peer_alive ? read_delay2_q : 6'd0;
    end
  end

  // A pointer sampled while the reader restarts can be torn, so each sample
  // waits two cycles and counts only if the reader is still seen alive
  always_comb begin
    if (!write_rst_n) begin
      write_credits = '0;
    end else if (write_peer_alive) begin
      write_credits = {1'b0, read_delay2_q - read_seen_q};
    end else begin
      write_credits = {1'b0, write_q - read_seen_q};
    end
  end

  pbuf_gray_sync #(
    .WIDTH (6)
  ) u_read_pointer_sync (
    .clk      (write_clk),
    .rst_n    (1'b1),
    .gray_in  (read_gray_q),
    .gray_out (read_gray_synced)
  );

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      read_synced[i] = ^(read_gray_synced >> i);
    end
  end

  assign write_addr = write_q[4:0];

  // ==========================================================================
  // Read side
  // ==========================================================================

  logic [5:0] read_q;
  logic [5:0] read_d;
  logic [5:0] write_gray_synced;
  logic [5:0] write_synced;
  logic [5:0] write_delay1_q;
  logic [5:0] write_delay2_q;
  logic [5:0] write_seen_q;
  logic       read_active;

  assign read_active = read_rst_n && read_peer_alive;
  assign read_d      = read_active ? read_q + {5'd0, pop} : 6'd0;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_q         <= '0;
      read_gray_q    <= '0;
      write_delay1_q <= '0;
      write_delay2_q <= '0;
      write_seen_q   <= '0;
    end else begin
      read_q         <= read_d;
      read_gray_q    <= read_d ^ (read_d >> 1);
      write_delay1_q <= write_synced;
      write_delay2_q <= write_delay1_q;
      write_seen_q   <= read_peer_alive ? write_delay2_q : 6'd0;
    end
  end

  pbuf_gray_sync #(
    .WIDTH (6)
  ) u_write_pointer_sync (
    .clk      (read_clk),
    .rst_n    (1'b1),
    .gray_in  (write_gray_q),
    .gray_out (write_gray_synced)
  );

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      write_synced[i] = ^(write_gray_synced >> i);
    end
  end

  assign read_addr     = read_q[4:0];
  assign read_nonempty = read_active && write_seen_q != read_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================

`ifndef SYNTHESIS
  // A random start state leaves the reset unknown for up to three edges, and
  // shifting leaves every flop in any state, so the assertions are armed only
  // after three edges in reset with test_mode low
  bit [2:0] write_reset_history;
  bit       write_assertions_armed;
  bit [2:0] read_reset_history;
  bit       read_assertions_armed;

  initial begin
    write_reset_history    = 3'b000;
    write_assertions_armed = 1'b0;
    read_reset_history     = 3'b000;
    read_assertions_armed  = 1'b0;
  end

  always @(posedge write_clk or posedge test_mode) begin
    if (test_mode !== 1'b0) begin
      write_reset_history    <= 3'b000;
      write_assertions_armed <= 1'b0;
    end else begin
      write_reset_history <= {write_reset_history[1:0], write_rst_n === 1'b0};
      if (write_reset_history == 3'b111) begin
        write_assertions_armed <= 1'b1;
      end
    end
  end

  always @(posedge read_clk or posedge test_mode) begin
    if (test_mode !== 1'b0) begin
      read_reset_history    <= 3'b000;
      read_assertions_armed <= 1'b0;
    end else begin
      read_reset_history <= {read_reset_history[1:0], read_rst_n === 1'b0};
      if (read_reset_history == 3'b111) begin
        read_assertions_armed <= 1'b1;
      end
    end
  end

  queue_never_overflows : assert property (@(posedge write_clk) disable iff (!write_assertions_armed || write_rst_n !== 1'b1)
    !(push) || (write_q - read_seen_q < 6'd32));

  queue_pop_when_nonempty : assert property (@(posedge read_clk) disable iff (!read_assertions_armed || read_rst_n !== 1'b1)
    !(pop) || (read_nonempty));
`endif

endmodule
