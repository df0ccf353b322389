-- ============================================================================
-- pointer_pipeline.m : pointer operations and queue lists, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  CLUSTERS     : 2;     -- two clusters of one bank (the cycle rule is written for two)
  QUEUES       : 2;     -- per cluster
  BLOCKS       : 6;     -- the bank's free list
  CLUSTER_OPS  : 3;     -- a cluster's pointer operation queue
  REQUESTS     : 1;     -- a cluster's fetch requests not yet taken
  OP_SLOTS     : 2;     -- the top's operation queue
  WAIT_LIMIT   : 4;     -- cycles an operation may wait on its channel
  DRAIN_PROOF  : false; -- prove that every state can drain (single-threaded, slow)
  PLACES       : 2;     -- blocks a queue holds in the cluster (1 is the earlier rule)
  LIST_COVERS  : false; -- require the collisions that need listed blocks in two queues

-- ----------------------------------------------------------------------------
-- Rules under test
-- ----------------------------------------------------------------------------

  STALL        : true;  -- a read waits while the operation ahead writes its SRAM
  DIRECT_STALL : true;  -- the same check for an operation that starts from the channel
  TAIL_READ    : true;  -- the last POP reads the tail while the head is written
  GRANT_BYPASS : true;  -- a grant to a queue without blocks becomes its current block
  BYPASS_POP   : true;  -- the bypass also requires no pop pending
  NEXT_BYPASS_POP : true; -- a grant loaded as the next block also requires no pop pending
  ANSWER_ORDER : true;  -- an answer is placed after the same cycle's update
  GRANT_WAITS  : true;  -- a grant waits in a cycle with a departure update
  READ_ROOM    : true;  -- a departure needs room for its POP or FREE
  FETCH_ROOM   : 2;     -- slots a fetch leaves beyond the reserved ones

  NONE         : QUEUES;

type
  cluster_t    : 0..CLUSTERS-1;
  queue_t      : 0..QUEUES-1;
  choice_t     : 0..QUEUES;          -- a queue, or NONE
  block_t      : scalarset(BLOCKS);
  length_t     : 0..BLOCKS;
  op_count_t   : 0..CLUSTER_OPS;
  slot_count_t : 0..OP_SLOTS;
  request_t    : 0..REQUESTS;
  pending_t    : 0..2;
  wait_t       : 0..WAIT_LIMIT;

  op_kind_t : enum { APPEND, POP, FREE };

  -- an operation on a next_ channel (a FREE carries no queue)
  operation_t : record
    kind    : op_kind_t;
    last    : boolean;
    cluster : cluster_t;
    queue   : queue_t;
    block   : block_t;
  end;

  list_t : record
    blocks : array [0..BLOCKS-1] of block_t;
    length : length_t;
  end;

  cluster_state_t : record
    ops           : array [0..CLUSTER_OPS-1] of operation_t;
    used          : op_count_t;
    reserved      : request_t;
    current_valid : array [queue_t] of boolean;
    current_block : array [queue_t] of block_t;
    next_valid    : array [queue_t] of boolean;
    next_block    : array [queue_t] of block_t;
    list_length   : array [queue_t] of length_t;
    pop_pending   : array [queue_t] of pending_t;
    answer_valid  : boolean;        -- POP answer register at the partition input
    answer_queue  : queue_t;
    answer_block  : block_t;
    depart_valid  : boolean;        -- a finished block is updated in this cycle
    depart_queue  : queue_t;
    depart_block  : block_t;
    waited        : wait_t;
    granted       : array [queue_t] of list_t;   -- reference of blocks granted and not finished
  end;

  stage_t : record
    valid     : boolean;
    op        : operation_t;
    from_tail : boolean;
  end;

