-- ============================================================================
-- fetch_protocol.m : fetch, grant, return and credit messages
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  CLUSTERS      : 1;     -- clusters modelled in full
  NEIGHBOURS    : 1;     -- abstract clusters on the same bank (0 or 1)
  QUEUES        : 3;     -- per cluster
  WINDOW        : 3;
  CELLS         : 2;     -- cells per block
  SHARE         : 2;
  CREDITS       : 1;     -- return credits of the controller
  EPOCHS        : 2;
  SEQUENCES     : 2;     -- sequence numbers are kept modulo this
  MORE          : 1;     -- largest value of the entry's more field
  OPERATIONS    : 2;     -- depth of a cluster's pointer operation queue
  PLACES        : 1;     -- blocks per queue in the cluster (current, next)

-- ----------------------------------------------------------------------------
-- Rules under test
-- ----------------------------------------------------------------------------

  HEAD_RESERVE  : true;  -- the last block under the share serves the head only
  BYPASS        : true;  -- a grant to a queue without blocks becomes its current block
  SHARES_FIT    : true;  -- the shares add up to the free list
  ADVANCE_HOLD  : true;  -- one epoch advance request outstanding at a time
  DRAIN_BOUND   : true;  -- no epoch value is reused while requests of it are out
  RESET_ADVANCE : true;  -- mc reset advances the epoch instead of clearing it
  LISTED_WAIT   : true;  -- a listed pick short of a block waits under contention
  LISTED_WHOLE  : true;  -- a listed pick takes a whole block where the cells exist
  UNLISTED_SINGLE : true; -- above half the share a pick that is not listed takes one cell
  WAIT_UNLISTED : false; -- the wait also applies to picks that are not listed
  NEAR_SLOTS    : 1;     -- slots from the head in which no pick waits
  TAIL_SLOTS    : 2;     -- slots from the head from which an allowance is no help

-- ----------------------------------------------------------------------------
-- Faults explored
-- ----------------------------------------------------------------------------

  TAG_ERRORS    : false; -- the controller may corrupt a tag
  MC_RESETS     : false; -- mc_clk may be reset
  CONTENTION    : false; -- other clusters may list blocks

  BLOCKS        : SHARES_FIT ? (CLUSTERS + NEIGHBOURS) * SHARE
                             : (CLUSTERS + NEIGHBOURS) * SHARE - 1;

type
  cluster_t   : 0..CLUSTERS-1;
  queue_t     : 0..QUEUES-1;
  slot_t      : 0..WINDOW-1;
  depth_t     : 0..WINDOW;
  block_t     : scalarset(BLOCKS);
  index_t     : 0..CELLS-1;
  fill_t      : 0..CELLS;
  count_t     : 1..CELLS;
  sequence_t  : 0..SEQUENCES-1;
  epoch_t     : 0..EPOCHS-1;
  held_t      : 0..BLOCKS;
  credit_t    : 0..CREDITS;
  more_t      : 0..MORE;
  op_depth_t  : 0..OPERATIONS;
  op_slot_t   : 0..OPERATIONS-1;
  list_t      : 0..SHARE;
  list_slot_t : 0..SHARE-1;
  places_t    : 0..PLACES;
  fifo_slot_t : 0..CREDITS-1;

  entry_t : record
    queue    : queue_t;
    covered  : boolean;
    sequence : sequence_t;   -- the scheduler's numbering, for the data check
  end;

  current_t : record
    valid : boolean;
    block : block_t;
    index : index_t;
  end;

  next_t : record
    valid : boolean;
    block : block_t;
  end;

  op_kind_t : enum { APPEND, POP, FREE };

  operation_t : record
    kind  : op_kind_t;
    queue : queue_t;
    block : block_t;
  end;

  response_t : record
    queue : queue_t;
    block : block_t;
  end;

  fetch_t : record
    valid    : boolean;
    queue    : queue_t;
    count    : count_t;
    sequence : sequence_t;
  end;

  grant_t : record
    valid : boolean;
    queue : queue_t;
    block : block_t;
  end;

  cell_state_t : enum { IDLE, PENDING, WRITTEN };

  cell_t : record
    state    : cell_state_t;
    cluster  : cluster_t;
    queue    : queue_t;
    sequence : sequence_t;
  end;

  owner_t : record
    valid    : boolean;
    cluster  : cluster_t;
    queue    : queue_t;
    sequence : sequence_t;
    fill     : fill_t;
  end;

  request_t : record
    valid    : boolean;
    cluster  : cluster_t;
    queue    : queue_t;
    sequence : sequence_t;
  end;

  return_t : record
    block    : block_t;
    index    : index_t;
    cluster  : cluster_t;
    queue    : queue_t;
    sequence : sequence_t;
    epoch    : epoch_t;
    tag_ok   : boolean;
  end;

  cluster_state_t : record
    window       : array [slot_t] of entry_t;
    depth        : depth_t;
    deficit      : array [queue_t] of depth_t;
    surplus      : array [queue_t] of fill_t;
    avail        : array [queue_t] of more_t;
    promised     : array [queue_t] of more_t;
    schedule_seq : array [queue_t] of sequence_t;
    fetch_seq    : array [queue_t] of sequence_t;
    outstanding  : boolean;
    request      : fetch_t;
    held         : held_t;
    fill         : array [block_t] of fill_t;
    current      : array [queue_t] of current_t;
    list_length  : array [queue_t] of list_t;
    next         : array [queue_t] of next_t;
    pop_pending  : array [queue_t] of places_t;   -- POP answers on their way
    operations   : array [op_slot_t] of operation_t;
    op_depth     : op_depth_t;
    responses    : array [queue_t] of response_t;
    resp_depth   : 0..QUEUES;
  end;

  list_state_t : record
    blocks : array [list_slot_t] of block_t;
    length : list_t;
  end;

