-- =============================================================================
-- order_point.m
-- Cycle model of the order_point pipeline
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

-- Every marker holds a receive credit until its fence retires, so a fence
-- FIFO as deep as the credits of its class never fills. EXTRA_CREDITS set
-- to 1 grants one credit more than each depth and reaches the stall. That
-- run takes one read fence less to stay within the time limit.
const
  EXTRA_CREDITS  : 0;
  ENTRIES        : 2;      -- tracker entries
  SEQ            : 4;      -- sequence space, entry index plus one wrap bit
  STREAMS        : 2;
  ADDRS          : 2;      -- stream s writes address s
  PQ_DEPTH       : 2;      -- posted header queue
  READ_FENCES    : 2 - EXTRA_CREDITS;
  MAILBOX_FENCES : 1;
  NP_CREDITS     : READ_FENCES + EXTRA_CREDITS;
  MBX_CREDITS    : MAILBOX_FENCES + EXTRA_CREDITS;   -- also the mailbox queue
  COUNT_MOD      : MBX_CREDITS + 2;

type
  entry_t  : 0..ENTRIES-1;
  seq_t    : 0..SEQ-1;
  stream_t : 0..STREAMS-1;
  addr_t   : 0..ADDRS-1;
  count_t  : 0..COUNT_MOD-1;
  mask_t   : array [entry_t] of boolean;
  kind_t   : enum { IDLE, WRITE, READ, MBX, TABLE };

  -- table_older, wait and wait_ahead are checker state
  posted_t : record
    kind        : kind_t;
    stream      : stream_t;
    addr        : addr_t;
    table_older : boolean;
    wait        : mask_t;
    wait_ahead  : array [0..PQ_DEPTH-1] of boolean;
  end;

  slot_t : record
    busy   : boolean;
    stream : stream_t;
    addr   : addr_t;
    value  : boolean;
  end;

  -- older and ahead are checker state, not hardware
  read_fence_t : record
    ptr   : seq_t;
    count : count_t;
    wdone : boolean;
    mdone : boolean;
    older : mask_t;
    ahead : 0..MBX_CREDITS;
  end;

  mbx_fence_t : record
    ptr   : seq_t;
    done  : boolean;
    older : mask_t;
  end;

  read_fifo_t : record
    entry : array [0..READ_FENCES-1] of read_fence_t;
    count : 0..READ_FENCES;
  end;

  mbx_fifo_t : record
    entry : array [0..MAILBOX_FENCES-1] of mbx_fence_t;
    count : 0..MAILBOX_FENCES;
  end;

  state_t : record
    -- east
    posted           : array [0..PQ_DEPTH-1] of posted_t;
    posted_count     : 0..PQ_DEPTH;
    slot             : array [entry_t] of slot_t;
    alloc            : seq_t;
    tail             : seq_t;
    stream_busy      : array [stream_t] of boolean;
    stream_wait      : array [stream_t] of seq_t;
    read             : read_fifo_t;
    mbx              : mbx_fifo_t;
    mbx_taken        : count_t;
    departed_station : count_t;

    -- west
    queued           : 0..MBX_CREDITS;
    released         : 0..MBX_CREDITS;
    departed         : count_t;

    -- environment and checker
    reads_open       : 0..NP_CREDITS;
    memory           : array [addr_t] of boolean;
    last             : array [addr_t] of boolean;
    fenced           : 0..MBX_CREDITS;
    marked           : 0..MBX_CREDITS;
    table_older      : mask_t;
    quiet            : boolean;
  end;

var
  s : state_t;

-- -----------------------------------------------------------------------------
-- Functions
-- -----------------------------------------------------------------------------

function distance(ptr: seq_t; tail: seq_t): 0..SEQ-1;
begin
  return (ptr + SEQ - tail) % SEQ;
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

function drained(now: state_t): boolean;
begin
  return now.posted_count = 0 & now.read.count = 0 & now.mbx.count = 0
       & now.queued = 0 & now.alloc = now.tail;
end;