var
  cluster        : array [cluster_t] of cluster_state_t;

  -- channel arbitration and operation queue
  ready          : array [cluster_t] of boolean;
  priority       : array [cluster_t] of boolean;
  slots          : array [0..OP_SLOTS-1] of operation_t;
  slot_count     : slot_count_t;

  -- read and write stages
  read_stage     : stage_t;
  write_stage    : stage_t;

  -- head and tail SRAMs, their read data registers, link table
  head_word      : array [cluster_t] of array [queue_t] of block_t;
  tail_word      : array [cluster_t] of array [queue_t] of block_t;
  head_rdata     : block_t;
  tail_rdata     : block_t;
  link           : array [block_t] of block_t;

  -- pop answers and releases
  response_valid : array [cluster_t] of boolean;
  response_queue : queue_t;
  response_block : block_t;
  release_valid  : boolean;
  release_block  : block_t;

  -- allocator free list
  free_list      : array [0..BLOCKS-1] of block_t;
  free_count     : length_t;

  -- reference lists in execution order
  listed         : array [cluster_t] of array [queue_t] of list_t;

-- ----------------------------------------------------------------------------
-- Lists
-- ----------------------------------------------------------------------------

procedure list_append(var list : list_t; b : block_t);
begin
  assert list.length < BLOCKS "reference list overflow";
  list.blocks[list.length] := b;
  list.length := list.length + 1;
end;

procedure list_drop_first(var list : list_t);
begin
  for i : 0..BLOCKS-2 do
    if i + 1 < list.length then
      list.blocks[i] := list.blocks[i + 1];
    endif;
  endfor;
  list.length := list.length - 1;
  undefine list.blocks[list.length];
end;

-- A word that was never written, or is dead, reads as undefined
procedure word_copy(var data : block_t; word : block_t);
begin
  if isundefined(word) then
    undefine data;
  else
    data := word;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Operations
-- ----------------------------------------------------------------------------

function writes_head(op : operation_t) : boolean;
begin
  return (op.kind = APPEND & op.last) | (op.kind = POP & !op.last);
end;

function writes_tail(op : operation_t) : boolean;
begin
  return op.kind = APPEND;
end;

-- The read of op would use a port that the operation in the read stage
-- writes in the next cycle
function conflict(op : operation_t) : boolean;
var head_busy : boolean;
    tail_busy : boolean;
begin
  head_busy := read_stage.valid & writes_head(read_stage.op);
  tail_busy := read_stage.valid & writes_tail(read_stage.op);
  if op.kind = APPEND then
    return !op.last & tail_busy;
  elsif op.kind = POP & !op.last then
    return head_busy;
  elsif op.kind = POP then
    return head_busy & tail_busy;
  endif;
  return false;
end;

function stall_pair(ahead_kind : op_kind_t; ahead_last : boolean;
                    next_kind : op_kind_t; next_last : boolean;
                    stall : boolean; next : operation_t) : boolean;
begin
  return stall & read_stage.valid
         & read_stage.op.kind = ahead_kind & read_stage.op.last = ahead_last
         & next.kind = next_kind & next.last = next_last;
end;

procedure push_op(c : cluster_t; kind : op_kind_t; last : boolean; q : queue_t; b : block_t);
begin
  alias k : cluster[c] do
    assert k.used < CLUSTER_OPS "cluster operation queue overflow";
    k.ops[k.used].kind := kind;
    k.ops[k.used].cluster := c;
    k.ops[k.used].block := b;
    if kind = FREE then
      k.ops[k.used].last := false;
      undefine k.ops[k.used].queue;
    else
      k.ops[k.used].last := last;
      k.ops[k.used].queue := q;
    endif;
    k.used := k.used + 1;
  endalias;
end;

procedure pop_op(c : cluster_t);
begin
  alias k : cluster[c] do
    for i : 0..CLUSTER_OPS-2 do
      if i + 1 < k.used then
        k.ops[i] := k.ops[i + 1];
      endif;
    endfor;
    k.used := k.used - 1;
    undefine k.ops[k.used];
  endalias;
end;

-- ----------------------------------------------------------------------------
-- Write stage
-- ----------------------------------------------------------------------------

