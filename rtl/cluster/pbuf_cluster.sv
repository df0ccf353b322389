// ============================================================================
// pbuf_cluster.sv : cluster engine partition
// ============================================================================

module pbuf_cluster
  import pbuf_pkg::*;
#(
  parameter int QUEUES = 32
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  port_clk,
  input  logic                  port_rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out,

  // Schedule
  input  logic                  sched_valid,
  input  logic [15:0]           sched_entry,
  output logic                  sched_credit,
  output logic                  sched_drop,

  // Fetch requests and grants
  output logic                  fetch_valid,
  output logic [4:0]            fetch_queue,
  output logic [2:0]            fetch_count,
  output logic [15:0]           fetch_seq,
  input  logic                  grant_valid,
  input  logic [5:0]            grant_block,
  input  logic [6:0]            grant_share,

  // Pointer operations
  output logic                  next_valid,
  output logic [1:0]            next_op,
  output logic                  next_last,
  output logic [4:0]            next_queue,
  output logic [5:0]            next_block,
  input  logic                  next_ready,
  input  logic                  next_resp_valid,
  input  logic [4:0]            next_resp_queue,
  input  logic [5:0]            next_resp_block,

  // Pool
  input  logic                  arrive_valid,
  input  logic [7:0]            arrive_cell,
  input  logic                  read_slot,
  output logic                  read_valid,
  output logic [7:0]            read_cell,
  input  logic                  rdata_valid,
  input  logic [63:0]           rdata,

  // Egress port
  output logic                  egress_valid,
  output logic [63:0]           egress_data,
  output logic                  egress_sop,
  output logic                  egress_eop,
  output logic [2:0]            egress_empty,
  input  logic                  egress_ready,
  output logic                  egress_drop,

  // Listed blocks here and in the other clusters
  output logic                  lists_held,
  input  logic                  lists_elsewhere,

  // Register file
  output logic [6:0]            held_blocks
);

  // Pointer operations: four appends of outstanding grants, one release, margin
  localparam int OP_DEPTH = 8;
  localparam int OP_BITS  = $clog2(OP_DEPTH + 1);

  logic                          rst_n;
  logic                          entry_valid;
  logic [QUEUE_BITS-1:0]         entry_queue;
  logic [1:0]                    entry_more;
  logic                          entry_covered;
  logic [4:0]                    entry_tag;
  logic [WINDOW-1:0]             slot_valid;
  logic [WINDOW-1:0]             slot_covered;
  logic [WINDOW*QUEUE_BITS-1:0]  slot_queue;
  logic [4:0]                    head;
  logic                          head_valid;
  logic                          head_covered;
  logic [QUEUE_BITS-1:0]         head_queue;
  logic [7:0]                    head_frame;
  logic                          leave;
  logic                          requested_valid;
  logic [QUEUE_BITS-1:0]         requested_queue;
  logic                          pick_open;
  logic                          pick_valid;
  logic [QUEUE_BITS-1:0]         pick_queue;
  logic [2:0]                    pick_deficit;
  logic [1:0]                    pick_avail;
  logic [4:0]                    pick_cover;
  logic [SEQ_BITS-1:0]           pick_seq;
  logic [4:0]                    pick_slot;
  logic                          pick_run;
  logic                          entry_run;
  logic [SEQ_BITS-1:0]           fetch_seq_next;
  logic [2:0]                    fetch_take;
  logic [1:0]                    fetch_extra;
  logic [4:0]                    cover_first;
  logic                          grant_pending;
  logic [QUEUE_BITS-1:0]         grant_queue;
  logic [2:0]                    grant_count;
  logic [5:0]                    grant_block_held;
  logic                          grant_taken;
  logic [2:0]                    op_reserved;
  logic [OP_BITS-1:0]            op_used;
  logic                          block_freed;
  logic [31:0]                   places_full;
  logic [31:0]                   places_empty;
  logic [7:0]                    read_frame;
  logic                          staging_room;
  logic                          port_down;
  logic                          fifo_full;
  logic                          fifo_write;
  logic [68:0]                   fifo_word;

  // ==========================================================================
  // Reset and scan
  // ==========================================================================

  // The top sends the core reset already synchronized, and it is registered once more here
  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // Chains 0 to 2 are stitched through the core flops after synthesis
  assign scan_out[2:0] = scan_in[2:0];

  // ==========================================================================
  // Units
  // ==========================================================================

  cluster_window u_window (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .sched_valid   (sched_valid),
    .sched_entry   (sched_entry),
    .sched_drop    (sched_drop),
    .entry_valid   (entry_valid),
    .entry_queue   (entry_queue),
    .entry_more    (entry_more),
    .entry_covered (entry_covered),
    .entry_tag     (entry_tag),
    .slot_valid    (slot_valid),
    .slot_covered  (slot_covered),
    .slot_queue    (slot_queue),
    .head          (head),
    .cover_valid   (fetch_valid),
    .cover_queue   (fetch_queue),
    .cover_first   (cover_first),
    .cover_take    (fetch_take),
    .head_valid    (head_valid),
    .head_covered  (head_covered),
    .head_queue    (head_queue),
    .head_frame    (head_frame),
    .leave         (leave)
  );

  cluster_deficit #(
    .QUEUES (QUEUES)
  ) u_deficit (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .entry_valid    (entry_valid),
    .entry_queue    (entry_queue),
    .entry_more     (entry_more),
    .entry_covered  (entry_covered),
    .entry_tag      (entry_tag),
    .entry_run      (entry_run),
    .fetch_valid    (fetch_valid),
    .fetch_queue    (fetch_queue),
    .fetch_seq_next (fetch_seq_next),
    .fetch_take     (fetch_take),
    .fetch_extra    (fetch_extra),
    .pick_queue     (pick_queue),
    .pick_deficit   (pick_deficit),
    .pick_avail     (pick_avail),
    .pick_cover     (pick_cover),
    .pick_seq       (pick_seq),
    .pick_run       (pick_run)
  );

  cluster_rank u_rank (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .slot_valid      (slot_valid),
    .slot_covered    (slot_covered),
    .slot_queue      (slot_queue),
    .head            (head),
    .requested_valid (requested_valid),
    .requested_queue (requested_queue),
    .pick_open       (pick_open),
    .pick_valid      (pick_valid),
    .pick_queue      (pick_queue),
    .pick_slot       (pick_slot)
  );

  cluster_fetch #(
    .OP_DEPTH (OP_DEPTH)
  ) u_fetch (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .pick_valid       (pick_valid),
    .pick_queue       (pick_queue),
    .pick_deficit     (pick_deficit),
    .pick_avail       (pick_avail),
    .pick_cover       (pick_cover),
    .pick_seq         (pick_seq),
    .pick_slot        (pick_slot),
    .departed         (leave),
    .pick_run         (pick_run),
    .entry_run        (entry_run),
    .entry_valid      (entry_valid),
    .entry_queue      (entry_queue),
    .entry_covered    (entry_covered),
    .entry_more       (entry_more),
    .slot_valid       (slot_valid),
    .slot_covered     (slot_covered),
    .head             (head),
    .head_valid       (head_valid),
    .head_covered     (head_covered),
    .head_queue       (head_queue),
    .places_full      (places_full),
    .places_empty     (places_empty),
    .lists_elsewhere  (lists_elsewhere),
    .op_used          (op_used),
    .grant_valid      (grant_valid),
    .grant_block      (grant_block),
    .grant_share      (grant_share),
    .grant_taken      (grant_taken),
    .block_freed      (block_freed),
    .grant_pending    (grant_pending),
    .grant_queue      (grant_queue),
    .grant_count      (grant_count),
    .grant_block_held (grant_block_held),
    .op_reserved      (op_reserved),
    .held_blocks      (held_blocks),
    .fetch_valid      (fetch_valid),
    .fetch_queue      (fetch_queue),
    .fetch_count      (fetch_count),
    .fetch_seq        (fetch_seq),
    .fetch_seq_next   (fetch_seq_next),
    .fetch_take       (fetch_take),
    .fetch_extra      (fetch_extra),
    .cover_first      (cover_first),
    .requested_valid  (requested_valid),
    .requested_queue  (requested_queue),
    .pick_open        (pick_open)
  );

  cluster_reader #(
    .QUEUES   (QUEUES),
    .OP_DEPTH (OP_DEPTH)
  ) u_reader (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .head_valid      (head_valid),
    .head_covered    (head_covered),
    .head_queue      (head_queue),
    .head_frame      (head_frame),
    .arrive_valid    (arrive_valid),
    .arrive_cell     (arrive_cell),
    .read_slot       (read_slot),
    .read_valid      (read_valid),
    .read_cell       (read_cell),
    .read_frame      (read_frame),
    .staging_room    (staging_room),
    .port_down       (port_down),
    .leave           (leave),
    .sched_credit    (sched_credit),
    .egress_drop     (egress_drop),
    .grant_pending   (grant_pending),
    .grant_queue     (grant_queue),
    .grant_block     (grant_block_held),
    .grant_count     (grant_count),
    .op_reserved     (op_reserved),
    .grant_taken     (grant_taken),
    .next_valid      (next_valid),
    .next_op         (next_op),
    .next_last       (next_last),
    .next_queue      (next_queue),
    .next_block      (next_block),
    .next_ready      (next_ready),
    .next_resp_valid (next_resp_valid),
    .next_resp_queue (next_resp_queue),
    .next_resp_block (next_resp_block),
    .op_used         (op_used),
    .block_freed     (block_freed),
    .places_full     (places_full),
    .places_empty    (places_empty),
    .lists_held      (lists_held)
  );

  cluster_staging u_staging (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .alloc       (read_valid),
    .alloc_frame (read_frame),
    .room        (staging_room),
    .rdata_valid (rdata_valid),
    .rdata       (rdata),
    .port_down   (port_down),
    .fifo_full   (fifo_full),
    .fifo_write  (fifo_write),
    .fifo_word   (fifo_word)
  );

  cluster_egress u_egress (
    .core_clk     (core_clk),
    .core_rst_n   (rst_n),
    .scan_en      (scan_en),
    .write        (fifo_write),
    .word         (fifo_word),
    .full         (fifo_full),
    .port_down    (port_down),
    .port_clk     (port_clk),
    .port_rst_n   (port_rst_n),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3]),
    .scan_out     (scan_out[3]),
    .egress_valid (egress_valid),
    .egress_data  (egress_data),
    .egress_sop   (egress_sop),
    .egress_eop   (egress_eop),
    .egress_empty (egress_empty),
    .egress_ready (egress_ready)
  );

endmodule
