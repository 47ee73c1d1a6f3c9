-- ============================================================================
-- lce_pipeline.m : cycle model of the store pipeline
-- ============================================================================

-- Each rule firing is one clock cycle. Every decision of the cycle is taken
-- from the registers as they stand at its start and applied together at the
-- closing edge, as in the RTL.

-- ============================================================================
-- Sizes
-- ============================================================================

const
  SLOTS        : 2;
  REGIONS      : 2;
  REGION_LINES : 2;
  LINE_COUNT   : 4;
  VALUES       : 2;
  CREDITS      : 2;
  QUEUE        : 2;
  HIGH_MARK    : 2;
  LOW_MARK     : 1;

  -- Rule switches. The checked model keeps every one false; the fault runs
  -- set one at a time to show the counterexample of that rule.
  FAULT_PENDING_BIT   : false;
  FAULT_FREE_PENDING  : false;
  FAULT_FREE_BUSY     : false;
  FAULT_DONE_SLOT     : false;
  FAULT_NO_ROW_HOLD   : false;
  FAULT_RELOOKUP      : false;
  FAULT_MISS_RELOOKUP : false;
  FAULT_DRAIN_PENDING : false;
  FAULT_KEEP_OLD_COPY : false;
  FAULT_EARLY_CLEAR   : false;
  FAULT_LOOKUP_FIRST  : false;
  FAULT_HEAD_HOLD     : false;

-- ============================================================================
-- Types
-- ============================================================================

type
  Slot       : 0 .. SLOTS - 1;
  Region     : 0 .. REGIONS - 1;
  Index      : 0 .. REGION_LINES - 1;
  Line       : 0 .. LINE_COUNT - 1;
  Choice     : 0 .. LINE_COUNT;
  Value      : 0 .. VALUES - 1;
  Pair       : 0 .. 1;
  Count      : 0 .. CREDITS;
  Queued     : 0 .. QUEUE;
  InUse      : 0 .. SLOTS;
  SlotState  : enum { FREE, OPEN, CLOSED, DRAINING };
  FetchState : enum { F_IDLE, F_LOOKUP, F_HELD, F_MISS };

  -- format stands for the line format: it holds the value of the write that
  -- completed, so data read under the format of another write is detected
  SlotEntry : record
    state   : SlotState;
    region  : Region;
    valid   : array [Index] of boolean;
    pending : array [Index] of boolean;
    format  : array [Index] of Value;
  end;

  -- a hit in the read queue: its line in region 0, its slot, the format
  -- of its lookup and the values that its lookup allows
  Read : record
    index   : Index;
    slot    : Slot;
    format  : Value;
    allowed : array [Value] of boolean;
  end;

  Write : record
    slot       : Slot;
    index      : Index;
    line       : Line;
    value      : Value;
    superseded : boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- directory
  slot         : array [Slot] of SlotEntry;
  close_order  : array [0 .. SLOTS - 1] of Slot;
  close_count  : InUse;
  rotate       : Slot;
  alloc_ok     : boolean;
  alloc_last   : boolean;
  drain_urgent : boolean;
  drain_all    : boolean;

  -- store and write path
  sram         : array [Slot] of array [Index] of Value;
  compress     : Write;
  compress_on  : boolean;
  wb           : array [0 .. CREDITS - 1] of Write;
  wb_count     : Count;
  credits      : Count;

  -- drain
  drain_on     : boolean;
  drain_slot   : Slot;
  drain_left   : array [Index] of boolean;
  buffer_on    : boolean;
  buffer_index : Index;
  buffer_line  : Line;
  buffer_value : Value;
  buffer_slot  : Slot;
  tail_on      : boolean;
  tail_slot    : Slot;
  queue_on     : boolean;
  queue_slot   : Slot;
  queue_read   : array [Index] of boolean;

  -- fetch unit: the lookup register, which keeps a miss until its return
  -- and a hit until its writes ahead are done and the queue has room, and
  -- the read queue
  fetch        : FetchState;
  fetch_line   : Line;
  fetch_slot   : Slot;
  fetch_index  : Index;
  fetch_format : Value;
  fetch_ahead  : Count;
  allowed      : array [Value] of boolean;
  queue        : array [0 .. QUEUE - 1] of Read;
  queued       : Queued;

  -- memory and ghost history
  dram         : array [Line] of Value;
  newest       : array [Line] of Value;

