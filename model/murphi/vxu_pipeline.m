-- SIZES
const
  LANES: 2;
  SLOTS: 8;
  ELEMENTS: 16;                 -- LANES * SLOTS
  TAGS: 2;                      -- completion queue entries and tags, as two instructions overlap
  LIMIT: 1;                     -- retry limit
  QUEUE: 3;                     -- store output queue
  AGES: 7;                      -- slots kept between edges, read edges e-6..e

type
  tag_t: 0..TAGS-1;
  slot_t: 0..SLOTS-1;
  lane_t: 0..LANES-1;
  element_t: 0..ELEMENTS-1;
  count_t: 0..ELEMENTS;
  beats_t: 0..SLOTS;
  position_t: 0..2*SLOTS;       -- pass 1 slots, then pass 2 slots, then all issued
  pass_t: 1..2;
  kind_t: enum {alu, load, store};
  word_t: enum {empty, stale, fresh, beat, held};
  outcome_t: 0..2*LANES;        -- match, mismatch from lane, uncorrectable operand in lane
  operation_t: 0..3;            -- none, alu, load, store

  instruction_t: record
    kind: kind_t;
    position: position_t;
    attempt: 0..LIMIT;
    start: element_t;           -- first unmasked element
    committed: count_t;         -- committed elements, always a prefix
    finished: boolean;
    failed: boolean;
    read: beats_t;              -- store beats read by the drain
    sent: beats_t;              -- store beats sent on the store port
  end;

  stage_t: record
    tag: tag_t;
    pass: pass_t;
    slot: slot_t;
  end;

  beat_record_t: record
    tag: tag_t;
    slot: slot_t;
  end;

var
  cq: array [tag_t] of instruction_t;
  head: tag_t;
  count: 0..TAGS;
  pipe: array [0..AGES-1] of stage_t;
  gap: boolean;
  rb: array [tag_t] of array [slot_t] of word_t;
  flight: array [0..1] of beat_record_t;
  queue: array [0..QUEUE-1] of beat_record_t;
  queued: 0..QUEUE;
  receiver_beat: slot_t;        -- beats counted by the store receiver
  offer_beat: boolean;          -- derived from the state above after every edge
  offer_allocate: boolean;
  offer_store: boolean;
  offer_completion: boolean;
  offer_outcome: array [outcome_t] of boolean;

-- QUERIES
function rank(t: tag_t): tag_t;
begin
  return (t + TAGS - head) % TAGS;
end;

function live(t: tag_t): boolean;
begin
  return rank(t) < count;
end;

function candidate(): 0..TAGS;
var
  t: tag_t;
begin
  for r := 0 to TAGS-1 do
    if r < count then
      t := (head + r) % TAGS;
      if cq[t].position < 2*SLOTS then
        return t;
      end;
    end;
  end;
  return TAGS;
end;

function first_lane(t: tag_t; s: slot_t): 0..LANES;
var
  base: 0..ELEMENTS;
begin
  base := s * LANES;
  if cq[t].start >= base + LANES then
    return LANES;
  end;
  if cq[t].start <= base then
    return 0;
  end;
  return cq[t].start - base;
end;

function wants_beat(): boolean;
var
  c: 0..TAGS;
begin
  if gap then
    return false;
  end;
  c := candidate();
  if c = TAGS then
    return false;
  end;
  return cq[c].kind = load & cq[c].position < SLOTS & rb[c][cq[c].position] != beat;
end;

function can_allocate(): boolean;
begin
  return !gap & candidate() = TAGS & count < TAGS;
end;

function compare_read(): boolean;
begin
  if isundefined(pipe[3].tag) then
    return false;
  end;
  return pipe[3].pass = 2 & first_lane(pipe[3].tag, pipe[3].slot) < LANES;
end;

function store_blocked(t: tag_t): boolean;
begin
  -- beats of a store wait while an older failed store awaits its completion
  for r := 0 to TAGS-1 do
    if r < rank(t) then
      if cq[(head + r) % TAGS].kind = store & cq[(head + r) % TAGS].committed < ELEMENTS then
        return true;
      end;
    end;
  end;
  return false;