var
  -- clusters
  cluster      : array [cluster_t] of cluster_state_t;

  -- allocator and pointers
  allocator_in : array [cluster_t] of fetch_t;
  grant        : array [cluster_t] of grant_t;
  free         : array [block_t] of boolean;
  top_held     : array [cluster_t] of held_t;
  neighbour    : array [block_t] of boolean;   -- held by the neighbour cluster
  neighbour_held : held_t;
  owner        : array [block_t] of owner_t;
  lists        : array [cluster_t] of array [queue_t] of list_state_t;

  -- pool
  pool         : array [block_t] of array [index_t] of cell_t;

  -- memory controller and return FIFO
  mc_request   : array [block_t] of array [index_t] of array [epoch_t] of request_t;
  mc_credits   : credit_t;
  fifo         : array [fifo_slot_t] of return_t;
  fifo_depth   : credit_t;
  credit_wire  : credit_t;

  -- epoch and resets
  mc_epoch          : epoch_t;
  core_epoch        : epoch_t;
  core_toggle       : boolean;
  mc_toggle         : boolean;
  ack_seen          : boolean;     -- core's view of mc_toggle
  mc_in_reset       : boolean;
  core_sees_down    : boolean;

  -- environment
  quiet        : boolean;
  contended    : boolean;   -- another cluster lists blocks

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------


function next_sequence(s : sequence_t; n : 0..CELLS) : sequence_t;
begin
  return (s + n) % SEQUENCES;
end;

function minimum(a : 0..8; b : 0..8) : 0..8;
begin
  if a < b then
    return a;
  else
    return b;
  endif;
end;


function first_uncovered(c : cluster_t) : depth_t;
begin
  for s : slot_t do
    if s < cluster[c].depth & !cluster[c].window[s].covered then
      return s;
    endif;
  endfor;
  return WINDOW;
end;

-- Places taken: the current block, the next block and the POP answers
function places(c : cluster_t; q : queue_t) : 0..3;
begin
  return (cluster[c].current[q].valid ? 1 : 0) + (cluster[c].next[q].valid ? 1 : 0)
         + cluster[c].pop_pending[q];
end;

-- A grant to q would be appended to its list: every place of the queue is
-- taken, or it has a list
function listed(c : cluster_t; q : queue_t) : boolean;
begin
  return places(c, q) >= PLACES | cluster[c].list_length[q] > 0;
end;

-- The queue holds no place and has no request outstanding
function unheld(c : cluster_t; q : queue_t) : boolean;
begin
  if cluster[c].outstanding then
    if cluster[c].request.queue = q then
      return false;
    endif;
  endif;
  return places(c, q) = 0 & cluster[c].list_length[q] = 0;
end;

-- The cells of q that exist would not fill a block
function short(c : cluster_t; q : queue_t) : boolean;
begin
  return cluster[c].deficit[q] + cluster[c].avail[q] < CELLS;
