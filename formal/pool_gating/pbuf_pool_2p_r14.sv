// ============================================================================
// pbuf_pool_2p_r14.sv : release 1.4 two-port cell pool, proof reference
// ============================================================================

// Release 1.4's pbuf_pool_2p, copied once from that release with only this
// banner and the module name changed. No script generates or updates it. It is
// not part of the design and is kept as the reference of the proof of the
// pool's clock gates.

module pbuf_pool_2p_r14 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Read schedule
  input  logic         phase_odd,
  input  logic         request_valid,
  input  logic [7:0]   request_cell,
  output logic [7:0]   column_valid,
  output logic [511:0] column_word,

  // Entries from the return FIFO
  input  logic         entry_load,
  input  logic         entry_accept,
  input  logic [8:0]   entry_cell,
  input  logic [2:0]   entry_cluster,
  input  logic [511:0] entry_data,
  output logic [1:0]   bank_hold,

  // Arrivals to the clusters
  output logic [7:0]   arrive_valid,
  output logic [63:0]  arrive_cell
);

  import pbuf_pkg::*;

  // ==========================================================================
  // Read address ring
  // ==========================================================================

  // A read moves one column a cycle, so each column's address is a register
  logic [7:0] ring_valid_q;
  logic [WORDS_PER_CELL-1:0][7:0] ring_cell_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_valid_q <= '0;
    end else begin
      ring_valid_q <= {ring_valid_q[6:0], request_valid};
    end
  end

  always_ff @(posedge clk) begin
    ring_cell_q[0] <= request_cell;
    for (int k = 1; k < WORDS_PER_CELL; k++) begin
      ring_cell_q[k] <= ring_cell_q[k-1];
    end
  end

  // ==========================================================================
  // Pool writer
  // ==========================================================================

  logic [3:0]   write_enable;
  logic [6:0]   write_address;
  logic [511:0] write_data;
  logic         written_valid;
  logic [7:0]   written_cell;
  logic [2:0]   written_cluster;

  pbuf_pool_writer u_writer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .entry_load      (entry_load),
    .entry_accept    (entry_accept),
    .entry_cell      (entry_cell),
    .entry_cluster   (entry_cluster),
    .entry_data      (entry_data),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data),
    .written_valid   (written_valid),
    .written_cell    (written_cell),
    .written_cluster (written_cluster)
  );

  // ==========================================================================
  // Column register files
  // ==========================================================================

  // Column k reads the bank of (k + phase) parity and the half of the reading
  // cluster's cell. Only a cluster that reads enables a read port, and none
  // does in shift, so a stale address never meets a write of the same word.
  logic        read_bank   [WORDS_PER_CELL];
  logic        read_enable [WORDS_PER_CELL][4];
  logic [63:0] read_word   [WORDS_PER_CELL][4];

  always_comb begin
    for (int k = 0; k < WORDS_PER_CELL; k++) begin
      read_bank[k] = k[0] ^ phase_odd;
      for (int port = 0; port < 4; port++) begin
        read_enable[k][port] = ring_valid_q[k] && !scan_en && {read_bank[k], ring_cell_q[k][7]} == 2'(port);
      end
    end
  end

  pbuf_sram_pool_2p u_pool_col0_bank0_half0 (
    .wclk  (clk),
    .wen   (write_enable[0]),
    .waddr (write_address),
    .wdata (write_data[63:0]),
    .rclk  (clk),
    .ren   (read_enable[0][0]),
    .raddr (ring_cell_q[0][6:0]),
    .rdata (read_word[0][0])
  );

  pbuf_sram_pool_2p u_pool_col0_bank0_half1 (
    .wclk  (clk),
    .wen   (write_enable[1]),
    .waddr (write_address),
    .wdata (write_data[63:0]),
    .rclk  (clk),
    .ren   (read_enable[0][1]),
    .raddr (ring_cell_q[0][6:0]),
    .rdata (read_word[0][1])
  );

  pbuf_sram_pool_2p u_pool_col0_bank1_half0 (
    .wclk  (clk),
    .wen   (write_enable[2]),
    .waddr (write_address),
    .wdata (write_data[63:0]),
    .rclk  (clk),
    .ren   (read_enable[0][2]),
    .raddr (ring_cell_q[0][6:0]),
    .rdata (read_word[0][2])
  );

  pbuf_sram_pool_2p u_pool_col0_bank1_half1 (
    .wclk  (clk),
    .wen   (write_enable[3]),
    .waddr (write_address),
    .wdata (write_data[63:0]),
    .rclk  (clk),
    .ren   (read_enable[0][3]),
    .raddr (ring_cell_q[0][6:0]),
    .rdata (read_word[0][3])
  );

  pbuf_sram_pool_2p u_pool_col1_bank0_half0 (
    .wclk  (clk),
    .wen   (write_enable[0]),
    .waddr (write_address),
    .wdata (write_data[127:64]),
    .rclk  (clk),
    .ren   (read_enable[1][0]),
    .raddr (ring_cell_q[1][6:0]),
    .rdata (read_word[1][0])
  );

  pbuf_sram_pool_2p u_pool_col1_bank0_half1 (
    .wclk  (clk),
    .wen   (write_enable[1]),
    .waddr (write_address),
    .wdata (write_data[127:64]),
    .rclk  (clk),
    .ren   (read_enable[1][1]),
    .raddr (ring_cell_q[1][6:0]),
    .rdata (read_word[1][1])
  );

  pbuf_sram_pool_2p u_pool_col1_bank1_half0 (
    .wclk  (clk),
    .wen   (write_enable[2]),
    .waddr (write_address),
    .wdata (write_data[127:64]),
    .rclk  (clk),
    .ren   (read_enable[1][2]),
    .raddr (ring_cell_q[1][6:0]),
    .rdata (read_word[1][2])
  );

  pbuf_sram_pool_2p u_pool_col1_bank1_half1 (
    .wclk  (clk),
    .wen   (write_enable[3]),
    .waddr (write_address),
    .wdata (write_data[127:64]),
    .rclk  (clk),
    .ren   (read_enable[1][3]),
    .raddr (ring_cell_q[1][6:0]),
    .rdata (read_word[1][3])
  );

  pbuf_sram_pool_2p u_pool_col2_bank0_half0 (
    .wclk  (clk),
    .wen   (write_enable[0]),
    .waddr (write_address),
    .wdata (write_data[191:128]),
    .rclk  (clk),
    .ren   (read_enable[2][0]),
    .raddr (ring_cell_q[2][6:0]),
    .rdata (read_word[2][0])
  );

  pbuf_sram_pool_2p u_pool_col2_bank0_half1 (
    .wclk  (clk),
    .wen   (write_enable[1]),
    .waddr (write_address),
    .wdata (write_data[191:128]),
    .rclk  (clk),
    .ren   (read_enable[2][1]),
    .raddr (ring_cell_q[2][6:0]),
    .rdata (read_word[2][1])
  );

  pbuf_sram_pool_2p u_pool_col2_bank1_half0 (
    .wclk  (clk),
    .wen   (write_enable[2]),
    .waddr (write_address),
    .wdata (write_data[191:128]),
    .rclk  (clk),
    .ren   (read_enable[2][2]),
    .raddr (ring_cell_q[2][6:0]),
    .rdata (read_word[2][2])
  );

  pbuf_sram_pool_2p u_pool_col2_bank1_half1 (
    .wclk  (clk),
    .wen   (write_enable[3]),
    .waddr (write_address),
    .wdata (write_data[191:128]),
    .rclk  (clk),
    .ren   (read_enable[2][3]),
    .raddr (ring_cell_q[2][6:0]),
    .rdata (read_word[2][3])
  );

  pbuf_sram_pool_2p u_pool_col3_bank0_half0 (
    .wclk  (clk),
    .wen   (write_enable[0]),
    .waddr (write_address),
    .wdata (write_data[255:192]),
    .rclk  (clk),
    .ren   (read_enable[3][0]),
    .raddr (ring_cell_q[3][6:0]),
    .rdata (read_word[3][0])
  );

  pbuf_sram_pool_2p u_pool_col3_bank0_half1 (
    .wclk  (clk),
    .wen   (write_enable[1]),
    .waddr (write_address),
    .wdata (write_data[255:192]),
    .rclk  (clk),
    .ren   (read_enable[3][1]),
    .raddr (ring_cell_q[3][6:0]),
    .rdata (read_word[3][1])
  );

  pbuf_sram_pool_2p u_pool_col3_bank1_half0 (
    .wclk  (clk),
    .wen   (write_enable[2]),
    .waddr (write_address),
    .wdata (write_data[255:192]),
    .rclk  (clk),
    .ren   (read_enable[3][2]),
    .raddr (ring_cell_q[3][6:0]),
    .rdata (read_word[3][2])
  );

  pbuf_sram_pool_2p u_pool_col3_bank1_half1 (
    .wclk  (clk),
    .wen   (write_enable[3]),
    .waddr (write_address),
    .wdata (write_data[255:192]),
    .rclk  (clk),
    .ren   (read_enable[3][3]),
    .raddr (ring_cell_q[3][6:0]),
    .rdata (read_word[3][3])
  );

  pbuf_sram_pool_2p u_pool_col4_bank0_half0 (
    .wclk  (clk),
    .wen   (write_enable[0]),
    .waddr (write_address),
    .wdata (write_data[319:256]),
    .rclk  (clk),
    .ren   (read_enable[4][0]),
    .raddr (ring_cell_q[4][6:0]),
    .rdata (read_word[4][0])
  );

  pbuf_sram_pool_2p u_pool_col4_bank0_half1 (
    .wclk  (clk),
    .wen   (write_enable[1]),
    .waddr (write_address),
    .wdata (write_data[319:256]),
    .rclk  (clk),
    .ren   (read_enable[4][1]),
    .raddr (ring_cell_q[4][6:0]),
    .rdata (read_word[4][1])
  );

  pbuf_sram_pool_2p u_pool_col4_bank1_half0 (
    .wclk  (clk),
    .wen   (write_enable[2]),
    .waddr (write_address),
    .wdata (write_data[319:256]),
    .rclk  (clk),
    .ren   (read_enable[4][2]),
    .raddr (ring_cell_q[4][6:0]),
    .rdata (read_word[4][2])
  );

  pbuf_sram_pool_2p u_pool_col4_bank1_half1 (
    .wclk  (clk),
    .wen   (write_enable[3]),
    .waddr (write_address),
    .wdata (write_data[319:256]),
    .rclk  (clk),
    .ren   (read_enable[4][3]),
    .raddr (ring_cell_q[4][6:0]),
    .rdata (read_word[4][3])
  );

  pbuf_sram_pool_2p u_pool_col5_bank0_half0 (
    .wclk  (clk),
    .wen   (write_enable[0]),
    .waddr (write_address),
    .wdata (write_data[383:320]),
    .rclk  (clk),
    .ren   (read_enable[5][0]),
    .raddr (ring_cell_q[5][6:0]),
    .rdata (read_word[5][0])
  );

  pbuf_sram_pool_2p u_pool_col5_bank0_half1 (
    .wclk  (clk),
    .wen   (write_enable[1]),
    .waddr (write_address),
    .wdata (write_data[383:320]),
    .rclk  (clk),
    .ren   (read_enable[5][1]),
    .raddr (ring_cell_q[5][6:0]),
    .rdata (read_word[5][1])
  );

  pbuf_sram_pool_2p u_pool_col5_bank1_half0 (
    .wclk  (clk),
    .wen   (write_enable[2]),
    .waddr (write_address),
    .wdata (write_data[383:320]),
    .rclk  (clk),
    .ren   (read_enable[5][2]),
    .raddr (ring_cell_q[5][6:0]),
    .rdata (read_word[5][2])
  );

  pbuf_sram_pool_2p u_pool_col5_bank1_half1 (
    .wclk  (clk),
    .wen   (write_enable[3]),
    .waddr (write_address),
    .wdata (write_data[383:320]),
    .rclk  (clk),
    .ren   (read_enable[5][3]),
    .raddr (ring_cell_q[5][6:0]),
    .rdata (read_word[5][3])
  );

  pbuf_sram_pool_2p u_pool_col6_bank0_half0 (
    .wclk  (clk),
    .wen   (write_enable[0]),
    .waddr (write_address),
    .wdata (write_data[447:384]),
    .rclk  (clk),
    .ren   (read_enable[6][0]),
    .raddr (ring_cell_q[6][6:0]),
    .rdata (read_word[6][0])
  );

  pbuf_sram_pool_2p u_pool_col6_bank0_half1 (
    .wclk  (clk),
    .wen   (write_enable[1]),
    .waddr (write_address),
    .wdata (write_data[447:384]),
    .rclk  (clk),
    .ren   (read_enable[6][1]),
    .raddr (ring_cell_q[6][6:0]),
    .rdata (read_word[6][1])
  );

  pbuf_sram_pool_2p u_pool_col6_bank1_half0 (
    .wclk  (clk),
    .wen   (write_enable[2]),
    .waddr (write_address),
    .wdata (write_data[447:384]),
    .rclk  (clk),
    .ren   (read_enable[6][2]),
    .raddr (ring_cell_q[6][6:0]),
    .rdata (read_word[6][2])
  );

  pbuf_sram_pool_2p u_pool_col6_bank1_half1 (
    .wclk  (clk),
    .wen   (write_enable[3]),
    .waddr (write_address),
    .wdata (write_data[447:384]),
    .rclk  (clk),
    .ren   (read_enable[6][3]),
    .raddr (ring_cell_q[6][6:0]),
    .rdata (read_word[6][3])
  );

  pbuf_sram_pool_2p u_pool_col7_bank0_half0 (
    .wclk  (clk),
    .wen   (write_enable[0]),
    .waddr (write_address),
    .wdata (write_data[511:448]),
    .rclk  (clk),
    .ren   (read_enable[7][0]),
    .raddr (ring_cell_q[7][6:0]),
    .rdata (read_word[7][0])
  );

  pbuf_sram_pool_2p u_pool_col7_bank0_half1 (
    .wclk  (clk),
    .wen   (write_enable[1]),
    .waddr (write_address),
    .wdata (write_data[511:448]),
    .rclk  (clk),
    .ren   (read_enable[7][1]),
    .raddr (ring_cell_q[7][6:0]),
    .rdata (read_word[7][1])
  );

  pbuf_sram_pool_2p u_pool_col7_bank1_half0 (
    .wclk  (clk),
    .wen   (write_enable[2]),
    .waddr (write_address),
    .wdata (write_data[511:448]),
    .rclk  (clk),
    .ren   (read_enable[7][2]),
    .raddr (ring_cell_q[7][6:0]),
    .rdata (read_word[7][2])
  );

  pbuf_sram_pool_2p u_pool_col7_bank1_half1 (
    .wclk  (clk),
    .wen   (write_enable[3]),
    .waddr (write_address),
    .wdata (write_data[511:448]),
    .rclk  (clk),
    .ren   (read_enable[7][3]),
    .raddr (ring_cell_q[7][6:0]),
    .rdata (read_word[7][3])
  );

  // ==========================================================================
  // Column output registers
  // ==========================================================================

  // The 4:1 select takes the bank from the slot phase and the half from the
  // registered address bit, in the same cycle as the base's 2:1
  logic [7:0]  column_read_q;
  logic [1:0]  column_port_q [WORDS_PER_CELL];
  logic [7:0]  column_valid_q;
  logic [63:0] column_word_q [WORDS_PER_CELL];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_read_q  <= '0;
      column_valid_q <= '0;
    end else begin
      column_read_q  <= ring_valid_q;
      column_valid_q <= column_read_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < WORDS_PER_CELL; k++) begin
      column_port_q[k] <= {read_bank[k], ring_cell_q[k][7]};
    end
  end

  // Read data is used only in the cycle after a read
  always_ff @(posedge clk) begin
    for (int k = 0; k < WORDS_PER_CELL; k++) begin
      if (column_read_q[k]) begin
        column_word_q[k] <= read_word[k][column_port_q[k]];
      end
    end
  end

  assign column_valid = column_valid_q;

  always_comb begin
    for (int k = 0; k < WORDS_PER_CELL; k++) begin
      column_word[64*k +: 64] = column_word_q[k];
    end
  end

  // ==========================================================================
  // Arrival notices
  // ==========================================================================

  logic [7:0] notice_push;
  logic [7:0] notice_room;
  logic [1:0] bank_hold_q;

  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      notice_push[c] = written_valid && written_cluster == 3'(c);
    end
  end

  for (genvar c = 0; c < CLUSTERS; c++) begin : g_notice
    pbuf_notice_queue u_notice_queue (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_mode    (1'b0),
      .push         (notice_push[c]),
      .push_cell    (written_cell),
      .room         (notice_room[c]),
      .arrive_valid (arrive_valid[c]),
      .arrive_cell  (arrive_cell[8*c +: 8])
    );
  end

  // A bank's queue is held while one of its clusters' queues lacks room.
  // Bank 0 serves the even clusters and bank 1 the odd ones.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_hold_q <= '0;
    end else begin
      bank_hold_q[0] <= !(notice_room[0] && notice_room[2] && notice_room[4] && notice_room[6]);
      bank_hold_q[1] <= !(notice_room[1] && notice_room[3] && notice_room[5] && notice_room[7]);
    end
  end

  assign bank_hold = bank_hold_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================

`ifndef SYNTHESIS
  // A random start state leaves the reset unknown for up to three edges, so
  // the assertions are armed only after three edges in reset
  bit [2:0] reset_history;
  bit       assertions_armed;
  bit [7:0] arrive_valid_last;

  initial begin
    reset_history    = 3'b000;
    assertions_armed = 1'b0;
  end

  always @(posedge clk) begin
    reset_history <= {reset_history[1:0], rst_n === 1'b0};
    if (reset_history == 3'b111) begin
      assertions_armed <= 1'b1;
    end
    arrive_valid_last <= arrive_valid;
  end

  generate
    for (genvar c = 0; c < CLUSTERS; c++) begin : gen_arrival_check
      arrival_pacing : assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1)
        !(arrive_valid[c] && arrive_valid_last[c]));
    end

    for (genvar k = 0; k < WORDS_PER_CELL; k++) begin : gen_column_check
      for (genvar port = 0; port < 4; port++) begin : gen_port_check
        read_never_meets_write : assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1)
          !(read_enable[k][port] && write_enable[port]) || (ring_cell_q[k][6:0] != write_address));
      end
    end
  endgenerate

  writer_bank_parity : assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1)
    !(entry_accept) || (entry_cell[8] == entry_cluster[0]));
`endif

endmodule
