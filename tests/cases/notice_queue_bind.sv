// ============================================================================
// notice_queue_bind.sv : notice queue and bank hold monitors, two-port pool
// ============================================================================

bind pbuf_notice_queue notice_depth_monitor #(
  .COUNT_BITS (COUNT_BITS)
) u_depth (
  .clk   (clk),
  .rst_n (rst_n),
  .count (count_q)
);

bind pbuf_pool_2p bank_hold_monitor u_hold (
  .clk       (clk),
  .rst_n     (rst_n),
  .bank_hold (bank_hold_q)
);
