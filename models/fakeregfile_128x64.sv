// ============================================================================
// fakeregfile_128x64.sv : model of the 128x64 two-port register file macro
// ============================================================================

module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [0:127];

  // Write port
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read port, unknown when idle
  // Both ports run on one clock in this design, so a write presented at the
  // read edge is a write at the same edge. The macro gives no defined data
  // for a read and a write of one word at one edge.
  always_ff @(posedge rclk) begin
    if (!ren_in) begin
      rdata_out <= 'x;
    end else if (wen_in && waddr_in == raddr_in) begin
      rdata_out <= 'x;
    end else begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
