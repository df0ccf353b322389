// ============================================================================
// pbuf_top_scan_tb.sv : scan shift through the top's and partitions' netlists
// ============================================================================

module pbuf_top_scan_tb #(
  parameter string LEVEL = "pbuf_top"
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime SCAN_PERIOD = 10.0;

  logic        scan_clk = 1'b0;
  logic [39:0] scan_in;
  logic [39:0] scan_out;

  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  // test_mode selects scan_clk at every clock root and holds the synchronized resets inactive. The functional
  // clocks stay low and the other inputs idle. Only the scan outputs are read, so the functional outputs stay
  // open.
  pbuf_top dut (
    .core_clk     (1'b0),
    .core_rst_n   (1'b1),
    .mc_clk       (1'b0),
    .mc_rst_n     (1'b1),
    .pclk         (1'b0),
    .presetn      (1'b1),
    .port_clk     (8'd0),
    .port_rst_n   (8'hff),
    .scan_clk     (scan_clk),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .egress_ready (8'd0),
    .mcr_valid    (1'b0),
    .mcr_data     (512'd0),
    .mcr_tag      (32'd0),
    .apb_addr     (12'd0),
    .apb_sel      (1'b0),
    .apb_enable   (1'b0),
    .apb_write    (1'b0),
    .apb_wdata    (32'd0),
    .apb_strb     (4'd0),
    .apb_prot     (3'd0),
    .sched_valid  (8'd0),
    .sched_entry  (128'd0),
    .desc_in      (320'd0)
  );

  scan_flush_check #(
    .LEVEL (LEVEL)
  ) u_flush (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
