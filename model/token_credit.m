-- Token credit loop of one queue

const
  TOKENS: 3;

  -- a run bounded in depth turns the liveness checks off
  CHECK_PROGRESS: true;

  -- FAULT selects a broken rule for the model-faults target (0 is the design)
  FAULT: 0;

type
  Slot: 0..TOKENS - 1;
  Count: 0..TOKENS;
  Seq: 0..TOKENS;
  Row: 0..1;
  Age: 1..3;
  Arrival: 0..2 * TOKENS;

  Action: enum { IDLE, LOAD, POP, ROW1 };
  Phase: enum { READY, LOAD_ROW1, POP_ROW1 };

  Token: record
    reserved: boolean;
    filled: array [Row] of boolean;
    data: array [Row] of Seq;
    seq: Seq;
  end;

  Request: record
    valid: boolean;
    data: Seq;
  end;

var
  -- router
  free: Count;
  pop_seen: boolean;
  credit_out: boolean;

  -- partition
  credit_in: boolean;
  credits: Count;
  pop_out: boolean;
  queue: array [Slot] of Token;
  head: Slot;
  tail: Slot;
  phase: Phase;
  load_slot: Slot;

  -- memory side
  memory: array [Slot] of array [Row] of Request;

  -- checker state
  next_seq: Seq;
  expect_seq: Seq;
  pop_age: array [Age] of boolean;
  resets_left: 0..1;

function next_slot(s: Slot): Slot;
begin
  if s = TOKENS - 1 then return 0; else return s + 1; end;
end;

function next_in_sequence(n: Seq): Seq;
begin
  if n = TOKENS then return 0; else return n + 1; end;
end;

function bit(b: boolean): 0..1;
begin
  if b then return 1; else return 0; end;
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

function head_ready(): boolean;
begin
  return queue[head].reserved & queue[head].filled[0] & queue[head].filled[1];
end;

-- Row r of slot s is filled, on its way back, or about to be requested.
function row_covered(s: Slot; r: Row): boolean;
begin
  return queue[s].filled[r]
       | memory[s][r].valid
       | (r = 1 & phase = LOAD_ROW1 & load_slot = s);
end;

function return_slot(ret: Arrival): Slot;
begin
  return (ret - 1) / 2;
end;

function return_row(ret: Arrival): Row;
begin
  return (ret - 1) % 2;
end;

function can_act(action: Action): boolean;
begin
  switch action
  case IDLE:
    return true;
  case LOAD:
    return phase = READY & credits + bit(credit_in) >= 1;
  case POP:
    if FAULT = 2 then
      return phase = READY & queue[head].reserved & queue[head].filled[0];
    end;
    if FAULT = 5 then
      return phase = READY & head_ready() & credits + bit(credit_in) >= 1;
    end;
    return phase = READY & head_ready();
  case ROW1:
    return phase != READY;
  end;
end;

procedure clear_token(s: Slot);
begin
  queue[s].reserved := false;
  for r: Row do
    queue[s].filled[r] := false;
    undefine queue[s].data[r];
  end;
  undefine queue[s].seq;
end;

procedure reset_cluster();
begin
  free := TOKENS;
  pop_seen := false;
  credit_out := false;
  credit_in := false;
  credits := 0;
  pop_out := false;
  for s: Slot do
    clear_token(s);
  end;
  head := 0;
  tail := 0;
  phase := READY;
  undefine load_slot;
  next_seq := 0;
  expect_seq := 0;
  for a: Age do
    pop_age[a] := false;
  end;

  -- drop outstanding returns, as the memory side does before reset ends
  if FAULT != 3 then
    for s: Slot do
      for r: Row do
        memory[s][r].valid := false;
        undefine memory[s][r].data;
      end;
    end;
  end;
end;

procedure send_request(s: Slot; r: Row);
begin
  assert !memory[s][r].valid "request to a row that is already requested";
  memory[s][r].valid := true;
  memory[s][r].data := queue[s].seq;
end;

startstate "reset"
begin
  resets_left := 1;
  for s: Slot do
    for r: Row do
      memory[s][r].valid := false;
      undefine memory[s][r].data;
    end;
  end;
  reset_cluster();
end;

ruleset action: Action; ret: Arrival do
rule "cycle"
  can_act(action) & (ret = 0 | memory[return_slot(ret)][return_row(ret)].valid)
