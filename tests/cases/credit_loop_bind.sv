// ============================================================================
// credit_loop_bind.sv : credit loop monitor at the top's return port
// ============================================================================

bind pbuf_top credit_loop_monitor u_credit_loop (
  .mc_clk     (mc_clk),
  .mc_rst_n   (mc_rst_n),
  .mcr_valid  (mcr_valid),
  .mcr_credit (mcr_credit)
);