-- Checks the words that the operation read against the reference list, and
-- returns the head and tail writes and the pop answer
procedure write_stage_work(var head_write : boolean; var head_value : block_t;
                           var tail_write : boolean; var popped : block_t);
var next_head : block_t;
begin
  head_write := false;
  tail_write := false;
  undefine head_value;
  undefine popped;
  if write_stage.op.kind = FREE then
    return;
  endif;

  alias op : write_stage.op do
  alias ref : listed[op.cluster][op.queue] do
    switch op.kind
    case APPEND:
      tail_write := true;
      if op.last then
        assert ref.length = 0 "APPEND marked last on a list that is not empty";
        head_write := true;
        head_value := op.block;
      else
        assert !isundefined(tail_rdata) "APPEND read no tail word";
        assert ref.length > 0 "APPEND to an empty list not marked last";
        assert tail_rdata = ref.blocks[ref.length - 1] "APPEND read a stale tail";
        link[tail_rdata] := op.block;
      endif;
      list_append(ref, op.block);

    case POP:
      if write_stage.from_tail then
        word_copy(popped, tail_rdata);
      else
        word_copy(popped, head_rdata);
      endif;
      assert !isundefined(popped) "POP read no head word";
      assert ref.length > 0 "POP of an empty list";
      assert popped = ref.blocks[0] "POP read a stale head";
      if op.last then
        assert ref.length = 1 "POP marked last on a list of several blocks";
      else
        assert ref.length > 1 "POP of a list of one block not marked last";
        assert !isundefined(link[popped]) "POP read no link";
        next_head := link[popped];
        assert next_head = ref.blocks[1] "POP read a stale link";
        head_write := true;
        head_value := next_head;
        undefine link[popped];
      endif;
      list_drop_first(ref);

    else
    endswitch;
  endalias;
  endalias;
end;

-- ----------------------------------------------------------------------------
-- One core cycle
-- ----------------------------------------------------------------------------

procedure clock(fetch : array [cluster_t] of boolean;
                take  : array [cluster_t] of choice_t;
                read  : array [cluster_t] of choice_t);
var
  accepted        : array [cluster_t] of boolean;
  accept          : boolean;
  incoming        : operation_t;
  waiting         : array [cluster_t] of boolean;
  room            : boolean;
  pick_found      : boolean;
  pick            : cluster_t;
  empty           : boolean;
  candidate       : operation_t;
  has_candidate   : boolean;
  start           : boolean;
  direct          : boolean;
  from_tail       : boolean;
  read_head       : boolean;
  read_tail       : boolean;
  head_write      : boolean;
  head_value      : block_t;
  tail_write      : boolean;
  popped          : block_t;
  next_head_rdata : block_t;
  next_tail_rdata : block_t;
  returned_valid  : array [cluster_t] of boolean;
  returned_queue  : queue_t;
  returned_block  : block_t;
  to_current      : boolean;
  position        : length_t;
  freed_valid     : boolean;
  freed_block     : block_t;
  granted_block   : block_t;
  old             : cluster_state_t;
  pushed          : array [cluster_t] of boolean;
  bypass          : boolean;
  next_bypass     : boolean;
  seen_next_current : boolean;
  seen_two_pending  : boolean;
  seen_answer_ahead : boolean;
  seen_answer_next  : boolean;
  seen_grant_next   : boolean;
  seen_grant_behind : boolean;
  q               : queue_t;
  b               : block_t;