end;

-- Cells that the fetch policy gives the first uncovered departure's queue,
-- below the last block under the share
function block_cells(c : cluster_t; q : queue_t) : fill_t;
var d : depth_t;
begin
  d := cluster[c].deficit[q];
  if cluster[c].held * 2 < SHARE | (LISTED_WHOLE & listed(c, q)) | d >= CELLS then
    return minimum(CELLS, d + cluster[c].avail[q]);
  elsif UNLISTED_SINGLE & !listed(c, q) then
    return 1;
  else
    return minimum(d, CELLS);
  endif;
end;

-- While another cluster lists blocks, a listed pick short of a block waits
-- for more entries of its queue at the tail, and in the middle band unless
-- the cluster has an allowance
function listed_wait(c : cluster_t; allowance : boolean) : boolean;
var q : queue_t;
    s : depth_t;
begin
  s := first_uncovered(c);
  if !LISTED_WAIT | !contended | s >= WINDOW then
    return false;
  endif;
  q := cluster[c].window[s].queue;
  if !(listed(c, q) | WAIT_UNLISTED) | !short(c, q) then
    return false;
  endif;
  return s >= TAIL_SLOTS | (s >= NEAR_SLOTS & !allowance);
end;

-- Requests of epoch e still out at the controller or in the FIFO
function epoch_in_flight(e : epoch_t) : boolean;
begin
  for b : block_t do
    for i : index_t do
      if mc_request[b][i][e].valid then
        return true;
      endif;
    endfor;
  endfor;
  for f : fifo_slot_t do
    if f < fifo_depth & fifo[f].epoch = e then
      return true;
    endif;
  endfor;
  return false;
end;

-- The last read of a block needs a free operation slot besides the one
-- that an outstanding fetch keeps for its APPEND
function read_room(c : cluster_t) : boolean;
var q : queue_t;
begin
  q := cluster[c].window[0].queue;
  if cluster[c].current[q].index + 1 < cluster[c].fill[cluster[c].current[q].block] then
    return true;
  endif;
  return cluster[c].op_depth + (cluster[c].outstanding ? 1 : 0) < OPERATIONS;
end;

function epoch_in_fifo(e : epoch_t) : boolean;
begin
  for f : fifo_slot_t do
    if f < fifo_depth & fifo[f].epoch = e then
      return true;
    endif;
  endfor;
  return false;
end;

-- ----------------------------------------------------------------------------
-- Message senders
-- ----------------------------------------------------------------------------

procedure send_request(b : block_t; i : index_t);
begin
  if !mc_in_reset then
    assert !mc_request[b][i][core_epoch].valid "second request for one cell in one epoch";
    mc_request[b][i][core_epoch].valid    := true;
    mc_request[b][i][core_epoch].cluster  := owner[b].cluster;
    mc_request[b][i][core_epoch].queue    := owner[b].queue;
    mc_request[b][i][core_epoch].sequence := next_sequence(owner[b].sequence, i);
  endif;
end;

procedure push_operation(c : cluster_t; kind : op_kind_t; q : queue_t; b : block_t);
begin
  assert cluster[c].op_depth < OPERATIONS "pointer operation queue overflow";
  cluster[c].operations[cluster[c].op_depth].kind  := kind;
  cluster[c].operations[cluster[c].op_depth].queue := q;
  cluster[c].operations[cluster[c].op_depth].block := b;
  cluster[c].op_depth := cluster[c].op_depth + 1;
end;

procedure release_block(c : cluster_t; b : block_t);
begin
  assert owner[b].valid & owner[b].cluster = c "release of a block the cluster does not hold";
  for i : index_t do
    assert pool[b][i].state = IDLE "block released with a cell pending or unread";
  endfor;
  free[b] := true;
  top_held[c] := top_held[c] - 1;
  undefine owner[b];
  owner[b].valid := false;
end;

-- Reissue walk: one single-cell request for every pending cell
procedure reissue_walk();
begin
  for b : block_t do
    if owner[b].valid then
      for i : index_t do
        if i < owner[b].fill & pool[b][i].state = PENDING then
          send_request(b, i);
        endif;
      endfor;
    endif;
  endfor;
end;

-- A tag error while a request is outstanding needs no second one: the walk
-- after that request's epoch change reissues its cell too.
procedure request_advance();
begin
  if !ADVANCE_HOLD | core_toggle = ack_seen then
    core_toggle := !core_toggle;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate
