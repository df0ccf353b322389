// ============================================================================
// read_slots_count.sv : pointer operation and stall counts
// ============================================================================

module read_slots_count (
  input  logic       clk,
  input  logic       start,
  input  logic       take,
  input  logic       empty,
  input  logic       accept,
  input  logic [1:0] op,
  input  logic [4:0] room
);

  import pbuf_pkg::*;

  bit     counting = 0;
  longint appends  = 0;
  longint pops     = 0;
  longint frees    = 0;
  longint stalls   = 0;
  longint full     = 0;

  // An operation stalls when it waits at the head of the queue, or arrives
  // at an empty queue, and does not start
  always @(posedge clk) begin
    if (counting) begin
      if (start) begin
        appends += (op == OP_APPEND) ? 1 : 0;
        pops    += (op == OP_POP) ? 1 : 0;
        frees   += (op == OP_FREE) ? 1 : 0;
      end
      if (!start && (!empty || accept)) begin
        stalls++;
      end
      if (room >= 5'd16) begin
        full++;
      end
    end
  end

endmodule

bind pbuf_pointers read_slots_count u_count (
  .clk    (clk),
  .start  (start),
  .take   (take),
  .empty  (empty_q),
  .accept (accept),
  .op     (candidate.op),
  .room   (count_room)
);
