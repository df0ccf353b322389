// ============================================================================
// pbuf_regs.sv : APB register file and its clock crossing
// ============================================================================

module pbuf_regs (
  // APB side
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  input  logic [3:0]  apb_strb,
  input  logic [2:0]  apb_prot,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // Core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  output logic [55:0] share,
  input  logic [55:0] held,
  input  logic [13:0] free_count,
  input  logic [3:0]  epoch,
  input  logic        walk_active,
  input  logic [7:0]  sched_drop,
  input  logic [7:0]  egress_drop,
  input  logic        tag_error,
  input  logic        epoch_drop,
  input  logic        data_error,
  input  logic        reissue
);

  import pbuf_pkg::*;

  localparam logic [31:0] ID_VALUE      = 32'h5042_0001;
  localparam logic [6:0]  SHARE_RESET   = 7'd16;
  localparam int          BANK_SHARE    = 64;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_STATUS      = 12'h004;
  localparam logic [11:0] ADDR_SHARE       = 12'h010;
  localparam logic [11:0] ADDR_HELD        = 12'h030;
  localparam logic [11:0] ADDR_SCHED_DROP  = 12'h050;
  localparam logic [11:0] ADDR_EGRESS_DROP = 12'h070;
  localparam logic [11:0] ADDR_TAG_ERRORS  = 12'h090;
  localparam logic [11:0] ADDR_EPOCH_DROPS = 12'h094;
  localparam logic [11:0] ADDR_DATA_ERRORS = 12'h098;
  localparam logic [11:0] ADDR_REISSUES    = 12'h09C;

  // ==========================================================================
  // APB slave (pclk)
  // ==========================================================================

  logic        core_alive_q;
  logic        core_alive_view;
  logic        pclk_alive;
  logic        request_toggle;
  logic [11:0] request_addr;
  logic        request_write;
  logic [31:0] request_wdata;
  logic [3:0]  request_strb;
  logic        response_toggle_q;
  logic [31:0] response_rdata_q;
  logic        response_error_q;

  pbuf_apb_slave u_apb_slave (
    .pclk            (pclk),
    .presetn         (presetn),
    .test_mode       (test_mode),
    .apb_addr        (apb_addr),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_wdata       (apb_wdata),
    .apb_strb        (apb_strb),
    .apb_rdata       (apb_rdata),
    .apb_ready       (apb_ready),
    .apb_slverr      (apb_slverr),
    .core_alive      (core_alive_q),
    .core_alive_view (core_alive_view),
    .pclk_alive      (pclk_alive),
    .request_toggle  (request_toggle),
    .request_addr    (request_addr),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .request_strb    (request_strb),
    .response_toggle (response_toggle_q),
    .response_rdata  (response_rdata_q),
    .response_error  (response_error_q)
  );

  // ==========================================================================
  // Request handshake (core_clk)
  // ==========================================================================

  logic pclk_alive_at_core;
  logic toggle_at_core;
  logic view_at_core;
  logic toggle_delay1_q;
  logic toggle_delay2_q;
  logic request_seen_q;
  logic perform;

  pbuf_sync #(
    .WIDTH       (3),
    .RESET_VALUE (3'b000)
  ) u_apb_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({pclk_alive, request_toggle, core_alive_view}),
    .q     ({pclk_alive_at_core, toggle_at_core, view_at_core})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_alive_q <= 1'b0;
    end else begin
      core_alive_q <= 1'b1;
    end
  end

  // A toggle acts only if pclk is still seen alive two cycles later, because
  // its reset clears the toggle in the same cycle as the alive flag
  always_ff @(posedge clk) begin
    toggle_delay1_q <= toggle_at_core;
    toggle_delay2_q <= toggle_delay1_q;
    request_seen_q  <= toggle_delay2_q;
  end

  assign perform = rst_n && pclk_alive_at_core && toggle_delay2_q != request_seen_q;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic [11:0] address;
  logic [2:0]  index;
  logic        hit_id;
  logic        hit_status;
  logic        hit_share;
  logic        hit_held;
  logic        hit_sched_drop;
  logic        hit_egress_drop;
  logic        hit_tag_errors;
  logic        hit_epoch_drops;
  logic        hit_data_errors;
  logic        hit_reissues;
  logic        hit_any;

  // Byte address bits 1:0 select nothing. Every table starts at an address
  // whose bits 4:2 are 4.
  assign address         = {request_addr[11:2], 2'd0};
  assign index           = {!address[4], address[3:2]};
  assign hit_id          = address == ADDR_ID;
  assign hit_status      = address == ADDR_STATUS;
  assign hit_share       = address >= ADDR_SHARE && address < ADDR_HELD;
  assign hit_held        = address >= ADDR_HELD && address < ADDR_SCHED_DROP;
  assign hit_sched_drop  = address >= ADDR_SCHED_DROP && address < ADDR_EGRESS_DROP;
  assign hit_egress_drop = address >= ADDR_EGRESS_DROP && address < ADDR_TAG_ERRORS;
  assign hit_tag_errors  = address == ADDR_TAG_ERRORS;
  assign hit_epoch_drops = address == ADDR_EPOCH_DROPS;
  assign hit_data_errors = address == ADDR_DATA_ERRORS;
  assign hit_reissues    = address == ADDR_REISSUES;

  assign hit_any = hit_id || hit_status || hit_share || hit_held || hit_sched_drop || hit_egress_drop
                   || hit_tag_errors || hit_epoch_drops || hit_data_errors || hit_reissues;

  // ==========================================================================
  // Share limits
  // ==========================================================================

  logic [6:0] share_q [CLUSTERS];
  logic [6:0] share_new;
  logic [8:0] bank_sum;
  logic       share_refused;

  assign share_new = request_strb[0] ? request_wdata[6:0] : share_q[index];

  // The four shares of one bank, with the written one replaced
  always_comb begin
    bank_sum = '0;
    for (int c = 0; c < CLUSTERS; c++) begin
      if (c % 2 == int'(index[0])) begin
        bank_sum = bank_sum + ((3'(c) == index) ? {2'd0, share_new} : {2'd0, share_q[c]});
      end
    end
  end

  assign share_refused = bank_sum > 9'(BANK_SHARE);

  always_ff @(posedge clk) begin
    for (int c = 0; c < CLUSTERS; c++) begin
      if (!rst_n) begin
        share_q[c] <= SHARE_RESET;
      end else if (perform && request_write && hit_share && !share_refused && index == 3'(c)) begin
        share_q[c] <= share_new;
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      share[7*c +: 7] = share_q[c];
    end
  end

  // ==========================================================================
  // Event counters
  // ==========================================================================

  logic [7:0]  sched_drop_q;
  logic [7:0]  egress_drop_q;
  logic [3:0]  event_q;
  logic [15:0] sched_drops_q  [CLUSTERS];
  logic [15:0] egress_drops_q [CLUSTERS];
  logic [15:0] event_count_q  [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sched_drop_q  <= '0;
      egress_drop_q <= '0;
      event_q       <= '0;
    end else begin
      sched_drop_q  <= sched_drop;
      egress_drop_q <= egress_drop;
      event_q       <= {reissue, data_error, epoch_drop, tag_error};
    end
  end

  // Counters saturate
  always_ff @(posedge clk) begin
    for (int c = 0; c < CLUSTERS; c++) begin
      if (!rst_n) begin
        sched_drops_q[c]  <= '0;
        egress_drops_q[c] <= '0;
      end else begin
        if (sched_drop_q[c] && sched_drops_q[c] != 16'hFFFF) begin
          sched_drops_q[c] <= sched_drops_q[c] + 16'd1;
        end
        if (egress_drop_q[c] && egress_drops_q[c] != 16'hFFFF) begin
          egress_drops_q[c] <= egress_drops_q[c] + 16'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (!rst_n) begin
        event_count_q[e] <= '0;
      end else if (event_q[e] && event_count_q[e] != 16'hFFFF) begin
        event_count_q[e] <= event_count_q[e] + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Read data and response
  // ==========================================================================

  logic [31:0] read_data;
  logic        refused;

  always_comb begin
    read_data = '0;
    if (hit_id) begin
      read_data = ID_VALUE;
    end
    if (hit_status) begin
      read_data = {13'd0, walk_active, free_count, epoch};
    end
    if (hit_share) begin
      read_data = {25'd0, share_q[index]};
    end
    if (hit_held) begin
      read_data = {25'd0, held[7*index +: 7]};
    end
    if (hit_sched_drop) begin
      read_data = {16'd0, sched_drops_q[index]};
    end
    if (hit_egress_drop) begin
      read_data = {16'd0, egress_drops_q[index]};
    end
    if (hit_tag_errors) begin
      read_data = {16'd0, event_count_q[0]};
    end
    if (hit_epoch_drops) begin
      read_data = {16'd0, event_count_q[1]};
    end
    if (hit_data_errors) begin
      read_data = {16'd0, event_count_q[2]};
    end
    if (hit_reissues) begin
      read_data = {16'd0, event_count_q[3]};
    end
  end

  // Unknown addresses and refused shares answer PSLVERR, and a write to a
  // read-only register completes without effect
  assign refused = !hit_any || (request_write && hit_share && share_refused);

  // A reset clears the response toggle only once the pclk side has seen the
  // core go down, so that side never takes the change as an answer. The
  // words change only with a perform, so they are still whenever the pclk
  // side can take them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (!view_at_core) begin
        response_toggle_q <= 1'b0;
      end
    end else if (perform) begin
      response_toggle_q <= !response_toggle_q;
    end
  end

  always_ff @(posedge clk) begin
    if (perform) begin
      response_rdata_q <= (request_write || refused) ? 32'd0 : read_data;
      response_error_q <= refused;
    end
  end

  logic unused_request_bits;
  assign unused_request_bits = ^{apb_prot, request_addr[1:0], request_strb[3:1], request_wdata[31:7]};

endmodule
