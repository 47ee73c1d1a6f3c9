-- ============================================================================
-- lce_messages.m : message model of evictions, fetches, drain and memory
-- ============================================================================

-- Every rule is one agent acting on one message, in any order and after any
-- delay. A message that the receiving state does not expect is an error.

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

  -- Rule switches, false in the checked model. The fault runs set one at a
  -- time to show its counterexample.
  FAULT_PENDING_BIT   : false;
  FAULT_NO_ROW_HOLD   : false;
  FAULT_RELOOKUP      : false;
  FAULT_MISS_RELOOKUP : false;
  FAULT_DRAIN_PENDING : false;
  FAULT_EARLY_CLEAR   : false;

-- ============================================================================
-- Types
-- ============================================================================

type
  Slot       : 0 .. SLOTS - 1;
  Region     : 0 .. REGIONS - 1;
  Index      : 0 .. REGION_LINES - 1;
  Walk       : 0 .. REGION_LINES;
  Line       : 0 .. LINE_COUNT - 1;
  Value      : 0 .. VALUES - 1;
  Count      : 0 .. CREDITS;
  SlotState  : enum { FREE, OPEN, CLOSED, DRAINING };
  FetchState : enum { F_IDLE, F_LOOKUP, F_READ, F_MISS, F_RETURN };

  SlotEntry : record
    state   : SlotState;
    region  : Region;
    valid   : array [Index] of boolean;
    pending : array [Index] of boolean;
    format  : array [Index] of Value;
  end;

  Write : record
    slot       : Slot;
    index      : Index;
    line       : Line;
    value      : Value;
    superseded : boolean;
  end;

  Beat : record
    line  : Line;
    value : Value;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- directory and store
  slot         : array [Slot] of SlotEntry;
  sram         : array [Slot] of array [Index] of Value;

  -- eviction writes between allocation and the store
  writes       : array [0 .. CREDITS - 1] of Write;
  write_count  : Count;

  -- drain
  drain_on     : boolean;
  drain_slot   : Slot;
  drain_walk   : Walk;
  sent_on      : boolean;
  sent_index   : Index;
  done_on      : boolean;
  done_slot    : Slot;
  done_index   : Index;

  -- mc_write channel and the memory controller
  mc_write_on  : boolean;
  mc_write     : Beat;
  return_on    : boolean;
  return_value : Value;

  -- fetch, one id
  fetch        : FetchState;
  fetch_line   : Line;
  fetch_slot   : Slot;
  fetch_index  : Index;
  fetch_format : Value;
  fetch_ahead  : Count;
  allowed      : array [Value] of boolean;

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

function holds(s : Slot; l : Line) : boolean;
begin
  return slot[s].state != FREE
       & slot[s].region = region_of(l)
       & slot[s].valid[index_of(l)];
end;

function quiet(l : Line) : boolean;
begin
  return !(exists s : Slot do holds(s, l) end)
       & !(exists k : 0 .. CREDITS - 1 do k < write_count & writes[k].line = l end)
       & !(mc_write_on & mc_write.line = l);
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
  undefine writes;
  write_count  := 0;

  drain_on     := false;
  undefine drain_slot;
  undefine drain_walk;
  sent_on      := false;
  undefine sent_index;
  done_on      := false;
  undefine done_slot;
  undefine done_index;

  mc_write_on  := false;
  undefine mc_write;
  return_on    := false;
  undefine return_value;

  fetch        := F_IDLE;
  undefine fetch_line;
  undefine fetch_slot;
  undefine fetch_index;
  undefine fetch_format;
  undefine fetch_ahead;
  undefine allowed;

  for l : Line do
    dram[l]   := 0;
    newest[l] := 0;
  end;
end;

-- ============================================================================
-- Eviction: allocation in the directory
-- ============================================================================

ruleset l : Line do
rule "evict"
  write_count < CREDITS
  & ((exists s : Slot do slot[s].state = OPEN & slot[s].region = region_of(l) end)
     | (exists s : Slot do slot[s].state = FREE end))