begin
  for c : cluster_t do
    undefine cluster[c];
    cluster[c].depth := 0;
    for q : queue_t do
      cluster[c].deficit[q] := 0;
      cluster[c].surplus[q] := 0;
      cluster[c].avail[q] := 0;
      cluster[c].promised[q] := 0;
      cluster[c].schedule_seq[q] := 0;
      cluster[c].fetch_seq[q] := 0;
      cluster[c].current[q].valid := false;
      cluster[c].list_length[q] := 0;
      cluster[c].next[q].valid := false;
      cluster[c].pop_pending[q] := 0;
    endfor;
    cluster[c].outstanding := false;
    cluster[c].held := 0;
    cluster[c].op_depth := 0;
    cluster[c].resp_depth := 0;
    undefine allocator_in[c];
    allocator_in[c].valid := false;
    undefine grant[c];
    grant[c].valid := false;
    top_held[c] := 0;
  endfor;

  undefine lists;
  for c : cluster_t do
    for q : queue_t do
      lists[c][q].length := 0;
    endfor;
  endfor;

  undefine owner;
  undefine pool;
  undefine mc_request;
  for b : block_t do
    free[b] := true;
    neighbour[b] := false;
    owner[b].valid := false;
    for i : index_t do
      pool[b][i].state := IDLE;
      for e : epoch_t do
        mc_request[b][i][e].valid := false;
      endfor;
    endfor;
  endfor;

  undefine fifo;
  fifo_depth := 0;
  neighbour_held := 0;
  mc_credits := CREDITS;
  credit_wire := 0;
  mc_epoch := 0;
  core_epoch := 0;
  core_toggle := false;
  mc_toggle := false;
  ack_seen := false;
  mc_in_reset := false;
  core_sees_down := false;
  quiet := false;
  contended := false;
end;

-- ----------------------------------------------------------------------------
-- Environment: scheduler and faults
-- ----------------------------------------------------------------------------

-- The scheduler, the controller's faults and resets stop for good
rule "quiet"
  !quiet
==>
begin
  quiet := true;
end;

-- Another cluster starts or stops listing blocks. Once quiet the bit keeps
-- its value for good, so a wait that contention never ends is a stuck state.
rule "contention changes"
  CONTENTION & !quiet
==>
begin
  contended := !contended;
end;

ruleset c : cluster_t; q : queue_t; more : more_t do
  rule "schedule entry"
    !quiet & cluster[c].depth < WINDOW
    & more + 1 >= cluster[c].promised[q]
  ==>
  var slot : slot_t;
  begin
    alias k : cluster[c] do
      slot := k.depth;
      k.window[slot].queue := q;
      k.window[slot].sequence := k.schedule_seq[q];
      k.schedule_seq[q] := next_sequence(k.schedule_seq[q], 1);
      k.depth := k.depth + 1;
      k.promised[q] := more;

      -- cover check
      if k.surplus[q] > 0 then
        k.window[slot].covered := true;
        k.surplus[q] := k.surplus[q] - 1;
      else
        k.window[slot].covered := false;
        k.deficit[q] := k.deficit[q] + 1;
      endif;
      if more > k.surplus[q] then
        k.avail[q] := more - k.surplus[q];
      else
        k.avail[q] := 0;
      endif;
    endalias;
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Cluster: fetch, grant, read and pop response
-- ----------------------------------------------------------------------------

