-- SIZES
const
  DEPTH: 6;                     -- store queue, output register included
  SLOTS: 5;                     -- DEPTH - 1 fixed slots behind the output register
  FLIGHT: 4;                    -- drain reads decided and not yet pushed
  WINDOW: 16;                   -- beat numbers, more than DEPTH + FLIGHT

type
  number_t: 0..WINDOW-1;
  pointer_t: 0..SLOTS-1;

var
  flight: array [0..FLIGHT-1] of number_t;
  slot: array [pointer_t] of number_t;
  output: number_t;
  st_valid: boolean;
  store_count: 0..DEPTH;
  store_held: 0..SLOTS;
  write_pointer: pointer_t;
  read_pointer: pointer_t;
  decided: number_t;            -- next beat number the drain hands out
  expected: number_t;           -- next beat number the receiver takes
  was_ready: boolean;           -- st_ready at the previous edge

-- QUERIES
function in_flight(): 0..FLIGHT;
var
  n: 0..FLIGHT;
begin
  n := 0;
  for i := 0 to FLIGHT-1 do
    if !isundefined(flight[i]) then
      n := n + 1;
    end;
  end;
  return n;
end;

function credit(): boolean;
begin
  return store_count + in_flight() < DEPTH;
end;

function next(p: pointer_t): pointer_t;
begin
  if p = SLOTS - 1 then
    return 0;
  end;
  return p + 1;
end;

-- CLOCK EDGE
-- read is high when the drain has a committed beat and port B is free
ruleset read: boolean; st_ready: boolean do
rule "edge"
  true
==>
var
  push: boolean;
  pushed: number_t;
  pop: boolean;
  load: boolean;
  word: number_t;
  go: boolean;
begin
  -- DRAIN DECISION
  -- The drain is held by the credit only after an edge on which the port stalled.
  go := read & credit();
  if read & was_ready then
    assert go "drain read held by the credit with the store port ready";
  end;

  -- STORE QUEUE, AS IN THE LOAD/STORE UNIT
  push := !isundefined(flight[FLIGHT-1]);
  if push then
    pushed := flight[FLIGHT-1];
  else
    undefine pushed;
  end;
  pop := st_valid & st_ready;
  load := (!st_valid | st_ready) & (store_held != 0 | push);
  if load then
    if store_held != 0 then
      word := slot[read_pointer];
    else
      word := pushed;
    end;
  end;

  assert !(push & store_count = DEPTH & !pop) "store beat pushed into a full queue";
  assert !(push & store_held = SLOTS & !load) "store beat pushed into full slots";

  if pop then
    assert output = expected "store beat sent out of order";
    expected := (expected + 1) % WINDOW;
  end;

  -- A slot is cleared once it is unloaded, so a second read of it stops the run.
  -- A pushed beat that goes straight to the output register is written to its
  -- slot as well and both pointers step past it, so the model leaves that slot clear.
  if load & store_held != 0 then
    undefine slot[read_pointer];
  end;
  if push & !(load & store_held = 0) then
    slot[write_pointer] := pushed;
  end;

  store_count := store_count + (push ? 1 : 0) - (pop ? 1 : 0);
  store_held := store_held + (push ? 1 : 0) - (load ? 1 : 0);
  if push then
    write_pointer := next(write_pointer);
  end;
  if load then
    read_pointer := next(read_pointer);
    output := word;
  elsif pop then
    undefine output;
  end;
  st_valid := load | (st_valid & !st_ready);

  -- DRAIN PIPELINE
  for i := FLIGHT-1 to 1 by -1 do
    if isundefined(flight[i-1]) then
      undefine flight[i];
    else
      flight[i] := flight[i-1];
    end;
  end;
  if go then
    flight[0] := decided;
    decided := (decided + 1) % WINDOW;
  else
    undefine flight[0];
  end;
  was_ready := st_ready;
end;
end;

startstate "reset"
begin
  undefine flight;
  undefine slot;
  undefine output;
  st_valid := false;
  store_count := 0;
  store_held := 0;
  write_pointer := 0;
  read_pointer := 0;
  decided := 0;
  expected := 0;
  was_ready := false;
end;

-- PROPERTIES
invariant "store count covers the slots and the output register"
  store_count = store_held + (st_valid ? 1 : 0);

-- SCENARIOS THAT MUST BE REACHED
cover "store queue full"
  store_count = DEPTH;

cover "write pointer wrapped with beats held"
  write_pointer < read_pointer & store_held > 0;

cover "slots full behind a stalled output register"
  store_held = SLOTS & st_valid;
