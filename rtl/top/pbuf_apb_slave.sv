// ============================================================================
// pbuf_apb_slave.sv : APB4 slave and request handshake on pclk
// ============================================================================

module pbuf_apb_slave (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,

  // APB
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  input  logic [3:0]  apb_strb,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // Handshake with the register file
  input  logic        core_alive,
  output logic        core_alive_view,
  output logic        pclk_alive,
  output logic        request_toggle,
  output logic [11:0] request_addr,
  output logic        request_write,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_strb,
  input  logic        response_toggle,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RESPOND
  } state_t;

  state_t      state_q;
  logic        pclk_alive_q;
  logic        core_alive_at_pclk;
  logic        response_at_pclk;
  logic        response_seen_q;
  logic        request_toggle_q;
  logic [11:0] request_addr_q;
  logic        request_write_q;
  logic [31:0] request_wdata_q;
  logic [3:0]  request_strb_q;
  logic [31:0] rdata_q;
  logic        slverr_q;
  logic        access;
  logic        answered;

  // ==========================================================================
  // Crossings
  // ==========================================================================

  pbuf_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b00)
  ) u_core_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     ({core_alive, response_toggle}),
    .q     ({core_alive_at_pclk, response_at_pclk})
  );

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      pclk_alive_q <= 1'b0;
    end else begin
      pclk_alive_q <= 1'b1;
    end
  end

  assign pclk_alive = pclk_alive_q;

  // The core waits for this view to fall before its reset may change the
  // response toggle
  assign core_alive_view = core_alive_at_pclk;

  // ==========================================================================
  // Transfer state
  // ==========================================================================

  // The slave starts on the access phase, so an access whose setup phase fell
  // in the slave's reset still completes once the reset ends
  assign access   = apb_sel && apb_enable;
  assign answered = core_alive_at_pclk && response_at_pclk != response_seen_q;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      state_q          <= IDLE;
      request_toggle_q <= 1'b0;
      response_seen_q  <= 1'b0;
      rdata_q          <= '0;
      slverr_q         <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          response_seen_q <= response_at_pclk;
          if (access && core_alive_at_pclk) begin
            request_toggle_q <= !request_toggle_q;
            state_q          <= WAIT;
          end else if (access) begin
            rdata_q  <= '0;
            slverr_q <= 1'b1;
            state_q  <= RESPOND;
          end
        end
        WAIT: begin
          if (answered) begin
            response_seen_q <= response_at_pclk;
            rdata_q         <= response_rdata;
            slverr_q        <= response_error;
            state_q         <= RESPOND;
          end else if (!core_alive_at_pclk) begin
            rdata_q  <= '0;
            slverr_q <= 1'b1;
            state_q  <= RESPOND;
          end
        end
        default: begin
          rdata_q  <= '0;
          slverr_q <= 1'b0;
          state_q  <= IDLE;
        end
      endcase
    end
  end

  // Request fields stay still until the register file answers
  always_ff @(posedge pclk) begin
    if (state_q == IDLE && access) begin
      request_addr_q  <= apb_addr;
      request_write_q <= apb_write;
      request_wdata_q <= apb_wdata;
      request_strb_q  <= apb_strb;
    end
  end

  assign request_toggle = request_toggle_q;
  assign request_addr   = request_addr_q;
  assign request_write  = request_write_q;
  assign request_wdata  = request_wdata_q;
  assign request_strb   = request_strb_q;

  assign apb_ready  = state_q == RESPOND;
  assign apb_rdata  = rdata_q;
  assign apb_slverr = slverr_q;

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

  always @(posedge pclk or posedge test_mode) begin
    if (test_mode !== 1'b0) begin
      reset_history    <= 3'b000;
      assertions_armed <= 1'b0;
    end else begin
      reset_history <= {reset_history[1:0], presetn === 1'b0};
      if (reset_history == 3'b111) begin
        assertions_armed <= 1'b1;
      end
    end
  end

  ready_in_access_phase : assert property (@(posedge pclk) disable iff (!assertions_armed || presetn !== 1'b1)
    !(apb_ready) || (apb_sel && apb_enable));
`endif

endmodule