-- An allowance may or may not be left in any step. The step that uses one
-- is enabled only where the pick would wait without it.
ruleset c : cluster_t; allowance : boolean do
  rule "fetch request"
    !cluster[c].outstanding & first_uncovered(c) < WINDOW
    & cluster[c].op_depth < OPERATIONS
    & cluster[c].held < SHARE
    & (!HEAD_RESERVE | cluster[c].held + 1 < SHARE | first_uncovered(c) = 0)
    & !listed_wait(c, allowance)
    & (!allowance | listed_wait(c, false))
  ==>
  var q : queue_t;
      d : depth_t;
      first : depth_t;
      n : count_t;
      taken : depth_t;
  begin
    alias k : cluster[c] do
      first := first_uncovered(c);
      q := k.window[first].queue;
      d := k.deficit[q];
      assert d > 0 "picked queue without deficit";

      -- fetch policy
      if HEAD_RESERVE & k.held + 1 = SHARE then
        n := 1;
      else
        n := block_cells(c, q);
      endif;

      -- reach checks of the listed and single-cell rules
      cover "a listed pick near the head fetches less than a block"
        !CONTENTION | NEAR_SLOTS < 2 | (listed(c, q) & k.held + 1 < SHARE & n < CELLS & first < NEAR_SLOTS);
      cover "a listed short pick at the tail is fetched without contention"
        !CONTENTION | TAIL_SLOTS >= WINDOW | (!contended & listed(c, q) & k.held + 1 < SHARE & n < CELLS & first >= TAIL_SLOTS);
      cover "a listed short pick in the middle band is fetched with an allowance"
        !CONTENTION | NEAR_SLOTS >= TAIL_SLOTS | (contended & allowance & listed(c, q) & n < CELLS & first >= NEAR_SLOTS & first < TAIL_SLOTS);
      cover "a listed pick takes a whole block from avail"
        !CONTENTION | (listed(c, q) & k.held * 2 >= SHARE & k.held + 1 < SHARE & d < CELLS & n = CELLS);
      cover "an unheld pick is fetched as one cell"
        !CONTENTION | (unheld(c, q) & k.held * 2 >= SHARE & k.held + 1 < SHARE & d < CELLS & n = 1);
      cover "a pick of a queue with a place taken that is not listed is fetched as one cell"
        !CONTENTION | PLACES < 2 | (places(c, q) > 0 & !listed(c, q) & k.held * 2 >= SHARE & k.held + 1 < SHARE & n = 1);
      cover "a pick with one of two places taken fetches exactly its deficit"
        !CONTENTION | PLACES < 2 | (places(c, q) = 1 & !listed(c, q) & k.held * 2 >= SHARE
                                    & k.held + 1 < SHARE & d < CELLS & n = d);

      -- cover the fetched departures
      taken := minimum(n, d);
      for s : slot_t do
        if s < k.depth & taken > 0 & k.window[s].queue = q & !k.window[s].covered then
          k.window[s].covered := true;
          taken := taken - 1;
        endif;
      endfor;
      taken := minimum(n, d);
      k.deficit[q] := k.deficit[q] - taken;
      k.surplus[q] := k.surplus[q] + n - taken;
      k.avail[q] := k.avail[q] - (n - taken);
      assert k.surplus[q] <= k.promised[q] "fetch of a cell that was never shown to exist";

      k.request.valid := true;
      k.request.queue := q;
      k.request.count := n;
      k.request.sequence := k.fetch_seq[q];
      k.fetch_seq[q] := next_sequence(k.fetch_seq[q], n);
      k.outstanding := true;
      allocator_in[c] := k.request;
    endalias;
  endrule;
endruleset;