-- ============================================================================
-- Address functions
-- ============================================================================

function line_of(r : Region; i : Index) : Line;
begin
  return r * REGION_LINES + i;
end;

function region_of(l : Line) : Region;
begin
  return l / REGION_LINES;
end;

function index_of(l : Line) : Index;
begin
  return l % REGION_LINES;
end;

-- bank pair is the line's low address bit with the slot's flip bit. Each
-- slot stands for one flip value, which covers both pairs for a line.
function pair_of(s : Slot; l : Line) : Pair;
begin
  return (index_of(l) + s) % 2;
end;

function in_use_count() : InUse;
var n : InUse;
begin
  n := 0;
  for s : Slot do
    if slot[s].state != FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function holds(s : Slot; l : Line) : boolean;
begin
  return slot[s].state != FREE
       & slot[s].region = region_of(l)
       & slot[s].valid[index_of(l)];
end;

function slot_pending(s : Slot) : boolean;
begin
  return exists i : Index do slot[s].pending[i] end;
end;

function slot_valid(s : Slot) : boolean;
begin
  return exists i : Index do slot[s].valid[i] end;
end;

function in_flight(l : Line) : boolean;
begin
  return (compress_on & compress.line = l)
       | (exists k : 0 .. CREDITS - 1 do k < wb_count & wb[k].line = l end);
end;

-- a slot that a queued or held hit has yet to read
function read_holds_slot(s : Slot) : boolean;
begin
  return (fetch = F_HELD & fetch_slot = s)
       | (exists k : 0 .. QUEUE - 1 do
            k < queued & (k = 0 | !FAULT_HEAD_HOLD) & queue[k].slot = s
          end);
end;

-- the line of a queued hit, or of a held hit whose writes ahead are done
function read_holds_line(s : Slot; i : Index) : boolean;
begin
  return (fetch = F_HELD & fetch_ahead = 0 & fetch_slot = s & fetch_index = i)
       | (exists k : 0 .. QUEUE - 1 do
            k < queued & (k = 0 | !FAULT_HEAD_HOLD)
            & queue[k].slot = s & queue[k].index = i
          end);
end;

function quiet(l : Line) : boolean;
begin
  return !(exists s : Slot do holds(s, l) end)
       & !in_flight(l)
       & !(buffer_on & buffer_line = l);
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  for s : Slot do
    slot[s].state := FREE;
    undefine slot[s].region;
    for i : Index do
      slot[s].valid[i] := false;
      slot[s].pending[i] := false;
      undefine slot[s].format[i];
      undefine sram[s][i];
    end;
  end;
  undefine close_order;
  close_count  := 0;
  rotate       := 0;
  alloc_ok     := true;
  alloc_last   := false;
  drain_urgent := false;
  drain_all    := false;

  undefine compress;
  compress_on  := false;
  undefine wb;
  wb_count     := 0;
  credits      := CREDITS;

  drain_on     := false;
  undefine drain_slot;
  undefine drain_left;
  buffer_on    := false;
  undefine buffer_index;
  undefine buffer_line;
  undefine buffer_value;
  undefine buffer_slot;
  tail_on      := false;
  undefine tail_slot;
  queue_on     := false;
  undefine queue_slot;
  undefine queue_read;

  fetch        := F_IDLE;
  undefine fetch_line;
  undefine fetch_slot;
  undefine fetch_index;
  undefine fetch_format;
  undefine fetch_ahead;
  undefine allowed;
  undefine queue;
  queued       := 0;

  for l : Line do
    dram[l]   := 0;
    newest[l] := 0;
  end;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

-- evict and lookup: a line, or LINE_COUNT for none. Fetches are made to
-- region 0 only, since the two regions are symmetric. A stall stands for a
-- store read of another fetch id, or the drain, taking the pair of the
-- write buffer head. credit grants the read at the head of the queue, in
-- any cycle, which covers every order of fills and returns. No fetch is
-- looked up while the queue is full, which keeps the run short; the RTL's
-- queue is deep enough never to be full, and a hit that finds it full
-- waits in the lookup register as a pending hit does.
ruleset evict : Choice; lookup : Choice; credit : boolean; stall : boolean;
        mc_ready : boolean; mc_return : boolean; flush : boolean do
