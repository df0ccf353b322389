// ============================================================================
// credit_loop_monitor.sv : return credit loop and notice queue monitors
// ============================================================================

package credit_loop_pkg;

  int     notice_queues   = 0;
  int     notice_largest  = 0;
  int     hold_units      = 0;
  longint hold_cycles [2] = '{default: 0};
  longint hold_starts [2] = '{default: 0};

endpackage

// Each returned cell is timed from its mcr_valid cycle to the mcr_credit
// pulse that gives its credit back. Credits are returned in the order in
// which cells are taken, so the oldest open cell owns the next pulse.
module credit_loop_monitor #(
  parameter int CREDITS = 32
) (
  input logic mc_clk,
  input logic mc_rst_n,
  input logic mcr_valid,
  input logic mcr_credit
);

  import credit_loop_pkg::*;

  longint cycle      = 0;
  longint cells      = 0;
  longint credits    = 0;
  longint longest    = 0;
  longint longest_at = 0;
  longint taken [$];
  int     errors     = 0;

  always @(posedge mc_clk) begin
    cycle++;
    if (mc_rst_n !== 1'b1) begin
      taken.delete();
    end else begin
      if (mcr_credit === 1'b1) begin
        if (taken.size() == 0) begin
          errors++;
          $error("credit loop: mcr_credit pulse at mc_clk cycle %0d with no cell open", cycle);
        end else begin
          longint loop_cycles;
          loop_cycles = cycle - taken.pop_front();
          credits++;
          if (loop_cycles > longest) begin
            longest    = loop_cycles;
            longest_at = cycle;
          end
        end
      end
      if (mcr_valid === 1'b1) begin
        taken.push_back(cycle);
        cells++;
        if (taken.size() > CREDITS) begin
          errors++;
          $error("credit loop: %0d cells open at mc_clk cycle %0d, more than %0d credits",
                 taken.size(), cycle, CREDITS);
        end
      end
    end
  end

  // Every credit is back once the bench has drained its traffic
  final begin
    if (taken.size() != 0) begin
      errors++;
    end
    $display("- credit loop: %0d cells, %0d credits, %0d open at the end, longest %0d mc_clk cycles at cycle %0d, %0d errors",
             cells, credits, taken.size(), longest, longest_at, errors);
    if (notice_queues > 0) begin
      $display("- notice queues: %0d, largest occupancy %0d; bank_hold cycles %0d and %0d, assertions %0d and %0d",
               notice_queues, notice_largest, hold_cycles[0], hold_cycles[1], hold_starts[0], hold_starts[1]);
    end else begin
      $display("- notice queues: none");
    end
  end

endmodule

// Largest number of notices stored in one cluster's queue
module notice_depth_monitor #(
  parameter int COUNT_BITS = 5
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic [COUNT_BITS-1:0] count
);

  import credit_loop_pkg::*;

  initial begin
    notice_queues++;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1 && int'(count) > notice_largest) begin
      notice_largest = int'(count);
    end
  end

endmodule

// Cycles in which each bank queue is held, and how often a hold starts
module bank_hold_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] bank_hold
);

  import credit_loop_pkg::*;

  logic [1:0] last = 2'b00;

  always @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (rst_n === 1'b1 && bank_hold[bank] === 1'b1) begin
        hold_cycles[bank]++;
        if (last[bank] !== 1'b1) begin
          hold_starts[bank]++;
        end
      end
    end
    last <= (rst_n === 1'b1) ? bank_hold : 2'b00;
  end

endmodule
