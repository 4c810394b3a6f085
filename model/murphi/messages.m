-- =============================================================================
-- messages.m
-- Messages between the ordering units
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

-- Each fence FIFO is as deep as the credits of its class: one open read,
-- one MMIO tag and one mailbox message.
const
  ENTRIES     : 2;      -- tracker entries
  SEQ         : 4;      -- sequence space, entry index plus one wrap bit
  REQUESTERS  : 2;      -- requester 0 can be moved between streams
  STREAMS     : 2;
  ADDRS       : 1;      -- every write targets one address
  PQ_DEPTH    : 2;      -- posted header queue
  FENCE_DEPTH : 1;      -- each fence FIFO
  NP_CREDITS  : FENCE_DEPTH;
  MBX_DEPTH   : FENCE_DEPTH;
  COUNT_MOD   : 3;      -- mailbox counts, above MBX_DEPTH

type
  entry_t     : 0..ENTRIES-1;
  seq_t       : 0..SEQ-1;
  requester_t : 0..REQUESTERS-1;
  stream_t    : 0..STREAMS-1;
  addr_t      : 0..ADDRS-1;
  count_t     : 0..COUNT_MOD-1;
  mask_t      : array [entry_t] of boolean;
  kind_t      : enum { WRITE, READ, CPL, MBX, TABLE };
  tag_state_t : enum { FREE, WAITING, TIMED_OUT };

  -- table_older, wait and wait_ahead are checker state
  posted_t : record
    kind        : kind_t;
    stream      : stream_t;
    addr        : addr_t;
    tag_gen     : boolean;
    table_older : boolean;
    wait        : mask_t;
    wait_ahead  : array [0..PQ_DEPTH-1] of boolean;
  end;

  slot_t : record
    busy      : boolean;
    stream    : stream_t;
    addr      : addr_t;
    value     : boolean;
  end;

  write_t : record
    entry : entry_t;
    addr  : addr_t;
    value : boolean;
  end;

  -- older, ahead and tag_gen are checker state
  fence_t : record
    ptr     : seq_t;
    count   : count_t;
    wdone   : boolean;
    mdone   : boolean;
    older   : mask_t;
    ahead   : 0..MBX_DEPTH;
    tag_gen : boolean;
  end;

  fifo_t : record
    entry : array [0..FENCE_DEPTH-1] of fence_t;
    count : 0..FENCE_DEPTH;
  end;

var
  -- rx_parse
  table            : array [requester_t] of stream_t;

  -- posted header queue
  posted           : array [0..PQ_DEPTH-1] of posted_t;
  posted_count     : 0..PQ_DEPTH;

  -- write_tracker
  slot             : array [entry_t] of slot_t;
  alloc            : seq_t;
  tail             : seq_t;
  stream_busy      : array [stream_t] of boolean;
  stream_wait      : array [stream_t] of seq_t;

  -- order_point fences
  read             : fifo_t;
  cpl              : fifo_t;
  mbx              : fifo_t;
  mbx_taken        : count_t;
  departed_east    : count_t;

  -- AXI write channels
  aw               : array [0..ENTRIES-1] of write_t;
  aw_count         : 0..ENTRIES;
  memory           : array [addr_t] of boolean;

  -- mbx_port
  queued           : 0..MBX_DEPTH;
  released         : 0..MBX_DEPTH;
  departed         : count_t;

  -- read_issue
  reads_open       : 0..NP_CREDITS;

  -- mmio and the device behind the link
  tag              : tag_state_t;
  tag_gen          : boolean;
  device_busy      : boolean;
  device_gen       : boolean;

  -- checker
  last             : array [addr_t] of boolean;
  table_older      : mask_t;
  fenced           : 0..MBX_DEPTH;
  marked           : 0..MBX_DEPTH;

-- -----------------------------------------------------------------------------
-- Sequence compare
-- -----------------------------------------------------------------------------

function distance(ptr: seq_t; from: seq_t): 0..SEQ-1;
begin
  return (ptr + SEQ - from) % SEQ;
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

function fence_ready(f: fence_t): boolean;
begin
  return f.wdone & f.mdone;
end;

function fifo_full(kind: kind_t): boolean;
begin
  switch kind
  case READ:
    return read.count = FENCE_DEPTH;
  case CPL:
    return cpl.count = FENCE_DEPTH;
  case MBX:
    return mbx.count = FENCE_DEPTH;
  else
    return false;
  endswitch;
end;

-- -----------------------------------------------------------------------------
-- Fence FIFO
-- -----------------------------------------------------------------------------

procedure pop(var q: fifo_t);
begin
  for i: 0..FENCE_DEPTH-1 do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    endif;
  endfor;
  undefine q.entry[q.count - 1];
  q.count := q.count - 1;