function stalled(now: state_t): boolean;
begin
  return now.posted_count > 0
       & ((now.posted[0].kind = READ & now.read.count = READ_FENCES)
          | (now.posted[0].kind = MBX & now.mbx.count = MAILBOX_FENCES));
end;

procedure pop_read(var q: read_fifo_t);
begin
  for i: 0..READ_FENCES-1 do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    endif;
  endfor;
  undefine q.entry[q.count - 1];
  q.count := q.count - 1;
end;

procedure pop_mbx(var q: mbx_fifo_t);
begin
  for i: 0..MAILBOX_FENCES-1 do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    endif;
  endfor;
  undefine q.entry[q.count - 1];
  q.count := q.count - 1;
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
  for st: stream_t do
    s.stream_busy[st] := false;
  endfor;
  s.read.count := 0;
  s.mbx.count := 0;
  s.mbx_taken := 0;
  s.departed_station := 0;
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

ruleset kind: kind_t; stream: stream_t; response: boolean; ready: boolean do
rule "cycle"
  (kind = IDLE | (!s.quiet & s.posted_count < PQ_DEPTH))
  & (kind = WRITE | kind = MBX | stream = 0)
  & (kind != READ | s.reads_open < NP_CREDITS)
  & (kind != MBX | s.queued < MBX_CREDITS)
==>
var
  n         : state_t;
  head      : posted_t;
  rfence    : read_fence_t;
  mfence    : mbx_fence_t;
  tail      : entry_t;
  tail_next : seq_t;
  gone_next : count_t;
  index     : entry_t;
  freed     : boolean;
  take      : boolean;
  release   : boolean;
  departs   : boolean;