==>
var
  target : Slot;
  found  : boolean;
  value  : Value;
begin
  found := false;
  for s : Slot do
    if !found & slot[s].state = OPEN & slot[s].region = region_of(l) then
      target := s;
      found := true;
    end;
  end;
  for s : Slot do
    if !found & slot[s].state = FREE then
      target := s;
      found := true;
      slot[s].state := OPEN;
      slot[s].region := region_of(l);
    end;
  end;

  value := 1 - newest[l];
  newest[l] := value;

  if !FAULT_PENDING_BIT then
    for k : 0 .. CREDITS - 1 do
      if k < write_count & writes[k].slot = target & writes[k].index = index_of(l) then
        writes[k].superseded := true;
      end;
    end;
  end;
  writes[write_count].slot := target;
  writes[write_count].index := index_of(l);
  writes[write_count].line := l;
  writes[write_count].value := value;
  writes[write_count].superseded := false;
  write_count := write_count + 1;

  slot[target].valid[index_of(l)] := true;
  slot[target].pending[index_of(l)] := true;
  for s : Slot do
    if s != target & slot[s].state != FREE & slot[s].region = region_of(l) then
      slot[s].valid[index_of(l)] := false;
    end;
  end;
  if forall i : Index do slot[target].valid[i] end then
    slot[target].state := CLOSED;
  end;
end;
end;

-- ============================================================================
-- Store write and its completion
-- ============================================================================

-- A hit with no write ahead of it holds the write of its row until its read.
rule "store write"
  write_count > 0
  & (FAULT_NO_ROW_HOLD | !(fetch = F_READ & fetch_ahead = 0
                           & writes[0].slot = fetch_slot
                           & writes[0].index = fetch_index))
==>
var
  head : Write;
begin
  head := writes[0];
  if slot[head.slot].state = FREE | !slot[head.slot].pending[head.index] then
    error "write completion for a line that is not pending";
  end;
  sram[head.slot][head.index] := head.value;
  if !head.superseded then
    slot[head.slot].pending[head.index] := false;
  end;
  slot[head.slot].format[head.index] := head.value;
  if fetch = F_READ then
    if fetch_ahead > 0 then
      fetch_ahead := fetch_ahead - 1;
    end;
    if head.slot = fetch_slot & head.index = fetch_index then
      fetch_format := head.value;
    end;
  end;
  for k : 0 .. CREDITS - 1 do
    if k + 1 < write_count then
      writes[k] := writes[k + 1];
    else
      undefine writes[k];
    end;
  end;
  write_count := write_count - 1;
end;

-- ============================================================================
-- Fetch
-- ============================================================================

procedure store_read();
begin
  if sram[fetch_slot][fetch_index] != fetch_format then
    error "store read returned data of another write than its format";
  end;
  if !allowed[sram[fetch_slot][fetch_index]] then
    error "store read returned another line than the newest at its lookup";
  end;
  fetch := F_IDLE;
  undefine fetch_line;
  undefine fetch_slot;
  undefine fetch_index;
  undefine fetch_format;
  undefine fetch_ahead;
  undefine allowed;
end;

-- The first lookup settles the fetch. A hit keeps its slot and line, and a
-- pending hit waits for the writes of every allocation up to its lookup.
procedure look_up();
var
  hit     : boolean;
  pending : boolean;
  found   : Slot;
begin
  hit := false;
  pending := false;
  for s : Slot do
    if holds(s, fetch_line) then
      hit := true;
      found := s;
      pending := slot[s].pending[index_of(fetch_line)];
    end;
  end;
  if !hit then
    fetch := F_MISS;
  elsif pending & FAULT_RELOOKUP then
    fetch := F_LOOKUP;
  else
    fetch := F_READ;
    fetch_slot := found;
    fetch_index := index_of(fetch_line);
    if pending then
      fetch_ahead := write_count;
      undefine fetch_format;
    else
      fetch_ahead := 0;
      fetch_format := slot[found].format[index_of(fetch_line)];
    end;
  end;