ruleset c : cluster_t do
  rule "grant arrival"
    grant[c].valid
  ==>
  var q : queue_t;
      b : block_t;
  begin
    alias k : cluster[c] do
      assert k.outstanding & k.request.queue = grant[c].queue "grant without a request";
      q := grant[c].queue;
      b := grant[c].block;
      k.outstanding := false;
      k.held := k.held + 1;
      k.fill[b] := k.request.count;
      undefine k.request;
      undefine grant[c];
      grant[c].valid := false;

      -- bypass or append
      if BYPASS & k.list_length[q] = 0 & places(c, q) = 0 then
        k.current[q].valid := true;
        k.current[q].block := b;
        k.current[q].index := 0;
      elsif PLACES > 1 & k.list_length[q] = 0 & places(c, q) = 1 then
        k.next[q].valid := true;
        k.next[q].block := b;
      else
        push_operation(c, APPEND, q, b);
        k.list_length[q] := k.list_length[q] + 1;
      endif;
    endalias;
  endrule;

  rule "read departure"
    cluster[c].depth > 0
    & cluster[c].current[cluster[c].window[0].queue].valid
    & pool[cluster[c].current[cluster[c].window[0].queue].block]
          [cluster[c].current[cluster[c].window[0].queue].index].state = WRITTEN
    & read_room(c)
  ==>
  var q : queue_t;
      b : block_t;
      i : index_t;
  begin
    alias k : cluster[c] do
      q := k.window[0].queue;
      b := k.current[q].block;
      i := k.current[q].index;

      -- data and order
      assert k.window[0].covered "read of an uncovered departure";
      assert pool[b][i].cluster = c & pool[b][i].queue = q "departure delivers another queue's cell";
      assert pool[b][i].sequence = k.window[0].sequence "departure delivers a cell out of sequence";

      undefine pool[b][i];
      pool[b][i].state := IDLE;
      for s : slot_t do
        if s + 1 < k.depth then
          k.window[s] := k.window[s + 1];
        endif;
      endfor;
      k.depth := k.depth - 1;
      undefine k.window[k.depth];

      -- block done
      if i + 1 = k.fill[b] then
        k.held := k.held - 1;
        undefine k.fill[b];
        undefine k.current[q];
        k.current[q].valid := false;
        if k.next[q].valid then
          k.current[q].valid := true;
          k.current[q].block := k.next[q].block;
          k.current[q].index := 0;
          undefine k.next[q];
          k.next[q].valid := false;
        endif;
        if k.list_length[q] > 0 then
          push_operation(c, POP, q, b);
          k.list_length[q] := k.list_length[q] - 1;
          k.pop_pending[q] := k.pop_pending[q] + 1;
        else
          push_operation(c, FREE, q, b);
        endif;
      else
        k.current[q].index := i + 1;
      endif;
    endalias;
  endrule;

  rule "pop response"
    cluster[c].resp_depth > 0
  ==>
  var q : queue_t;
  begin
    alias k : cluster[c] do
      q := k.responses[0].queue;
      assert k.pop_pending[q] > 0 & !(k.current[q].valid & k.next[q].valid)
             & (PLACES > 1 | !k.current[q].valid) "pop response not expected";
      if !k.current[q].valid then
        k.current[q].valid := true;
        k.current[q].block := k.responses[0].block;
        k.current[q].index := 0;
      else
        k.next[q].valid := true;
        k.next[q].block := k.responses[0].block;
      endif;
      k.pop_pending[q] := k.pop_pending[q] - 1;
      for r : queue_t do
        if r + 1 < k.resp_depth then
          k.responses[r] := k.responses[r + 1];
        endif;
      endfor;
      k.resp_depth := k.resp_depth - 1;
      undefine k.responses[k.resp_depth];
    endalias;
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Top: allocator and pointer operations
-- ----------------------------------------------------------------------------

ruleset c : cluster_t; b : block_t do
  rule "grant"
    allocator_in[c].valid & top_held[c] < SHARE & free[b]
    & !core_sees_down & !grant[c].valid
  ==>
  begin
    free[b] := false;
    top_held[c] := top_held[c] + 1;
    owner[b].valid := true;
    owner[b].cluster := c;
    owner[b].queue := allocator_in[c].queue;
    owner[b].sequence := allocator_in[c].sequence;
    owner[b].fill := allocator_in[c].count;
    for i : index_t do
      if i < allocator_in[c].count then
        assert pool[b][i].state = IDLE "grant of a block with a live cell";
        pool[b][i].state := PENDING;
        send_request(b, i);
      endif;
    endfor;
    grant[c].valid := true;
    grant[c].queue := allocator_in[c].queue;
    grant[c].block := b;
    undefine allocator_in[c];
    allocator_in[c].valid := false;
  endrule;
endruleset;

-- The neighbour cluster on the same bank takes blocks up to its share and
-- may keep them for good (spare cells of a stopped scheduler)
ruleset b : block_t do
  rule "neighbour grant"
    NEIGHBOURS > 0 & neighbour_held < SHARE & free[b] & !core_sees_down
  ==>
  begin
    free[b] := false;
    neighbour[b] := true;
    neighbour_held := neighbour_held + 1;
  endrule;

  rule "neighbour release"
    !quiet & neighbour[b]
  ==>
  begin
    neighbour[b] := false;
    free[b] := true;
    neighbour_held := neighbour_held - 1;
  endrule;
endruleset;