end;

procedure push(var q: fifo_t; f: fence_t);
begin
  if q.count = FENCE_DEPTH then
    error "push into a full fence FIFO";
  endif;
  q.entry[q.count] := f;
  q.count := q.count + 1;
end;

-- Sticky equality, as every fence entry compares each cycle. The tail and
-- the departed count step by one, so the equality cannot be skipped.
procedure latch(var f: fence_t);
begin
  if !f.wdone & f.ptr = tail then
    f.wdone := true;
    undefine f.ptr;
  endif;
  if !f.mdone & departed_east = f.count then
    f.mdone := true;
    undefine f.count;
  endif;
end;

procedure update_fences();
begin
  for i: 0..FENCE_DEPTH-1 do
    if i < read.count then
      latch(read.entry[i]);
    endif;
    if i < cpl.count then
      latch(cpl.entry[i]);
    endif;
    if i < mbx.count then
      latch(mbx.entry[i]);
    endif;
  endfor;
end;

-- stream records clear when the tail reaches them
procedure update_streams();
begin
  for st: stream_t do
    if stream_busy[st] & stream_wait[st] = tail then
      stream_busy[st] := false;
      undefine stream_wait[st];
    endif;
  endfor;
end;

procedure enqueue(p: posted_t);
begin
  if posted_count = PQ_DEPTH then
    error "posted header queue overflow";
  endif;
  posted[posted_count] := p;
  posted_count := posted_count + 1;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

startstate
begin
  undefine posted;
  undefine slot;
  undefine read;
  undefine cpl;
  undefine mbx;
  undefine aw;
  undefine stream_wait;
  for r: requester_t do
    table[r] := r;
  endfor;
  posted_count := 0;
  for i: entry_t do
    slot[i].busy := false;
    table_older[i] := false;
  endfor;
  alloc := 0;
  tail := 0;
  for st: stream_t do
    stream_busy[st] := false;
  endfor;
  read.count := 0;
  cpl.count := 0;
  mbx.count := 0;
  mbx_taken := 0;
  departed_east := 0;
  aw_count := 0;
  for a: addr_t do
    memory[a] := false;
    last[a] := false;
  endfor;
  queued := 0;
  released := 0;
  departed := 0;
  reads_open := 0;
  tag := FREE;
  tag_gen := false;
  device_busy := false;
  device_gen := false;
  fenced := 0;
  marked := 0;
end;

-- -----------------------------------------------------------------------------
-- rx_parse
-- -----------------------------------------------------------------------------

ruleset r: requester_t do
rule "rx write"
  posted_count < PQ_DEPTH
==>
var
  p : posted_t;
begin
  undefine p;
  p.kind := WRITE;
  p.stream := table[r];
  p.addr := 0;
  p.table_older := false;
  enqueue(p);
end;
end;

rule "rx read"
  posted_count < PQ_DEPTH & reads_open < NP_CREDITS
==>
var
  p : posted_t;
begin
  undefine p;
  p.kind := READ;
  enqueue(p);
  reads_open := reads_open + 1;
end;

ruleset r: requester_t do
rule "rx mailbox window write"
  posted_count < PQ_DEPTH & queued < MBX_DEPTH
==>
var
  p : posted_t;
begin
  undefine p;
  p.kind := MBX;
  p.stream := table[r];

  -- checker, earlier writes of its stream or from before a table write
  for i: entry_t do
    p.wait[i] := slot[i].busy & (slot[i].stream = p.stream | table_older[i]);
  endfor;
  for k: 0..PQ_DEPTH-1 do
    p.wait_ahead[k] := false;
    if k < posted_count then
      if posted[k].kind = WRITE then
        p.wait_ahead[k] := posted[k].stream = p.stream | posted[k].table_older;
      endif;
    endif;
  endfor;
  enqueue(p);
  queued := queued + 1;
end;
end;

rule "device returns a completion"
  device_busy & posted_count < PQ_DEPTH
==>
var
  p : posted_t;
begin
  undefine p;
  p.kind := CPL;
  p.tag_gen := device_gen;
  enqueue(p);
  device_busy := false;
  undefine device_gen;
end;

-- The block inserts the marker as the table is written. The checker marks
-- every write received so far at the write itself, not at the marker.
rule "stream table moves requester 0"
  posted_count < PQ_DEPTH
==>
var
  p : posted_t;
