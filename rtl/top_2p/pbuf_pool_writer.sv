// ============================================================================
// pbuf_pool_writer.sv : pool writer, one cell per cycle
// ============================================================================

module pbuf_pool_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Entry from the return FIFO
  input  logic         entry_load,
  input  logic         entry_accept,
  input  logic [8:0]   entry_cell,
  input  logic [2:0]   entry_cluster,
  input  logic [511:0] entry_data,

  // Write ports, one per bank and half
  output logic [3:0]   write_enable,
  output logic [6:0]   write_address,
  output logic [511:0] write_data,

  // Cell written in the previous cycle
  output logic         written_valid,
  output logic [7:0]   written_cell,
  output logic [2:0]   written_cluster
);

  // ==========================================================================
  // Holding register
  // ==========================================================================

  // Every entry read is loaded, and only an accepted one is written
  logic         slot_clk;
  logic [511:0] slot_data_q;
  logic [8:0]   slot_cell_q;
  logic [2:0]   slot_cluster_q;
  logic         write_q;

  pbuf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (entry_load),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_data_q    <= entry_data;
    slot_cell_q    <= entry_cell;
    slot_cluster_q <= entry_cluster;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= entry_accept;
    end
  end

  // ==========================================================================
  // Write ports
  // ==========================================================================

  // Bank from cell bit 8 and half from cell bit 7, index {bank, half}
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      write_enable[port] = write_q && slot_cell_q[8:7] == 2'(port);
    end
  end

  assign write_address = slot_cell_q[6:0];
  assign write_data    = slot_data_q;

  // ==========================================================================
  // Written notice
  // ==========================================================================

  logic       written_q;
  logic [7:0] written_cell_q;
  logic [2:0] written_cluster_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_q <= 1'b0;
    end else begin
      written_q <= write_q;
    end
  end

  always_ff @(posedge clk) begin
    if (write_q) begin
      written_cell_q    <= slot_cell_q[7:0];
      written_cluster_q <= slot_cluster_q;
    end
  end

  assign written_valid   = written_q;
  assign written_cell    = written_cell_q;
  assign written_cluster = written_cluster_q;

endmodule
