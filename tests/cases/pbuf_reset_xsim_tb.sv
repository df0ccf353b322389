// ============================================================================
// pbuf_reset_xsim_tb.sv : unknown control outputs after reset, four-state
// ============================================================================

module pbuf_reset_xsim_tb #(
  parameter string LEVEL = "pbuf_top"
);

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam realtime CORE_PERIOD   = 1.000;
  localparam realtime MC_PERIOD     = 1.000;
  localparam realtime PORT_PERIOD   = 1.176;
  localparam realtime APB_PERIOD    = 10.000;
  localparam realtime UNKNOWN_START = 5.0;
  localparam realtime RESET_LENGTH  = 160.0;
  localparam int      SETTLE_CYCLES = 16;
  localparam int      RUN_CYCLES    = 640;
  localparam int      REPORT_LIMIT  = 10;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic         core_clk = 1'b0;
  logic         mc_clk   = 1'b0;
  logic         pclk     = 1'b0;
  logic [7:0]   port_clk = '0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n;
  logic         mc_rst_n;
  logic         presetn;
  logic [7:0]   port_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;
  logic [7:0]   egress_valid;
  logic [511:0] egress_data;
  logic [7:0]   egress_sop;
  logic [7:0]   egress_eop;
  logic [23:0]  egress_empty;
  logic [7:0]   egress_ready;
  logic         mcr_valid;
  logic [511:0] mcr_data;
  logic [31:0]  mcr_tag;
  logic         mcr_credit;
  logic         fetch_valid;
  logic [47:0]  fetch_data;
  logic [11:0]  apb_addr;
  logic         apb_sel;
  logic         apb_enable;
  logic         apb_write;
  logic [31:0]  apb_wdata;
  logic [3:0]   apb_strb;
  logic [2:0]   apb_prot;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic [7:0]   sched_valid;
  logic [127:0] sched_entry;
  logic [7:0]   sched_credit;
  logic [319:0] desc_in;
  logic [319:0] desc_out;

  pbuf_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .mc_clk       (mc_clk),
    .mc_rst_n     (mc_rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .port_clk     (port_clk),
    .port_rst_n   (port_rst_n),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .egress_valid (egress_valid),
    .egress_data  (egress_data),
    .egress_sop   (egress_sop),
    .egress_eop   (egress_eop),
    .egress_empty (egress_empty),
    .egress_ready (egress_ready),
    .mcr_valid    (mcr_valid),
    .mcr_data     (mcr_data),
    .mcr_tag      (mcr_tag),
    .mcr_credit   (mcr_credit),
    .fetch_valid  (fetch_valid),
    .fetch_data   (fetch_data),
    .apb_addr     (apb_addr),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_wdata    (apb_wdata),
    .apb_strb     (apb_strb),
    .apb_prot     (apb_prot),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .sched_valid  (sched_valid),
    .sched_entry  (sched_entry),
    .sched_credit (sched_credit),
    .desc_in      (desc_in),
    .desc_out     (desc_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The memory controller's clock and each port clock start at their own phase
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(MC_PERIOD / 3);
    forever #(MC_PERIOD / 2) mc_clk = ~mc_clk;
  end

  always #(APB_PERIOD / 2) pclk = ~pclk;

  for (genvar port = 0; port < 8; port++) begin : g_port_clock
    initial begin
      #(PORT_PERIOD * port / 8);
      forever #(PORT_PERIOD / 2) port_clk[port] = ~port_clk[port];
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Every input, the resets included, starts unknown. The resets are then asserted together for longer than the
  // longest minimum reset (8 pclk cycles), released, and the inputs stay idle.
  initial begin
    {core_rst_n, mc_rst_n, presetn, port_rst_n} = 'x;
    {test_mode, scan_en, scan_in, egress_ready} = 'x;
    {mcr_valid, mcr_data, mcr_tag} = 'x;
    {apb_addr, apb_sel, apb_enable, apb_write, apb_wdata, apb_strb, apb_prot} = 'x;
    {sched_valid, sched_entry, desc_in} = 'x;
    #(UNKNOWN_START);

    {core_rst_n, mc_rst_n, presetn, port_rst_n} = '0;
    {test_mode, scan_en, scan_in} = '0;
    egress_ready = '1;
    {mcr_valid, mcr_data, mcr_tag} = '0;
    {apb_addr, apb_sel, apb_enable, apb_write, apb_wdata, apb_strb, apb_prot} = '0;
    {sched_valid, sched_entry, desc_in} = '0;
    #(RESET_LENGTH);

    {core_rst_n, mc_rst_n, presetn, port_rst_n} = '1;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Control outputs are every output that is not a data bus. egress_empty is qualified by eop, and fetch_data,
  // apb_rdata, egress_data and desc_out are data, so they are left out. Each scan output is checked on its
  // chain's clock: chains 0 to 5 core_clk, 6 mc_clk, 7 pclk, and 8 + 4 c + k chain k of partition c, whose
  // chain 3 runs on port_clk[c].
  int unsigned failures = 0;
  int unsigned checks   = 0;

  function automatic void check_known(string name, logic value, string domain);
    checks++;
    if ($isunknown(value)) begin
      failures++;
      if (failures <= REPORT_LIMIT) begin
        $display("%t: %s is %b, %0d %s cycles after its reset was released", $realtime, name, value,
                 SETTLE_CYCLES, domain);
      end
    end
  endfunction

  function automatic bit is_core_chain(int chain);
    return chain < 6 || (chain >= 8 && (chain - 8) % 4 != 3);
  endfunction

  // A domain is checked once its reset has been released for SETTLE_CYCLES of its clock
  int unsigned core_cycles = 0;
  int unsigned mc_cycles   = 0;
  int unsigned apb_cycles  = 0;
  int unsigned port_cycles [8];

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      core_cycles++;
    end
    if (core_cycles > SETTLE_CYCLES) begin
      check_known("fetch_valid", fetch_valid, "core_clk");
      for (int cluster = 0; cluster < 8; cluster++) begin
        check_known($sformatf("sched_credit[%0d]", cluster), sched_credit[cluster], "core_clk");
      end
      for (int chain = 0; chain < 40; chain++) begin
        if (is_core_chain(chain)) begin
          check_known($sformatf("scan_out[%0d]", chain), scan_out[chain], "core_clk");
        end
      end
    end
  end

  always @(posedge mc_clk) begin
    if (mc_rst_n === 1'b1) begin
      mc_cycles++;
    end
    if (mc_cycles > SETTLE_CYCLES) begin
      check_known("mcr_credit", mcr_credit, "mc_clk");
      check_known("scan_out[6]", scan_out[6], "mc_clk");
    end
  end

  always @(posedge pclk) begin
    if (presetn === 1'b1) begin
      apb_cycles++;
    end
    if (apb_cycles > SETTLE_CYCLES) begin
      check_known("apb_ready", apb_ready, "pclk");
      check_known("apb_slverr", apb_slverr, "pclk");
      check_known("scan_out[7]", scan_out[7], "pclk");
    end
  end

  for (genvar port = 0; port < 8; port++) begin : g_port_check
    always @(posedge port_clk[port]) begin
      if (port_rst_n[port] === 1'b1) begin
        port_cycles[port]++;
      end
      if (port_cycles[port] > SETTLE_CYCLES) begin
        check_known($sformatf("egress_valid[%0d]", port), egress_valid[port], "port_clk");
        check_known($sformatf("egress_sop[%0d]", port), egress_sop[port], "port_clk");
        check_known($sformatf("egress_eop[%0d]", port), egress_eop[port], "port_clk");
        check_known($sformatf("scan_out[%0d]", 8 + 4 * port + 3), scan_out[8 + 4 * port + 3], "port_clk");
      end
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  // Every domain must have been checked, or the run proves nothing
  initial begin
    #(UNKNOWN_START + RESET_LENGTH);
    repeat (RUN_CYCLES) @(posedge core_clk);
    if (apb_cycles <= SETTLE_CYCLES || mc_cycles <= SETTLE_CYCLES || core_cycles <= SETTLE_CYCLES) begin
      $display("FAIL reset_xsim %s: a clock domain left reset too late to be checked", LEVEL);
      $error("reset_xsim");
    end else if (failures != 0) begin
      $display("FAIL reset_xsim %s: %0d of %0d output samples unknown after reset", LEVEL, failures, checks);
      $error("reset_xsim");
    end else begin
      $display("PASS reset_xsim %s: 0 of %0d control output samples unknown, %0d core_clk cycles after release",
               LEVEL, checks, RUN_CYCLES);
    end
    $finish;
  end

endmodule
