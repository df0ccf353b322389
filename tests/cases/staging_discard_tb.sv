// ============================================================================
// staging_discard_tb.sv : staging discard across the end of a port reset
// ============================================================================

module staging_discard_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pbuf_pkg::*;

  // ==========================================================================
  // Unit under test
  // ==========================================================================

  logic                 clk;
  logic                 rst_n;
  logic                 alloc;
  logic [7:0]           alloc_frame;
  logic                 room;
  logic                 rdata_valid;
  logic [WORD_BITS-1:0] rdata;
  logic                 port_down;
  logic                 fifo_write;
  logic [68:0]          fifo_word;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  cluster_staging dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .alloc       (alloc),
    .alloc_frame (alloc_frame),
    .room        (room),
    .rdata_valid (rdata_valid),
    .rdata       (rdata),
    .port_down   (port_down),
    .fifo_full   (1'b0),
    .fifo_write  (fifo_write),
    .fifo_word   (fifo_word)
  );

  // ==========================================================================
  // Checks at the FIFO
  // ==========================================================================

  // Each word carries its cell's number in bits 63:48 and its index in 2:0.
  // A cell whose first word drained while the port was down must not reach
  // the FIFO at all, and every other cell must arrive whole and in order.
  int failures   = 0;
  int discarded [int];
  int next_word [int];
  int written   [int];

  function automatic void fail(string text);
    if (failures == 0) begin
      $display("BENCH FAIL %0.3f ns: %s", $realtime, text);
    end
    failures++;
  endfunction

  always @(posedge clk) begin
    int number;
    int index;
    if (rst_n === 1'b1 && fifo_write === 1'b1) begin
      number = int'(fifo_word[63:48]);
      index = int'(fifo_word[2:0]);
      if (discarded.exists(number)) begin
        fail($sformatf("word %0d of cell %0d, whose first word drained while the port was down, reached the FIFO",
                       index, number));
      end else begin
        if (!next_word.exists(number)) begin
          next_word[number] = 0;
        end
        if (index != next_word[number]) begin
          fail($sformatf("cell %0d: word %0d reached the FIFO, expected word %0d", number, index, next_word[number]));
        end
        if (fifo_word[64] !== (index == 0)) begin
          fail($sformatf("cell %0d word %0d: sop %b", number, index, fifo_word[64]));
        end
        next_word[number] = index + 1;
      end
      written[number] = written.exists(number) ? written[number] + 1 : 1;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // One read: its slot in the next cycle, its eight words from the pool
  // after a fixed latency, one a cycle
  task automatic read_cell(int number);
    @(negedge clk);
    alloc       = 1'b1;
    alloc_frame = {3'd0, 3'd7, 1'b1, 1'b1};
    @(negedge clk);
    alloc = 1'b0;
    repeat (2) @(negedge clk);
    for (int index = 0; index < WORDS_PER_CELL; index++) begin
      rdata_valid = 1'b1;
      rdata       = {16'(number), 45'd0, 3'(index)};
      @(negedge clk);
    end
    rdata_valid = 1'b0;
  endtask

  initial begin
    int number;
    rst_n       = 1'b0;
    alloc       = 1'b0;
    alloc_frame = '0;
    rdata_valid = 1'b0;
    rdata       = '0;
    port_down   = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // The port comes back up 1 to 7 cycles after a cell's first word drained
    // while it was down, so 1 to 7 of its words drain with the port down, then
    // a cell follows with the port up
    number = 1;
    for (int up_after = 1; up_after < WORDS_PER_CELL; up_after++) begin
      port_down = 1'b1;
      discarded[number] = 1;
      fork
        read_cell(number);
        begin
          // The unit's own drain step of the first word, since the port side shows none
          do begin
            @(posedge clk);
          end while (!(dut.advance === 1'b1 && dut.drain_word_q == 3'd0));
          repeat (up_after) @(negedge clk);
          port_down = 1'b0;
        end
      join
      repeat (4) @(negedge clk);
      number++;
      read_cell(number);
      repeat (12) @(negedge clk);
      if (!written.exists(number) || written[number] != WORDS_PER_CELL) begin
        fail($sformatf("cell %0d after the port came up: %0d words written, not 8", number,
                       written.exists(number) ? written[number] : 0));
      end
      number++;
    end

    $display("- %0d cells read, %0d discarded across the end of a port reset", number - 1, discarded.num());
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed", failures);
    end
    $finish;
  end

endmodule