begin
  -- registers seen by the clusters in this cycle
  returned_valid := response_valid;
  if exists c : cluster_t do response_valid[c] end then
    returned_queue := response_queue;
    returned_block := response_block;
  else
    undefine returned_queue;
    undefine returned_block;
  endif;
  freed_valid := release_valid;
  if release_valid then
    freed_block := release_block;
  else
    undefine freed_block;
  endif;

  -- channel accept and round robin
  accept := false;
  undefine incoming;
  for c : cluster_t do
    accepted[c] := ready[c] & cluster[c].used > 0;
    assert !ready[c] | cluster[c].used > 0 "ready without an operation";
    if accepted[c] then
      accept := true;
      incoming := cluster[c].ops[0];
    endif;
    waiting[c] := cluster[c].used > 0 & !accepted[c];
  endfor;

  room := slot_count + (accept ? 1 : 0) < OP_SLOTS;

  pick_found := false;
  for c : cluster_t do
    if !pick_found & waiting[c] & priority[c] then
      pick_found := true;
      pick := c;
    endif;
  endfor;
  for c : cluster_t do
    if !pick_found & waiting[c] then
      pick_found := true;
      pick := c;
    endif;
  endfor;

  -- start of the next operation
  empty := slot_count = 0;
  has_candidate := !empty | accept;
  if empty then
    candidate := incoming;
    start := accept & !(STALL & DIRECT_STALL & conflict(incoming));
  else
    candidate := slots[0];
    start := !(STALL & conflict(slots[0]));
  endif;
  direct := start & empty;
  from_tail := TAIL_READ & start & candidate.kind = POP & candidate.last
               & read_stage.valid & writes_head(read_stage.op);

  -- a stall leaves the read stage empty, so no operation waits two cycles
  assert !has_candidate | start | read_stage.valid "an operation waited behind an empty read stage";

  -- collisions that the run must reach
  cover "a read waits for the port" has_candidate & !start;
  cover "an operation starts from the channel" direct;
  cover "an operation waits in the queue" accept & !direct;
  cover "the last POP reads the tail" !LIST_COVERS | from_tail;
  cover "APPEND to an empty list stalls an APPEND" !LIST_COVERS |
    stall_pair(APPEND, true, APPEND, false, has_candidate & !start, candidate);
  cover "APPEND to an empty list stalls a POP" !LIST_COVERS |
    stall_pair(APPEND, true, POP, false, has_candidate & !start, candidate);
  cover "APPEND to an empty list stalls the last POP"
    stall_pair(APPEND, true, POP, true, has_candidate & !start, candidate);
  cover "APPEND stalls an APPEND" !LIST_COVERS |
    stall_pair(APPEND, false, APPEND, false, has_candidate & !start, candidate);
  cover "POP stalls a POP" !LIST_COVERS |
    stall_pair(POP, false, POP, false, has_candidate & !start, candidate);
  cover "ready held back for room" pick_found & !room;
  cover "both channels wait" waiting[0] & waiting[1];
  cover "a channel waits the limit" !LIST_COVERS | exists c : cluster_t do waiting[c] & cluster[c].waited = WAIT_LIMIT - 1 end;
  cover "two operations of one queue back to back" !LIST_COVERS |
    start & read_stage.valid & candidate.kind != FREE & read_stage.op.kind != FREE
    & candidate.cluster = read_stage.op.cluster & candidate.queue = read_stage.op.queue;
  cover "POP reads the link that the APPEND ahead writes" !LIST_COVERS |
    read_stage.valid & write_stage.valid
    & read_stage.op.kind = POP & !read_stage.op.last & write_stage.op.kind = APPEND & !write_stage.op.last
    & read_stage.op.cluster = write_stage.op.cluster & read_stage.op.queue = write_stage.op.queue;

  -- write stage
  head_write := false;
  tail_write := false;
  undefine head_value;
  undefine popped;
  if write_stage.valid then
    write_stage_work(head_write, head_value, tail_write, popped);
  endif;

  -- SRAM ports, where the write stage wins
  read_head := read_stage.valid & read_stage.op.kind = POP & !read_stage.from_tail;
  read_tail := read_stage.valid
               & ((read_stage.op.kind = APPEND & !read_stage.op.last) | read_stage.from_tail);

  if head_write then
    word_copy(next_head_rdata, head_word[write_stage.op.cluster][write_stage.op.queue]);
    head_word[write_stage.op.cluster][write_stage.op.queue] := head_value;
  elsif read_head then
    word_copy(next_head_rdata, head_word[read_stage.op.cluster][read_stage.op.queue]);
  else
    undefine next_head_rdata;
  endif;

  if tail_write then
    word_copy(next_tail_rdata, tail_word[write_stage.op.cluster][write_stage.op.queue]);
    tail_word[write_stage.op.cluster][write_stage.op.queue] := write_stage.op.block;
  elsif read_tail then
    word_copy(next_tail_rdata, tail_word[read_stage.op.cluster][read_stage.op.queue]);
  else
    undefine next_tail_rdata;
  endif;

  -- a list that the write stage emptied has dead head and tail words
  if write_stage.valid & write_stage.op.kind = POP & write_stage.op.last then
    undefine head_word[write_stage.op.cluster][write_stage.op.queue];
    undefine tail_word[write_stage.op.cluster][write_stage.op.queue];
  endif;

  word_copy(head_rdata, next_head_rdata);
  word_copy(tail_rdata, next_tail_rdata);

  -- pop answer and release registers
  for c : cluster_t do
    response_valid[c] := write_stage.valid & write_stage.op.kind = POP & write_stage.op.cluster = c;
  endfor;
  if write_stage.valid & write_stage.op.kind = POP then
    response_queue := write_stage.op.queue;
    response_block := popped;
  else
    undefine response_queue;
    undefine response_block;
  endif;
  release_valid := write_stage.valid & write_stage.op.kind != APPEND;
  if release_valid then
    release_block := write_stage.op.block;
  else
    undefine release_block;
  endif;

  -- stages advance
  write_stage := read_stage;
  if start then
    read_stage.valid := true;
    read_stage.op := candidate;
    read_stage.from_tail := from_tail;
  else
    undefine read_stage;
    read_stage.valid := false;
  endif;

  -- operation queue
  if start & !empty then
    for i : 0..OP_SLOTS-2 do
      if i + 1 < slot_count then
        slots[i] := slots[i + 1];
      endif;
    endfor;
    slot_count := slot_count - 1;
    undefine slots[slot_count];
  endif;
  if accept & !direct then
    assert slot_count < OP_SLOTS "operation queue overflow";
    slots[slot_count] := incoming;
    slot_count := slot_count + 1;
  endif;

  -- ready is registered, and its room check leaves out this cycle's start
  for c : cluster_t do
    ready[c] := pick_found & pick = c & room;
  endfor;
  if pick_found then
    for c : cluster_t do
      priority[c] := c > pick;
    endfor;
  endif;

  -- cycles that each channel has waited
  for c : cluster_t do
    if waiting[c] then
      assert cluster[c].waited < WAIT_LIMIT "an operation waited too long on its channel";
      cluster[c].waited := cluster[c].waited + 1;
    else
      cluster[c].waited := 0;
    endif;
  endfor;

  -- clusters
  seen_next_current := false;
  seen_two_pending := false;
  seen_answer_ahead := false;
  seen_answer_next := false;
  seen_grant_next := false;
  seen_grant_behind := false;
  for c : cluster_t do
    old := cluster[c];
    pushed[c] := old.depart_valid | take[c] != NONE;
    alias k : cluster[c] do

      -- channel
      if accepted[c] then
        pop_op(c);
      endif;

      -- update after the last cell of a block was read: the next block
      -- becomes current
      if old.depart_valid then
        q := old.depart_queue;
        b := old.depart_block;
        assert old.current_valid[q] & old.current_block[q] = b "departure from a block that is not current";
        assert old.granted[q].length > 0 & old.granted[q].blocks[0] = b "block finished out of grant order";
        list_drop_first(k.granted[q]);
        if old.next_valid[q] then
          seen_next_current := true;
          k.current_valid[q] := true;
          k.current_block[q] := old.next_block[q];
        else
          k.current_valid[q] := false;
          undefine k.current_block[q];
        endif;
        k.next_valid[q] := false;
        undefine k.next_block[q];
        if take[c] = NONE then
          if old.list_length[q] != 0 then
            assert old.pop_pending[q] < 2 "more than two POP answers pending";
            push_op(c, POP, old.list_length[q] = 1, q, b);
            k.list_length[q] := old.list_length[q] - 1;
            k.pop_pending[q] := old.pop_pending[q] + 1;
            seen_two_pending := seen_two_pending | old.pop_pending[q] = 1;
          else
            push_op(c, FREE, false, q, b);
          endif;
        elsif old.list_length[q] != 0 then
          -- the channel takes one push a cycle, and the APPEND wins
          k.list_length[q] := old.list_length[q] - 1;
          k.pop_pending[q] := old.pop_pending[q] + 1;
        endif;
      endif;

      -- pop answer from the input register, placed after the update
      if old.answer_valid then
        q := old.answer_queue;
        assert old.pop_pending[q] > 0 & !(old.current_valid[q] & old.next_valid[q]) "POP answer not expected";
        position := k.current_valid[q] ? 1 : 0;
        assert position < k.granted[q].length "POP answer for a queue without blocks";
        assert old.answer_block = k.granted[q].blocks[position]
               "POP answer is not the block that the reference list holds";
        if ANSWER_ORDER then
          to_current := !k.current_valid[q];
        else
          to_current := !old.current_valid[q];
        endif;
        cover "an answer in the update cycle of its queue"
          PLACES = 1 | old.depart_valid & old.depart_queue = q;
        if to_current then
          assert !k.current_valid[q] "POP answer with a valid current block";
          seen_answer_ahead := seen_answer_ahead | k.next_valid[q];
          k.current_valid[q] := true;
          k.current_block[q] := old.answer_block;
        else
          seen_answer_next := true;
          assert !k.next_valid[q] "POP answer with a valid next block";
          k.next_valid[q] := true;
          k.next_block[q] := old.answer_block;
        endif;
        k.pop_pending[q] := k.pop_pending[q] - 1;
      endif;
      k.answer_valid := returned_valid[c];
      if returned_valid[c] then
        k.answer_queue := returned_queue;
        k.answer_block := returned_block;
      else
        undefine k.answer_queue;
        undefine k.answer_block;
      endif;

      -- grant taken
      if take[c] != NONE then
        q := take[c];
        assert free_count > 0 "grant from an empty free list";
        granted_block := free_list[0];
        for i : 0..BLOCKS-2 do
          if i + 1 < free_count then
            free_list[i] := free_list[i + 1];
          endif;
        endfor;
        free_count := free_count - 1;
        undefine free_list[free_count];
        list_append(k.granted[q], granted_block);
        bypass := GRANT_BYPASS & !old.current_valid[q] & old.list_length[q] = 0
                  & (!BYPASS_POP | old.pop_pending[q] = 0);
        -- the grant takes the second place when exactly one place ahead of it
        -- is taken, by the current block or by a pending answer
        next_bypass := PLACES = 2 & !old.next_valid[q] & old.list_length[q] = 0
                       & (old.current_valid[q] | old.pop_pending[q] != 0)
                       & (!NEXT_BYPASS_POP | (old.current_valid[q] ? 1 : 0) + old.pop_pending[q] = 1);
        cover "a grant while the queue's POP is pending" old.pop_pending[q] > 0;
        cover "a grant in the cycle of the queue's POP answer" old.answer_valid & old.answer_queue = q;
        if bypass then
          cover "a grant is loaded as the current block" true;
          k.current_valid[q] := true;
          k.current_block[q] := granted_block;
        elsif next_bypass then
          seen_grant_next := true;
          seen_grant_behind := seen_grant_behind | !old.current_valid[q];
          k.next_valid[q] := true;
          k.next_block[q] := granted_block;
        else
          push_op(c, APPEND, old.list_length[q] = 0, q, granted_block);
          k.list_length[q] := old.list_length[q] + 1;
        endif;
        assert k.reserved > 0 "grant without a request";
        k.reserved := k.reserved - 1;
      endif;

      -- read of a block's last cell, updated in the next cycle
      if read[c] != NONE then
        k.depart_valid := true;
        k.depart_queue := read[c];
        k.depart_block := old.current_block[read[c]];
      else
        k.depart_valid := false;
        undefine k.depart_queue;
        undefine k.depart_block;
      endif;

      -- fetch request accepted
      if fetch[c] then
        k.reserved := k.reserved + 1;
      endif;
    endalias;
  endfor;

  cover "both clusters push in one cycle" pushed[0] & pushed[1];
  cover "the next block becomes current" PLACES = 1 | seen_next_current;
  cover "two POP answers pending for one queue" PLACES = 1 | seen_two_pending;
  cover "an answer goes ahead of a granted next block" PLACES = 1 | seen_answer_ahead;
  cover "an answer is loaded as the next block" PLACES = 1 | seen_answer_next;
  cover "a grant is loaded as the next block" PLACES = 1 | seen_grant_next;
  cover "a grant is loaded as the next block behind a pending answer" PLACES = 1 | seen_grant_behind;
  cover "both clusters take a grant in one cycle" take[0] != NONE & take[1] != NONE;
  cover "a grant in the cycle of a release" freed_valid & (take[0] != NONE | take[1] != NONE);

  -- released blocks join the free list at the end of the cycle
  if freed_valid then
    free_list[free_count] := freed_block;
    free_count := free_count + 1;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate
