-- Issue select of one partition

const
  WARPS: 3;
  REGS: 2;
  TOKENS: 2;
  MEM_ENTRIES: 2;

  -- the liveness pass is too slow with 3 warps and parking, so runs turn one off
  PARKING: true;
  CHECK_PROGRESS: false;

  -- FAULT selects a broken rule for the model-faults target (0 is the design)
  FAULT: 0;

type
  Warp: 0..WARPS - 1;
  Reg: 0..REGS - 1;
  Row: 0..1;
  Slot: 0..TOKENS - 1;
  Count: 0..TOKENS;
  Pc: 0..2;
  Entries: 0..MEM_ENTRIES;
  Entry: 0..MEM_ENTRIES - 1;

  -- REGS means no register and WARPS means no warp
  Operand: 0..REGS;
  Winner: 0..WARPS;
  Writeback: 0..WARPS * REGS * 2;
  -- 0 is no event, 1 moves the oldest request out of the path, and 2 onwards
  -- return one row
  Memory: 0..TOKENS * 2 + 1;

  Phase: enum { ROW0, ROW1 };

  Token: record
    reserved: boolean;
    filled: array [Row] of boolean;
  end;

  Request: record
    slot: Slot;
    row: Row;
  end;

var
  -- warps
  pc: array [Warp] of Pc;
  phase: array [Warp] of Phase;
  park: array [Warp] of boolean;
  scoreboard: array [Warp] of array [Reg] of array [Row] of boolean;
  older: array [Warp] of array [Warp] of boolean;

  -- lanes, rows issued and not yet written back
  in_flight: array [Warp] of array [Reg] of array [Row] of boolean;

  -- queue 0
  queue: array [Slot] of Token;
  head: Slot;
  tail: Slot;
  ready_seen: boolean;

  -- credit loop
  free: Count;
  credit_out: boolean;
  credit_in: boolean;
  credits: Count;
  pop_out: boolean;

  -- memory request path and memory
  path: array [Entry] of Request;
  path_count: Entries;
  outstanding: array [Slot] of array [Row] of boolean;

  -- checker state
  waits: array [Warp] of 0..WARPS;

-- Program
-- Warp 0 loads into queue 0. Every other warp loops on r0 = pop,
-- r1 = f(r0) and r0 = g(r1, pop).

function is_load(w: Warp): boolean;
begin
  return w = 0;
end;

function program_length(w: Warp): Pc;
begin
  if is_load(w) then return 1; else return 3; end;
end;

function source(w: Warp): Operand;
begin
  if is_load(w) then return REGS; end;
  switch pc[w]
  case 1: return 0;
  case 2: return 1;
  else return REGS;
  end;
end;

function destination(w: Warp): Operand;
begin
  if is_load(w) then return REGS; end;
  if pc[w] = 1 then return 1; else return 0; end;
end;

function pops(w: Warp): boolean;
begin
  return !is_load(w) & pc[w] != 1;
end;

function bit(b: boolean): 0..1;
begin
  if b then return 1; else return 0; end;
end;

function next_slot(s: Slot): Slot;
begin
  if s = TOKENS - 1 then return 0; else return s + 1; end;
end;

function reserved_count(): Count;
var n: Count;
begin
  n := 0;
  for s: Slot do
    if queue[s].reserved then n := n + 1; end;
  end;
  return n;
end;

function head_full(): boolean;
begin
  return queue[head].reserved & queue[head].filled[0] & queue[head].filled[1];
end;

function busy(w: Warp; r: Operand): boolean;
begin
  return r != REGS & (scoreboard[w][r][0] | scoreboard[w][r][1]);
end;

-- Eligibility for a row 0

function eligible(w: Warp): boolean;
var queue_ready: boolean;
begin
  if phase[w] != ROW0 | park[w] then return false; end;

  if is_load(w) then
    return credits + bit(credit_in) >= 1 & path_count < MEM_ENTRIES;
  end;

  if FAULT = 4 then
    queue_ready := ready_seen;
  else
    queue_ready := head_full();
  end;
  if FAULT != 1 & (busy(w, source(w)) | busy(w, destination(w))) then
    return false;
  end;
  return !pops(w) | queue_ready;
end;

function oldest(w: Warp): boolean;
begin
  return eligible(w)
       & forall v: Warp do v = w | !eligible(v) | older[w][v] end;
