-- =============================================================================
-- order_point.m
-- Cycle model of the order_point pipeline
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

const
  ENTRIES     : 2;      -- tracker entries
  SEQ         : 4;      -- sequence space, entry index plus one wrap bit
  STREAMS     : 2;
  ADDRS       : 2;
  PQ_DEPTH    : 3;      -- posted header queue
  FENCE_DEPTH : 2;      -- each fence FIFO
  NP_DEPTH    : 2;      -- reads open, NP header queue
  MBX_DEPTH   : 2;      -- mailbox queue
  COUNT_MOD   : 4;      -- mailbox counts, MBX_DEPTH plus station plus one
  ITEMS_MAX   : 2;

type
  entry_t  : 0..ENTRIES-1;
  seq_t    : 0..SEQ-1;
  stream_t : 0..STREAMS-1;
  addr_t   : 0..ADDRS-1;
  count_t  : 0..COUNT_MOD-1;
  mask_t   : array [entry_t] of boolean;
  kind_t   : enum { IDLE, WRITE, READ, MBX, TABLE };

  posted_t : record
    kind   : kind_t;
    stream : stream_t;
    addr   : addr_t;
  end;

  slot_t : record
    busy    : boolean;
    stream  : stream_t;
    addr    : addr_t;
    value   : boolean;
    applied : boolean;
  end;

  -- older and ahead are checker state, not hardware
  fence_t : record
    ptr    : seq_t;
    count  : count_t;
    stream : stream_t;
    all    : boolean;
    items  : 0..ITEMS_MAX;
    wdone  : boolean;
    mdone  : boolean;
    older  : mask_t;
    ahead  : 0..MBX_DEPTH;
  end;

  fifo_t : record
    entry : array [0..FENCE_DEPTH-1] of fence_t;
    count : 0..FENCE_DEPTH;
  end;

  state_t : record
    -- east
    posted           : array [0..PQ_DEPTH-1] of posted_t;
    posted_count     : 0..PQ_DEPTH;
    slot             : array [entry_t] of slot_t;
    alloc            : seq_t;
    tail             : seq_t;
    read             : fifo_t;
    mbx              : fifo_t;
    table_pending    : boolean;
    table_ptr        : seq_t;
    mbx_taken        : count_t;
    departed_station : count_t;
    release_station  : boolean;

    -- west
    queued           : 0..MBX_DEPTH;
    released         : 0..MBX_DEPTH;
    departed         : count_t;

    -- environment and checker
    reads_open       : 0..NP_DEPTH;
    memory           : array [addr_t] of boolean;
    last             : array [addr_t] of boolean;
    fenced           : 0..MBX_DEPTH;
    marked           : 0..MBX_DEPTH;
    table_older      : mask_t;
    quiet            : boolean;
  end;

var
  s : state_t;

-- -----------------------------------------------------------------------------
-- Sequence compare
-- -----------------------------------------------------------------------------

-- Valid only while the tail is less than one lap past ptr. Every fence
-- entry latches the result each cycle, and the tail moves one entry a
-- cycle at most, so no entry ever reads a stale compare.
function distance(ptr: seq_t; tail: seq_t): 0..SEQ-1;
begin
  return (ptr + SEQ - tail) % SEQ;
end;

function at_or_past(ptr: seq_t; tail: seq_t): boolean;
begin
  return distance(ptr, tail) = 0 | distance(ptr, tail) > ENTRIES;
end;

function before(i: entry_t; ptr: seq_t; tail: seq_t): boolean;
begin
  if at_or_past(ptr, tail) then
    return false;
  endif;
  return (i + ENTRIES - tail % ENTRIES) % ENTRIES < distance(ptr, tail);
end;

function empty_mask(m: mask_t): boolean;
begin
  for i: entry_t do
    if m[i] then
      return false;
    endif;
  endfor;
  return true;
end;

-- Own stream only, unless merged or a table change is pending
function mbx_clear(f: fence_t; now: state_t): boolean;
begin
  for i: entry_t do
    if now.slot[i].busy & before(i, f.ptr, now.tail) then
      if f.all | now.table_pending | now.slot[i].stream = f.stream then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function read_ready(f: fence_t; now: state_t): boolean;
begin
  return (f.wdone | at_or_past(f.ptr, now.tail))
       & (f.mdone | now.departed_station = f.count);
end;

function drained(now: state_t): boolean;
begin
  return now.posted_count = 0 & now.read.count = 0 & now.mbx.count = 0
       & now.queued = 0 & now.alloc = now.tail & !now.release_station;
end;

-- -----------------------------------------------------------------------------
-- Fence FIFO
-- -----------------------------------------------------------------------------

procedure pop(var q: fifo_t);
begin
  if q.entry[0].items > 1 then
    q.entry[0].items := q.entry[0].items - 1;
    return;
  endif;
  for i: 0..FENCE_DEPTH-2 do
    q.entry[i] := q.entry[i + 1];
  endfor;
  undefine q.entry[FENCE_DEPTH - 1];
  q.count := q.count - 1;