begin
  undefine cluster;
  undefine slots;
  undefine read_stage;
  undefine write_stage;
  undefine head_word;
  undefine tail_word;
  undefine head_rdata;
  undefine tail_rdata;
  undefine link;
  undefine response_queue;
  undefine response_block;
  undefine release_block;
  undefine free_list;
  undefine listed;

  for c : cluster_t do
    alias k : cluster[c] do
      k.used := 0;
      k.reserved := 0;
      k.depart_valid := false;
      k.answer_valid := false;
      k.waited := 0;
      for q : queue_t do
        k.current_valid[q] := false;
        k.next_valid[q] := false;
        k.list_length[q] := 0;
        k.pop_pending[q] := 0;
        k.granted[q].length := 0;
        listed[c][q].length := 0;
      endfor;
    endalias;
    ready[c] := false;
    priority[c] := true;
    response_valid[c] := false;
  endfor;

  slot_count := 0;
  read_stage.valid := false;
  write_stage.valid := false;
  release_valid := false;

  free_count := 0;
  for b : block_t do
    free_list[free_count] := b;
    free_count := free_count + 1;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Cycle rule
-- ----------------------------------------------------------------------------

-- Each cluster may, in one cycle, accept a fetch request, take a grant for a
-- queue and read the last cell of a queue's current block
function fetch_allowed(c : cluster_t) : boolean;
begin
  return cluster[c].reserved < REQUESTS
         & cluster[c].used + cluster[c].reserved + FETCH_ROOM <= CLUSTER_OPS;