ruleset c : cluster_t do
  rule "pointer operation"
    cluster[c].op_depth > 0
  ==>
  var op : operation_t;
      head : block_t;
  begin
    alias k : cluster[c] do
      op := k.operations[0];
      for o : op_slot_t do
        if o + 1 < k.op_depth then
          k.operations[o] := k.operations[o + 1];
        endif;
      endfor;
      k.op_depth := k.op_depth - 1;
      undefine k.operations[k.op_depth];

      alias list : lists[c][op.queue] do
        switch op.kind
        case APPEND:
          assert owner[op.block].valid & owner[op.block].cluster = c
                 & owner[op.block].queue = op.queue "append of a block the queue does not own";
          assert list.length < SHARE "list overflow";
          list.blocks[list.length] := op.block;
          list.length := list.length + 1;
        case POP:
          release_block(c, op.block);
          assert list.length > 0 "pop of an empty list";
          head := list.blocks[0];
          for l : list_slot_t do
            if l + 1 < list.length then
              list.blocks[l] := list.blocks[l + 1];
            endif;
          endfor;
          list.length := list.length - 1;
          undefine list.blocks[list.length];
          k.responses[k.resp_depth].queue := op.queue;
          k.responses[k.resp_depth].block := head;
          k.resp_depth := k.resp_depth + 1;
        case FREE:
          release_block(c, op.block);
        endswitch;
      endalias;
    endalias;
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Drained
-- ----------------------------------------------------------------------------

-- Once quiet, only this rule may be enabled in a state without departures,
-- so the verifier's stuck-state check reports any state in which scheduled
-- departures can no longer move.
rule "drained"
  quiet & forall c : cluster_t do cluster[c].depth = 0 end
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Memory controller (mc_clk)
-- ----------------------------------------------------------------------------

ruleset b : block_t; i : index_t; e : epoch_t; corrupt : boolean do
  rule "memory return"
    mc_request[b][i][e].valid & !mc_in_reset & mc_credits > 0
    & (!corrupt | (TAG_ERRORS & !quiet))
  ==>
  begin
    mc_credits := mc_credits - 1;
    fifo[fifo_depth].block := b;
    fifo[fifo_depth].index := i;
    fifo[fifo_depth].cluster := mc_request[b][i][e].cluster;
    fifo[fifo_depth].queue := mc_request[b][i][e].queue;
    fifo[fifo_depth].sequence := mc_request[b][i][e].sequence;
    fifo[fifo_depth].epoch := e;
    fifo[fifo_depth].tag_ok := !corrupt;
    fifo_depth := fifo_depth + 1;
    undefine mc_request[b][i][e];
    mc_request[b][i][e].valid := false;
  endrule;
endruleset;

rule "credit return"
  credit_wire > 0 & !mc_in_reset
==>
begin
  credit_wire := credit_wire - 1;
  assert mc_credits < CREDITS "controller credit above its start";
  mc_credits := mc_credits + 1;
end;

-- With two epoch values in place of sixteen, two advances before the core
-- samples would look like none, so an advance waits for the core's view.
rule "epoch advance"
  core_toggle != mc_toggle & !mc_in_reset & core_epoch = mc_epoch
  & (!DRAIN_BOUND | !epoch_in_flight((mc_epoch + 1) % EPOCHS))
==>
begin
  mc_toggle := core_toggle;
  mc_epoch := (mc_epoch + 1) % EPOCHS;
end;

rule "mc reset"
  MC_RESETS & !quiet & !mc_in_reset & !core_sees_down & core_epoch = mc_epoch
  & (!DRAIN_BOUND | !RESET_ADVANCE | !epoch_in_fifo((mc_epoch + 1) % EPOCHS))
==>
begin
  mc_in_reset := true;
  undefine mc_request;
  for b : block_t do
    for i : index_t do
      for e : epoch_t do
        mc_request[b][i][e].valid := false;
      endfor;
    endfor;
  endfor;
  mc_credits := CREDITS;
  credit_wire := 0;
  mc_toggle := false;
  if RESET_ADVANCE then
    mc_epoch := (mc_epoch + 1) % EPOCHS;
  else
    mc_epoch := 0;
  endif;
end;

rule "mc reset release"
  mc_in_reset & core_sees_down
==>
begin
  mc_in_reset := false;
end;

-- ----------------------------------------------------------------------------
-- Return read side (core_clk)
-- ----------------------------------------------------------------------------

rule "fifo read"
  fifo_depth > 0 & !core_sees_down
