// ============================================================================
// pbuf_pool.sv : cell pool SRAMs, column addressing and pool writer
// ============================================================================

module pbuf_pool (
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
  input  logic [1:0]   entry_load,
  input  logic         entry_accept,
  input  logic [8:0]   entry_cell,
  input  logic [2:0]   entry_cluster,
  input  logic [511:0] entry_data,

  // Arrivals to the clusters, bank 0 to even and bank 1 to odd clusters
  output logic [7:0]   arrive_valid,
  output logic [15:0]  arrive_cell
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
  // Pool writer, one cell per bank in two cycles
  // ==========================================================================

  logic [511:0] slot_data_q    [2];
  logic [1:0][7:0] slot_cell_q;
  logic [2:0]   slot_cluster_q [2];
  logic [1:0]   first_half_q;
  logic [1:0]   second_half_q;
  logic [1:0]   writing;

  pbuf_pool_slot u_slot_bank0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .load          (entry_load[0]),
    .entry_data    (entry_data),
    .entry_cell    (entry_cell[7:0]),
    .entry_cluster (entry_cluster),
    .slot_data     (slot_data_q[0]),
    .slot_cell     (slot_cell_q[0]),
    .slot_cluster  (slot_cluster_q[0])
  );

  pbuf_pool_slot u_slot_bank1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .load          (entry_load[1]),
    .entry_data    (entry_data),
    .entry_cell    (entry_cell[7:0]),
    .entry_cluster (entry_cluster),
    .slot_data     (slot_data_q[1]),
    .slot_cell     (slot_cell_q[1]),
    .slot_cluster  (slot_cluster_q[1])
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_half_q  <= '0;
      second_half_q <= '0;
    end else begin
      first_half_q  <= entry_load & {2{entry_accept}};
      second_half_q <= first_half_q;
    end
  end

  assign writing = first_half_q | second_half_q;

  // ==========================================================================
  // Column SRAMs
  // ==========================================================================

  // Column k reads the bank of (k + phase) parity, so the other bank is free to write
  logic        read_bank   [WORDS_PER_CELL];
  logic        sram_ce     [WORDS_PER_CELL][2];
  logic        sram_we     [WORDS_PER_CELL][2];
  logic [7:0]  sram_addr   [WORDS_PER_CELL][2];
  logic [63:0] sram_rdata  [WORDS_PER_CELL][2];
  logic        sram_read   [WORDS_PER_CELL][2];

  always_comb begin
    for (int k = 0; k < WORDS_PER_CELL; k++) begin
      read_bank[k] = k[0] ^ phase_odd;
      for (int b = 0; b < 2; b++) begin
        sram_read[k][b] = ring_valid_q[k] && read_bank[k] == b[0];
        sram_we[k][b]   = writing[b] && read_bank[k] != b[0];
        sram_ce[k][b]   = sram_read[k][b] || sram_we[k][b];
        sram_addr[k][b] = sram_we[k][b] ? slot_cell_q[b] : ring_cell_q[k];
      end
    end
  end

  pbuf_sram_pool u_pool_col0_bank0 (
    .clk   (clk),
    .ce    (sram_ce[0][0]),
    .we    (sram_we[0][0]),
    .addr  (sram_addr[0][0]),
    .wdata (slot_data_q[0][63:0]),
    .rdata (sram_rdata[0][0])
  );

  pbuf_sram_pool u_pool_col0_bank1 (
    .clk   (clk),
    .ce    (sram_ce[0][1]),
    .we    (sram_we[0][1]),
    .addr  (sram_addr[0][1]),
    .wdata (slot_data_q[1][63:0]),
    .rdata (sram_rdata[0][1])
  );

  pbuf_sram_pool u_pool_col1_bank0 (
    .clk   (clk),
    .ce    (sram_ce[1][0]),
    .we    (sram_we[1][0]),
    .addr  (sram_addr[1][0]),
    .wdata (slot_data_q[0][127:64]),
    .rdata (sram_rdata[1][0])
  );

  pbuf_sram_pool u_pool_col1_bank1 (
    .clk   (clk),
    .ce    (sram_ce[1][1]),
    .we    (sram_we[1][1]),
    .addr  (sram_addr[1][1]),
    .wdata (slot_data_q[1][127:64]),
    .rdata (sram_rdata[1][1])
  );

  pbuf_sram_pool u_pool_col2_bank0 (
    .clk   (clk),
    .ce    (sram_ce[2][0]),
    .we    (sram_we[2][0]),
    .addr  (sram_addr[2][0]),
    .wdata (slot_data_q[0][191:128]),
    .rdata (sram_rdata[2][0])
  );

  pbuf_sram_pool u_pool_col2_bank1 (
    .clk   (clk),
    .ce    (sram_ce[2][1]),
    .we    (sram_we[2][1]),
    .addr  (sram_addr[2][1]),
    .wdata (slot_data_q[1][191:128]),
    .rdata (sram_rdata[2][1])
  );

  pbuf_sram_pool u_pool_col3_bank0 (
    .clk   (clk),
    .ce    (sram_ce[3][0]),
    .we    (sram_we[3][0]),
    .addr  (sram_addr[3][0]),
    .wdata (slot_data_q[0][255:192]),
    .rdata (sram_rdata[3][0])
  );

  pbuf_sram_pool u_pool_col3_bank1 (
    .clk   (clk),
    .ce    (sram_ce[3][1]),
    .we    (sram_we[3][1]),
    .addr  (sram_addr[3][1]),
    .wdata (slot_data_q[1][255:192]),
    .rdata (sram_rdata[3][1])
  );

  pbuf_sram_pool u_pool_col4_bank0 (
    .clk   (clk),
    .ce    (sram_ce[4][0]),
    .we    (sram_we[4][0]),
    .addr  (sram_addr[4][0]),
    .wdata (slot_data_q[0][319:256]),
    .rdata (sram_rdata[4][0])
  );

  pbuf_sram_pool u_pool_col4_bank1 (
    .clk   (clk),
    .ce    (sram_ce[4][1]),
    .we    (sram_we[4][1]),
    .addr  (sram_addr[4][1]),
    .wdata (slot_data_q[1][319:256]),
    .rdata (sram_rdata[4][1])
  );

  pbuf_sram_pool u_pool_col5_bank0 (
    .clk   (clk),
    .ce    (sram_ce[5][0]),
    .we    (sram_we[5][0]),
    .addr  (sram_addr[5][0]),
    .wdata (slot_data_q[0][383:320]),
    .rdata (sram_rdata[5][0])
  );

  pbuf_sram_pool u_pool_col5_bank1 (
    .clk   (clk),
    .ce    (sram_ce[5][1]),
    .we    (sram_we[5][1]),
    .addr  (sram_addr[5][1]),
    .wdata (slot_data_q[1][383:320]),
    .rdata (sram_rdata[5][1])
  );

  pbuf_sram_pool u_pool_col6_bank0 (
    .clk   (clk),
    .ce    (sram_ce[6][0]),
    .we    (sram_we[6][0]),
    .addr  (sram_addr[6][0]),
    .wdata (slot_data_q[0][447:384]),
    .rdata (sram_rdata[6][0])
  );

  pbuf_sram_pool u_pool_col6_bank1 (
    .clk   (clk),
    .ce    (sram_ce[6][1]),
    .we    (sram_we[6][1]),
    .addr  (sram_addr[6][1]),
    .wdata (slot_data_q[1][447:384]),
    .rdata (sram_rdata[6][1])
  );

  pbuf_sram_pool u_pool_col7_bank0 (
    .clk   (clk),
    .ce    (sram_ce[7][0]),
    .we    (sram_we[7][0]),
    .addr  (sram_addr[7][0]),
    .wdata (slot_data_q[0][511:448]),
    .rdata (sram_rdata[7][0])
  );

  pbuf_sram_pool u_pool_col7_bank1 (
    .clk   (clk),
    .ce    (sram_ce[7][1]),
    .we    (sram_we[7][1]),
    .addr  (sram_addr[7][1]),
    .wdata (slot_data_q[1][511:448]),
    .rdata (sram_rdata[7][1])
  );

  // ==========================================================================
  // Column output registers
  // ==========================================================================

  logic [7:0]  column_read_q;
  logic [7:0]  column_bank_q;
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
      column_bank_q[k] <= read_bank[k];
    end
  end

  // Read data is used only in the cycle after a read
  always_ff @(posedge clk) begin
    for (int k = 0; k < WORDS_PER_CELL; k++) begin
      if (column_read_q[k]) begin
        column_word_q[k] <= column_bank_q[k] ? sram_rdata[k][1] : sram_rdata[k][0];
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
  // Arrivals
  // ==========================================================================

  logic [1:0] written_q;
  logic [7:0] written_cell_q [2];
  logic [2:0] written_cluster_q [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_q <= '0;
    end else begin
      written_q <= second_half_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (second_half_q[b]) begin
        written_cell_q[b]    <= slot_cell_q[b];
        written_cluster_q[b] <= slot_cluster_q[b];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      arrive_valid[c] = written_q[c % 2] && written_cluster_q[c % 2] == 3'(c);
    end
  end

  assign arrive_cell = {written_cell_q[1], written_cell_q[0]};

  logic unused_entry_bank;
  assign unused_entry_bank = entry_cell[8];

  // ==========================================================================
  // Assertions
  // ==========================================================================

`ifndef SYNTHESIS
  // A random start state leaves the reset unknown for up to three edges, and
  // shifting leaves every flop in any state, so the assertions are armed only
  // after three edges in reset with test_mode low
  bit [2:0] reset_history;
  bit       assertions_armed;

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

  generate
    for (genvar k = 0; k < WORDS_PER_CELL; k++) begin : gen_column_check
      for (genvar b = 0; b < 2; b++) begin : gen_bank_check
        sram_read_or_write : assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1)
          !(sram_read[k][b] && sram_we[k][b]));

        cell_not_read_while_written : assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1)
          !(sram_read[k][b] && writing[b]) || (ring_cell_q[k] != slot_cell_q[b]));
      end
    end
  endgenerate

  writer_bank0_cell : assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1)
    !(entry_load[0] && entry_accept) || (!entry_cell[8] && !entry_cluster[0]));

  writer_bank1_cell : assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1)
    !(entry_load[1] && entry_accept) || (entry_cell[8] && entry_cluster[0]));
`endif

endmodule