begin
  for i: entry_t do
    table_older[i] := table_older[i] | slot[i].busy;
  endfor;
  for k: 0..PQ_DEPTH-1 do
    if k < posted_count then
      if posted[k].kind = WRITE then
        posted[k].table_older := true;
      endif;
    endif;
  endfor;

  undefine p;
  p.kind := TABLE;
  enqueue(p);
  table[0] := (table[0] + 1) % STREAMS;
end;

-- -----------------------------------------------------------------------------
-- mmio
-- -----------------------------------------------------------------------------

rule "mmio read request"
  tag = FREE
==>
begin
  if device_busy then
    error "tag issued while the device still holds it";
  endif;
  tag := WAITING;
  tag_gen := !tag_gen;
  device_busy := true;
  device_gen := tag_gen;
end;

-- A timed-out tag is held until its late completion is discarded
rule "mmio completion timeout"
  tag = WAITING
==>
begin
  tag := TIMED_OUT;
end;

-- -----------------------------------------------------------------------------
-- order_point
-- -----------------------------------------------------------------------------

-- A marker whose fence FIFO is full stalls the head until a fence retires
rule "order_point takes the posted head"
  posted_count > 0
  & (posted[0].kind != WRITE | !slot[alloc % ENTRIES].busy)
  & !fifo_full(posted[0].kind)
==>
var
  head  : posted_t;
  fence : fence_t;
  index : entry_t;
begin
  head := posted[0];
  for i: 0..PQ_DEPTH-2 do
    if i + 1 < posted_count then
      posted[i] := posted[i + 1];
    endif;
  endfor;
  undefine posted[posted_count - 1];
  posted_count := posted_count - 1;

  undefine fence;
  fence.ptr := alloc;
  for i: entry_t do
    fence.older[i] := slot[i].busy;
  endfor;
  if head.kind = READ | head.kind = CPL then
    fence.count := mbx_taken;
    fence.wdone := false;
    fence.mdone := false;
    fence.ahead := marked;
  endif;

  switch head.kind
  case WRITE:
    index := alloc % ENTRIES;
    if aw_count = ENTRIES then
      error "AW channel overflow";
    endif;
    slot[index].busy := true;
    slot[index].stream := head.stream;
    slot[index].addr := head.addr;
    slot[index].value := !last[head.addr];
    last[head.addr] := !last[head.addr];
    stream_busy[head.stream] := true;
    stream_wait[head.stream] := (alloc + 1) % SEQ;
    aw[aw_count].entry := index;
    aw[aw_count].addr := head.addr;
    aw[aw_count].value := slot[index].value;
    aw_count := aw_count + 1;
    alloc := (alloc + 1) % SEQ;
    table_older[index] := head.table_older;

  case READ:
    latch(fence);
    push(read, fence);

  case CPL:
    fence.tag_gen := head.tag_gen;
    latch(fence);
    push(cpl, fence);

  -- waits for the youngest busy write of its stream
  case MBX:
    fence.wdone := !stream_busy[head.stream];
    fence.mdone := true;
    if fence.wdone then
      undefine fence.ptr;
    else
      fence.ptr := stream_wait[head.stream];
    endif;
    fence.older := head.wait;
    mbx_taken := (mbx_taken + 1) % COUNT_MOD;
    marked := marked + 1;
    push(mbx, fence);

  -- raises every stream to the allocation pointer
  case TABLE:
    for st: stream_t do
      stream_busy[st] := alloc != tail;
      if stream_busy[st] then
        stream_wait[st] := alloc;
      else
        undefine stream_wait[st];
      endif;
    endfor;

  else
    error "unexpected kind at the posted queue head";
  endswitch;

  -- checker, a taken write joins the waits of the messages behind it
  for k: 0..PQ_DEPTH-2 do
    if k < posted_count then
      if posted[k].kind = MBX then
        if head.kind = WRITE then
          if posted[k].wait_ahead[0] then
            posted[k].wait[index] := true;
          endif;
        endif;
        for j: 0..PQ_DEPTH-2 do
          posted[k].wait_ahead[j] := posted[k].wait_ahead[j + 1];
        endfor;
        posted[k].wait_ahead[PQ_DEPTH-1] := false;
      endif;
    endif;
  endfor;
end;

-- -----------------------------------------------------------------------------
-- AXI interconnect and write_tracker
-- -----------------------------------------------------------------------------

-- One AWID, so the interconnect applies writes and returns B in issue order
ruleset i: 0..ENTRIES-1 do
rule "interconnect applies a write and returns B"
  i = 0 & i < aw_count
==>
var
  index : entry_t;