end;

ruleset l : Line do
rule "fetch"
  fetch = F_IDLE & region_of(l) = 0
==>
begin
  fetch_line := l;
  undefine allowed;
  for v : Value do
    allowed[v] := v = newest[l];
  end;
  look_up();
end;
end;

-- Only the fault runs look a fetch up again.
rule "lookup again"
  fetch = F_LOOKUP | (FAULT_MISS_RELOOKUP & fetch = F_MISS)
==>
begin
  look_up();
end;

rule "store read"
  fetch = F_READ & fetch_ahead = 0
==>
begin
  store_read();
end;

rule "fill from memory"
  return_on
==>
begin
  if fetch != F_RETURN then
    error "memory return with no read outstanding";
  end;
  if !allowed[return_value] then
    error "memory return delivered a stale line";
  end;
  return_on := false;
  undefine return_value;
  fetch := F_IDLE;
  undefine fetch_line;
  undefine allowed;
end;

-- ============================================================================
-- Drain
-- ============================================================================

ruleset s : Slot do
rule "drain start"
  !drain_on & (slot[s].state = OPEN | slot[s].state = CLOSED)
==>
begin
  slot[s].state := DRAINING;
  drain_on := true;
  drain_slot := s;
  drain_walk := 0;
end;
end;

rule "drain read"
  drain_on & !sent_on & !mc_write_on & drain_walk < REGION_LINES
  & (FAULT_DRAIN_PENDING | !slot[drain_slot].pending[drain_walk]
     | !slot[drain_slot].valid[drain_walk])
==>
begin
  if slot[drain_slot].valid[drain_walk] then
    if sram[drain_slot][drain_walk] != slot[drain_slot].format[drain_walk] then
      error "drain read data of another write than its format";
    end;
    mc_write_on := true;
    mc_write.line := line_of(slot[drain_slot].region, drain_walk);
    mc_write.value := sram[drain_slot][drain_walk];
    sent_on := true;
    sent_index := drain_walk;
    if FAULT_EARLY_CLEAR then
      slot[drain_slot].valid[drain_walk] := false;
    end;
  end;
  drain_walk := drain_walk + 1;
end;

rule "drain line done"
  done_on
==>
begin
  if !drain_on | done_slot != drain_slot | !sent_on | sent_index != done_index then
    error "line done for a line that the drain did not send";
  end;
  slot[done_slot].valid[done_index] := false;
  sent_on := false;
  undefine sent_index;
  done_on := false;
  undefine done_slot;
  undefine done_index;
end;

rule "slot free"
  drain_on & !sent_on & !done_on
  & !(exists i : Index do slot[drain_slot].valid[i] | slot[drain_slot].pending[i] end)
  & !(fetch = F_READ & fetch_slot = drain_slot)
==>
begin
  slot[drain_slot].state := FREE;
  undefine slot[drain_slot].region;
  for i : Index do
    undefine slot[drain_slot].format[i];
    undefine sram[drain_slot][i];
  end;
  drain_on := false;
  undefine drain_slot;
  undefine drain_walk;
end;

-- ============================================================================
-- Memory controller
-- ============================================================================

-- The controller applies an accepted write at once, so every later read is
-- ordered after it. A miss not yet sent may return that line.
rule "mc_write accept"
  mc_write_on & !done_on
==>
begin
  dram[mc_write.line] := mc_write.value;
  if fetch = F_MISS & fetch_line = mc_write.line then
    allowed[mc_write.value] := true;
  end;
  mc_write_on := false;
  undefine mc_write;
  done_on := true;
  done_slot := drain_slot;
  done_index := sent_index;
end;

rule "mc read"
  fetch = F_MISS & !return_on
==>
begin
  return_on := true;
  return_value := dram[fetch_line];
  fetch := F_RETURN;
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
  fetch = F_IDLE & write_count = 0 & !drain_on & !mc_write_on & !done_on & !return_on
  & (forall s : Slot do slot[s].state = FREE end);