==>
var
  pulse: boolean;
  pop_arrived: boolean;
  load: boolean;
  freed: boolean;
  s: Slot;
  r: Row;
begin
  load := action = LOAD;
  freed := action = ROW1 & phase = POP_ROW1;

  -- router counter and pulse register
  if FAULT = 4 then
    pop_arrived := pop_seen;
    pop_seen := pop_out;
  else
    pop_arrived := pop_out;
  end;
  pulse := free > 0 | pop_arrived;
  if FAULT = 1 then
    pulse := true;
  end;
  assert free + bit(pop_arrived) >= bit(pulse) "router free count underflow";
  free := free + bit(pop_arrived) - bit(pulse);

  -- partition credit count
  assert credits + bit(credit_in) >= bit(load) "partition credit underflow";
  assert credits + bit(credit_in) - bit(load) <= TOKENS "partition credit overflow";
  credits := credits + bit(credit_in) - bit(load);
  credit_in := credit_out;
  credit_out := pulse;

  -- load return
  if ret != 0 then
    s := return_slot(ret);
    r := return_row(ret);
    assert queue[s].reserved "return to a slot that is not reserved";
    assert !queue[s].filled[r] "second return to one row";
    queue[s].filled[r] := true;
    queue[s].data[r] := memory[s][r].data;
    memory[s][r].valid := false;
    undefine memory[s][r].data;
  end;

  -- select
  switch action
  case LOAD:
    assert !queue[tail].reserved "slot reserved twice";
    queue[tail].reserved := true;
    queue[tail].seq := next_seq;
    next_seq := next_in_sequence(next_seq);
    send_request(tail, 0);
    load_slot := tail;
    tail := next_slot(tail);
    phase := LOAD_ROW1;
  case POP:
    assert queue[head].filled[0] "pop reads row 0 before its return";
    assert queue[head].data[0] = queue[head].seq "pop reads wrong data in row 0";
    assert queue[head].seq = expect_seq "token popped out of order";
    phase := POP_ROW1;
  case ROW1:
    if phase = LOAD_ROW1 then
      send_request(load_slot, 1);
      undefine load_slot;
    else
      assert queue[head].filled[1] "pop reads row 1 before its return";
      assert queue[head].data[1] = queue[head].seq "pop reads wrong data in row 1";
      clear_token(head);
      head := next_slot(head);
      expect_seq := next_in_sequence(expect_seq);
    end;
    phase := READY;
  end;

  -- pop register
  pop_out := freed;

  -- age the pops for the latency check
  pop_age[3] := pop_age[2];
  pop_age[2] := pop_age[1];
  pop_age[1] := freed;
end;
end;

rule "cluster reset"
  resets_left > 0
==>
begin
  resets_left := 0;
  reset_cluster();
end;

invariant "credit conservation"
  free + bit(pop_seen) + bit(credit_out) + bit(credit_in) + credits
    + reserved_count() + bit(pop_out) = TOKENS;

invariant "pop credit reaches the select in 3 cycles"
  pop_age[3] -> credit_in;

invariant "every reserved row fills"
  forall s: Slot do
    queue[s].reserved -> (row_covered(s, 0) & row_covered(s, 1))
  end;

invariant "returns only for reserved slots"
  forall s: Slot do
    forall r: Row do
      memory[s][r].valid -> (queue[s].reserved & !queue[s].filled[r])
    end
  end;

invariant "queue is a FIFO"
  tail = (head + reserved_count()) % TOKENS
  & forall s: Slot do
      queue[s].reserved = ((s + TOKENS - head) % TOKENS < reserved_count())
    end;

invariant "loads and pops not both blocked"
  phase != READY
  | credits > 0 | credit_in | credit_out | free > 0 | pop_out | pop_seen
  | (queue[head].reserved & row_covered(head, 0) & row_covered(head, 1));

liveness "a pop completes"
  !CHECK_PROGRESS | pop_out;

liveness "a load is granted"
  !CHECK_PROGRESS | phase = LOAD_ROW1;

cover "every token reserved"
  reserved_count() = TOKENS;

cover "later token filled before the head token"
  queue[head].reserved & !queue[head].filled[0] & !queue[head].filled[1]
  & exists s: Slot do s != head & queue[s].filled[0] & queue[s].filled[1] end;