begin
  memory[aw[i].addr] := aw[i].value;
  index := aw[i].entry;
  for k: 0..ENTRIES-2 do
    if k >= i & k + 1 < aw_count then
      aw[k] := aw[k + 1];
    endif;
  endfor;
  undefine aw[aw_count - 1];
  aw_count := aw_count - 1;

  if !slot[index].busy then
    error "B for a free tracker entry";
  endif;
  if index != tail % ENTRIES then
    error "B does not belong to the oldest busy entry";
  endif;
  undefine slot[index];
  slot[index].busy := false;
  tail := (tail + 1) % SEQ;
  table_older[index] := false;
  for k: 0..PQ_DEPTH-1 do
    if k < posted_count then
      if posted[k].kind = MBX then
        posted[k].wait[index] := false;
      endif;
    endif;
  endfor;
  for k: 0..FENCE_DEPTH-1 do
    if k < read.count then
      read.entry[k].older[index] := false;
    endif;
    if k < cpl.count then
      cpl.entry[k].older[index] := false;
    endif;
    if k < mbx.count then
      mbx.entry[k].older[index] := false;
    endif;
  endfor;
  update_streams();
  update_fences();
end;
end;

-- -----------------------------------------------------------------------------
-- Fence retirement
-- -----------------------------------------------------------------------------

rule "read fence retires"
  read.count > 0 & fence_ready(read.entry[0])
==>
begin
  if !empty_mask(read.entry[0].older) then
    error "read released before an earlier write has its response";
  endif;
  if read.entry[0].ahead > 0 then
    error "read released before an earlier mailbox message has left";
  endif;
  pop(read);
  if reads_open = 0 then
    error "read_issue released with no read waiting";
  endif;
  reads_open := reads_open - 1;
end;

rule "completion fence retires"
  cpl.count > 0 & fence_ready(cpl.entry[0])
==>
begin
  if !empty_mask(cpl.entry[0].older) then
    error "completion released before an earlier write has its response";
  endif;
  if cpl.entry[0].ahead > 0 then
    error "completion released before an earlier mailbox message has left";
  endif;
  switch tag
  case FREE:
    error "completion for a free tag";
  case WAITING:
    if cpl.entry[0].tag_gen != tag_gen then
      error "late completion returned as data of a newer request";
    endif;
    tag := FREE;
  case TIMED_OUT:
    tag := FREE;
  endswitch;
  pop(cpl);
end;

rule "mailbox fence retires"
  mbx.count > 0 & mbx.entry[0].wdone
==>
begin
  if !empty_mask(mbx.entry[0].older) then
    error "mailbox message released before an earlier write of its stream or from before a table write";
  endif;
  if released = queued then
    error "release with no waiting mailbox message";
  endif;
  pop(mbx);
  released := released + 1;
  fenced := fenced + 1;
end;

-- -----------------------------------------------------------------------------
-- mbx_port
-- -----------------------------------------------------------------------------

-- Accepted on mbx_ready, or discarded when poisoned, after any delay. The
-- station register follows the count every cycle, so the east copy is never
-- more than one departure behind.
rule "message leaves the mailbox port"
  released > 0 & departed_east = departed
==>
begin
  if fenced = 0 then
    error "mailbox message left before its fence retired";
  endif;
  released := released - 1;
  queued := queued - 1;
  fenced := fenced - 1;
  marked := marked - 1;
  departed := (departed + 1) % COUNT_MOD;
  for k: 0..FENCE_DEPTH-1 do
    if k < read.count & read.entry[k].ahead > 0 then
      read.entry[k].ahead := read.entry[k].ahead - 1;
    endif;
    if k < cpl.count & cpl.entry[k].ahead > 0 then
      cpl.entry[k].ahead := cpl.entry[k].ahead - 1;
    endif;
  endfor;
end;

rule "departed count crosses the station"
  departed_east != departed
==>
begin
  departed_east := (departed_east + 1) % COUNT_MOD;
  update_fences();
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "busy entries are exactly those from tail to alloc"
  forall i: entry_t do
    slot[i].busy = ((i + ENTRIES - tail % ENTRIES) % ENTRIES < distance(alloc, tail))
  end
  & distance(alloc, tail) <= ENTRIES;

invariant "memory ends with the last write to each address"
  forall a: addr_t do
    (forall i: entry_t do !(slot[i].busy & slot[i].addr = a) end)
    -> memory[a] = last[a]
  end;

invariant "every write in flight holds a tracker entry"
  aw_count = distance(alloc, tail);

invariant "no marker finds its fence FIFO full within its credits"
  posted_count = 0 | !fifo_full(posted[0].kind);

cover "a message waits for a write of another stream from before a table write"
  exists k: 0..PQ_DEPTH-1 do
    k < posted_count
    & posted[k].kind = MBX
    & exists i: entry_t do
        posted[k].wait[i] & slot[i].stream != posted[k].stream
      end
  end;
