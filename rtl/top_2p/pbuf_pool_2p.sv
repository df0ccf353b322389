// ============================================================================
// pbuf_pool_2p.sv : two-port cell pool, column reads and arrival notices
// ============================================================================

module pbuf_pool_2p (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,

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

  // Each clock pin has a gate of its own, opened by its port's enable. In
  // shift scan_en opens every gate, so the files see the scan clock.
  logic        read_clock  [WORDS_PER_CELL][4];
  logic        write_clock [WORDS_PER_CELL][4];

  always_comb begin
    for (int k = 0; k < WORDS_PER_CELL; k++) begin
      read_bank[k] = k[0] ^ phase_odd;
      for (int port = 0; port < 4; port++) begin
        read_enable[k][port] = ring_valid_q[k] && !scan_en && {read_bank[k], ring_cell_q[k][7]} == 2'(port);
      end
    end
  end

  pbuf_macro_clock_gate u_pool_col0_bank0_half0_wclk_gate (
    .clk         (clk),
    .enable      (write_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (write_clock[0][0])
  );

  pbuf_macro_clock_gate u_pool_col0_bank0_half0_rclk_gate (
    .clk         (clk),
    .enable      (read_enable[0][0]),
    .test_enable (scan_en),
    .gated_clk   (read_clock[0][0])
  );

  pbuf_sram_pool_2p u_pool_col0_bank0_half0 (
    .wclk  (write_clock[0][0]),
    .wen   (write_enable[0]),
    .waddr (write_address),
    .wdata (write_data[63:0]),
    .rclk  (read_clock[0][0]),
    .ren   (read_enable[0][0]),
    .raddr (ring_cell_q[0][6:0]),
    .rdata (read_word[0][0])
  );

  pbuf_macro_clock_gate u_pool_col0_bank0_half1_wclk_gate (
    .clk         (clk),
    .enable      (write_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (write_clock[0][1])
  );

  pbuf_macro_clock_gate u_pool_col0_bank0_half1_rclk_gate (
    .clk         (clk),
    .enable      (read_enable[0][1]),
    .test_enable (scan_en),
    .gated_clk   (read_clock[0][1])
  );

  pbuf_sram_pool_2p u_pool_col0_bank0_half1 (
    .wclk  (write_clock[0][1]),
    .wen   (write_enable[1]),
    .waddr (write_address),
    .wdata (write_data[63:0]),
    .rclk  (read_clock[0][1]),
    .ren   (read_enable[0][1]),
    .raddr (ring_cell_q[0][6:0]),
    .rdata (read_word[0][1])
  );

  pbuf_macro_clock_gate u_pool_col0_bank1_half0_wclk_gate (
    .clk         (clk),
    .enable      (write_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (write_clock[0][2])
  );

  pbuf_macro_clock_gate u_pool_col0_bank1_half0_rclk_gate (
    .clk         (clk),
    .enable      (read_enable[0][2]),
    .test_enable (scan_en),
    .gated_clk   (read_clock[0][2])
  );

  pbuf_sram_pool_2p u_pool_col0_bank1_half0 (
    .wclk  (write_clock[0][2]),
    .wen   (write_enable[2]),
    .waddr (write_address),
    .wdata (write_data[63:0]),
    .rclk  (read_clock[0][2]),
    .ren   (read_enable[0][2]),
    .raddr (ring_cell_q[0][6:0]),
    .rdata (read_word[0][2])
  );

  pbuf_macro_clock_gate u_pool_col0_bank1_half1_wclk_gate (
    .clk         (clk),
    .enable      (write_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (write_clock[0][3])
  );

  pbuf_macro_clock_gate u_pool_col0_bank1_half1_rclk_gate (
    .clk         (clk),
    .enable      (read_enable[0][3]),
    .test_enable (scan_en),
    .gated_clk   (read_clock[0][3])
  );

  pbuf_sram_pool_2p u_pool_col0_bank1_half1 (
    .wclk  (write_clock[0][3]),
    .wen   (write_enable[3]),
    .waddr (write_address),
    .wdata (write_data[63:0]),
    .rclk  (read_clock[0][3]),
    .ren   (read_enable[0][3]),
    .raddr (ring_cell_q[0][6:0]),
    .rdata (read_word[0][3])
  );

  pbuf_macro_clock_gate u_pool_col1_bank0_half0_wclk_gate (
    .clk         (clk),
    .enable      (write_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (write_clock[1][0])
  );

  pbuf_macro_clock_gate u_pool_col1_bank0_half0_rclk_gate (
    .clk         (clk),
    .enable      (read_enable[1][0]),
    .test_enable (scan_en),
    .gated_clk   (read_clock[1][0])
  );

  pbuf_sram_pool_2p u_pool_col1_bank0_half0 (
    .wclk  (write_clock[1][0]),
    .wen   (write_enable[0]),
    .waddr (write_address),
    .wdata (write_data[127:64]),
    .rclk  (read_clock[1][0]),
    .ren   (read_enable[1][0]),
    .raddr (ring_cell_q[1][6:0]),
    .rdata (read_word[1][0])
  );

  pbuf_macro_clock_gate u_pool_col1_bank0_half1_wclk_gate (
    .clk         (clk),
    .enable      (write_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (write_clock[1][1])
  );

  pbuf_macro_clock_gate u_pool_col1_bank0_half1_rclk_gate (
    .clk         (clk),
    .enable      (read_enable[1][1]),
    .test_enable (scan_en),
    .gated_clk   (read_clock[1][1])
  );

  pbuf_sram_pool_2p u_pool_col1_bank0_half1 (
    .wclk  (write_clock[1][1]),
    .wen   (write_enable[1]),
    .waddr (write_address),
    .wdata (write_data[127:64]),
    .rclk  (read_clock[1][1]),
    .ren   (read_enable[1][1]),
    .raddr (ring_cell_q[1][6:0]),
    .rdata (read_word[1][1])
  );

  pbuf_macro_clock_gate u_pool_col1_bank1_half0_wclk_gate (
    .clk         (clk),
    .enable      (write_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (write_clock[1][2])
  );

  pbuf_macro_clock_gate u_pool_col1_bank1_half0_rclk_gate (
    .clk         (clk),
    .enable      (read_enable[1][2]),
    .test_enable (scan_en),
    .gated_clk   (read_clock[1][2])
  );

  pbuf_sram_pool_2p u_pool_col1_bank1_half0 (
    .wclk  (write_clock[1][2]),
    .wen   (write_enable[2]),
    .waddr (write_address),
    .wdata (write_data[127:64]),
    .rclk  (read_clock[1][2]),
    .ren   (read_enable[1][2]),
    .raddr (ring_cell_q[1][6:0]),
    .rdata (read_word[1][2])
  );

  pbuf_macro_clock_gate u_pool_col1_bank1_half1_wclk_gate (
    .clk         (clk),
    .enable      (write_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (write_clock[1][3])
  );

  pbuf_macro_clock_gate u_pool_col1_bank1_half1_rclk_gate (
    .clk         (clk),
    .enable      (read_enable[1][3]),
    .test_enable (scan_en),
    .gated_clk   (read_clock[1][3])
  );

  pbuf_sram_pool_2p u_pool_col1_bank1_half1 (
    .wclk  (write_clock[1][3]),
    .wen   (write_enable[3]),
    .waddr (write_address),
    .wdata (write_data[127:64]),
    .rclk  (read_clock[1][3]),
    .ren   (read_enable[1][3]),
    .raddr (ring_cell_q[1][6:0]),
    .rdata (read_word[1][3])
  );

  pbuf_macro_clock_gate u_pool_col2_bank0_half0_wclk_gate (
    .clk         (clk),
    .enable      (write_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (write_clock[2][0])
  );

  pbuf_macro_clock_gate u_pool_col2_bank0_half0_rclk_gate (
    .clk         (clk),
    .enable      (read_enable[2][0]),
    .test_enable (scan_en),
    .gated_clk   (read_clock[2][0])
  );

  pbuf_sram_pool_2p u_pool_col2_bank0_half0 (
    .wclk  (write_clock[2][0]),
    .wen   (write_enable[0]),
    .waddr (write_address),
    .wdata (write_data[191:128]),
    .rclk  (read_clock[2][0]),
    .ren   (read_enable[2][0]),
    .raddr (ring_cell_q[2][6:0]),
    .rdata (read_word[2][0])
  );

  pbuf_macro_clock_gate u_pool_col2_bank0_half1_wclk_gate (
    .clk         (clk),
    .enable      (write_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (write_clock[2][1])
  );

  pbuf_macro_clock_gate u_pool_col2_bank0_half1_rclk_gate (
    .clk         (clk),
    .enable      (read_enable[2][1]),
    .test_enable (scan_en),
    .gated_clk   (read_clock[2][1])
  );

  pbuf_sram_pool_2p u_pool_col2_bank0_half1 (
    .wclk  (write_clock[2][1]),
    .wen   (write_enable[1]),
    .waddr (write_address),
    .wdata (write_data[191:128]),
    .rclk  (read_clock[2][1]),
    .ren   (read_enable[2][1]),
    .raddr (ring_cell_q[2][6:0]),
    .rdata (read_word[2][1])
  );

  pbuf_macro_clock_gate u_pool_col2_bank1_half0_wclk_gate (
    .clk         (clk),
    .enable      (write_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (write_clock[2][2])
  );

  pbuf_macro_clock_gate u_pool_col2_bank1_half0_rclk_gate (
    .clk         (clk),
    .enable      (read_enable[2][2]),
    .test_enable (scan_en),
    .gated_clk   (read_clock[2][2])
  );

  pbuf_sram_pool_2p u_pool_col2_bank1_half0 (
    .wclk  (write_clock[2][2]),
    .wen   (write_enable[2]),
    .waddr (write_address),
    .wdata (write_data[191:128]),
    .rclk  (read_clock[2][2]),
    .ren   (read_enable[2][2]),
    .raddr (ring_cell_q[2][6:0]),
    .rdata (read_word[2][2])
  );

  pbuf_macro_clock_gate u_pool_col2_bank1_half1_wclk_gate (
    .clk         (clk),
    .enable      (write_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (write_clock[2][3])
  );

  pbuf_macro_clock_gate u_pool_col2_bank1_half1_rclk_gate (
    .clk         (clk),
    .enable      (read_enable[2][3]),
    .test_enable (scan_en),
    .gated_clk   (read_clock[2][3])
  );

  pbuf_sram_pool_2p u_pool_col2_bank1_half1 (
    .wclk  (write_clock[2][3]),
    .wen   (write_enable[3]),
    .waddr (write_address),
    .wdata (write_data[191:128]),
    .rclk  (read_clock[2][3]),
    .ren   (read_enable[2][3]),
    .raddr (ring_cell_q[2][6:0]),
    .rdata (read_word[2][3])
  );

  pbuf_macro_clock_gate u_pool_col3_bank0_half0_wclk_gate (
    .clk         (clk),
    .enable      (write_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (write_clock[3][0])
  );

  pbuf_macro_clock_gate u_pool_col3_bank0_half0_rclk_gate (
    .clk         (clk),
    .enable      (read_enable[3][0]),
    .test_enable (scan_en),
    .gated_clk   (read_clock[3][0])
  );

  pbuf_sram_pool_2p u_pool_col3_bank0_half0 (
    .wclk  (write_clock[3][0]),
    .wen   (write_enable[0]),
    .waddr (write_address),
    .wdata (write_data[255:192]),
    .rclk  (read_clock[3][0]),
    .ren   (read_enable[3][0]),
    .raddr (ring_cell_q[3][6:0]),
    .rdata (read_word[3][0])
  );

  pbuf_macro_clock_gate u_pool_col3_bank0_half1_wclk_gate (
    .clk         (clk),
    .enable      (write_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (write_clock[3][1])
  );

  pbuf_macro_clock_gate u_pool_col3_bank0_half1_rclk_gate (
    .clk         (clk),
    .enable      (read_enable[3][1]),
    .test_enable (scan_en),
    .gated_clk   (read_clock[3][1])
  );

  pbuf_sram_pool_2p u_pool_col3_bank0_half1 (
    .wclk  (write_clock[3][1]),
    .wen   (write_enable[1]),
    .waddr (write_address),
    .wdata (write_data[255:192]),
    .rclk  (read_clock[3][1]),
    .ren   (read_enable[3][1]),
    .raddr (ring_cell_q[3][6:0]),
    .rdata (read_word[3][1])
  );

  pbuf_macro_clock_gate u_pool_col3_bank1_half0_wclk_gate (
    .clk         (clk),
    .enable      (write_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (write_clock[3][2])
  );

  pbuf_macro_clock_gate u_pool_col3_bank1_half0_rclk_gate (
    .clk         (clk),
    .enable      (read_enable[3][2]),
    .test_enable (scan_en),
    .gated_clk   (read_clock[3][2])
  );

  pbuf_sram_pool_2p u_pool_col3_bank1_half0 (
    .wclk  (write_clock[3][2]),
    .wen   (write_enable[2]),
    .waddr (write_address),
    .wdata (write_data[255:192]),
    .rclk  (read_clock[3][2]),
    .ren   (read_enable[3][2]),
    .raddr (ring_cell_q[3][6:0]),
    .rdata (read_word[3][2])
  );

  pbuf_macro_clock_gate u_pool_col3_bank1_half1_wclk_gate (
    .clk         (clk),
    .enable      (write_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (write_clock[3][3])
  );

  pbuf_macro_clock_gate u_pool_col3_bank1_half1_rclk_gate (
    .clk         (clk),
    .enable      (read_enable[3][3]),
    .test_enable (scan_en),
    .gated_clk   (read_clock[3][3])
  );

  pbuf_sram_pool_2p u_pool_col3_bank1_half1 (
    .wclk  (write_clock[3][3]),
    .wen   (write_enable[3]),
    .waddr (write_address),
    .wdata (write_data[255:192]),
    .rclk  (read_clock[3][3]),
    .ren   (read_enable[3][3]),
    .raddr (ring_cell_q[3][6:0]),
    .rdata (read_word[3][3])
  );

  pbuf_macro_clock_gate u_pool_col4_bank0_half0_wclk_gate (
    .clk         (clk),
    .enable      (write_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (write_clock[4][0])
  );

  pbuf_macro_clock_gate u_pool_col4_bank0_half0_rclk_gate (
    .clk         (clk),
    .enable      (read_enable[4][0]),
    .test_enable (scan_en),
    .gated_clk   (read_clock[4][0])
  );

  pbuf_sram_pool_2p u_pool_col4_bank0_half0 (
    .wclk  (write_clock[4][0]),
    .wen   (write_enable[0]),
    .waddr (write_address),
    .wdata (write_data[319:256]),
    .rclk  (read_clock[4][0]),
    .ren   (read_enable[4][0]),
    .raddr (ring_cell_q[4][6:0]),
    .rdata (read_word[4][0])
  );

  pbuf_macro_clock_gate u_pool_col4_bank0_half1_wclk_gate (
    .clk         (clk),
    .enable      (write_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (write_clock[4][1])
  );

  pbuf_macro_clock_gate u_pool_col4_bank0_half1_rclk_gate (
    .clk         (clk),
    .enable      (read_enable[4][1]),
    .test_enable (scan_en),
    .gated_clk   (read_clock[4][1])
  );

  pbuf_sram_pool_2p u_pool_col4_bank0_half1 (
    .wclk  (write_clock[4][1]),
    .wen   (write_enable[1]),
    .waddr (write_address),
    .wdata (write_data[319:256]),
    .rclk  (read_clock[4][1]),
    .ren   (read_enable[4][1]),
    .raddr (ring_cell_q[4][6:0]),
    .rdata (read_word[4][1])
  );

  pbuf_macro_clock_gate u_pool_col4_bank1_half0_wclk_gate (
    .clk         (clk),
    .enable      (write_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (write_clock[4][2])
  );

  pbuf_macro_clock_gate u_pool_col4_bank1_half0_rclk_gate (
    .clk         (clk),
    .enable      (read_enable[4][2]),
    .test_enable (scan_en),
    .gated_clk   (read_clock[4][2])
  );

  pbuf_sram_pool_2p u_pool_col4_bank1_half0 (
    .wclk  (write_clock[4][2]),
    .wen   (write_enable[2]),
    .waddr (write_address),
    .wdata (write_data[319:256]),
    .rclk  (read_clock[4][2]),
    .ren   (read_enable[4][2]),
    .raddr (ring_cell_q[4][6:0]),
    .rdata (read_word[4][2])
  );

  pbuf_macro_clock_gate u_pool_col4_bank1_half1_wclk_gate (
    .clk         (clk),
    .enable      (write_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (write_clock[4][3])
  );

  pbuf_macro_clock_gate u_pool_col4_bank1_half1_rclk_gate (
    .clk         (clk),
    .enable      (read_enable[4][3]),
    .test_enable (scan_en),
    .gated_clk   (read_clock[4][3])
  );

  pbuf_sram_pool_2p u_pool_col4_bank1_half1 (
    .wclk  (write_clock[4][3]),
    .wen   (write_enable[3]),
    .waddr (write_address),
    .wdata (write_data[319:256]),
    .rclk  (read_clock[4][3]),
    .ren   (read_enable[4][3]),
    .raddr (ring_cell_q[4][6:0]),
    .rdata (read_word[4][3])
  );

  pbuf_macro_clock_gate u_pool_col5_bank0_half0_wclk_gate (
    .clk         (clk),
    .enable      (write_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (write_clock[5][0])
  );

  pbuf_macro_clock_gate u_pool_col5_bank0_half0_rclk_gate (
    .clk         (clk),
    .enable      (read_enable[5][0]),
    .test_enable (scan_en),
    .gated_clk   (read_clock[5][0])
  );

  pbuf_sram_pool_2p u_pool_col5_bank0_half0 (
    .wclk  (write_clock[5][0]),
    .wen   (write_enable[0]),
    .waddr (write_address),
    .wdata (write_data[383:320]),
    .rclk  (read_clock[5][0]),
    .ren   (read_enable[5][0]),
    .raddr (ring_cell_q[5][6:0]),
    .rdata (read_word[5][0])
  );

  pbuf_macro_clock_gate u_pool_col5_bank0_half1_wclk_gate (
    .clk         (clk),
    .enable      (write_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (write_clock[5][1])
  );

  pbuf_macro_clock_gate u_pool_col5_bank0_half1_rclk_gate (
    .clk         (clk),
    .enable      (read_enable[5][1]),
    .test_enable (scan_en),
    .gated_clk   (read_clock[5][1])
  );

  pbuf_sram_pool_2p u_pool_col5_bank0_half1 (
    .wclk  (write_clock[5][1]),
    .wen   (write_enable[1]),
    .waddr (write_address),
    .wdata (write_data[383:320]),
    .rclk  (read_clock[5][1]),
    .ren   (read_enable[5][1]),
    .raddr (ring_cell_q[5][6:0]),
    .rdata (read_word[5][1])
  );

  pbuf_macro_clock_gate u_pool_col5_bank1_half0_wclk_gate (
    .clk         (clk),
    .enable      (write_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (write_clock[5][2])
  );

  pbuf_macro_clock_gate u_pool_col5_bank1_half0_rclk_gate (
    .clk         (clk),
    .enable      (read_enable[5][2]),
    .test_enable (scan_en),
    .gated_clk   (read_clock[5][2])
  );

  pbuf_sram_pool_2p u_pool_col5_bank1_half0 (
    .wclk  (write_clock[5][2]),
    .wen   (write_enable[2]),
    .waddr (write_address),
    .wdata (write_data[383:320]),
    .rclk  (read_clock[5][2]),
    .ren   (read_enable[5][2]),
    .raddr (ring_cell_q[5][6:0]),
    .rdata (read_word[5][2])
  );

  pbuf_macro_clock_gate u_pool_col5_bank1_half1_wclk_gate (
    .clk         (clk),
    .enable      (write_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (write_clock[5][3])
  );

  pbuf_macro_clock_gate u_pool_col5_bank1_half1_rclk_gate (
    .clk         (clk),
    .enable      (read_enable[5][3]),
    .test_enable (scan_en),
    .gated_clk   (read_clock[5][3])
  );

  pbuf_sram_pool_2p u_pool_col5_bank1_half1 (
    .wclk  (write_clock[5][3]),
    .wen   (write_enable[3]),
    .waddr (write_address),
    .wdata (write_data[383:320]),
    .rclk  (read_clock[5][3]),
    .ren   (read_enable[5][3]),
    .raddr (ring_cell_q[5][6:0]),
    .rdata (read_word[5][3])
  );

  pbuf_macro_clock_gate u_pool_col6_bank0_half0_wclk_gate (
    .clk         (clk),
    .enable      (write_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (write_clock[6][0])
  );

  pbuf_macro_clock_gate u_pool_col6_bank0_half0_rclk_gate (
    .clk         (clk),
    .enable      (read_enable[6][0]),
    .test_enable (scan_en),
    .gated_clk   (read_clock[6][0])
  );

  pbuf_sram_pool_2p u_pool_col6_bank0_half0 (
    .wclk  (write_clock[6][0]),
    .wen   (write_enable[0]),
    .waddr (write_address),
    .wdata (write_data[447:384]),
    .rclk  (read_clock[6][0]),
    .ren   (read_enable[6][0]),
    .raddr (ring_cell_q[6][6:0]),
    .rdata (read_word[6][0])
  );

  pbuf_macro_clock_gate u_pool_col6_bank0_half1_wclk_gate (
    .clk         (clk),
    .enable      (write_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (write_clock[6][1])
  );

  pbuf_macro_clock_gate u_pool_col6_bank0_half1_rclk_gate (
    .clk         (clk),
    .enable      (read_enable[6][1]),
    .test_enable (scan_en),
    .gated_clk   (read_clock[6][1])
  );

  pbuf_sram_pool_2p u_pool_col6_bank0_half1 (
    .wclk  (write_clock[6][1]),
    .wen   (write_enable[1]),
    .waddr (write_address),
    .wdata (write_data[447:384]),
    .rclk  (read_clock[6][1]),
    .ren   (read_enable[6][1]),
    .raddr (ring_cell_q[6][6:0]),
    .rdata (read_word[6][1])
  );

  pbuf_macro_clock_gate u_pool_col6_bank1_half0_wclk_gate (
    .clk         (clk),
    .enable      (write_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (write_clock[6][2])
  );

  pbuf_macro_clock_gate u_pool_col6_bank1_half0_rclk_gate (
    .clk         (clk),
    .enable      (read_enable[6][2]),
    .test_enable (scan_en),
    .gated_clk   (read_clock[6][2])
  );

  pbuf_sram_pool_2p u_pool_col6_bank1_half0 (
    .wclk  (write_clock[6][2]),
    .wen   (write_enable[2]),
    .waddr (write_address),
    .wdata (write_data[447:384]),
    .rclk  (read_clock[6][2]),
    .ren   (read_enable[6][2]),
    .raddr (ring_cell_q[6][6:0]),
    .rdata (read_word[6][2])
  );

  pbuf_macro_clock_gate u_pool_col6_bank1_half1_wclk_gate (
    .clk         (clk),
    .enable      (write_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (write_clock[6][3])
  );

  pbuf_macro_clock_gate u_pool_col6_bank1_half1_rclk_gate (
    .clk         (clk),
    .enable      (read_enable[6][3]),
    .test_enable (scan_en),
    .gated_clk   (read_clock[6][3])
  );

  pbuf_sram_pool_2p u_pool_col6_bank1_half1 (
    .wclk  (write_clock[6][3]),
    .wen   (write_enable[3]),
    .waddr (write_address),
    .wdata (write_data[447:384]),
    .rclk  (read_clock[6][3]),
    .ren   (read_enable[6][3]),
    .raddr (ring_cell_q[6][6:0]),
    .rdata (read_word[6][3])
  );

  pbuf_macro_clock_gate u_pool_col7_bank0_half0_wclk_gate (
    .clk         (clk),
    .enable      (write_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (write_clock[7][0])
  );

  pbuf_macro_clock_gate u_pool_col7_bank0_half0_rclk_gate (
    .clk         (clk),
    .enable      (read_enable[7][0]),
    .test_enable (scan_en),
    .gated_clk   (read_clock[7][0])
  );

  pbuf_sram_pool_2p u_pool_col7_bank0_half0 (
    .wclk  (write_clock[7][0]),
    .wen   (write_enable[0]),
    .waddr (write_address),
    .wdata (write_data[511:448]),
    .rclk  (read_clock[7][0]),
    .ren   (read_enable[7][0]),
    .raddr (ring_cell_q[7][6:0]),
    .rdata (read_word[7][0])
  );

  pbuf_macro_clock_gate u_pool_col7_bank0_half1_wclk_gate (
    .clk         (clk),
    .enable      (write_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (write_clock[7][1])
  );

  pbuf_macro_clock_gate u_pool_col7_bank0_half1_rclk_gate (
    .clk         (clk),
    .enable      (read_enable[7][1]),
    .test_enable (scan_en),
    .gated_clk   (read_clock[7][1])
  );

  pbuf_sram_pool_2p u_pool_col7_bank0_half1 (
    .wclk  (write_clock[7][1]),
    .wen   (write_enable[1]),
    .waddr (write_address),
    .wdata (write_data[511:448]),
    .rclk  (read_clock[7][1]),
    .ren   (read_enable[7][1]),
    .raddr (ring_cell_q[7][6:0]),
    .rdata (read_word[7][1])
  );

  pbuf_macro_clock_gate u_pool_col7_bank1_half0_wclk_gate (
    .clk         (clk),
    .enable      (write_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (write_clock[7][2])
  );

  pbuf_macro_clock_gate u_pool_col7_bank1_half0_rclk_gate (
    .clk         (clk),
    .enable      (read_enable[7][2]),
    .test_enable (scan_en),
    .gated_clk   (read_clock[7][2])
  );

  pbuf_sram_pool_2p u_pool_col7_bank1_half0 (
    .wclk  (write_clock[7][2]),
    .wen   (write_enable[2]),
    .waddr (write_address),
    .wdata (write_data[511:448]),
    .rclk  (read_clock[7][2]),
    .ren   (read_enable[7][2]),
    .raddr (ring_cell_q[7][6:0]),
    .rdata (read_word[7][2])
  );

  pbuf_macro_clock_gate u_pool_col7_bank1_half1_wclk_gate (
    .clk         (clk),
    .enable      (write_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (write_clock[7][3])
  );

  pbuf_macro_clock_gate u_pool_col7_bank1_half1_rclk_gate (
    .clk         (clk),
    .enable      (read_enable[7][3]),
    .test_enable (scan_en),
    .gated_clk   (read_clock[7][3])
  );

  pbuf_sram_pool_2p u_pool_col7_bank1_half1 (
    .wclk  (write_clock[7][3]),
    .wen   (write_enable[3]),
    .waddr (write_address),
    .wdata (write_data[511:448]),
    .rclk  (read_clock[7][3]),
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
      .test_mode    (test_mode),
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
  // A random start state leaves the reset unknown for up to three edges, and
  // shifting leaves every flop in any state, so the assertions are armed only
  // after three edges in reset with test_mode low
  bit [2:0] reset_history;
  bit       assertions_armed;
  bit [7:0] arrive_valid_last;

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

  always @(posedge clk) begin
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

        // An enabled port must get its edge through the gate. The gated
        // edges are counted and compared half a cycle later.
        int unsigned read_edges;
        int unsigned read_edges_seen;
        int unsigned write_edges;
        int unsigned write_edges_seen;
        bit          read_enabled;
        bit          write_enabled;

        initial begin
          read_edges       = 0;
          read_edges_seen  = 0;
          write_edges      = 0;
          write_edges_seen = 0;
          read_enabled     = 1'b0;
          write_enabled    = 1'b0;
        end

        always @(posedge read_clock[k][port]) begin
          read_edges <= read_edges + 1;
        end

        always @(posedge write_clock[k][port]) begin
          write_edges <= write_edges + 1;
        end

        always @(posedge clk) begin
          read_enabled  <= read_enable[k][port] === 1'b1;
          write_enabled <= write_enable[port] === 1'b1;
        end

        always @(negedge clk) begin
          read_edges_seen  <= read_edges;
          write_edges_seen <= write_edges;
        end

        read_gate_open : assert property (@(negedge clk) disable iff (!assertions_armed || rst_n !== 1'b1)
          !read_enabled || read_edges != read_edges_seen);

        write_gate_open : assert property (@(negedge clk) disable iff (!assertions_armed || rst_n !== 1'b1)
          !write_enabled || write_edges != write_edges_seen);
      end
    end
  endgenerate

  writer_bank_parity : assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1)
    !(entry_accept) || (entry_cell[8] == entry_cluster[0]));
`endif

endmodule