end;

function row1_warp(): Winner;
begin
  for w: Warp do
    if phase[w] = ROW1 then return w; end;
  end;
  return WARPS;
end;

function row1_can_go(w: Warp): boolean;
begin
  if FAULT = 2 & park[w] then return false; end;
  return !is_load(w) | path_count < MEM_ENTRIES;
end;

function select(stall: boolean): Winner;
var w: Winner;
begin
  if stall then return WARPS; end;
  w := row1_warp();
  if w != WARPS then
    if row1_can_go(w) then return w; else return WARPS; end;
  end;
  for v: Warp do
    if oldest(v) then return v; end;
  end;
  return WARPS;
end;

-- Environment choices

function wb_warp(wb: Writeback): Warp;
begin
  return (wb - 1) / (REGS * 2);
end;

function wb_reg(wb: Writeback): Reg;
begin
  return ((wb - 1) / 2) % REGS;
end;

function wb_row(wb: Writeback): Row;
begin
  return (wb - 1) % 2;
end;

function arrival_slot(m: Memory): Slot;
begin
  return (m - 2) / 2;
end;

function arrival_row(m: Memory): Row;
begin
  return (m - 2) % 2;
end;

function memory_event_valid(m: Memory): boolean;
begin
  switch m
  case 0: return true;
  case 1: return path_count > 0;
  else return outstanding[arrival_slot(m)][arrival_row(m)];
  end;
end;

-- Load rows

procedure push_request(s: Slot; r: Row);
begin
  assert path_count < MEM_ENTRIES "request path overflow";
  path[path_count].slot := s;
  path[path_count].row := r;
  path_count := path_count + 1;
end;

procedure pop_request();
begin
  assert !outstanding[path[0].slot][path[0].row] "second request for one row";
  outstanding[path[0].slot][path[0].row] := true;
  for e: Entry do
    if e + 1 < path_count then
      path[e] := path[e + 1];
    end;
  end;
  path_count := path_count - 1;
  undefine path[path_count];
end;

-- A row 1 of a load is for the slot just behind the tail.
function load_slot(): Slot;
begin
  if tail = 0 then return TOKENS - 1; else return tail - 1; end;
end;

function requested(s: Slot; r: Row): boolean;
begin
  return exists e: Entry do
    e < path_count & path[e].slot = s & path[e].row = r
  end;
end;

function row_covered(s: Slot; r: Row): boolean;
begin
  return queue[s].filled[r] | outstanding[s][r] | requested(s, r)
       | (r = 1 & phase[0] = ROW1 & load_slot() = s);
end;

startstate "reset"
begin
  for w: Warp do
    pc[w] := 0;
    phase[w] := ROW0;
    park[w] := false;
    waits[w] := 0;
    for v: Warp do
      older[w][v] := w < v;
    end;
    for r: Reg do
      for h: Row do
        scoreboard[w][r][h] := false;
        in_flight[w][r][h] := false;
      end;
    end;
  end;

  for s: Slot do
    queue[s].reserved := false;
    for h: Row do
      queue[s].filled[h] := false;
      outstanding[s][h] := false;
    end;
  end;
  head := 0;
  tail := 0;
  ready_seen := false;

  free := TOKENS;
  credit_out := false;
  credit_in := false;
  credits := 0;
  pop_out := false;

  path_count := 0;
  for e: Entry do
    undefine path[e];
  end;
end;

ruleset stall: boolean; toggle: Winner; wb: Writeback; memory: Memory do
rule "cycle"
  (wb = 0 | in_flight[wb_warp(wb)][wb_reg(wb)][wb_row(wb)])
  & memory_event_valid(memory)
  & (PARKING | toggle = WARPS)
==>
var
  winner: Winner;
  row: Row;
  pending: Winner;
  load_granted: boolean;
  freed: boolean;
  pulse: boolean;
  src: Operand;
  dst: Operand;
  s: Slot;
  h: Row;