end;

function take_allowed(c : cluster_t; takes_before : 0..CLUSTERS) : boolean;
begin
  return cluster[c].reserved > 0 & (!GRANT_WAITS | !cluster[c].depart_valid)
         & free_count > takes_before;
end;

function read_allowed(c : cluster_t; q : queue_t) : boolean;
begin
  return cluster[c].current_valid[q] & !cluster[c].depart_valid
         & (!READ_ROOM | cluster[c].used + cluster[c].reserved < CLUSTER_OPS);
end;

ruleset fetch0 : boolean; take0 : choice_t; read0 : choice_t;
        fetch1 : boolean; take1 : choice_t; read1 : choice_t do
  rule "cycle"
    (!fetch0 | fetch_allowed(0))
    & (take0 = NONE | take_allowed(0, 0))
    & (read0 = NONE | read_allowed(0, read0))
    & (!fetch1 | fetch_allowed(1))
    & (take1 = NONE | take_allowed(1, take0 = NONE ? 0 : 1))
    & (read1 = NONE | read_allowed(1, read1))
  ==>
  var fetch : array [cluster_t] of boolean;
      take  : array [cluster_t] of choice_t;
      read  : array [cluster_t] of choice_t;
  begin
    fetch[0] := fetch0;
    take[0] := take0;
    read[0] := read0;
    fetch[1] := fetch1;
    take[1] := take1;
    read[1] := read1;
    clock(fetch, take, read);
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- Places that own a block: the free list, a queue's granted blocks (current,
-- awaiting its POP answer or listed), a POP or FREE on its way, a release
procedure own(var count : array [block_t] of 0..2; b : block_t);
begin
  if count[b] < 2 then
    count[b] := count[b] + 1;
  endif;