end;

function st_valid(): boolean;
begin
  if queued = 0 then
    return false;
  end;
  return !store_blocked(queue[0].tag);
end;

function cpl_valid(): boolean;
var
  h: instruction_t;
begin
  if count = 0 then
    return false;
  end;
  h := cq[head];
  if !h.finished then
    return false;
  end;
  return h.kind != store | h.sent * LANES = h.committed;
end;

function drain_target(): 0..TAGS;
var
  t: tag_t;
begin
  for r := 0 to TAGS-1 do
    if r < count then
      t := (head + r) % TAGS;
      if cq[t].kind = store then
        if !(cq[t].finished & cq[t].read * LANES = cq[t].committed) then
          return t;
        end;
      end;
    end;
  end;
  return TAGS;
end;

function outcome_allowed(o: outcome_t): boolean;
var
  first: 0..LANES;
  lane: 0..2*LANES;
  uncorrectable: boolean;
begin
  if o = 0 then
    return true;
  end;
  if isundefined(pipe[AGES-1].tag) then
    return false;
  end;
  if pipe[AGES-1].pass = 1 then
    return false;
  end;
  first := first_lane(pipe[AGES-1].tag, pipe[AGES-1].slot);
  if first = LANES then
    return false;
  end;
  uncorrectable := o > LANES;
  if uncorrectable then
    lane := o - LANES - 1;
  else
    lane := o - 1;
  end;
  if lane < first then
    return false;
  end;
  -- a load reads no register file operand
  if uncorrectable & cq[pipe[AGES-1].tag].kind = load then
    return false;
  end;
  -- a store fails as a whole beat, so one failing lane stands for all
  if cq[pipe[AGES-1].tag].kind = store & lane != first then
    return false;
  end;
  return true;
end;

-- CHECKS
procedure check_operand_read(t: tag_t; s: slot_t; p: pass_t);
var
  o: tag_t;
begin
  -- every older writer of this slot has committed at an earlier edge
  for d := 0 to AGES-1 do
    if !isundefined(pipe[d].tag) then
      o := pipe[d].tag;
      if o != t & rank(o) < rank(t) & pipe[d].pass = 2 & pipe[d].slot = s then
        assert first_lane(o, s) = LANES "operand read before an older commit of its slot";
      end;
    end;
  end;
  for r := 0 to TAGS-1 do
    if r < rank(t) then
      o := (head + r) % TAGS;
      assert cq[o].finished | cq[o].position > SLOTS + s "operand read before an older pass 2 issued";
    end;
  end;
  -- no element this instruction already committed is read again unmasked
  if first_lane(t, s) < LANES then
    assert s * LANES + first_lane(t, s) >= cq[t].committed "operand read of an own committed element";
  end;
end;

procedure check_beat_order(t: tag_t; s: slot_t);
var
  o: tag_t;
begin
  -- the load port delivers every load's beats in program order
  for r := 0 to TAGS-1 do
    if r < rank(t) then
      o := (head + r) % TAGS;
      if cq[o].kind = load then
        for k: slot_t do
          assert rb[o][k] = beat | cq[o].finished "load beat taken before an older load holds all its beats";
        end;
      end;
    end;
  end;
  for k: slot_t do
    if k < s then
      assert rb[t][k] = beat "load beat taken out of order";
    else
      assert rb[t][k] = empty "load beat taken twice or out of order";
    end;
  end;
end;

procedure check_store_beat(t: tag_t; s: slot_t);
var
  o: tag_t;
begin
  -- the receiver gives each store eight beats unless its completion says fewer
  assert cq[t].kind = store "store port beat of an instruction that is not a store";
  assert s = receiver_beat "store port beat out of order";
  for r := 0 to TAGS-1 do
    if r < rank(t) then
      o := (head + r) % TAGS;
      if cq[o].kind = store then
        assert cq[o].sent = SLOTS "store beat sent before an older failed store completed";
      end;
    end;
  end;
end;

procedure release_words(t: tag_t);
begin
  for s: slot_t do
    if rb[t][s] != held then
      rb[t][s] := empty;
    end;
  end;
