// ============================================================================
// fetch_seq_miter.sv : release 1.1 and current fetch units compared
// ============================================================================

module fetch_seq_miter
  import pbuf_pkg::*;
#(
  // Operation queue depth as the partition sets it
  parameter int OP_DEPTH = 8,
  parameter int OP_BITS  = $clog2(OP_DEPTH + 1)
) (
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   pick_valid,
  input  logic [QUEUE_BITS-1:0]  pick_queue,
  input  logic [2:0]             pick_deficit,
  input  logic [1:0]             pick_avail,
  input  logic [4:0]             pick_cover,
  input  logic [SEQ_BITS-1:0]    pick_seq,
  input  logic [4:0]             pick_slot,
  input  logic                   pick_run,
  input  logic                   entry_run,
  input  logic                   departed,
  input  logic                   entry_valid,
  input  logic [QUEUE_BITS-1:0]  entry_queue,
  input  logic                   entry_covered,
  input  logic [1:0]             entry_more,
  input  logic                   head_valid,
  input  logic                   head_covered,
  input  logic [QUEUE_BITS-1:0]  head_queue,
  input  logic [WINDOW-1:0]      slot_valid,
  input  logic [WINDOW-1:0]      slot_covered,
  input  logic [4:0]             head,
  input  logic [31:0]            places_full,
  input  logic [31:0]            places_empty,
  input  logic                   lists_elsewhere,
  input  logic [OP_BITS-1:0]     op_used,
  input  logic                   grant_valid,
  input  logic [5:0]             grant_block,
  input  logic [SHARE_BITS-1:0]  grant_share,
  input  logic                   grant_taken,
  input  logic                   block_freed
);

  // Output bundle, in port order
  localparam int OUT_BITS = 1 + QUEUE_BITS + 3 + 6 + 3 + SHARE_BITS
                          + 1 + QUEUE_BITS + 3 + SEQ_BITS + SEQ_BITS + 3 + 2 + 4 + 20
                          + 1 + QUEUE_BITS + 1;

  logic                clk;
  logic                armed = 1'b0;
  logic [OUT_BITS-1:0] reference_out;
  logic [OUT_BITS-1:0] revised_out;
  logic                requests_match;
  logic                state_match;
  logic                next_seq_field_ok;
  logic [4:0]          revised_first;
  logic [2:0]          revised_take;
  logic [OUT_BITS-1:0] reference_view;
  logic [OUT_BITS-1:0] revised_view;
  logic                cover_field_match;
  logic                single_rule;

  fetch_seq_clock u_clock (
    .clk (clk)
  );

  // ==========================================================================
  // Units under comparison
  // ==========================================================================

  cluster_fetch_r11 #(
    .OP_DEPTH (OP_DEPTH)
  ) u_reference (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .pick_valid       (pick_valid),
    .pick_queue       (pick_queue),
    .pick_deficit     (pick_deficit),
    .pick_avail       (pick_avail),
    .pick_cover       (pick_cover),
    .pick_seq         (pick_seq),
    .entry_valid      (entry_valid),
    .entry_queue      (entry_queue),
    .entry_covered    (entry_covered),
    .entry_more       (entry_more),
    .head_valid       (head_valid),
    .head_covered     (head_covered),
    .head_queue       (head_queue),
    .op_used          (op_used),
    .grant_valid      (grant_valid),
    .grant_block      (grant_block),
    .grant_share      (grant_share),
    .grant_taken      (grant_taken),
    .block_freed      (block_freed),
    .grant_pending    (reference_out[0]),
    .grant_queue      (reference_out[5:1]),
    .grant_count      (reference_out[8:6]),
    .grant_block_held (reference_out[14:9]),
    .op_reserved      (reference_out[17:15]),
    .held_blocks      (reference_out[24:18]),
    .fetch_valid      (reference_out[25]),
    .fetch_queue      (reference_out[30:26]),
    .fetch_count      (reference_out[33:31]),
    .fetch_seq        (reference_out[49:34]),
    .fetch_seq_next   (reference_out[65:50]),
    .fetch_take       (reference_out[68:66]),
    .fetch_extra      (reference_out[70:69]),
    .cover_enable     (reference_out[74:71]),
    .cover_tags       (reference_out[94:75]),
    .requested_valid  (reference_out[95]),
    .requested_queue  (reference_out[100:96]),
    .pick_open        (reference_out[101])
  );

  cluster_fetch #(
    .OP_DEPTH (OP_DEPTH)
  ) u_revised (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .test_mode        (1'b0),
    .pick_valid       (pick_valid),
    .pick_queue       (pick_queue),
    .pick_deficit     (pick_deficit),
    .pick_avail       (pick_avail),
    .pick_cover       (pick_cover),
    .pick_seq         (pick_seq),
    .pick_slot        (pick_slot),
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
    .departed         (departed),
    .places_full      (places_full),
    .places_empty     (places_empty),
    .lists_elsewhere  (lists_elsewhere),
    .op_used          (op_used),
    .grant_valid      (grant_valid),
    .grant_block      (grant_block),
    .grant_share      (grant_share),
    .grant_taken      (grant_taken),
    .block_freed      (block_freed),
    .grant_pending    (revised_out[0]),
    .grant_queue      (revised_out[5:1]),
    .grant_count      (revised_out[8:6]),
    .grant_block_held (revised_out[14:9]),
    .op_reserved      (revised_out[17:15]),
    .held_blocks      (revised_out[24:18]),
    .fetch_valid      (revised_out[25]),
    .fetch_queue      (revised_out[30:26]),
    .fetch_count      (revised_out[33:31]),
    .fetch_seq        (revised_out[49:34]),
    .fetch_seq_next   (revised_out[65:50]),
    .fetch_take       (revised_out[68:66]),
    .fetch_extra      (revised_out[70:69]),
    .cover_first      (revised_first),
    .requested_valid  (revised_out[95]),
    .requested_queue  (revised_out[100:96]),
    .pick_open        (revised_out[101])
  );

  // The revised unit carries the first cover tag and the take, and the window
  // covers the take's entries from that tag. The reference's four tags and
  // enables are formed from them, and a tag counts only where its enable is set.
  assign revised_take        = revised_out[68:66];
  assign revised_out[74:71]  = {revised_take >= 3'd4, revised_take >= 3'd3, revised_take >= 3'd2, revised_take >= 3'd1};
  assign revised_out[94:75]  = {revised_first + 5'd3, revised_first + 5'd2, revised_first + 5'd1, revised_first};

  always_comb begin
    reference_view = reference_out;
    revised_view   = revised_out;
    for (int target = 0; target < 4; target++) begin
      if (!reference_out[71 + target]) begin
        reference_view[75 + 5*target +: 5] = '0;
      end
      if (!revised_out[71 + target]) begin
        revised_view[75 + 5*target +: 5] = '0;
      end
    end
  end

  // ==========================================================================
  // Register correspondence
  // ==========================================================================

  always_comb begin
    requests_match = 1'b1;
    for (int index = 0; index < 4; index++) begin
      requests_match &= u_reference.request_queue_q[index] == u_revised.request_queue_q[index];
      requests_match &= u_reference.request_count_q[index] == u_revised.request_count_q[index];
      requests_match &= u_reference.request_block_q[index] == u_revised.request_block_q[index];
    end
  end

  // Every register that both units have, with the field register less the
  // reference's next sequence number
  assign state_match = requests_match
                     & (u_reference.fetch_valid_q == u_revised.fetch_valid_q)
                     & (u_reference.share_q == u_revised.share_q)
                     & (u_reference.held_q == u_revised.held_q)
                     & (u_reference.held_plus_q == u_revised.held_plus_q)
                     & (u_reference.write_ptr_q == u_revised.write_ptr_q)
                     & (u_reference.grant_ptr_q == u_revised.grant_ptr_q)
                     & (u_reference.take_ptr_q == u_revised.take_ptr_q)
                     & (u_reference.field_q[12:0] == u_revised.field_q[12:0])
                     & (u_reference.field_q[52:37] == u_revised.field_q[33:18])
                     & cover_field_match
                     & (u_reference.u_field_gate.u_icg.enable_latch == u_revised.u_field_gate.u_icg.enable_latch);

  // The reference's enables follow its take, and each enabled tag is the
  // revised unit's first tag plus its place
  always_comb begin
    cover_field_match = u_reference.field_q[16:13] == {u_reference.field_q[10:8] >= 3'd4, u_reference.field_q[10:8] >= 3'd3,
                                                       u_reference.field_q[10:8] >= 3'd2, u_reference.field_q[10:8] >= 3'd1};
    for (int target = 0; target < 4; target++) begin
      if (u_reference.field_q[13 + target]) begin
        cover_field_match &= u_reference.field_q[17 + 5*target +: 5] == u_revised.field_q[17:13] + 5'(target);
      end
    end
  end

  // The claim behind the change: the old register always holds seq + count
  assign next_seq_field_ok = u_reference.field_q[68:53] == u_reference.field_q[52:37] + SEQ_BITS'(u_reference.field_q[7:5]);

  // ==========================================================================
  // Start state and properties
  // ==========================================================================

  // Both units power up alike in every register they share, and the
  // reference's next sequence number is left free. The first clock edge is
  // in reset, after which the reset input is free.
  always_ff @(posedge clk) begin
    armed <= 1'b1;
  end

  always_comb begin
    if (!armed) begin
      assume (!rst_n);
      assume (state_match);
    end
  end

  // The release has no rules for listed picks, so the units are compared in
  // steps in which the picked queue's grant would not be listed: its flag
  // from the reader is clear and no request of that queue waits for the
  // reader. This holds with or without a valid pick, because the field
  // register also loads in reset and while scan_en is high.
  always_comb begin
    assume (!u_revised.listed);
  end

  // A request of a queue that is not listed and not in a run of its own
  // entries is one cell where the release takes the exact deficit. That rule
  // decides below the last block, at or above half the share and short of
  // four departures, and the counts differ unless the deficit is one, so
  // only such picks are left out, in every step for the same reason as
  // above. A run's pick that waits at the tail, which the release sends, is
  // left out too. Contention acts only through that wait and listed picks
  // and stays free, and so do the run flags and the departures that earn
  // allowances.
  assign single_rule = (u_revised.late ? u_revised.single_late : u_revised.single_early)
                     & ~u_revised.held_last & ~u_revised.held_low & (u_revised.deficit_use != 3'd4);

  always_comb begin
    assume (!(single_rule && u_revised.deficit_use != 3'd1));
    assume (!u_revised.run_wait);
  end

  always_comb begin
    if (armed) begin
      next_seq_equal   : assert (reference_out[65:50] == revised_out[65:50]);
      outputs_equal    : assert (reference_view == revised_view);
      next_seq_field   : assert (next_seq_field_ok);
      registers_equal  : assert (state_match);
      no_hold          : assert (!u_revised.hold_valid_q);
    end
  end

  // Reach checks: a four-cell request whose next sequence number wraps, a
  // reset with a request in the register behind an earlier one, requests of
  // a queue that holds no block that are still compared, and a request far
  // from the head under contention
  always_comb begin
    if (armed) begin
      wrap_reached  : cover (u_revised.fetch_valid_q && u_revised.fetch_count == 3'd4 && u_revised.fetch_seq_next < u_revised.fetch_seq);
      reset_reached : cover (!rst_n && u_revised.fetch_valid_q && u_revised.write_ptr_q != 3'd0);
      single_cell   : cover (rst_n && u_revised.accept && single_rule && u_revised.deficit_use == 3'd1);
      unheld_whole  : cover (rst_n && u_revised.accept && u_revised.unheld && u_revised.held_low && u_revised.count == 3'd4);
      contended     : cover (rst_n && u_revised.accept && u_revised.contended_q && u_revised.pick_distance >= 5'd28);
    end
  end

endmodule
