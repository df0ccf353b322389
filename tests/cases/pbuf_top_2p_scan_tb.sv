// ============================================================================
// pbuf_top_2p_scan_tb.sv : scan shift through the two-port pool top
// ============================================================================

// The derivative keeps the top's module name and ports, so the top's bench runs on its netlist unchanged
module pbuf_top_2p_scan_tb;

  pbuf_top_scan_tb #(
    .LEVEL ("pbuf_top_2p")
  ) u_bench ();

endmodule