end;

procedure restart_words(t: tag_t);
begin
  for s: slot_t do
    if rb[t][s] = fresh then
      rb[t][s] := stale;
    end;
  end;
end;

function work(): 0..1023;
var
  w: 0..1023;
  t: tag_t;
begin
  -- ranking of the outstanding work, see the progress check in the edge rule
  w := queued;
  if gap then
    w := w + 1;
  end;
  for d := 0 to AGES-1 do
    if !isundefined(pipe[d].tag) then
      w := w + AGES - d;
    end;
  end;
  for i := 0 to 1 do
    if !isundefined(flight[i].tag) then
      w := w + 3 - i;
    end;
  end;
  for r := 0 to TAGS-1 do
    if r < count then
      t := (head + r) % TAGS;
      w := w + 8 * (2*SLOTS - cq[t].position);
      if cq[t].kind = store then
        w := w + 4 * (SLOTS - cq[t].read);
      end;
    end;
  end;
  return w;
end;

procedure derive();
begin
  offer_beat := wants_beat();
  offer_allocate := can_allocate();
  offer_store := st_valid();
  offer_completion := cpl_valid();
  for o: outcome_t do
    offer_outcome[o] := outcome_allowed(o);
  end;
end;

-- CLOCK EDGE
ruleset ld: boolean; st: boolean; cpl: boolean; op: operation_t; outcome: outcome_t do
rule "edge"
  offer_outcome[outcome] &
  (!st | offer_store) &
  (!cpl | offer_completion) &
  ((op = 0) != offer_allocate) &
  (!ld | op = 2 | offer_beat)
==>
var
  issued: boolean;
  issue: stage_t;
  take: boolean;
  t: tag_t;
  port_a: 0..3;
  port_b: 0..3;
  write_a: boolean;
  write_address: beat_record_t;
  read_b: boolean;
  read_address: beat_record_t;
  drain: boolean;
  drain_beat: beat_record_t;
  target: 0..TAGS;
  in_flight: 0..2;
  s: stage_t;
  first: 0..LANES;
  fail_lane: 0..LANES;
  uncorrectable: boolean;
  base: 0..ELEMENTS;
  squash: boolean;
  sent: beat_record_t;
  arrived: beat_record_t;
  h: tag_t;
  ready: boolean;
  free_before: 0..TAGS;
  work_before: 0..1023;
