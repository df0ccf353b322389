// ============================================================================
// pool_gating_regfile.sv : register file model for the pool gating proof
// ============================================================================

// Read in place of models/fakeregfile_128x64.sv, with the same module name
// and ports. The file keeps one bit of one word, at the tracked address and
// bit position that the miter holds constant and leaves free, and every
// other bit reads as zero. Where the macro model gives unknown data, the
// read bit takes unknown_bit, which the miter drives with a free value of
// this file's own in every step.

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

  wire         unknown_bit;
  logic        tracked_bit;
  logic        read_bit;
  logic [63:0] tracked_mask;

  assign tracked_mask = 64'(1) << pool_gating_miter.tracked_position;

  // Write port
  always_ff @(posedge wclk) begin
    if (wen_in && waddr_in == pool_gating_miter.tracked_address && |(wmask_in & tracked_mask)) begin
      tracked_bit <= |(wdata_in & tracked_mask);
    end
  end

  // Read port, unknown when idle or when a write of the same word meets it
  always_ff @(posedge rclk) begin
    if (!ren_in) begin
      read_bit <= unknown_bit;
    end else if (wen_in && waddr_in == raddr_in) begin
      read_bit <= unknown_bit;
    end else begin
      read_bit <= raddr_in == pool_gating_miter.tracked_address && tracked_bit;
    end
  end

  assign rdata_out = read_bit ? tracked_mask : '0;

endmodule