begin
  pending := row1_warp();
  winner := select(stall);
  load_granted := false;
  freed := false;

  -- check row 1 promptness
  if pending != WARPS then
    assert winner = WARPS | winner = pending "another warp granted between rows";
    if !stall & (!is_load(pending) | path_count < MEM_ENTRIES) then
      assert winner = pending "row 1 not granted in the cycle after row 0";
    end;
  end;

  -- check age order
  if winner != WARPS & pending = WARPS then
    assert !park[winner] "parked warp granted a row 0";
    for w: Warp do
      if w != winner & eligible(w) then
        assert waits[w] < WARPS - 1 "eligible warp passed over more than WARPS-1 times";
        waits[w] := waits[w] + 1;
      end;
    end;
    waits[winner] := 0;
  end;

  -- record the registered readiness seen next cycle without the grant
  if FAULT = 4 then
    ready_seen := head_full();
  end;

  -- grant
  if winner != WARPS then
    if phase[winner] = ROW0 then row := 0; else row := 1; end;
    src := source(winner);
    dst := destination(winner);

    if src != REGS then
      assert !in_flight[winner][src][row] "source read while its write is pending";
    end;
    if dst != REGS then
      assert !in_flight[winner][dst][row] "two writes to one row in flight";
      in_flight[winner][dst][row] := true;
      if row = 0 then
        scoreboard[winner][dst][0] := true;
        scoreboard[winner][dst][1] := true;
      end;
    end;

    if is_load(winner) then
      if row = 0 then
        assert !queue[tail].reserved "load granted with no free token";
        queue[tail].reserved := true;
        push_request(tail, 0);
        tail := next_slot(tail);
        load_granted := true;
      else
        push_request(load_slot(), 1);
      end;
    end;

    if pops(winner) then
      assert head_full() "pop of a token that is not full";
      if row = 1 then
        queue[head].reserved := false;
        queue[head].filled[0] := false;
        queue[head].filled[1] := false;
        head := next_slot(head);
        freed := true;
      end;
    end;

    if row = 0 then
      phase[winner] := ROW1;
      if FAULT != 3 then
        for v: Warp do
          older[winner][v] := false;
          if v != winner then older[v][winner] := true; end;
        end;
      end;
    else
      phase[winner] := ROW0;
      if pc[winner] + 1 >= program_length(winner) then
        pc[winner] := 0;
      else
        pc[winner] := pc[winner] + 1;
      end;
    end;
  end;

  -- writeback port
  if wb != 0 then
    in_flight[wb_warp(wb)][wb_reg(wb)][wb_row(wb)] := false;
    if FAULT != 5 | wb_row(wb) = 0 then
      scoreboard[wb_warp(wb)][wb_reg(wb)][wb_row(wb)] := false;
    end;
  end;

  -- load-return port
  if memory >= 2 then
    s := arrival_slot(memory);
    h := arrival_row(memory);
    assert queue[s].reserved & !queue[s].filled[h] "return to a row that is not waiting";
    queue[s].filled[h] := true;
    outstanding[s][h] := false;
  end;

  -- request path
  if memory = 1 then
    pop_request();
  end;

  -- park input
  if toggle != WARPS then
    park[toggle] := !park[toggle];
  end;

  -- credit loop
  pulse := free > 0 | pop_out;
  free := free + bit(pop_out) - bit(pulse);
  assert credits + bit(credit_in) >= bit(load_granted) "partition credit underflow";
  credits := credits + bit(credit_in) - bit(load_granted);
  credit_in := credit_out;
  credit_out := pulse;
  pop_out := freed;
end;
end;

invariant "credit conservation"
  free + bit(credit_out) + bit(credit_in) + credits + bit(pop_out)
    + reserved_count() = TOKENS;

invariant "every reserved row fills"
  forall s: Slot do
    queue[s].reserved -> (row_covered(s, 0) & row_covered(s, 1))
  end;

invariant "scoreboard covers every pending write"
  forall w: Warp do
    forall r: Reg do
      forall h: Row do
        in_flight[w][r][h] -> scoreboard[w][r][h]
      end
    end
  end;

invariant "at most one warp between rows"
  forall w: Warp do
    forall v: Warp do
      (phase[w] = ROW1 & phase[v] = ROW1) -> w = v
    end
  end;

ruleset w: Warp do
  liveness "warp issues"
    !CHECK_PROGRESS | phase[w] = ROW1;
end;

cover "every warp eligible in one cycle"
  forall w: Warp do eligible(w) end;

cover "row 1 of a load held by a full request path"
  phase[0] = ROW1 & path_count = MEM_ENTRIES;

cover "queue full with the head token ready"
  reserved_count() = TOKENS & head_full() & phase[0] = ROW0;