begin
  -- every port ready and no fault injected
  ready := outcome = 0 & !offer_completion & (ld | !(offer_beat | op = 2)) & (st | !offer_store);
  free_before := TAGS - count;
  work_before := work();
  issued := false;
  take := false;
  squash := false;
  port_a := 0;
  port_b := 0;
  write_a := false;
  read_b := false;
  drain := false;
  undefine issue;
  undefine write_address;
  undefine read_address;
  undefine drain_beat;
  undefine sent;
  undefine arrived;

  -- ISSUE
  if gap then
    gap := false;
  else
    target := candidate();
    if target = TAGS & count < TAGS & op != 0 & (op != 2 | ld) then
      t := (head + count) % TAGS;
      for k: slot_t do
        assert rb[t][k] = empty "tag reused with words in use";
      end;
      undefine cq[t];
      cq[t].position := 0;
      cq[t].attempt := 0;
      cq[t].start := 0;
      cq[t].committed := 0;
      cq[t].finished := false;
      cq[t].failed := false;
      switch op
        case 1:
          cq[t].kind := alu;
        case 2:
          cq[t].kind := load;
        case 3:
          cq[t].kind := store;
          cq[t].read := 0;
          cq[t].sent := 0;
      end;
      count := count + 1;
      target := t;
    end;
    if target != TAGS then
      t := target;
      issue.tag := t;
      issue.pass := cq[t].position / SLOTS + 1;
      issue.slot := cq[t].position % SLOTS;
      issued := true;
      if cq[t].kind = load & issue.pass = 1 & rb[t][issue.slot] != beat then
        issued := ld;
        take := ld;
      end;
    end;
  end;

  -- READ EDGE ACTIONS
  if issued then
    t := issue.tag;
    cq[t].position := cq[t].position + 1;
    if take then
      check_beat_order(t, issue.slot);
      port_a := port_a + 1;
      write_a := true;
      write_address.tag := t;
      write_address.slot := issue.slot;
      rb[t][issue.slot] := beat;
    elsif cq[t].kind = load then
      if issue.pass = 2 & first_lane(t, issue.slot) < LANES then
        assert rb[t][issue.slot] = beat "load operand read of a missing beat";
        port_a := port_a + 1;
      end;
    else
      check_operand_read(t, issue.slot, issue.pass);
    end;
  end;

  -- COMPARE READ
  if compare_read() then
    s := pipe[3];
    if cq[s.tag].kind = load then
      assert rb[s.tag][s.slot] = beat "compare read of a missing beat";
    else
      assert rb[s.tag][s.slot] = fresh "compare read of a word not written in this attempt";
    end;
    port_b := port_b + 1;
    read_b := true;
    read_address.tag := s.tag;
    read_address.slot := s.slot;
  end;

  -- PASS 1 RESULT WRITE
  if !isundefined(pipe[5].tag) then
    s := pipe[5];
    if s.pass = 1 & cq[s.tag].kind != load & first_lane(s.tag, s.slot) < LANES then
      assert rb[s.tag][s.slot] != fresh "second pass 1 write in one attempt";
      assert rb[s.tag][s.slot] != held "pass 1 write over a committed store beat";
      assert rb[s.tag][s.slot] != beat "pass 1 write over a load beat";
      port_a := port_a + 1;
      write_a := true;
      write_address.tag := s.tag;
      write_address.slot := s.slot;
      rb[s.tag][s.slot] := fresh;
    end;
  end;

  -- DRAIN READ
  in_flight := 0;
  for i := 0 to 1 do
    if !isundefined(flight[i].tag) then
      in_flight := in_flight + 1;
    end;
  end;
  target := drain_target();
  if target != TAGS & !read_b & queued + in_flight < QUEUE then
    t := target;
    if cq[t].read * LANES < cq[t].committed then
      assert rb[t][cq[t].read] = held "drain read of a word that is not a committed beat";
      drain := true;
      drain_beat.tag := t;
      drain_beat.slot := cq[t].read;
      port_b := port_b + 1;
      read_b := true;
      read_address := drain_beat;
      rb[t][cq[t].read] := empty;
      cq[t].read := cq[t].read + 1;
    end;
  end;

  -- PORT OWNERSHIP
  assert port_a <= 1 "two accesses on result buffer port A";
  assert port_b <= 1 "two accesses on result buffer port B";
  if write_a & read_b then
    assert !(write_address.tag = read_address.tag & write_address.slot = read_address.slot)
      "write and read of one result buffer word in one cycle";
  end;

  -- COMPARE AND COMMIT
  if !isundefined(pipe[AGES-1].tag) then
    s := pipe[AGES-1];
    t := s.tag;
    first := first_lane(t, s.slot);
    if s.pass = 2 & first < LANES then
      base := s.slot * LANES;
      uncorrectable := outcome > LANES;
      if outcome = 0 then
        fail_lane := LANES;
      elsif uncorrectable then
        fail_lane := outcome - LANES - 1;
      else
        fail_lane := outcome - 1;
      end;
      if cq[t].kind = store then
        if outcome = 0 then
          assert cq[t].committed = base "store beat committed out of order";
          cq[t].committed := base + LANES;
          rb[t][s.slot] := held;
        end;
      else
        for l: lane_t do
          if l >= first & l < fail_lane then
            assert cq[t].committed = base + l "element committed out of order or twice";
            cq[t].committed := base + l + 1;
          end;
        end;
      end;
      if outcome != 0 then
        squash := true;
        if !uncorrectable & cq[t].attempt < LIMIT then
          cq[t].attempt := cq[t].attempt + 1;
          if cq[t].kind = store then
            cq[t].start := base;
          else
            cq[t].start := base + fail_lane;
          end;
          assert cq[t].committed = cq[t].start "reissue start differs from the committed prefix";
          cq[t].position := 0;
          restart_words(t);
        else
          cq[t].finished := true;
          cq[t].failed := true;
          cq[t].position := 2*SLOTS;
          release_words(t);
        end;
        for r := 0 to TAGS-1 do
          if r > rank(t) & r < count then
            h := (head + r) % TAGS;
            cq[h].position := 0;
            restart_words(h);
          end;
        end;
      elsif s.slot = SLOTS - 1 then
        assert cq[t].committed = ELEMENTS "instruction finished with elements missing";
        cq[t].finished := true;
        release_words(t);
      end;
    end;
  end;

  -- STORE PORT
  if st then
    sent := queue[0];
    t := sent.tag;
    check_store_beat(t, sent.slot);
    cq[t].sent := cq[t].sent + 1;
    if receiver_beat = SLOTS - 1 then
      receiver_beat := 0;
    else
      receiver_beat := receiver_beat + 1;
    end;
    for i := 0 to QUEUE-2 do
      queue[i] := queue[i+1];
    end;
    undefine queue[QUEUE-1];
    queued := queued - 1;
  end;
  if !isundefined(flight[1].tag) then
    queue[queued] := flight[1];
    queued := queued + 1;
  end;
  flight[1] := flight[0];
  if drain then
    flight[0] := drain_beat;
  else
    undefine flight[0];
  end;

  -- COMPLETION PORT
  if cpl then
    t := head;
    if cq[t].kind = store & cq[t].committed < ELEMENTS then
      assert receiver_beat * LANES = cq[t].committed "failed store completion does not match the beats received";
      receiver_beat := 0;
    elsif cq[t].kind = store then
      assert cq[t].sent = SLOTS "store completed before its last beat";
    end;
    for k: slot_t do
      assert rb[t][k] != held "completion with a beat undrained";
      rb[t][k] := empty;
    end;
    undefine cq[t];
    head := (head + 1) % TAGS;
    count := count - 1;
  end;

  -- PIPELINE ADVANCE
  for d := AGES-1 to 1 by -1 do
    pipe[d] := pipe[d-1];
  end;
  if issued then
    pipe[0] := issue;
  else
    undefine pipe[0];
  end;
  if squash then
    for d := 0 to AGES-1 do
      undefine pipe[d];
    end;
    gap := true;
  end;

  -- PROGRESS
  -- An edge with every port ready and no fault must allocate an entry or
  -- shrink the outstanding work, so completions cannot stop for good.
  if ready then
    assert TAGS - count < free_before | (TAGS - count = free_before & work() < work_before)
      "no progress with every port ready";
  end;

  derive();