rule "cycle"
  (evict = LINE_COUNT | (credits > 0 & alloc_ok & !alloc_last))
  & (lookup = LINE_COUNT | (fetch = F_IDLE & lookup < REGION_LINES & queued < QUEUE))
  & (!credit | queued > 0)
  & (!stall | wb_count > 0)
  & (!mc_ready | buffer_on)
  & (!mc_return | fetch = F_MISS)
  & (!flush | !drain_all)
==>
var
  target       : Slot;
  target_found : boolean;
  opened       : boolean;
  closes       : boolean;
  value        : Value;
  hit          : boolean;
  hit_slot     : Slot;
  hit_pending  : boolean;
  write_pair   : Pair;
  drain_pair   : Pair;
  drain_index  : Index;
  drain_ahead  : boolean;
  read_slot    : Slot;
  drain_can    : array [Index] of boolean;
  ahead_can    : array [Index] of boolean;
  walk_on_pair : array [Pair] of boolean;
  read_pair    : Pair;
  read_grant   : boolean;
  write_grant  : boolean;
  drain_grant  : boolean;
  head         : Write;
  select_on    : boolean;
  select_slot  : Slot;
  direct       : boolean;
  walk_end     : boolean;
  to_tail      : boolean;
  from_queue   : boolean;
  free_on      : boolean;
  free_slot    : Slot;
  line_done    : boolean;
  busy         : boolean;
  in_use       : InUse;
  looked       : boolean;
  first        : boolean;
  held         : boolean;
  written      : boolean;
  unwritten    : Count;
  drain_more   : boolean;
  taken        : InUse;
  room         : boolean;
  enter        : boolean;
  entry        : Read;