end;

function owned_once() : boolean;
var count : array [block_t] of 0..2;
begin
  for b : block_t do
    count[b] := 0;
  endfor;
  for i : 0..BLOCKS-1 do
    if i < free_count then
      own(count, free_list[i]);
    endif;
  endfor;
  for c : cluster_t do
    for q : queue_t do
      for i : 0..BLOCKS-1 do
        if i < cluster[c].granted[q].length then
          own(count, cluster[c].granted[q].blocks[i]);
        endif;
      endfor;
    endfor;
    for i : 0..CLUSTER_OPS-1 do
      if i < cluster[c].used & cluster[c].ops[i].kind != APPEND then
        own(count, cluster[c].ops[i].block);
      endif;
    endfor;
  endfor;
  for i : 0..OP_SLOTS-1 do
    if i < slot_count & slots[i].kind != APPEND then
      own(count, slots[i].block);
    endif;
  endfor;
  if read_stage.valid & read_stage.op.kind != APPEND then
    own(count, read_stage.op.block);
  endif;
  if write_stage.valid & write_stage.op.kind != APPEND then
    own(count, write_stage.op.block);
  endif;
  if release_valid then
    own(count, release_block);
  endif;
  for b : block_t do
    if count[b] != 1 then
      return false;
    endif;
  endfor;
  return true;
