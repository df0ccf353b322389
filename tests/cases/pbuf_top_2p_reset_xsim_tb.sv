// ============================================================================
// pbuf_top_2p_reset_xsim_tb.sv : reset from an unknown state, two-port pool top
// ============================================================================

// The derivative keeps the top's module name, ports and resets, so the top's bench runs on its RTL unchanged
module pbuf_top_2p_reset_xsim_tb;

  pbuf_reset_xsim_tb #(
    .LEVEL ("pbuf_top_2p")
  ) u_bench ();

endmodule
