// ============================================================================
// pbuf_return_read.sv : return FIFO read side and entry checks, two-port pool
// ============================================================================

module pbuf_return_read (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Bank queues
  input  logic [1:0]  read_nonempty,
  input  logic [1:0]  bank_hold,
  output logic [1:0]  pop,
  output logic        read_enable,
  output logic        read_bank,

  // Entry read in the previous cycle
  input  logic [31:0] entry_tag,
  input  logic        entry_data_error,
  input  logic [3:0]  epoch,
  input  logic        entry_pending,
  output logic        entry_load,
  output logic        entry_accept,
  output logic [8:0]  entry_cell,
  output logic [2:0]  entry_cluster,

  // Event pulses for the register file
  output logic        tag_error,
  output logic        epoch_drop,
  output logic        data_error
);

  import pbuf_pkg::*;

  // ==========================================================================
  // Read decision
  // ==========================================================================

  // The writer takes a cell every cycle, so one queue may be read in
  // successive cycles. A queue whose clusters' notice queues lack room waits.
  logic [1:0] readable;
  logic [1:0] issued_q;
  logic       last_bank_q;

  assign readable[0] = read_nonempty[0] && !bank_hold[0];
  assign readable[1] = read_nonempty[1] && !bank_hold[1];
  assign read_bank   = (readable == 2'b11) ? !last_bank_q : readable[1];
  assign read_enable = readable != 2'b00;
  assign pop[0]      = read_enable && !read_bank;
  assign pop[1]      = read_enable && read_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_q    <= '0;
      last_bank_q <= 1'b0;
    end else begin
      issued_q <= pop;
      if (read_enable) begin
        last_bank_q <= read_bank;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The pending bit of an accepted cell clears one cycle after the accept,
  // so a copy read right behind it still finds the bit set. That copy is
  // dropped by its cell number.
  logic       entry_valid;
  logic       tag_parity_ok;
  logic       epoch_ok;
  logic       repeat_cell;
  logic       tag_error_q;
  logic       epoch_drop_q;
  logic       data_error_q;
  logic       accepted_q;
  logic [8:0] accepted_cell_q;
  logic       parity_error_q;

  assign entry_valid   = issued_q != 2'b00;
  assign tag_parity_ok = ^entry_tag == 1'b0;
  assign epoch_ok      = entry_tag[TAG_EPOCH_LSB +: EPOCH_BITS] == epoch;
  assign entry_cell    = entry_tag[TAG_CELL_LSB +: 9];
  assign entry_cluster = entry_tag[TAG_QUEUE_LSB + 5 +: 3];
  assign repeat_cell   = accepted_q && accepted_cell_q == entry_cell;

  assign entry_load   = entry_valid;
  assign entry_accept = entry_valid && tag_parity_ok && epoch_ok && entry_pending && !repeat_cell;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_error_q    <= 1'b0;
      epoch_drop_q   <= 1'b0;
      accepted_q     <= 1'b0;
      parity_error_q <= 1'b0;
      data_error_q   <= 1'b0;
    end else begin
      tag_error_q    <= entry_valid && !tag_parity_ok;
      epoch_drop_q   <= entry_valid && tag_parity_ok && !(epoch_ok && entry_pending && !repeat_cell);
      accepted_q     <= entry_accept;
      parity_error_q <= entry_data_error;
      data_error_q   <= accepted_q && parity_error_q;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_accept) begin
      accepted_cell_q <= entry_cell;
    end
  end

  assign tag_error  = tag_error_q;
  assign epoch_drop = epoch_drop_q;
  assign data_error = data_error_q;

  logic unused_entry_bits;
  assign unused_entry_bits = ^{entry_tag[TAG_PARITY-1:21], entry_tag[TAG_QUEUE_LSB +: 5]};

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

  one_read_per_cycle : assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1)
    pop != 2'b11);

  held_bank_not_read : assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1)
    (pop & bank_hold) == 2'b00);
`endif

endmodule
