// ============================================================================
// return_repeat_harness.sv : return read side against the pending map
// ============================================================================

module return_repeat_harness
  import pbuf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Bank queues, with free contents
  input  logic [1:0]  read_nonempty,
  input  logic [1:0]  bank_hold,
  input  logic [31:0] entry_tag,
  input  logic        entry_data_error,
  input  logic [3:0]  epoch,

  // Grant records of the allocator
  input  logic        record,
  input  logic        record_block,
  input  logic [1:0]  record_fill
);

  // Two blocks of four cells are tracked. Every other cell is never pending.
  localparam int CELLS = 2 * CELLS_PER_BLOCK;

  logic             started = 1'b0;
  logic [1:0]       pop;
  logic             read_enable;
  logic             read_bank;
  logic             entry_pending;
  logic             entry_load;
  logic             entry_accept;
  logic [8:0]       entry_cell;
  logic [2:0]       entry_cluster;
  logic             tag_error;
  logic             epoch_drop;
  logic             data_error;

  pbuf_return_read u_read (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .read_nonempty    (read_nonempty),
    .bank_hold        (bank_hold),
    .pop              (pop),
    .read_enable      (read_enable),
    .read_bank        (read_bank),
    .entry_tag        (entry_tag),
    .entry_data_error (entry_data_error),
    .epoch            (epoch),
    .entry_pending    (entry_pending),
    .entry_load       (entry_load),
    .entry_accept     (entry_accept),
    .entry_cell       (entry_cell),
    .entry_cluster    (entry_cluster),
    .tag_error        (tag_error),
    .epoch_drop       (epoch_drop),
    .data_error       (data_error)
  );

  // ==========================================================================
  // Pending map, as the allocator keeps it
  // ==========================================================================

  logic             accept_q;
  logic [8:0]       accept_cell_q;
  logic [CELLS-1:0] pending_q;
  logic [CELLS-1:0] pending_d;
  logic [CELLS-1:0] record_cells;
  logic             tracked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_q <= 1'b0;
    end else begin
      accept_q <= entry_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_accept) begin
      accept_cell_q <= entry_cell;
    end
  end

  always_comb begin
    for (int i = 0; i < CELLS; i++) begin
      record_cells[i] = record && (i / CELLS_PER_BLOCK) == int'(record_block)
                        && (i % CELLS_PER_BLOCK) <= int'(record_fill);
    end
  end

  assign tracked       = entry_cell < 9'(CELLS);
  assign entry_pending = tracked && pending_q[entry_cell[2:0]];

  always_comb begin
    pending_d = pending_q;
    if (accept_q && accept_cell_q < 9'(CELLS)) begin
      pending_d[accept_cell_q[2:0]] = 1'b0;
    end
    pending_d = pending_d | record_cells;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
    end else begin
      pending_q <= pending_d;
    end
  end

  // ==========================================================================
  // Environment
  // ==========================================================================

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // The first edge is in reset. A record comes only out of reset and only
  // for a block with no pending cell, which the allocator asserts.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (record) begin
      assume (rst_n);
      assume ((pending_q & (record_block ? 8'hf0 : 8'h0f)) == '0);
    end
  end

  // The write side files an entry by its cell's bank bit. The base's read
  // rule counts on it, so the runs on copies with and without that rule
  // take it, and the run on the design does not.
`ifdef BANK_BY_CELL
  always_comb begin
    if (entry_load) begin
      assume (entry_cell[8] == u_read.issued_q[1]);
    end
  end
`endif

  // ==========================================================================
  // Property
  // ==========================================================================

  // A cell accepted since the last record of its block. An accept in a
  // reset cycle is void, because the allocator's accept register is reset.
  // Reset leaves the flags, so an accept on each side of a reset also needs
  // a record.
  logic             accepted;
  logic [CELLS-1:0] taken_q = '0;

  assign accepted = rst_n && entry_accept && tracked;

  always_ff @(posedge clk) begin
    for (int i = 0; i < CELLS; i++) begin
      if (record_cells[i]) begin
        taken_q[i] <= 1'b0;
      end else if (accepted && entry_cell == 9'(i)) begin
        taken_q[i] <= 1'b1;
      end
    end
  end

  always_comb begin
    if (started) begin
      accepted_once : assert (!(accepted && taken_q[entry_cell[2:0]]));
    end
  end

  // Invariants for the induction: the read side's last accept is the one
  // that the map clears next, and a taken cell's bit is clear or clearing
  always_comb begin
    if (started) begin
      accept_seen : assert (u_read.accepted_q == accept_q);
      accept_cell_seen : assert (!accept_q || u_read.accepted_cell_q == accept_cell_q);
    end
  end

  for (genvar i = 0; i < CELLS; i++) begin : g_cell
    always_comb begin
      if (started) begin
        taken_not_pending : assert (!taken_q[i] || !pending_q[i] || (accept_q && accept_cell_q == 9'(i)));
      end
    end
  end

  // ==========================================================================
  // Reach
  // ==========================================================================

  // A copy right behind its accepted twin, and a cell accepted again after
  // a new record
  logic             repeat_dropped;
  logic [CELLS-1:0] accepted_again;

  assign repeat_dropped = rst_n && entry_load && tracked && pending_q[entry_cell[2:0]] && accept_q
                          && accept_cell_q == entry_cell && !entry_accept;

  always_comb begin
    for (int i = 0; i < CELLS; i++) begin
      accepted_again[i] = accepted && entry_cell == 9'(i) && pending_q[i];
    end
  end

  logic [CELLS-1:0] accepted_ever = '0;
  logic [1:0]       pop_q = '0;

  always_ff @(posedge clk) begin
    accepted_ever <= accepted_ever | (accepted ? CELLS'(1) << entry_cell[2:0] : '0);
    pop_q         <= pop;
  end

  always_comb begin
    if (started) begin
      copy_behind_accept : cover (repeat_dropped);
      accept_after_record : cover ((accepted_again & accepted_ever) != '0);
      one_bank_twice : cover (rst_n && pop != 2'b00 && pop == pop_q);
    end
  end

endmodule