begin

  -- allocation target
  target_found := false;
  opened := false;
  if evict != LINE_COUNT then
    for s : Slot do
      if !target_found & slot[s].state = OPEN & slot[s].region = region_of(evict) then
        target := s;
        target_found := true;
      end;
    end;
    for s : Slot do
      if !target_found & slot[s].state = FREE then
        target := s;
        target_found := true;
        opened := true;
      end;
    end;
    if !target_found then
      error "allocation found no slot";
    end;
  end;

  -- lookup, eviction first. Only the fault runs look a fetch up again.
  hit := false;
  hit_pending := false;
  first := lookup != LINE_COUNT;
  looked := first | fetch = F_LOOKUP
          | (FAULT_MISS_RELOOKUP & fetch = F_MISS & !mc_return);
  if looked then
    if first then
      fetch_line := lookup;
      for v : Value do
        allowed[v] := false;
      end;
      if evict = lookup then
        allowed[1 - newest[lookup]] := true;
      else
        allowed[newest[lookup]] := true;
      end;
    end;
    for s : Slot do
      if holds(s, fetch_line) then
        hit := true;
        hit_slot := s;
        hit_pending := slot[s].pending[index_of(fetch_line)];
      end;
    end;
    if evict = fetch_line & !FAULT_LOOKUP_FIRST then
      hit := true;
      hit_slot := target;
      hit_pending := true;
    end;
  end;

  -- the queue takes a hit only with room at the start of the cycle
  room := queued < QUEUE;

  -- drain request: every valid and written line of the walked slot that is
  -- still unread. The two lines of a region lie on different pairs, and the
  -- drain offers both. On a pair where the walked slot has no such line it
  -- offers the unread line of the queued slot there.
  for p : Pair do
    walk_on_pair[p] := false;
  end;
  for i : Index do
    drain_can[i] := drain_on & (!buffer_on | mc_ready) & drain_left[i]
                  & slot[drain_slot].valid[i]
                  & (FAULT_DRAIN_PENDING | !slot[drain_slot].pending[i]);
    if drain_can[i] then
      walk_on_pair[pair_of(drain_slot, line_of(slot[drain_slot].region, i))] := true;
    end;
  end;
  for i : Index do
    ahead_can[i] := drain_on & queue_on & (!buffer_on | mc_ready) & !queue_read[i]
                  & slot[queue_slot].valid[i]
                  & (FAULT_DRAIN_PENDING | !slot[queue_slot].pending[i]);
    if ahead_can[i] then
      ahead_can[i] := !walk_on_pair[pair_of(queue_slot, line_of(slot[queue_slot].region, i))];
    end;
  end;

  -- pair arbiters: fetch read first. On a pair that the write and the drain
  -- both want, either can go next in the RTL, by their lines ahead, the
  -- credits and whether the drain is behind: the write wins here, and a
  -- stall gives the pair to the drain.
  -- A hit with no write ahead of it holds the write of its row until its
  -- grant.
  read_grant := credit;
  if read_grant then
    read_pair := pair_of(queue[0].slot, line_of(0, queue[0].index));
  end;
  write_grant := wb_count > 0;
  held := false;
  if write_grant then
    head := wb[0];
    write_pair := pair_of(head.slot, head.line);
    held := !FAULT_NO_ROW_HOLD & read_holds_line(head.slot, head.index);
    if stall | held | (read_grant & read_pair = write_pair) then
      write_grant := false;
    end;
  end;
  -- The drain takes the lowest of its lines whose pair no read or write
  -- takes, those of the walked slot first.
  drain_grant := false;
  drain_ahead := false;
  for i : Index do
    if drain_can[i] & !drain_grant then
      drain_pair := pair_of(drain_slot, line_of(slot[drain_slot].region, i));
      if !(read_grant & read_pair = drain_pair)
         & !(write_grant & write_pair = drain_pair) then
        drain_grant := true;
        drain_index := i;
      end;
    end;
  end;
  for i : Index do
    if ahead_can[i] & !drain_grant then
      drain_pair := pair_of(queue_slot, line_of(slot[queue_slot].region, i));
      if !(read_grant & read_pair = drain_pair)
         & !(write_grant & write_pair = drain_pair) then
        drain_grant := true;
        drain_ahead := true;
        drain_index := i;
      end;
    end;
  end;

  -- free and drain selection, from the registers of this cycle. A slot is
  -- taken ahead into the queue while another is walked, and the slot
  -- walked before, the oldest taken, is the only one that can be freed.
  -- The slot of the line in the buffer is compared with it, whether the
  -- line was read in the walk or ahead of it.
  free_on := false;
  if tail_on then
    busy := !FAULT_FREE_BUSY & buffer_on & buffer_slot = tail_slot;
    free_on := !busy & !slot_valid(tail_slot)
             & (FAULT_FREE_PENDING | !slot_pending(tail_slot))
             & !read_holds_slot(tail_slot);
    free_slot := tail_slot;
  end;
  taken := 0;
  if tail_on then taken := taken + 1; end;
  if drain_on then taken := taken + 1; end;
  if queue_on then taken := taken + 1; end;
  select_on := false;
  if !queue_on
     & ((drain_urgent & in_use_count() - taken > LOW_MARK) | drain_all) then
    if close_count > 0 then
      select_on := true;
      select_slot := close_order[0];
    else
      for step : Slot do
        if !select_on & slot[(rotate + step) % SLOTS].state = OPEN then
          select_on := true;
          select_slot := (rotate + step) % SLOTS;
        end;
      end;
    end;
  end;
  direct := select_on & !drain_on;

  -- The walk ends in the cycle of its last read, or when it finds no line
  -- left, and the walked slot waits as the tail for its free. With the tail
  -- still held, the walk waits at its end.
  drain_more := false;
  if drain_on then
    for i : Index do
      if drain_left[i] & slot[drain_slot].valid[i]
         & !(drain_grant & !drain_ahead & i = drain_index) then
        drain_more := true;
      end;
    end;
  end;
  walk_end := drain_on & !drain_more;
  to_tail := walk_end & (!tail_on | free_on);
  from_queue := queue_on & (!drain_on | to_tail);

  -- ==== closing edge ====

  -- store write and its completion
  if write_grant then
    sram[head.slot][head.index] := head.value;
    if !slot[head.slot].pending[head.index] then
      error "write completion for a line that is not pending";
    end;
    if !head.superseded then
      slot[head.slot].pending[head.index] := false;
    end;
    slot[head.slot].format[head.index] := head.value;
    if fetch = F_HELD then
      if fetch_ahead > 0 then
        fetch_ahead := fetch_ahead - 1;
      end;
      if head.slot = fetch_slot & head.index = fetch_index then
        fetch_format := head.value;
      end;
    end;
    for k : 0 .. CREDITS - 1 do
      if k + 1 < wb_count then
        wb[k] := wb[k + 1];
      else
        undefine wb[k];
      end;
    end;
    wb_count := wb_count - 1;
    credits := credits + 1;
  end;

  -- fetch read from the store, at the head of the queue. A queued hit
  -- keeps the format of its lookup, since no write of its row can follow.
  if read_grant then
    if sram[queue[0].slot][queue[0].index] != queue[0].format then
      error "store read returned data of another write than its format";
    end;
    if !queue[0].allowed[sram[queue[0].slot][queue[0].index]] then
      error "store read returned another line than the newest at its lookup";
    end;
    for k : 0 .. QUEUE - 1 do
      if k + 1 < queued then
        queue[k] := queue[k + 1];
      else
        undefine queue[k];
      end;
    end;
    queued := queued - 1;
  end;

  -- return of a miss
  if mc_return then
    if !allowed[dram[fetch_line]] then
      error "memory return delivered a stale line";
    end;
    fetch := F_IDLE;
    undefine fetch_line;
    undefine allowed;
  end;

  -- mc_write accepts the buffered line
  line_done := false;
  if mc_ready then
    dram[buffer_line] := buffer_value;
    line_done := true;
    -- a miss may return a line accepted after its lookup
    if fetch = F_MISS & fetch_line = buffer_line then
      allowed[buffer_value] := true;
    end;
    if FAULT_DONE_SLOT then
      if drain_on then
        slot[drain_slot].valid[buffer_index] := false;
      end;
    elsif !FAULT_EARLY_CLEAR then
      slot[buffer_slot].valid[buffer_index] := false;
    end;
    buffer_on := false;
    undefine buffer_slot;
    undefine buffer_index;
    undefine buffer_line;
    undefine buffer_value;
  end;

  -- drain read into the buffer, from the walked slot or the queued one.
  -- A line read ahead is recorded so that the walk of its slot skips it.
  if drain_grant then
    if drain_ahead then
      read_slot := queue_slot;
    else
      read_slot := drain_slot;
    end;
    if sram[read_slot][drain_index] != slot[read_slot].format[drain_index] then
      error "drain read data of another write than its format";
    end;
    buffer_on := true;
    buffer_slot := read_slot;
    buffer_index := drain_index;
    buffer_line := line_of(slot[read_slot].region, drain_index);
    buffer_value := sram[read_slot][drain_index];
    if FAULT_EARLY_CLEAR then
      slot[read_slot].valid[drain_index] := false;
    end;
    if drain_ahead then
      queue_read[drain_index] := true;
    else
      drain_left[drain_index] := false;
    end;
  end;

  -- free
  if free_on then
    slot[free_slot].state := FREE;
    undefine slot[free_slot].region;
    for i : Index do
      undefine slot[free_slot].format[i];
      if !FAULT_FREE_PENDING then
        undefine sram[free_slot][i];
      end;
    end;
    tail_on := false;
    undefine tail_slot;
  end;

  -- a walked slot waits as the tail for its free, and the queued slot
  -- starts at the same edge
  if to_tail then
    tail_on := true;
    tail_slot := drain_slot;
    drain_on := false;
    undefine drain_slot;
    undefine drain_left;
  end;
  if from_queue then
    drain_on := true;
    drain_slot := queue_slot;
    for i : Index do
      drain_left[i] := !queue_read[i];
    end;
    queue_on := false;
    undefine queue_slot;
    undefine queue_read;
  end;

  -- lookup result. A hit keeps its slot and line, and a pending hit waits
  -- for the writes of every allocation up to its lookup.
  if looked then
    if !hit then
      fetch := F_MISS;
    elsif hit_pending & FAULT_RELOOKUP then
      fetch := F_LOOKUP;
    else
      -- wb_count already leaves out this cycle's write
      unwritten := wb_count;
      if compress_on then unwritten := unwritten + 1; end;
      if evict != LINE_COUNT then unwritten := unwritten + 1; end;
      written := write_grant & head.slot = hit_slot
               & head.index = index_of(fetch_line);
      fetch := F_HELD;
      fetch_slot := hit_slot;
      fetch_index := index_of(fetch_line);
      if written then
        fetch_format := head.value;
      elsif hit_pending then
        undefine fetch_format;
      else
        fetch_format := slot[hit_slot].format[index_of(fetch_line)];
      end;
      if hit_pending then
        fetch_ahead := unwritten;
      else
        fetch_ahead := 0;
      end;
    end;
  end;

  -- A hit enters the queue behind the others once its writes ahead are
  -- done, if the queue had room at the start of the cycle. A lookup moves
  -- its hit at the same edge.
  enter := fetch = F_HELD & fetch_ahead = 0 & room;
  if enter then
    entry.index := fetch_index;
    entry.slot := fetch_slot;
    entry.format := fetch_format;
    entry.allowed := allowed;
    queue[queued] := entry;
    queued := queued + 1;
    fetch := F_IDLE;
    undefine fetch_line;
    undefine fetch_slot;
    undefine fetch_index;
    undefine fetch_format;
    undefine fetch_ahead;
    undefine allowed;
  end;

  -- write buffer takes the compressed line
  if compress_on then
    wb[wb_count] := compress;
    wb_count := wb_count + 1;
    compress_on := false;
    undefine compress;
  end;

  -- allocation
  alloc_last := evict != LINE_COUNT;
  if evict != LINE_COUNT then
    value := 1 - newest[evict];
    newest[evict] := value;
    if !FAULT_PENDING_BIT then
      for k : 0 .. CREDITS - 1 do
        if k < wb_count & wb[k].slot = target & wb[k].index = index_of(evict) then
          wb[k].superseded := true;
        end;
      end;
    end;
    if opened then
      slot[target].state := OPEN;
      slot[target].region := region_of(evict);
    end;
    slot[target].valid[index_of(evict)] := true;
    slot[target].pending[index_of(evict)] := true;
    if !FAULT_KEEP_OLD_COPY then
      for s : Slot do
        if s != target & slot[s].state != FREE & slot[s].region = region_of(evict) then
          slot[s].valid[index_of(evict)] := false;
        end;
      end;
    end;
    compress_on := true;
    compress.slot := target;
    compress.index := index_of(evict);
    compress.line := evict;
    compress.value := value;
    compress.superseded := false;
    credits := credits - 1;
    closes := forall i : Index do slot[target].valid[i] end;
    if closes & !(select_on & select_slot = target) then
      slot[target].state := CLOSED;
      close_order[close_count] := target;
      close_count := close_count + 1;
    end;
  end;

  -- drain start
  if select_on then
    if close_count > 0 & close_order[0] = select_slot then
      for k : 0 .. SLOTS - 1 do
        if k + 1 < close_count then
          close_order[k] := close_order[k + 1];
        else
          undefine close_order[k];
        end;
      end;
      close_count := close_count - 1;
    else
      rotate := (select_slot + 1) % SLOTS;
    end;
    slot[select_slot].state := DRAINING;
    if direct then
      drain_on := true;
      drain_slot := select_slot;
      for i : Index do
        drain_left[i] := true;
      end;
    else
      queue_on := true;
      queue_slot := select_slot;
      for i : Index do
        queue_read[i] := false;
      end;
    end;
  end;

  -- watermarks and flush
  in_use := in_use_count();
  if in_use >= HIGH_MARK then
    drain_urgent := true;
  elsif in_use <= LOW_MARK then
    drain_urgent := false;
  end;
  if flush then
    drain_all := true;
  elsif in_use = 0 then
    drain_all := false;
  end;
  alloc_ok := in_use < SLOTS;

end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "one live copy of a line"
  forall l : Line do
    forall a : Slot do
      forall b : Slot do
        (a != b & holds(a, l)) -> !holds(b, l)
      end
    end
  end;

invariant "free slots hold no line"
  forall s : Slot do
    slot[s].state = FREE ->
      forall i : Index do !slot[s].valid[i] & !slot[s].pending[i] end
  end;

invariant "a line absent from the store is newest in memory"
  forall l : Line do
    quiet(l) -> dram[l] = newest[l]
  end;

liveness "the store can always drain to empty"
  fetch = F_IDLE & queued = 0 & wb_count = 0 & !compress_on & !drain_on & !tail_on & !queue_on
  & (forall s : Slot do slot[s].state = FREE end);