end;

invariant "ownership: every block is free or owned exactly once"
  owned_once();

invariant "cluster list lengths agree with the reference"
  forall c : cluster_t do
    forall q : queue_t do
      cluster[c].granted[q].length
        = (cluster[c].current_valid[q] ? 1 : 0) + (cluster[c].next_valid[q] ? 1 : 0)
          + cluster[c].pop_pending[q] + cluster[c].list_length[q]
    end
  end;

invariant "current block is the oldest granted block"
  forall c : cluster_t do
    forall q : queue_t do
      !cluster[c].current_valid[q]
      | cluster[c].current_block[q] = cluster[c].granted[q].blocks[0]
    end
  end;

invariant "next block is the second granted block"
  forall c : cluster_t do
    forall q : queue_t do
      !cluster[c].next_valid[q]
      | (cluster[c].granted[q].length > 1 & cluster[c].next_block[q] = cluster[c].granted[q].blocks[1])
    end
  end;

invariant "a queue holds at most its places of blocks and answers in its own flops"
  forall c : cluster_t do
    forall q : queue_t do
      (cluster[c].current_valid[q] ? 1 : 0) + (cluster[c].next_valid[q] ? 1 : 0)
        + cluster[c].pop_pending[q] <= PLACES
    end
  end;

invariant "a next block without a current block waits behind one pending answer"
  forall c : cluster_t do
    forall q : queue_t do
      !cluster[c].next_valid[q] | cluster[c].current_valid[q] | cluster[c].pop_pending[q] = 1
    end
  end;

invariant "a queue lists blocks only when its own places are full"
  forall c : cluster_t do
    forall q : queue_t do
      cluster[c].list_length[q] = 0
      | (cluster[c].current_valid[q] ? 1 : 0) + (cluster[c].next_valid[q] ? 1 : 0)
        + cluster[c].pop_pending[q] = PLACES
    end
  end;

-- Every operation and POP answer holds a block, so a full free list also
-- means that all of them have completed
liveness "every block can return to the free list"
  !DRAIN_PROOF | free_count = BLOCKS;