begin
  n := s;
  freed := false;
  take := false;
  release := false;

  -- One AWID, so the interconnect applies writes and returns B in
  -- issue order. The write is applied to memory with its B.
  tail := s.tail % ENTRIES;
  if response & s.slot[tail].busy then
    n.memory[s.slot[tail].addr] := s.slot[tail].value;
    undefine n.slot[tail];
    n.slot[tail].busy := false;
    n.tail := (s.tail + 1) % SEQ;
    freed := true;
  endif;
  tail_next := n.tail;
  gone_next := s.departed;

  -- checker, freed entry leaves every record of older writes
  if freed then
    n.table_older[tail] := false;
    for i: 0..READ_FENCES-1 do
      if i < s.read.count then
        n.read.entry[i].older[tail] := false;
      endif;
    endfor;
    for i: 0..MAILBOX_FENCES-1 do
      if i < s.mbx.count then
        n.mbx.entry[i].older[tail] := false;
      endif;
    endfor;
  endif;

  -- sticky compares against the next tail and count
  for i: 0..READ_FENCES-1 do
    if i < s.read.count then
      if !s.read.entry[i].wdone & s.read.entry[i].ptr = tail_next then
        n.read.entry[i].wdone := true;
      endif;
      if !s.read.entry[i].mdone & s.read.entry[i].count = gone_next then
        n.read.entry[i].mdone := true;
      endif;
    endif;
  endfor;
  for i: 0..MAILBOX_FENCES-1 do
    if i < s.mbx.count then
      if !s.mbx.entry[i].done & s.mbx.entry[i].ptr = tail_next then
        n.mbx.entry[i].done := true;
      endif;
    endif;
  endfor;

  -- stream records clear on the next tail
  for st: stream_t do
    if s.stream_busy[st] & s.stream_wait[st] = tail_next then
      n.stream_busy[st] := false;
      undefine n.stream_wait[st];
    endif;
  endfor;

  -- oldest read fence retires on its flopped done flags
  if s.read.count > 0 & s.read.entry[0].wdone & s.read.entry[0].mdone then
    if !empty_mask(n.read.entry[0].older) then
      error "read released before an earlier write has its response";
    endif;
    if s.read.entry[0].ahead > 0 then
      error "read released before an earlier mailbox message has left";
    endif;
    pop_read(n.read);
    n.reads_open := n.reads_open - 1;
  endif;

  -- oldest mailbox fence retires
  if s.mbx.count > 0 & s.mbx.entry[0].done then
    if !empty_mask(n.mbx.entry[0].older) then
      error "mailbox message released before a write of its stream";
    endif;
    release := true;
    n.fenced := n.fenced + 1;
    pop_mbx(n.mbx);
  endif;

  -- order_point takes the posted queue head
  if s.posted_count > 0 then
    head := s.posted[0];
    switch head.kind
    case WRITE:
      index := s.alloc % ENTRIES;
      if !s.slot[index].busy then
        take := true;
        n.slot[index].busy := true;
        n.slot[index].stream := head.stream;
        n.slot[index].addr := head.addr;
        n.slot[index].value := !s.last[head.addr];
        n.last[head.addr] := !s.last[head.addr];
        n.alloc := (s.alloc + 1) % SEQ;
        n.stream_busy[head.stream] := true;
        n.stream_wait[head.stream] := (s.alloc + 1) % SEQ;
        n.table_older[index] := head.table_older;
      endif;

    -- A full FIFO stalls the head until a fence retires
    case READ:
      if s.read.count < READ_FENCES then
        take := true;
        undefine rfence;
        rfence.ptr := s.alloc;
        rfence.count := s.mbx_taken;
        rfence.wdone := s.alloc = s.tail | s.alloc = tail_next;
        rfence.mdone := s.mbx_taken = s.departed_station
                      | s.mbx_taken = gone_next;
        for i: entry_t do
          rfence.older[i] := n.slot[i].busy;
        endfor;
        rfence.ahead := s.marked;
        if s.read.count = 0 & rfence.wdone & rfence.mdone then
          if !empty_mask(rfence.older) then
            error "read released before an earlier write has its response";
          endif;
          if rfence.ahead > 0 then
            error "read released before an earlier mailbox message has left";
          endif;
          n.reads_open := n.reads_open - 1;
        else
          if rfence.wdone then
            undefine rfence.ptr;
          endif;
          if rfence.mdone then
            undefine rfence.count;
          endif;
          n.read.entry[n.read.count] := rfence;
          n.read.count := n.read.count + 1;
        endif;
      endif;

    case MBX:
      if s.mbx.count < MAILBOX_FENCES then
        take := true;
        undefine mfence;
        mfence.done := !s.stream_busy[head.stream]
                     | s.stream_wait[head.stream] = tail_next;
        if !mfence.done then
          mfence.ptr := s.stream_wait[head.stream];
        endif;
        for i: entry_t do
          mfence.older[i] := n.slot[i].busy & head.wait[i];
        endfor;
        n.mbx_taken := (s.mbx_taken + 1) % COUNT_MOD;
        n.marked := s.marked + 1;
        if s.mbx.count = 0 & mfence.done then
          if !empty_mask(mfence.older) then
            error "mailbox message released before a write of its stream";
          endif;
          if release then
            error "two mailbox releases in one cycle";
          endif;
          release := true;
          n.fenced := n.fenced + 1;
        else
          n.mbx.entry[n.mbx.count] := mfence;
          n.mbx.count := n.mbx.count + 1;
        endif;
      endif;

    -- table marker raises every stream to the allocation pointer
    case TABLE:
      take := true;
      for st: stream_t do
        n.stream_busy[st] := s.alloc != tail_next;
        if n.stream_busy[st] then
          n.stream_wait[st] := s.alloc;
        else
          undefine n.stream_wait[st];
        endif;
      endfor;

    else
      error "unexpected kind at the posted queue head";
    endswitch;

    if take then
      for i: 0..PQ_DEPTH-2 do
        if i + 1 < s.posted_count then
          n.posted[i] := s.posted[i + 1];
        endif;
      endfor;
      undefine n.posted[s.posted_count - 1];
      n.posted_count := s.posted_count - 1;

      -- checker, a taken write joins the waits of the messages behind it
      for k: 0..PQ_DEPTH-2 do
        if k < n.posted_count then
          if n.posted[k].kind = MBX then
            if head.kind = WRITE then
              if n.posted[k].wait_ahead[0] then
                n.posted[k].wait[index] := true;
              endif;
            endif;
            for j: 0..PQ_DEPTH-2 do
              n.posted[k].wait_ahead[j] := n.posted[k].wait_ahead[j + 1];
            endfor;
            n.posted[k].wait_ahead[PQ_DEPTH-1] := false;
          endif;
        endif;
      endfor;
    endif;
  endif;

  -- checker, a freed entry leaves the waits of queued messages
  if freed then
    for k: 0..PQ_DEPTH-1 do
      if k < n.posted_count then
        if n.posted[k].kind = MBX then
          n.posted[k].wait[tail] := false;
        endif;
      endif;
    endfor;
  endif;

  -- A pointer or count whose compare has latched is never read again
  for i: 0..READ_FENCES-1 do
    if i < n.read.count then
      if n.read.entry[i].wdone then
        undefine n.read.entry[i].ptr;
      endif;
      if n.read.entry[i].mdone then
        undefine n.read.entry[i].count;
      endif;
    endif;
  endfor;
  for i: 0..MAILBOX_FENCES-1 do
    if i < n.mbx.count & n.mbx.entry[i].done then
      undefine n.mbx.entry[i].ptr;
    endif;
  endfor;

  -- mailbox port, takes this cycle's release
  if release then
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
    for i: 0..READ_FENCES-1 do
      if i < n.read.count & n.read.entry[i].ahead > 0 then
        n.read.entry[i].ahead := n.read.entry[i].ahead - 1;
      endif;
    endfor;
  endif;

  -- departure station
  n.departed_station := s.departed;

  -- arrival at the posted queue tail
  if kind != IDLE then
    n.posted[n.posted_count].kind := kind;
    n.posted[n.posted_count].stream := stream;
    n.posted[n.posted_count].addr := stream;

    -- checker, a table write marks every write received so far
    if kind = TABLE then
      for i: entry_t do
        n.table_older[i] := n.table_older[i] | n.slot[i].busy;
      endfor;
      for k: 0..PQ_DEPTH-1 do
        if k < n.posted_count then
          if n.posted[k].kind = WRITE then
            n.posted[k].table_older := true;
          endif;
        endif;
      endfor;
    endif;
    if kind = WRITE then
      n.posted[n.posted_count].table_older := false;
    endif;

    -- checker, earlier writes of its stream or from before a table write
    if kind = MBX then
      for i: entry_t do
        n.posted[n.posted_count].wait[i] := n.slot[i].busy
                                          & (n.slot[i].stream = stream | n.table_older[i]);
      endfor;
      for k: 0..PQ_DEPTH-1 do
        n.posted[n.posted_count].wait_ahead[k] := false;
        if k < n.posted_count then
          if n.posted[k].kind = WRITE then
            n.posted[n.posted_count].wait_ahead[k] := n.posted[k].stream = stream
                                                    | n.posted[k].table_older;
          endif;
        endif;
      endfor;
    endif;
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

invariant "a busy stream record points between tail and alloc"
  forall st: stream_t do
    s.stream_busy[st] ->
      distance(s.stream_wait[st], s.tail) >= 1
      & distance(s.stream_wait[st], s.tail) <= distance(s.alloc, s.tail)
  end;

invariant "no marker finds its fence FIFO full within its credits"
  EXTRA_CREDITS > 0 | !stalled(s);

cover "a message waits for a write of another stream from before a table write"
  exists k: 0..PQ_DEPTH-1 do
    k < s.posted_count
    & s.posted[k].kind = MBX
    & exists i: entry_t do
        s.posted[k].wait[i] & s.slot[i].stream != s.posted[k].stream
      end
  end;

-- With one credit too many the stall must be reached, and the drain
-- property then shows that it resolves.
cover "a marker stalls on a full fence FIFO"
  EXTRA_CREDITS = 0 | stalled(s);

liveness "everything drains"
  drained(s);
