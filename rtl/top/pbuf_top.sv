// ============================================================================
// pbuf_top.sv : Sarzana-PBUF packet buffer read side, top level
// ============================================================================

module pbuf_top #(
  parameter int QUEUES = 32
) (
  // Clocks, resets and test
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         mc_clk,
  input  logic         mc_rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic [7:0]   port_clk,
  input  logic [7:0]   port_rst_n,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out,

  // Egress, south
  output logic [7:0]   egress_valid,
  output logic [511:0] egress_data,
  output logic [7:0]   egress_sop,
  output logic [7:0]   egress_eop,
  output logic [23:0]  egress_empty,
  input  logic [7:0]   egress_ready,

  // Memory return, north
  input  logic         mcr_valid,
  input  logic [511:0] mcr_data,
  input  logic [31:0]  mcr_tag,
  output logic         mcr_credit,

  // Fetch requests, north
  output logic         fetch_valid,
  output logic [47:0]  fetch_data,

  // APB, north-west
  input  logic [11:0]  apb_addr,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [31:0]  apb_wdata,
  input  logic [3:0]   apb_strb,
  input  logic [2:0]   apb_prot,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,

  // Schedule, east
  input  logic [7:0]   sched_valid,
  input  logic [127:0] sched_entry,
  output logic [7:0]   sched_credit,

  // Descriptor pass-through, west to east
  input  logic [319:0] desc_in,
  output logic [319:0] desc_out
);

  // ==========================================================================
  // Clock roots
  // ==========================================================================

  logic       core_clk_root;
  logic       mc_clk_root;
  logic       pclk_root;
  logic [7:0] port_clk_root;

  pbuf_clock_mux u_core_clock_mux (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk_root)
  );

  pbuf_clock_mux u_mc_clock_mux (
    .clk       (mc_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (mc_clk_root)
  );

  pbuf_clock_mux u_apb_clock_mux (
    .clk       (pclk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (pclk_root)
  );

  pbuf_clock_mux u_port_clock_mux0 (
    .clk       (port_clk[0]),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (port_clk_root[0])
  );

  pbuf_clock_mux u_port_clock_mux1 (
    .clk       (port_clk[1]),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (port_clk_root[1])
  );

  pbuf_clock_mux u_port_clock_mux2 (
    .clk       (port_clk[2]),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (port_clk_root[2])
  );

  pbuf_clock_mux u_port_clock_mux3 (
    .clk       (port_clk[3]),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (port_clk_root[3])
  );

  pbuf_clock_mux u_port_clock_mux4 (
    .clk       (port_clk[4]),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (port_clk_root[4])
  );

  pbuf_clock_mux u_port_clock_mux5 (
    .clk       (port_clk[5]),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (port_clk_root[5])
  );

  pbuf_clock_mux u_port_clock_mux6 (
    .clk       (port_clk[6]),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (port_clk_root[6])
  );

  pbuf_clock_mux u_port_clock_mux7 (
    .clk       (port_clk[7]),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (port_clk_root[7])
  );

  // ==========================================================================
  // Resets and the RTL part of the top scan chains
  // ==========================================================================

  logic       core_reset_sync_n;
  logic       mc_reset_n;
  logic       mc_reset_scan;
  logic       core_reset_at_mc_n;
  logic       apb_reset_n;
  logic [7:0] cluster_reset_q;
  logic       top_reset_stage_q;
  logic       core_reset_n;

  pbuf_reset_sync u_core_reset_sync (
    .clk        (core_clk_root),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[0]),
    .rst_sync_n (core_reset_sync_n),
    .scan_out   (scan_out[0])
  );

  pbuf_reset_sync u_mc_reset_sync (
    .clk        (mc_clk_root),
    .rst_n      (mc_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[6]),
    .rst_sync_n (mc_reset_n),
    .scan_out   (mc_reset_scan)
  );

  // The core reset in the mc_clk domain, where the return FIFO forms the
  // epoch's joint reset from it and the synchronized controller reset
  pbuf_reset_sync u_epoch_reset_sync (
    .clk        (mc_clk_root),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (mc_reset_scan),
    .rst_sync_n (core_reset_at_mc_n),
    .scan_out   (scan_out[6])
  );

  pbuf_reset_sync u_apb_reset_sync (
    .clk        (pclk_root),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7]),
    .rst_sync_n (apb_reset_n),
    .scan_out   (scan_out[7])
  );

  assign scan_out[5:1] = scan_in[5:1];

  // Each partition registers its reset once more, so the top's own logic
  // takes two stages here and the whole core domain leaves reset together
  always_ff @(posedge core_clk_root) begin
    cluster_reset_q   <= {8{core_reset_sync_n}};
    top_reset_stage_q <= core_reset_sync_n;
    core_reset_n      <= top_reset_stage_q;
  end

  // ==========================================================================
  // Descriptor pass-through
  // ==========================================================================

  pbuf_desc_pipe u_desc_pipe (
    .clk      (core_clk_root),
    .desc_in  (desc_in),
    .desc_out (desc_out)
  );

  // ==========================================================================
  // Schedule input
  // ==========================================================================

  logic [7:0]   cluster_sched_valid;
  logic [127:0] cluster_sched_entry;
  logic [7:0]   cluster_sched_credit;
  logic [7:0]   cluster_sched_drop;

  pbuf_sched_in u_sched_in (
    .clk            (core_clk_root),
    .rst_n          (core_reset_n),
    .sched_valid    (sched_valid),
    .sched_entry    (sched_entry),
    .sched_credit   (sched_credit),
    .cluster_valid  (cluster_sched_valid),
    .cluster_entry  (cluster_sched_entry),
    .cluster_credit (cluster_sched_credit)
  );

  // ==========================================================================
  // Allocator
  // ==========================================================================

  logic [7:0]   cluster_fetch_valid;
  logic [39:0]  cluster_fetch_queue;
  logic [23:0]  cluster_fetch_count;
  logic [127:0] cluster_fetch_seq;
  logic [7:0]   cluster_grant_valid;
  logic [5:0]   cluster_grant_block;
  logic [55:0]  cluster_grant_share;
  logic [55:0]  share;
  logic [55:0]  held;
  logic [13:0]  free_count;
  logic         walk_active;
  logic         reissue_pulse;
  logic         release_valid;
  logic [2:0]   release_cluster;
  logic [5:0]   release_block;
  logic [8:0]   entry_cell;
  logic         entry_pending;
  logic         entry_accept;
  logic [3:0]   epoch;
  logic         fetch_enable;
  logic         walk_start;
  logic         walk_trigger;

  pbuf_alloc u_alloc (
    .clk             (core_clk_root),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .request_valid   (cluster_fetch_valid),
    .request_queue   (cluster_fetch_queue),
    .request_count   (cluster_fetch_count),
    .request_seq     (cluster_fetch_seq),
    .grant_valid     (cluster_grant_valid),
    .grant_block     (cluster_grant_block),
    .grant_share     (cluster_grant_share),
    .share           (share),
    .held            (held),
    .free_count      (free_count),
    .walk_active     (walk_active),
    .reissue_pulse   (reissue_pulse),
    .release_valid   (release_valid),
    .release_cluster (release_cluster),
    .release_block   (release_block),
    .check_cell      (entry_cell),
    .check_pending   (entry_pending),
    .accept_valid    (entry_accept),
    .epoch           (epoch),
    .fetch_enable    (fetch_enable),
    .walk_start      (walk_start),
    .walk_trigger    (walk_trigger),
    .fetch_valid     (fetch_valid),
    .fetch_data      (fetch_data)
  );

  // ==========================================================================
  // Pointer pipeline
  // ==========================================================================

  logic [7:0]  cluster_next_valid;
  logic [15:0] cluster_next_op;
  logic [7:0]  cluster_next_last;
  logic [39:0] cluster_next_queue;
  logic [47:0] cluster_next_block;
  logic [7:0]  cluster_next_ready;
  logic [7:0]  cluster_next_resp_valid;
  logic [4:0]  cluster_next_resp_queue;
  logic [5:0]  cluster_next_resp_block;

  logic [7:0] cluster_lists_held;
  logic [7:0] cluster_lists_elsewhere;

  pbuf_pointers u_pointers (
    .clk             (core_clk_root),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .next_valid      (cluster_next_valid),
    .next_op         (cluster_next_op),
    .next_last       (cluster_next_last),
    .next_queue      (cluster_next_queue),
    .next_block      (cluster_next_block),
    .next_ready      (cluster_next_ready),
    .next_resp_valid (cluster_next_resp_valid),
    .next_resp_queue (cluster_next_resp_queue),
    .next_resp_block (cluster_next_resp_block),
    .release_valid   (release_valid),
    .release_cluster (release_cluster),
    .release_block   (release_block),
    .lists_held      (cluster_lists_held),
    .lists_elsewhere (cluster_lists_elsewhere)
  );

  // ==========================================================================
  // Return FIFO
  // ==========================================================================

  logic [1:0]   entry_load;
  logic [2:0]   entry_cluster;
  logic [511:0] entry_data;
  logic         tag_error;
  logic         epoch_drop;
  logic         data_error;

  pbuf_return u_return (
    .mc_clk           (mc_clk_root),
    .mc_rst_n         (mc_reset_n),
    .test_mode        (test_mode),
    .core_rst_at_mc_n (core_reset_at_mc_n),
    .mcr_valid        (mcr_valid),
    .mcr_data         (mcr_data),
    .mcr_tag          (mcr_tag),
    .mcr_credit       (mcr_credit),
    .core_clk         (core_clk_root),
    .core_rst_n       (core_reset_n),
    .epoch            (epoch),
    .fetch_enable     (fetch_enable),
    .walk_start       (walk_start),
    .walk_trigger     (walk_trigger),
    .entry_load       (entry_load),
    .entry_accept     (entry_accept),
    .entry_cell       (entry_cell),
    .entry_cluster    (entry_cluster),
    .entry_data       (entry_data),
    .entry_pending    (entry_pending),
    .tag_error        (tag_error),
    .epoch_drop       (epoch_drop),
    .data_error       (data_error)
  );

  // ==========================================================================
  // Pool and rotator
  // ==========================================================================

  logic         phase_odd;
  logic         request_valid;
  logic [7:0]   request_cell;
  logic [7:0]   column_valid;
  logic [511:0] column_word;
  logic [7:0]   cluster_arrive_valid;
  logic [15:0]  cluster_arrive_cell;
  logic [7:0]   cluster_read_slot;
  logic [7:0]   cluster_read_valid;
  logic [63:0]  cluster_read_cell;
  logic [7:0]   cluster_rdata_valid;
  logic [511:0] cluster_rdata;

  pbuf_pool u_pool (
    .clk           (core_clk_root),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .phase_odd     (phase_odd),
    .request_valid (request_valid),
    .request_cell  (request_cell),
    .column_valid  (column_valid),
    .column_word   (column_word),
    .entry_load    (entry_load),
    .entry_accept  (entry_accept),
    .entry_cell    (entry_cell),
    .entry_cluster (entry_cluster),
    .entry_data    (entry_data),
    .arrive_valid  (cluster_arrive_valid),
    .arrive_cell   (cluster_arrive_cell)
  );

  pbuf_rotator u_rotator (
    .clk           (core_clk_root),
    .rst_n         (core_reset_n),
    .test_mode     (test_mode),
    .read_slot     (cluster_read_slot),
    .read_valid    (cluster_read_valid),
    .read_cell     (cluster_read_cell),
    .rdata_valid   (cluster_rdata_valid),
    .rdata         (cluster_rdata),
    .phase_odd     (phase_odd),
    .request_valid (request_valid),
    .request_cell  (request_cell),
    .column_valid  (column_valid),
    .column_word   (column_word)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [7:0] cluster_egress_drop;

  pbuf_regs u_regs (
    .pclk        (pclk_root),
    .presetn     (apb_reset_n),
    .apb_addr    (apb_addr),
    .apb_sel     (apb_sel),
    .apb_enable  (apb_enable),
    .apb_write   (apb_write),
    .apb_wdata   (apb_wdata),
    .apb_strb    (apb_strb),
    .apb_prot    (apb_prot),
    .apb_rdata   (apb_rdata),
    .apb_ready   (apb_ready),
    .apb_slverr  (apb_slverr),
    .clk         (core_clk_root),
    .rst_n       (core_reset_n),
    .test_mode   (test_mode),
    .share       (share),
    .held        (held),
    .free_count  (free_count),
    .epoch       (epoch),
    .walk_active (walk_active),
    .sched_drop  (cluster_sched_drop),
    .egress_drop (cluster_egress_drop),
    .tag_error   (tag_error),
    .epoch_drop  (epoch_drop),
    .data_error  (data_error),
    .reissue     (reissue_pulse)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  logic [55:0] cluster_held_blocks;

  pbuf_cluster u_cluster0 (
    .core_clk        (core_clk_root),
    .core_rst_n      (cluster_reset_q[0]),
    .port_clk        (port_clk_root[0]),
    .port_rst_n      (port_rst_n[0]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .sched_valid     (cluster_sched_valid[0]),
    .sched_entry     (cluster_sched_entry[15:0]),
    .sched_credit    (cluster_sched_credit[0]),
    .sched_drop      (cluster_sched_drop[0]),
    .fetch_valid     (cluster_fetch_valid[0]),
    .fetch_queue     (cluster_fetch_queue[4:0]),
    .fetch_count     (cluster_fetch_count[2:0]),
    .fetch_seq       (cluster_fetch_seq[15:0]),
    .grant_valid     (cluster_grant_valid[0]),
    .grant_block     (cluster_grant_block),
    .grant_share     (cluster_grant_share[6:0]),
    .next_valid      (cluster_next_valid[0]),
    .next_op         (cluster_next_op[1:0]),
    .next_last       (cluster_next_last[0]),
    .next_queue      (cluster_next_queue[4:0]),
    .next_block      (cluster_next_block[5:0]),
    .next_ready      (cluster_next_ready[0]),
    .next_resp_valid (cluster_next_resp_valid[0]),
    .next_resp_queue (cluster_next_resp_queue),
    .next_resp_block (cluster_next_resp_block),
    .arrive_valid    (cluster_arrive_valid[0]),
    .arrive_cell     (cluster_arrive_cell[7:0]),
    .read_slot       (cluster_read_slot[0]),
    .read_valid      (cluster_read_valid[0]),
    .read_cell       (cluster_read_cell[7:0]),
    .rdata_valid     (cluster_rdata_valid[0]),
    .rdata           (cluster_rdata[63:0]),
    .egress_valid    (egress_valid[0]),
    .egress_data     (egress_data[63:0]),
    .egress_sop      (egress_sop[0]),
    .egress_eop      (egress_eop[0]),
    .egress_empty    (egress_empty[2:0]),
    .egress_ready    (egress_ready[0]),
    .egress_drop     (cluster_egress_drop[0]),
    .lists_held      (cluster_lists_held[0]),
    .lists_elsewhere (cluster_lists_elsewhere[0]),
    .held_blocks     (cluster_held_blocks[6:0])
  );

  pbuf_cluster u_cluster1 (
    .core_clk        (core_clk_root),
    .core_rst_n      (cluster_reset_q[1]),
    .port_clk        (port_clk_root[1]),
    .port_rst_n      (port_rst_n[1]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .sched_valid     (cluster_sched_valid[1]),
    .sched_entry     (cluster_sched_entry[31:16]),
    .sched_credit    (cluster_sched_credit[1]),
    .sched_drop      (cluster_sched_drop[1]),
    .fetch_valid     (cluster_fetch_valid[1]),
    .fetch_queue     (cluster_fetch_queue[9:5]),
    .fetch_count     (cluster_fetch_count[5:3]),
    .fetch_seq       (cluster_fetch_seq[31:16]),
    .grant_valid     (cluster_grant_valid[1]),
    .grant_block     (cluster_grant_block),
    .grant_share     (cluster_grant_share[13:7]),
    .next_valid      (cluster_next_valid[1]),
    .next_op         (cluster_next_op[3:2]),
    .next_last       (cluster_next_last[1]),
    .next_queue      (cluster_next_queue[9:5]),
    .next_block      (cluster_next_block[11:6]),
    .next_ready      (cluster_next_ready[1]),
    .next_resp_valid (cluster_next_resp_valid[1]),
    .next_resp_queue (cluster_next_resp_queue),
    .next_resp_block (cluster_next_resp_block),
    .arrive_valid    (cluster_arrive_valid[1]),
    .arrive_cell     (cluster_arrive_cell[15:8]),
    .read_slot       (cluster_read_slot[1]),
    .read_valid      (cluster_read_valid[1]),
    .read_cell       (cluster_read_cell[15:8]),
    .rdata_valid     (cluster_rdata_valid[1]),
    .rdata           (cluster_rdata[127:64]),
    .egress_valid    (egress_valid[1]),
    .egress_data     (egress_data[127:64]),
    .egress_sop      (egress_sop[1]),
    .egress_eop      (egress_eop[1]),
    .egress_empty    (egress_empty[5:3]),
    .egress_ready    (egress_ready[1]),
    .egress_drop     (cluster_egress_drop[1]),
    .lists_held      (cluster_lists_held[1]),
    .lists_elsewhere (cluster_lists_elsewhere[1]),
    .held_blocks     (cluster_held_blocks[13:7])
  );

  pbuf_cluster u_cluster2 (
    .core_clk        (core_clk_root),
    .core_rst_n      (cluster_reset_q[2]),
    .port_clk        (port_clk_root[2]),
    .port_rst_n      (port_rst_n[2]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16]),
    .sched_valid     (cluster_sched_valid[2]),
    .sched_entry     (cluster_sched_entry[47:32]),
    .sched_credit    (cluster_sched_credit[2]),
    .sched_drop      (cluster_sched_drop[2]),
    .fetch_valid     (cluster_fetch_valid[2]),
    .fetch_queue     (cluster_fetch_queue[14:10]),
    .fetch_count     (cluster_fetch_count[8:6]),
    .fetch_seq       (cluster_fetch_seq[47:32]),
    .grant_valid     (cluster_grant_valid[2]),
    .grant_block     (cluster_grant_block),
    .grant_share     (cluster_grant_share[20:14]),
    .next_valid      (cluster_next_valid[2]),
    .next_op         (cluster_next_op[5:4]),
    .next_last       (cluster_next_last[2]),
    .next_queue      (cluster_next_queue[14:10]),
    .next_block      (cluster_next_block[17:12]),
    .next_ready      (cluster_next_ready[2]),
    .next_resp_valid (cluster_next_resp_valid[2]),
    .next_resp_queue (cluster_next_resp_queue),
    .next_resp_block (cluster_next_resp_block),
    .arrive_valid    (cluster_arrive_valid[2]),
    .arrive_cell     (cluster_arrive_cell[7:0]),
    .read_slot       (cluster_read_slot[2]),
    .read_valid      (cluster_read_valid[2]),
    .read_cell       (cluster_read_cell[23:16]),
    .rdata_valid     (cluster_rdata_valid[2]),
    .rdata           (cluster_rdata[191:128]),
    .egress_valid    (egress_valid[2]),
    .egress_data     (egress_data[191:128]),
    .egress_sop      (egress_sop[2]),
    .egress_eop      (egress_eop[2]),
    .egress_empty    (egress_empty[8:6]),
    .egress_ready    (egress_ready[2]),
    .egress_drop     (cluster_egress_drop[2]),
    .lists_held      (cluster_lists_held[2]),
    .lists_elsewhere (cluster_lists_elsewhere[2]),
    .held_blocks     (cluster_held_blocks[20:14])
  );

  pbuf_cluster u_cluster3 (
    .core_clk        (core_clk_root),
    .core_rst_n      (cluster_reset_q[3]),
    .port_clk        (port_clk_root[3]),
    .port_rst_n      (port_rst_n[3]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:20]),
    .scan_out        (scan_out[23:20]),
    .sched_valid     (cluster_sched_valid[3]),
    .sched_entry     (cluster_sched_entry[63:48]),
    .sched_credit    (cluster_sched_credit[3]),
    .sched_drop      (cluster_sched_drop[3]),
    .fetch_valid     (cluster_fetch_valid[3]),
    .fetch_queue     (cluster_fetch_queue[19:15]),
    .fetch_count     (cluster_fetch_count[11:9]),
    .fetch_seq       (cluster_fetch_seq[63:48]),
    .grant_valid     (cluster_grant_valid[3]),
    .grant_block     (cluster_grant_block),
    .grant_share     (cluster_grant_share[27:21]),
    .next_valid      (cluster_next_valid[3]),
    .next_op         (cluster_next_op[7:6]),
    .next_last       (cluster_next_last[3]),
    .next_queue      (cluster_next_queue[19:15]),
    .next_block      (cluster_next_block[23:18]),
    .next_ready      (cluster_next_ready[3]),
    .next_resp_valid (cluster_next_resp_valid[3]),
    .next_resp_queue (cluster_next_resp_queue),
    .next_resp_block (cluster_next_resp_block),
    .arrive_valid    (cluster_arrive_valid[3]),
    .arrive_cell     (cluster_arrive_cell[15:8]),
    .read_slot       (cluster_read_slot[3]),
    .read_valid      (cluster_read_valid[3]),
    .read_cell       (cluster_read_cell[31:24]),
    .rdata_valid     (cluster_rdata_valid[3]),
    .rdata           (cluster_rdata[255:192]),
    .egress_valid    (egress_valid[3]),
    .egress_data     (egress_data[255:192]),
    .egress_sop      (egress_sop[3]),
    .egress_eop      (egress_eop[3]),
    .egress_empty    (egress_empty[11:9]),
    .egress_ready    (egress_ready[3]),
    .egress_drop     (cluster_egress_drop[3]),
    .lists_held      (cluster_lists_held[3]),
    .lists_elsewhere (cluster_lists_elsewhere[3]),
    .held_blocks     (cluster_held_blocks[27:21])
  );

  pbuf_cluster u_cluster4 (
    .core_clk        (core_clk_root),
    .core_rst_n      (cluster_reset_q[4]),
    .port_clk        (port_clk_root[4]),
    .port_rst_n      (port_rst_n[4]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[27:24]),
    .scan_out        (scan_out[27:24]),
    .sched_valid     (cluster_sched_valid[4]),
    .sched_entry     (cluster_sched_entry[79:64]),
    .sched_credit    (cluster_sched_credit[4]),
    .sched_drop      (cluster_sched_drop[4]),
    .fetch_valid     (cluster_fetch_valid[4]),
    .fetch_queue     (cluster_fetch_queue[24:20]),
    .fetch_count     (cluster_fetch_count[14:12]),
    .fetch_seq       (cluster_fetch_seq[79:64]),
    .grant_valid     (cluster_grant_valid[4]),
    .grant_block     (cluster_grant_block),
    .grant_share     (cluster_grant_share[34:28]),
    .next_valid      (cluster_next_valid[4]),
    .next_op         (cluster_next_op[9:8]),
    .next_last       (cluster_next_last[4]),
    .next_queue      (cluster_next_queue[24:20]),
    .next_block      (cluster_next_block[29:24]),
    .next_ready      (cluster_next_ready[4]),
    .next_resp_valid (cluster_next_resp_valid[4]),
    .next_resp_queue (cluster_next_resp_queue),
    .next_resp_block (cluster_next_resp_block),
    .arrive_valid    (cluster_arrive_valid[4]),
    .arrive_cell     (cluster_arrive_cell[7:0]),
    .read_slot       (cluster_read_slot[4]),
    .read_valid      (cluster_read_valid[4]),
    .read_cell       (cluster_read_cell[39:32]),
    .rdata_valid     (cluster_rdata_valid[4]),
    .rdata           (cluster_rdata[319:256]),
    .egress_valid    (egress_valid[4]),
    .egress_data     (egress_data[319:256]),
    .egress_sop      (egress_sop[4]),
    .egress_eop      (egress_eop[4]),
    .egress_empty    (egress_empty[14:12]),
    .egress_ready    (egress_ready[4]),
    .egress_drop     (cluster_egress_drop[4]),
    .lists_held      (cluster_lists_held[4]),
    .lists_elsewhere (cluster_lists_elsewhere[4]),
    .held_blocks     (cluster_held_blocks[34:28])
  );

  pbuf_cluster u_cluster5 (
    .core_clk        (core_clk_root),
    .core_rst_n      (cluster_reset_q[5]),
    .port_clk        (port_clk_root[5]),
    .port_rst_n      (port_rst_n[5]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:28]),
    .scan_out        (scan_out[31:28]),
    .sched_valid     (cluster_sched_valid[5]),
    .sched_entry     (cluster_sched_entry[95:80]),
    .sched_credit    (cluster_sched_credit[5]),
    .sched_drop      (cluster_sched_drop[5]),
    .fetch_valid     (cluster_fetch_valid[5]),
    .fetch_queue     (cluster_fetch_queue[29:25]),
    .fetch_count     (cluster_fetch_count[17:15]),
    .fetch_seq       (cluster_fetch_seq[95:80]),
    .grant_valid     (cluster_grant_valid[5]),
    .grant_block     (cluster_grant_block),
    .grant_share     (cluster_grant_share[41:35]),
    .next_valid      (cluster_next_valid[5]),
    .next_op         (cluster_next_op[11:10]),
    .next_last       (cluster_next_last[5]),
    .next_queue      (cluster_next_queue[29:25]),
    .next_block      (cluster_next_block[35:30]),
    .next_ready      (cluster_next_ready[5]),
    .next_resp_valid (cluster_next_resp_valid[5]),
    .next_resp_queue (cluster_next_resp_queue),
    .next_resp_block (cluster_next_resp_block),
    .arrive_valid    (cluster_arrive_valid[5]),
    .arrive_cell     (cluster_arrive_cell[15:8]),
    .read_slot       (cluster_read_slot[5]),
    .read_valid      (cluster_read_valid[5]),
    .read_cell       (cluster_read_cell[47:40]),
    .rdata_valid     (cluster_rdata_valid[5]),
    .rdata           (cluster_rdata[383:320]),
    .egress_valid    (egress_valid[5]),
    .egress_data     (egress_data[383:320]),
    .egress_sop      (egress_sop[5]),
    .egress_eop      (egress_eop[5]),
    .egress_empty    (egress_empty[17:15]),
    .egress_ready    (egress_ready[5]),
    .egress_drop     (cluster_egress_drop[5]),
    .lists_held      (cluster_lists_held[5]),
    .lists_elsewhere (cluster_lists_elsewhere[5]),
    .held_blocks     (cluster_held_blocks[41:35])
  );

  pbuf_cluster u_cluster6 (
    .core_clk        (core_clk_root),
    .core_rst_n      (cluster_reset_q[6]),
    .port_clk        (port_clk_root[6]),
    .port_rst_n      (port_rst_n[6]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[35:32]),
    .scan_out        (scan_out[35:32]),
    .sched_valid     (cluster_sched_valid[6]),
    .sched_entry     (cluster_sched_entry[111:96]),
    .sched_credit    (cluster_sched_credit[6]),
    .sched_drop      (cluster_sched_drop[6]),
    .fetch_valid     (cluster_fetch_valid[6]),
    .fetch_queue     (cluster_fetch_queue[34:30]),
    .fetch_count     (cluster_fetch_count[20:18]),
    .fetch_seq       (cluster_fetch_seq[111:96]),
    .grant_valid     (cluster_grant_valid[6]),
    .grant_block     (cluster_grant_block),
    .grant_share     (cluster_grant_share[48:42]),
    .next_valid      (cluster_next_valid[6]),
    .next_op         (cluster_next_op[13:12]),
    .next_last       (cluster_next_last[6]),
    .next_queue      (cluster_next_queue[34:30]),
    .next_block      (cluster_next_block[41:36]),
    .next_ready      (cluster_next_ready[6]),
    .next_resp_valid (cluster_next_resp_valid[6]),
    .next_resp_queue (cluster_next_resp_queue),
    .next_resp_block (cluster_next_resp_block),
    .arrive_valid    (cluster_arrive_valid[6]),
    .arrive_cell     (cluster_arrive_cell[7:0]),
    .read_slot       (cluster_read_slot[6]),
    .read_valid      (cluster_read_valid[6]),
    .read_cell       (cluster_read_cell[55:48]),
    .rdata_valid     (cluster_rdata_valid[6]),
    .rdata           (cluster_rdata[447:384]),
    .egress_valid    (egress_valid[6]),
    .egress_data     (egress_data[447:384]),
    .egress_sop      (egress_sop[6]),
    .egress_eop      (egress_eop[6]),
    .egress_empty    (egress_empty[20:18]),
    .egress_ready    (egress_ready[6]),
    .egress_drop     (cluster_egress_drop[6]),
    .lists_held      (cluster_lists_held[6]),
    .lists_elsewhere (cluster_lists_elsewhere[6]),
    .held_blocks     (cluster_held_blocks[48:42])
  );

  pbuf_cluster u_cluster7 (
    .core_clk        (core_clk_root),
    .core_rst_n      (cluster_reset_q[7]),
    .port_clk        (port_clk_root[7]),
    .port_rst_n      (port_rst_n[7]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[39:36]),
    .scan_out        (scan_out[39:36]),
    .sched_valid     (cluster_sched_valid[7]),
    .sched_entry     (cluster_sched_entry[127:112]),
    .sched_credit    (cluster_sched_credit[7]),
    .sched_drop      (cluster_sched_drop[7]),
    .fetch_valid     (cluster_fetch_valid[7]),
    .fetch_queue     (cluster_fetch_queue[39:35]),
    .fetch_count     (cluster_fetch_count[23:21]),
    .fetch_seq       (cluster_fetch_seq[127:112]),
    .grant_valid     (cluster_grant_valid[7]),
    .grant_block     (cluster_grant_block),
    .grant_share     (cluster_grant_share[55:49]),
    .next_valid      (cluster_next_valid[7]),
    .next_op         (cluster_next_op[15:14]),
    .next_last       (cluster_next_last[7]),
    .next_queue      (cluster_next_queue[39:35]),
    .next_block      (cluster_next_block[47:42]),
    .next_ready      (cluster_next_ready[7]),
    .next_resp_valid (cluster_next_resp_valid[7]),
    .next_resp_queue (cluster_next_resp_queue),
    .next_resp_block (cluster_next_resp_block),
    .arrive_valid    (cluster_arrive_valid[7]),
    .arrive_cell     (cluster_arrive_cell[15:8]),
    .read_slot       (cluster_read_slot[7]),
    .read_valid      (cluster_read_valid[7]),
    .read_cell       (cluster_read_cell[63:56]),
    .rdata_valid     (cluster_rdata_valid[7]),
    .rdata           (cluster_rdata[511:448]),
    .egress_valid    (egress_valid[7]),
    .egress_data     (egress_data[511:448]),
    .egress_sop      (egress_sop[7]),
    .egress_eop      (egress_eop[7]),
    .egress_empty    (egress_empty[23:21]),
    .egress_ready    (egress_ready[7]),
    .egress_drop     (cluster_egress_drop[7]),
    .lists_held      (cluster_lists_held[7]),
    .lists_elsewhere (cluster_lists_elsewhere[7]),
    .held_blocks     (cluster_held_blocks[55:49])
  );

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

  always @(posedge core_clk_root or posedge test_mode) begin
    if (test_mode !== 1'b0) begin
      reset_history    <= 3'b000;
      assertions_armed <= 1'b0;
    end else begin
      reset_history <= {reset_history[1:0], core_reset_n === 1'b0};
      if (reset_history == 3'b111) begin
        assertions_armed <= 1'b1;
      end
    end
  end

  generate
    for (genvar c = 0; c < 8; c++) begin : gen_cluster_check
      fetch_queue_in_range : assert property (@(posedge core_clk_root) disable iff (!assertions_armed || core_reset_n !== 1'b1)
        !(cluster_fetch_valid[c]) || ({1'b0, cluster_fetch_queue[5*c +: 5]} < 6'(QUEUES)));

      next_queue_in_range : assert property (@(posedge core_clk_root) disable iff (!assertions_armed || core_reset_n !== 1'b1)
        !(cluster_next_valid[c]) || ({1'b0, cluster_next_queue[5*c +: 5]} < 6'(QUEUES)));

      cluster_count_within_top_count : assert property (@(posedge core_clk_root) disable iff (!assertions_armed || core_reset_n !== 1'b1)
        cluster_held_blocks[7*c +: 7] <= held[7*c +: 7]);
    end
  endgenerate
`endif

endmodule