end;

-- A full FIFO takes the marker into its youngest entry, so order_point
-- never stalls on a marker. The merged entry waits for the later pointer
-- and count, which only delays the earlier items.
procedure push(var q: fifo_t; f: fence_t);
var
  y      : fence_t;
  merged : fence_t;
begin
  if q.count < FENCE_DEPTH then
    q.entry[q.count] := f;
    q.count := q.count + 1;
    return;
  endif;
  y := q.entry[FENCE_DEPTH - 1];
  if y.items = ITEMS_MAX then
    error "fence entry item count overflow";
  endif;
  merged := f;
  merged.items := y.items + 1;
  merged.all := y.all | f.all | y.stream != f.stream;
  for i: entry_t do
    merged.older[i] := f.older[i] | y.older[i];
  endfor;
  q.entry[FENCE_DEPTH - 1] := merged;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

startstate
begin
  undefine s;
  s.posted_count := 0;
  for i: entry_t do
    s.slot[i].busy := false;
    s.table_older[i] := false;
  endfor;
  s.alloc := 0;
  s.tail := 0;
  s.read.count := 0;
  s.mbx.count := 0;
  s.table_pending := false;
  s.mbx_taken := 0;
  s.departed_station := 0;
  s.release_station := false;
  s.queued := 0;
  s.released := 0;
  s.departed := 0;
  s.reads_open := 0;
  for a: addr_t do
    s.memory[a] := false;
    s.last[a] := false;
  endfor;
  s.fenced := 0;
  s.marked := 0;
  s.quiet := false;
end;

-- -----------------------------------------------------------------------------
-- Traffic stops
-- -----------------------------------------------------------------------------

-- Checker only. Every state has a twin without further arrivals, so the
-- drain property below is checked with no new traffic.
rule "traffic stops"
  !s.quiet
==>
begin
  s.quiet := true;
end;

-- Once drained, traffic may start again. A quiet state in which every
-- cycle leaves the state unchanged is then a stuck one, and rumur reports
-- it as a deadlock.
rule "traffic resumes"
  s.quiet & drained(s)
==>
begin
  s.quiet := false;
end;

-- -----------------------------------------------------------------------------
-- Clock cycle
-- -----------------------------------------------------------------------------

ruleset kind: kind_t; stream: stream_t; addr: addr_t;
        response: boolean; ready: boolean; apply: boolean do
rule "cycle"
  (kind = IDLE | (!s.quiet & s.posted_count < PQ_DEPTH))
  & (kind = WRITE | addr = 0)
  & (kind = WRITE | kind = MBX | stream = 0)
  & (kind != READ | s.reads_open < NP_DEPTH)
  & (kind != MBX | s.queued < MBX_DEPTH)
==>
var
  n        : state_t;
  head     : posted_t;
  fence    : fence_t;
  tail     : entry_t;
  oldest   : entry_t;
  found    : boolean;
  release  : boolean;
  departs  : boolean;
  index    : entry_t;
  freed    : boolean;