==>
var entry : return_t;
begin
  entry := fifo[0];
  for f : fifo_slot_t do
    if f + 1 < fifo_depth then
      fifo[f] := fifo[f + 1];
    endif;
  endfor;
  fifo_depth := fifo_depth - 1;
  undefine fifo[fifo_depth];
  if !mc_in_reset then
    credit_wire := credit_wire + 1;
  endif;

  -- tag parity, epoch, pool write and arrival
  if !entry.tag_ok then
    request_advance();
  elsif entry.epoch = core_epoch then
    assert pool[entry.block][entry.index].state = PENDING "write of a cell that is not pending";
    pool[entry.block][entry.index].state := WRITTEN;
    pool[entry.block][entry.index].cluster := entry.cluster;
    pool[entry.block][entry.index].queue := entry.queue;
    pool[entry.block][entry.index].sequence := entry.sequence;
  endif;
end;

rule "core sees epoch"
  core_epoch != mc_epoch | ack_seen != mc_toggle
==>
begin
  ack_seen := mc_toggle;
  if core_epoch != mc_epoch then
    core_epoch := mc_epoch;
    if !core_sees_down then
      reissue_walk();
    endif;
  endif;
end;

rule "core sees mc reset"
  mc_in_reset & !core_sees_down
==>
begin
  core_sees_down := true;
  undefine fifo;
  fifo_depth := 0;
end;

rule "core sees mc alive"
  !mc_in_reset & core_sees_down
==>
begin
  core_sees_down := false;
  reissue_walk();
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

function block_references(b : block_t) : 0..16;
var count : 0..16;
begin
  count := 0;
  for c : cluster_t do
    if grant[c].valid & grant[c].block = b then
      count := count + 1;
    endif;
    for q : queue_t do
      if cluster[c].current[q].valid & cluster[c].current[q].block = b then
        count := count + 1;
      endif;
      if cluster[c].next[q].valid & cluster[c].next[q].block = b then
        count := count + 1;
      endif;
      for l : list_slot_t do
        if l < lists[c][q].length & lists[c][q].blocks[l] = b then
          count := count + 1;
        endif;
      endfor;
      if q < cluster[c].resp_depth & cluster[c].responses[q].block = b then
        count := count + 1;
      endif;
    endfor;
    for o : op_slot_t do
      if o < cluster[c].op_depth & cluster[c].operations[o].block = b then
        count := count + 1;
      endif;
    endfor;
  endfor;
  return count;
end;

function free_count() : held_t;
var count : held_t;
begin
  count := 0;
  for b : block_t do
    if free[b] then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function releases_in_flight(c : cluster_t) : 0..OPERATIONS;
var count : 0..OPERATIONS;
begin
  count := 0;
  for o : op_slot_t do
    if o < cluster[c].op_depth & cluster[c].operations[o].kind != APPEND then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

cover "a listed pick waits for more entries of its queue"
  !CONTENTION | exists c : cluster_t do
    listed_wait(c, false) & !cluster[c].outstanding & cluster[c].held + 1 < SHARE
    & cluster[c].op_depth < OPERATIONS
  end;

cover "a listed pick at the tail waits with an allowance left"
  !CONTENTION | TAIL_SLOTS >= WINDOW | exists c : cluster_t do
    listed_wait(c, true) & !cluster[c].outstanding & cluster[c].held + 1 < SHARE
    & cluster[c].op_depth < OPERATIONS
  end;

invariant "a block is held by exactly one queue or is free"
  forall b : block_t do
    (free[b] | neighbour[b]) ? block_references(b) = 0 & !owner[b].valid & !(free[b] & neighbour[b])
                             : block_references(b) = 1 & owner[b].valid
  end;

invariant "a queue lists blocks only while its places are taken"
  forall c : cluster_t do
    forall q : queue_t do
      places(c, q) <= PLACES & (cluster[c].list_length[q] = 0 | places(c, q) = PLACES)
    end
  end;

invariant "free list and held counts agree"
  free_count() + top_held[0] + neighbour_held = BLOCKS
  & forall c : cluster_t do
      top_held[c] = cluster[c].held + releases_in_flight(c) + (grant[c].valid ? 1 : 0)
    end;

invariant "share never exceeded"
  neighbour_held <= SHARE
  & forall c : cluster_t do top_held[c] <= SHARE & cluster[c].held <= SHARE end;

invariant "controller credits conserved"
  mc_in_reset | core_sees_down | mc_credits + fifo_depth + credit_wire = CREDITS;

invariant "cells live only in held blocks"
  forall b : block_t do
    forall i : index_t do
      pool[b][i].state = IDLE | (owner[b].valid & i < owner[b].fill)
    end
  end;

