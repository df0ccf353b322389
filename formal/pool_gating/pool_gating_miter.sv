// ============================================================================
// pool_gating_miter.sv : release 1.4 and gated two-port pools compared
// ============================================================================

module pool_gating_miter
  import pbuf_pkg::*;
#(
  // Shift run, with scan_en high
  parameter bit SHIFT = 1'b0
) (
  input  logic              rst_n,
  input  logic              phase_odd,
  input  logic              request_valid,
  input  logic [7:0]        request_cell,
  input  logic              entry_load,
  input  logic              entry_accept,
  input  logic [8:0]        entry_cell,
  input  logic [2:0]        entry_cluster,
  input  logic [511:0]      entry_data,
  input  logic [6:0]        tracked_address,
  input  logic [5:0]        tracked_position,
  input  logic [31:0]       reference_unknown,
  input  logic [31:0]       gated_unknown
);

  // Output bundle, in port order
  localparam int OUT_BITS = 8 + 512 + 2 + 8 + 64;

  logic                clk;
  logic                scan_en;
  logic                started = 1'b0;
  logic [6:0]          tracked_address_q;
  logic [5:0]          tracked_position_q;
  logic [OUT_BITS-1:0] reference_out;
  logic [OUT_BITS-1:0] gated_out;

  pool_gating_clock u_clock (
    .clk (clk)
  );

  assign scan_en = SHIFT;

  // ==========================================================================
  // Pools under comparison
  // ==========================================================================

  pbuf_pool_2p_r14 u_reference (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .phase_odd     (phase_odd),
    .request_valid (request_valid),
    .request_cell  (request_cell),
    .column_valid  (reference_out[7:0]),
    .column_word   (reference_out[519:8]),
    .entry_load    (entry_load),
    .entry_accept  (entry_accept),
    .entry_cell    (entry_cell),
    .entry_cluster (entry_cluster),
    .entry_data    (entry_data),
    .bank_hold     (reference_out[521:520]),
    .arrive_valid  (reference_out[529:522]),
    .arrive_cell   (reference_out[593:530])
  );

  pbuf_pool_2p u_gated (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (1'b0),
    .phase_odd     (phase_odd),
    .request_valid (request_valid),
    .request_cell  (request_cell),
    .column_valid  (gated_out[7:0]),
    .column_word   (gated_out[519:8]),
    .entry_load    (entry_load),
    .entry_accept  (entry_accept),
    .entry_cell    (entry_cell),
    .entry_cluster (entry_cluster),
    .entry_data    (entry_data),
    .bank_hold     (gated_out[521:520]),
    .arrive_valid  (gated_out[529:522]),
    .arrive_cell   (gated_out[593:530])
  );

  // ==========================================================================
  // Register file links
  // ==========================================================================

  logic [31:0] tracked_match;

  // Unknown read bits, one per file and pool
  assign u_reference.u_pool_col0_bank0_half0.u_macro.unknown_bit = reference_unknown[0];
  assign u_reference.u_pool_col0_bank0_half1.u_macro.unknown_bit = reference_unknown[1];
  assign u_reference.u_pool_col0_bank1_half0.u_macro.unknown_bit = reference_unknown[2];
  assign u_reference.u_pool_col0_bank1_half1.u_macro.unknown_bit = reference_unknown[3];
  assign u_reference.u_pool_col1_bank0_half0.u_macro.unknown_bit = reference_unknown[4];
  assign u_reference.u_pool_col1_bank0_half1.u_macro.unknown_bit = reference_unknown[5];
  assign u_reference.u_pool_col1_bank1_half0.u_macro.unknown_bit = reference_unknown[6];
  assign u_reference.u_pool_col1_bank1_half1.u_macro.unknown_bit = reference_unknown[7];
  assign u_reference.u_pool_col2_bank0_half0.u_macro.unknown_bit = reference_unknown[8];
  assign u_reference.u_pool_col2_bank0_half1.u_macro.unknown_bit = reference_unknown[9];
  assign u_reference.u_pool_col2_bank1_half0.u_macro.unknown_bit = reference_unknown[10];
  assign u_reference.u_pool_col2_bank1_half1.u_macro.unknown_bit = reference_unknown[11];
  assign u_reference.u_pool_col3_bank0_half0.u_macro.unknown_bit = reference_unknown[12];
  assign u_reference.u_pool_col3_bank0_half1.u_macro.unknown_bit = reference_unknown[13];
  assign u_reference.u_pool_col3_bank1_half0.u_macro.unknown_bit = reference_unknown[14];
  assign u_reference.u_pool_col3_bank1_half1.u_macro.unknown_bit = reference_unknown[15];
  assign u_reference.u_pool_col4_bank0_half0.u_macro.unknown_bit = reference_unknown[16];
  assign u_reference.u_pool_col4_bank0_half1.u_macro.unknown_bit = reference_unknown[17];
  assign u_reference.u_pool_col4_bank1_half0.u_macro.unknown_bit = reference_unknown[18];
  assign u_reference.u_pool_col4_bank1_half1.u_macro.unknown_bit = reference_unknown[19];
  assign u_reference.u_pool_col5_bank0_half0.u_macro.unknown_bit = reference_unknown[20];
  assign u_reference.u_pool_col5_bank0_half1.u_macro.unknown_bit = reference_unknown[21];
  assign u_reference.u_pool_col5_bank1_half0.u_macro.unknown_bit = reference_unknown[22];
  assign u_reference.u_pool_col5_bank1_half1.u_macro.unknown_bit = reference_unknown[23];
  assign u_reference.u_pool_col6_bank0_half0.u_macro.unknown_bit = reference_unknown[24];
  assign u_reference.u_pool_col6_bank0_half1.u_macro.unknown_bit = reference_unknown[25];
  assign u_reference.u_pool_col6_bank1_half0.u_macro.unknown_bit = reference_unknown[26];
  assign u_reference.u_pool_col6_bank1_half1.u_macro.unknown_bit = reference_unknown[27];
  assign u_reference.u_pool_col7_bank0_half0.u_macro.unknown_bit = reference_unknown[28];
  assign u_reference.u_pool_col7_bank0_half1.u_macro.unknown_bit = reference_unknown[29];
  assign u_reference.u_pool_col7_bank1_half0.u_macro.unknown_bit = reference_unknown[30];
  assign u_reference.u_pool_col7_bank1_half1.u_macro.unknown_bit = reference_unknown[31];

  assign u_gated.u_pool_col0_bank0_half0.u_macro.unknown_bit     = gated_unknown[0];
  assign u_gated.u_pool_col0_bank0_half1.u_macro.unknown_bit     = gated_unknown[1];
  assign u_gated.u_pool_col0_bank1_half0.u_macro.unknown_bit     = gated_unknown[2];
  assign u_gated.u_pool_col0_bank1_half1.u_macro.unknown_bit     = gated_unknown[3];
  assign u_gated.u_pool_col1_bank0_half0.u_macro.unknown_bit     = gated_unknown[4];
  assign u_gated.u_pool_col1_bank0_half1.u_macro.unknown_bit     = gated_unknown[5];
  assign u_gated.u_pool_col1_bank1_half0.u_macro.unknown_bit     = gated_unknown[6];
  assign u_gated.u_pool_col1_bank1_half1.u_macro.unknown_bit     = gated_unknown[7];
  assign u_gated.u_pool_col2_bank0_half0.u_macro.unknown_bit     = gated_unknown[8];
  assign u_gated.u_pool_col2_bank0_half1.u_macro.unknown_bit     = gated_unknown[9];
  assign u_gated.u_pool_col2_bank1_half0.u_macro.unknown_bit     = gated_unknown[10];
  assign u_gated.u_pool_col2_bank1_half1.u_macro.unknown_bit     = gated_unknown[11];
  assign u_gated.u_pool_col3_bank0_half0.u_macro.unknown_bit     = gated_unknown[12];
  assign u_gated.u_pool_col3_bank0_half1.u_macro.unknown_bit     = gated_unknown[13];
  assign u_gated.u_pool_col3_bank1_half0.u_macro.unknown_bit     = gated_unknown[14];
  assign u_gated.u_pool_col3_bank1_half1.u_macro.unknown_bit     = gated_unknown[15];
  assign u_gated.u_pool_col4_bank0_half0.u_macro.unknown_bit     = gated_unknown[16];
  assign u_gated.u_pool_col4_bank0_half1.u_macro.unknown_bit     = gated_unknown[17];
  assign u_gated.u_pool_col4_bank1_half0.u_macro.unknown_bit     = gated_unknown[18];
  assign u_gated.u_pool_col4_bank1_half1.u_macro.unknown_bit     = gated_unknown[19];
  assign u_gated.u_pool_col5_bank0_half0.u_macro.unknown_bit     = gated_unknown[20];
  assign u_gated.u_pool_col5_bank0_half1.u_macro.unknown_bit     = gated_unknown[21];
  assign u_gated.u_pool_col5_bank1_half0.u_macro.unknown_bit     = gated_unknown[22];
  assign u_gated.u_pool_col5_bank1_half1.u_macro.unknown_bit     = gated_unknown[23];
  assign u_gated.u_pool_col6_bank0_half0.u_macro.unknown_bit     = gated_unknown[24];
  assign u_gated.u_pool_col6_bank0_half1.u_macro.unknown_bit     = gated_unknown[25];
  assign u_gated.u_pool_col6_bank1_half0.u_macro.unknown_bit     = gated_unknown[26];
  assign u_gated.u_pool_col6_bank1_half1.u_macro.unknown_bit     = gated_unknown[27];
  assign u_gated.u_pool_col7_bank0_half0.u_macro.unknown_bit     = gated_unknown[28];
  assign u_gated.u_pool_col7_bank0_half1.u_macro.unknown_bit     = gated_unknown[29];
  assign u_gated.u_pool_col7_bank1_half0.u_macro.unknown_bit     = gated_unknown[30];
  assign u_gated.u_pool_col7_bank1_half1.u_macro.unknown_bit     = gated_unknown[31];

  // Tracked bits
  assign tracked_match[0]  = u_reference.u_pool_col0_bank0_half0.u_macro.tracked_bit == u_gated.u_pool_col0_bank0_half0.u_macro.tracked_bit;
  assign tracked_match[1]  = u_reference.u_pool_col0_bank0_half1.u_macro.tracked_bit == u_gated.u_pool_col0_bank0_half1.u_macro.tracked_bit;
  assign tracked_match[2]  = u_reference.u_pool_col0_bank1_half0.u_macro.tracked_bit == u_gated.u_pool_col0_bank1_half0.u_macro.tracked_bit;
  assign tracked_match[3]  = u_reference.u_pool_col0_bank1_half1.u_macro.tracked_bit == u_gated.u_pool_col0_bank1_half1.u_macro.tracked_bit;
  assign tracked_match[4]  = u_reference.u_pool_col1_bank0_half0.u_macro.tracked_bit == u_gated.u_pool_col1_bank0_half0.u_macro.tracked_bit;
  assign tracked_match[5]  = u_reference.u_pool_col1_bank0_half1.u_macro.tracked_bit == u_gated.u_pool_col1_bank0_half1.u_macro.tracked_bit;
  assign tracked_match[6]  = u_reference.u_pool_col1_bank1_half0.u_macro.tracked_bit == u_gated.u_pool_col1_bank1_half0.u_macro.tracked_bit;
  assign tracked_match[7]  = u_reference.u_pool_col1_bank1_half1.u_macro.tracked_bit == u_gated.u_pool_col1_bank1_half1.u_macro.tracked_bit;
  assign tracked_match[8]  = u_reference.u_pool_col2_bank0_half0.u_macro.tracked_bit == u_gated.u_pool_col2_bank0_half0.u_macro.tracked_bit;
  assign tracked_match[9]  = u_reference.u_pool_col2_bank0_half1.u_macro.tracked_bit == u_gated.u_pool_col2_bank0_half1.u_macro.tracked_bit;
  assign tracked_match[10] = u_reference.u_pool_col2_bank1_half0.u_macro.tracked_bit == u_gated.u_pool_col2_bank1_half0.u_macro.tracked_bit;
  assign tracked_match[11] = u_reference.u_pool_col2_bank1_half1.u_macro.tracked_bit == u_gated.u_pool_col2_bank1_half1.u_macro.tracked_bit;
  assign tracked_match[12] = u_reference.u_pool_col3_bank0_half0.u_macro.tracked_bit == u_gated.u_pool_col3_bank0_half0.u_macro.tracked_bit;
  assign tracked_match[13] = u_reference.u_pool_col3_bank0_half1.u_macro.tracked_bit == u_gated.u_pool_col3_bank0_half1.u_macro.tracked_bit;
  assign tracked_match[14] = u_reference.u_pool_col3_bank1_half0.u_macro.tracked_bit == u_gated.u_pool_col3_bank1_half0.u_macro.tracked_bit;
  assign tracked_match[15] = u_reference.u_pool_col3_bank1_half1.u_macro.tracked_bit == u_gated.u_pool_col3_bank1_half1.u_macro.tracked_bit;
  assign tracked_match[16] = u_reference.u_pool_col4_bank0_half0.u_macro.tracked_bit == u_gated.u_pool_col4_bank0_half0.u_macro.tracked_bit;
  assign tracked_match[17] = u_reference.u_pool_col4_bank0_half1.u_macro.tracked_bit == u_gated.u_pool_col4_bank0_half1.u_macro.tracked_bit;
  assign tracked_match[18] = u_reference.u_pool_col4_bank1_half0.u_macro.tracked_bit == u_gated.u_pool_col4_bank1_half0.u_macro.tracked_bit;
  assign tracked_match[19] = u_reference.u_pool_col4_bank1_half1.u_macro.tracked_bit == u_gated.u_pool_col4_bank1_half1.u_macro.tracked_bit;
  assign tracked_match[20] = u_reference.u_pool_col5_bank0_half0.u_macro.tracked_bit == u_gated.u_pool_col5_bank0_half0.u_macro.tracked_bit;
  assign tracked_match[21] = u_reference.u_pool_col5_bank0_half1.u_macro.tracked_bit == u_gated.u_pool_col5_bank0_half1.u_macro.tracked_bit;
  assign tracked_match[22] = u_reference.u_pool_col5_bank1_half0.u_macro.tracked_bit == u_gated.u_pool_col5_bank1_half0.u_macro.tracked_bit;
  assign tracked_match[23] = u_reference.u_pool_col5_bank1_half1.u_macro.tracked_bit == u_gated.u_pool_col5_bank1_half1.u_macro.tracked_bit;
  assign tracked_match[24] = u_reference.u_pool_col6_bank0_half0.u_macro.tracked_bit == u_gated.u_pool_col6_bank0_half0.u_macro.tracked_bit;
  assign tracked_match[25] = u_reference.u_pool_col6_bank0_half1.u_macro.tracked_bit == u_gated.u_pool_col6_bank0_half1.u_macro.tracked_bit;
  assign tracked_match[26] = u_reference.u_pool_col6_bank1_half0.u_macro.tracked_bit == u_gated.u_pool_col6_bank1_half0.u_macro.tracked_bit;
  assign tracked_match[27] = u_reference.u_pool_col6_bank1_half1.u_macro.tracked_bit == u_gated.u_pool_col6_bank1_half1.u_macro.tracked_bit;
  assign tracked_match[28] = u_reference.u_pool_col7_bank0_half0.u_macro.tracked_bit == u_gated.u_pool_col7_bank0_half0.u_macro.tracked_bit;
  assign tracked_match[29] = u_reference.u_pool_col7_bank0_half1.u_macro.tracked_bit == u_gated.u_pool_col7_bank0_half1.u_macro.tracked_bit;
  assign tracked_match[30] = u_reference.u_pool_col7_bank1_half0.u_macro.tracked_bit == u_gated.u_pool_col7_bank1_half0.u_macro.tracked_bit;
  assign tracked_match[31] = u_reference.u_pool_col7_bank1_half1.u_macro.tracked_bit == u_gated.u_pool_col7_bank1_half1.u_macro.tracked_bit;

  // ==========================================================================
  // Register correspondence
  // ==========================================================================

  logic [7:0] column_match;
  logic [7:0] read_match;
  logic       writer_match;
  logic       ring_match;
  logic       notice_match;
  logic       state_match;

  // A file's read bit is compared only in the cycle after a read of it,
  // which is the only cycle in which the pool takes it
  always_comb begin
    for (int k = 0; k < WORDS_PER_CELL; k++) begin
      column_match[k] = u_reference.column_word_q[k] == u_gated.column_word_q[k]
                      && u_reference.column_port_q[k] == u_gated.column_port_q[k];
      read_match[k] = 1'b1;
      for (int port = 0; port < 4; port++) begin
        if (u_gated.column_read_q[k] && u_gated.column_port_q[k] == 2'(port)) begin
          read_match[k] &= u_reference.read_word[k][port] == u_gated.read_word[k][port];
        end
      end
    end
  end

  assign ring_match = u_reference.ring_valid_q == u_gated.ring_valid_q
                    && u_reference.ring_cell_q == u_gated.ring_cell_q
                    && u_reference.column_read_q == u_gated.column_read_q
                    && u_reference.column_valid_q == u_gated.column_valid_q
                    && u_reference.bank_hold_q == u_gated.bank_hold_q;

  assign writer_match = u_reference.u_writer.slot_data_q == u_gated.u_writer.slot_data_q
                      && u_reference.u_writer.slot_cell_q == u_gated.u_writer.slot_cell_q
                      && u_reference.u_writer.slot_cluster_q == u_gated.u_writer.slot_cluster_q
                      && u_reference.u_writer.write_q == u_gated.u_writer.write_q
                      && u_reference.u_writer.written_q == u_gated.u_writer.written_q
                      && u_reference.u_writer.written_cell_q == u_gated.u_writer.written_cell_q
                      && u_reference.u_writer.written_cluster_q == u_gated.u_writer.written_cluster_q
                      && u_reference.u_writer.u_clock_gate.u_icg.enable_latch == u_gated.u_writer.u_clock_gate.u_icg.enable_latch;

  logic [7:0] queue_match;

  for (genvar c = 0; c < CLUSTERS; c++) begin : g_queue_match
    logic cells_match;

    always_comb begin
      cells_match = 1'b1;
      for (int index = 0; index < 18; index++) begin
        cells_match &= u_reference.g_notice[c].u_notice_queue.cell_q[index] == u_gated.g_notice[c].u_notice_queue.cell_q[index];
      end
    end

    // A read pointer out of the queue reads an unknown entry
    assign queue_match[c] = cells_match
                          && u_gated.g_notice[c].u_notice_queue.read_q < 5'(18)
                          && u_reference.g_notice[c].u_notice_queue.write_q == u_gated.g_notice[c].u_notice_queue.write_q
                          && u_reference.g_notice[c].u_notice_queue.read_q == u_gated.g_notice[c].u_notice_queue.read_q
                          && u_reference.g_notice[c].u_notice_queue.count_q == u_gated.g_notice[c].u_notice_queue.count_q
                          && u_reference.g_notice[c].u_notice_queue.arrive_valid_q == u_gated.g_notice[c].u_notice_queue.arrive_valid_q
                          && u_reference.g_notice[c].u_notice_queue.arrive_cell_q == u_gated.g_notice[c].u_notice_queue.arrive_cell_q;
  end

  assign notice_match = &queue_match;

  assign state_match = (&column_match) && (&read_match) && (&tracked_match) && ring_match && writer_match && notice_match;

  // ==========================================================================
  // Environment
  // ==========================================================================

  always_ff @(posedge clk) begin
    started            <= 1'b1;
    tracked_address_q  <= tracked_address;
    tracked_position_q <= tracked_position;
  end

  // Both pools start in the same state, the files' tracked and read bits
  // included, and the first clock edge is in reset. The tracked address and
  // bit position are free and constant.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (state_match);
    end else begin
      assume (tracked_address == tracked_address_q);
      assume (tracked_position == tracked_position_q);
    end
  end

  // The pool's own rule: an enabled read never meets a write of its word
  always_comb begin
    for (int k = 0; k < WORDS_PER_CELL; k++) begin
      for (int port = 0; port < 4; port++) begin
        if (u_reference.read_enable[k][port] && u_reference.write_enable[port]) begin
          assume (u_reference.ring_cell_q[k][6:0] != u_reference.write_address);
        end
        if (u_gated.read_enable[k][port] && u_gated.write_enable[port]) begin
          assume (u_gated.ring_cell_q[k][6:0] != u_gated.write_address);
        end
      end
    end
  end

  // ==========================================================================
  // Properties
  // ==========================================================================

  if (!SHIFT) begin : g_function
    // One assertion, because ABC's pdr proves each assertion on its own and
    // the outputs alone are not inductive
    always_comb begin
      pools_equal : assert (reference_out == gated_out && state_match);
    end

    // Reach checks: a set bit out of a column, and one file written and read
    // at one edge
    always_comb begin
      if (started && rst_n) begin
        bit_read_out      : cover ((|gated_out[7:0]) && (|gated_out[519:8]));
        write_beside_read : cover (u_gated.write_enable[0] && u_gated.read_enable[0][0]);
      end
    end
  end else begin : g_shift
    // With scan_en high every gate passes the clock, the scan clock in shift
    for (genvar k = 0; k < WORDS_PER_CELL; k++) begin : g_column
      for (genvar port = 0; port < 4; port++) begin : g_port
        always_comb begin
          read_clock_follows  : assert (u_gated.read_clock[k][port] == clk);
          write_clock_follows : assert (u_gated.write_clock[k][port] == clk);
        end
      end
    end
  end

endmodule