end;
end;

startstate "reset"
begin
  undefine cq;
  head := 0;
  count := 0;
  undefine pipe;
  gap := false;
  for t: tag_t do
    for s: slot_t do
      rb[t][s] := empty;
    end;
  end;
  undefine flight;
  undefine queue;
  queued := 0;
  receiver_beat := 0;
  derive();
end;

-- PROPERTIES
invariant "in-flight slots belong to live instructions"
  forall d: 0..AGES-1 do
    isundefined(pipe[d].tag) | live(pipe[d].tag)
  end;

-- SCENARIOS THAT MUST BE REACHED
cover "load restarted while holding beats"
  exists t: tag_t do
    live(t) & cq[t].kind = load & cq[t].position = 0 & rb[t][0] = beat
  end;

cover "store reissued with committed beats waiting"
  exists t: tag_t do
    live(t) & cq[t].kind = store & cq[t].attempt = LIMIT & cq[t].position < SLOTS & cq[t].read < cq[t].committed / LANES
  end;

cover "later store beat held behind a failed store"
  queued > 0 & store_blocked(queue[0].tag);

cover "failed store with no beat"
  exists t: tag_t do
    live(t) & cq[t].kind = store & cq[t].failed & cq[t].committed = 0
  end;

cover "retry limit reached inside a slot"
  exists t: tag_t do
    live(t) & cq[t].kind = alu & cq[t].failed & cq[t].attempt = LIMIT & cq[t].committed % LANES != 0
  end;

cover "completion queue full"
  count = TAGS;