begin
  n := s;
  release := false;
  freed := false;

  -- sticky fence compares
  for i: 0..FENCE_DEPTH-1 do
    if i < s.read.count then
      n.read.entry[i].wdone := s.read.entry[i].wdone
                             | at_or_past(s.read.entry[i].ptr, s.tail);
      n.read.entry[i].mdone := s.read.entry[i].mdone
                             | s.departed_station = s.read.entry[i].count;
    endif;
  endfor;

  -- table change window
  if s.table_pending & at_or_past(s.table_ptr, s.tail) then
    n.table_pending := false;
  endif;

  -- AXI applies the oldest write
  if apply then
    found := false;
    for k: 0..ENTRIES-1 do
      index := (s.tail + k) % ENTRIES;
      if !found & s.slot[index].busy & !s.slot[index].applied then
        found := true;
        oldest := index;
      endif;
    endfor;
    if found then
      n.memory[s.slot[oldest].addr] := s.slot[oldest].value;
      n.slot[oldest].applied := true;
    endif;
  endif;

  -- B frees the tail entry
  tail := s.tail % ENTRIES;
  if response & s.slot[tail].busy & s.slot[tail].applied then
    undefine n.slot[tail];
    n.slot[tail].busy := false;
    n.tail := (s.tail + 1) % SEQ;
    freed := true;
  endif;

  -- order_point takes the posted queue head
  if s.posted_count > 0 then
    head := s.posted[0];
    switch head.kind
    case WRITE:
      index := s.alloc % ENTRIES;
      if !s.slot[index].busy then
        n.slot[index].busy := true;
        n.slot[index].stream := head.stream;
        n.slot[index].addr := head.addr;
        n.slot[index].value := !s.last[head.addr];
        n.slot[index].applied := false;
        n.last[head.addr] := !s.last[head.addr];
        n.alloc := (s.alloc + 1) % SEQ;
        n.posted_count := s.posted_count - 1;
      endif;

    case READ:
      undefine fence;
      fence.ptr := s.alloc;
      fence.count := s.mbx_taken;
      fence.stream := 0;
      fence.all := true;
      fence.items := 1;
      fence.wdone := s.alloc = s.tail;
      fence.mdone := s.departed_station = s.mbx_taken;
      for i: entry_t do
        fence.older[i] := s.slot[i].busy;
      endfor;
      fence.ahead := s.marked;
      push(n.read, fence);
      n.posted_count := s.posted_count - 1;

    case MBX:
      undefine fence;
      fence.ptr := s.alloc;
      fence.stream := head.stream;
      fence.all := false;
      fence.items := 1;
      for i: entry_t do
        fence.older[i] := s.slot[i].busy
                        & (s.slot[i].stream = head.stream | s.table_older[i]);
      endfor;
      n.mbx_taken := (s.mbx_taken + 1) % COUNT_MOD;
      n.marked := s.marked + 1;
      n.posted_count := s.posted_count - 1;
      -- compared in the cycle the marker is taken
      if s.mbx.count = 0 & mbx_clear(fence, s) then
        if !empty_mask(fence.older) then
          error "mailbox message released before a write of its stream";
        endif;
        release := true;
        n.fenced := s.fenced + 1;
      else
        push(n.mbx, fence);
      endif;

    case TABLE:
      n.table_ptr := s.alloc;
      n.table_pending := s.alloc != s.tail;
      for i: entry_t do
        n.table_older[i] := s.table_older[i] | s.slot[i].busy;
      endfor;
      n.posted_count := s.posted_count - 1;

    else
      error "unexpected kind at the posted queue head";
    endswitch;

    if n.posted_count < s.posted_count then
      for i: 0..PQ_DEPTH-2 do
        n.posted[i] := s.posted[i + 1];
      endfor;
      undefine n.posted[PQ_DEPTH - 1];
    endif;
  endif;

  -- read fence retires
  if s.read.count > 0 then
    fence := s.read.entry[0];
    if read_ready(fence, s) then
      if !empty_mask(fence.older) then
        error "read released before an earlier write has its response";
      endif;
      if fence.ahead > 0 then
        error "read released before an earlier mailbox message has left";
      endif;
      pop(n.read);
      n.reads_open := n.reads_open - 1;
    endif;
  endif;

  -- mailbox fence retires
  if s.mbx.count > 0 then
    fence := s.mbx.entry[0];
    if mbx_clear(fence, s) then
      if !empty_mask(fence.older) then
        error "mailbox message released before a write of its stream";
      endif;
      if release then
        error "two mailbox releases in one cycle";
      endif;
      release := true;
      n.fenced := s.fenced + 1;
      pop(n.mbx);
    endif;
  endif;

  -- mailbox port
  if s.release_station then
    if s.released = s.queued then
      error "release with no waiting mailbox message";
    endif;
    n.released := s.released + 1;
  endif;
  departs := ready & s.released > 0;
  if departs then
    if s.fenced = 0 then
      error "mailbox message left before its fence retired";
    endif;
    n.queued := n.queued - 1;
    n.released := n.released - 1;
    n.fenced := n.fenced - 1;
    n.marked := n.marked - 1;
    n.departed := (s.departed + 1) % COUNT_MOD;
    for i: 0..FENCE_DEPTH-1 do
      if i < n.read.count & n.read.entry[i].ahead > 0 then
        n.read.entry[i].ahead := n.read.entry[i].ahead - 1;
      endif;
    endfor;
  endif;

  -- checker, freed entry leaves every record of older writes
  if freed then
    n.table_older[tail] := false;
    for i: 0..FENCE_DEPTH-1 do
      if i < n.read.count then
        n.read.entry[i].older[tail] := false;
      endif;
      if i < n.mbx.count then
        n.mbx.entry[i].older[tail] := false;
      endif;
    endfor;
  endif;

  -- stations
  n.release_station := release;
  n.departed_station := s.departed;

  -- arrival at the posted queue tail
  if kind != IDLE then
    n.posted[n.posted_count].kind := kind;
    n.posted[n.posted_count].stream := stream;
    n.posted[n.posted_count].addr := addr;
    n.posted_count := n.posted_count + 1;
    if kind = READ then
      n.reads_open := n.reads_open + 1;
    endif;
    if kind = MBX then
      n.queued := n.queued + 1;
    endif;
  endif;

  s := n;
end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "busy entries are exactly those from tail to alloc"
  forall i: entry_t do
    s.slot[i].busy = ((i + ENTRIES - s.tail % ENTRIES) % ENTRIES
                      < distance(s.alloc, s.tail))
  end
  & distance(s.alloc, s.tail) <= ENTRIES;

invariant "memory ends with the last write to each address"
  forall a: addr_t do
    (forall i: entry_t do !(s.slot[i].busy & s.slot[i].addr = a) end)
    -> s.memory[a] = s.last[a]
  end;

invariant "released messages are exactly the fenced ones in order"
  s.released <= s.fenced & s.fenced <= s.queued;

liveness "everything drains"
  drained(s);
