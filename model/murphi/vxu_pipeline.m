-- SIZES
const
  LANES: 2;
  SLOTS: 8;
  ELEMENTS: 16;                 -- LANES * SLOTS
  TAGS: 2;                      -- completion queue entries and tags, as two instructions overlap
  LIMIT: 1;                     -- retry limit
  DEPTH: 6;                     -- store queue, output register included
  FLIGHT: 4;                    -- drain reads decided and not yet in the store queue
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
  shadow: boolean;              -- squashed slot that still holds the drain off port B
  beat_commit: boolean;         -- completion queue inputs, registered after CM
  result_valid: boolean;
  result_tag: tag_t;
  drain_rank: 0..TAGS;          -- drain pointer, counted from the head
  flight: array [0..FLIGHT-1] of beat_record_t;
  queue: array [0..DEPTH-1] of beat_record_t;
  queued: 0..DEPTH;
  receiver_beat: slot_t;        -- beats counted by the store receiver
  cpl_valid: boolean;
  offer_beat: boolean;          -- derived from the state above after every edge
  offer_allocate: boolean;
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

function compares(d: 0..AGES-1): boolean;
begin
  if isundefined(pipe[d].tag) then
    return false;
  end;
  return pipe[d].pass = 2 & first_lane(pipe[d].tag, pipe[d].slot) < LANES;
end;

function compare_read(): boolean;
begin
  return compares(3);
end;

-- The completion queue learns of a commit or a result one edge after CM.
function committed_beats(t: tag_t): beats_t;
begin
  if beat_commit & result_tag = t then
    return cq[t].committed / LANES - 1;
  end;
  return cq[t].committed / LANES;
end;

function result_seen(t: tag_t): boolean;
begin
  return cq[t].finished & !(result_valid & result_tag = t);
end;

function head_ready(): boolean;
begin
  if count = 0 then
    return false;
  end;
  if !result_seen(head) then
    return false;
  end;
  return cq[head].kind != store | cq[head].sent = committed_beats(head);
end;

function in_flight(): 0..FLIGHT;
var
  n: 0..FLIGHT;
begin
  n := 0;
  for i := 0 to FLIGHT-1 do
    if !isundefined(flight[i].tag) then
      n := n + 1;
    end;
  end;
  return n;
end;

function drain_tag(): 0..TAGS;
begin
  if drain_rank < count then
    return (head + drain_rank) % TAGS;
  end;
  return TAGS;
end;

function sent_owner(): 0..TAGS;
var
  t: tag_t;
begin
  -- the oldest store with beats read and not yet sent
  for r := 0 to TAGS-1 do
    if r < count then
      t := (head + r) % TAGS;
      if cq[t].kind = store then
        if cq[t].sent != cq[t].read then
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
  -- called only for a slot in CM that compares
  first := first_lane(pipe[AGES-1].tag, pipe[AGES-1].slot);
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

function work(): 0..2047;
var
  w: 0..2047;
  t: tag_t;
begin
  -- ranking of the outstanding work, see the progress check in the edge rule
  w := queued + count - drain_rank;
  if gap then
    w := w + 1;
  end;
  if shadow then
    w := w + 1;
  end;
  if beat_commit then
    w := w + 1;
  end;
  if result_valid then
    w := w + 1;
  end;
  for d := 0 to AGES-1 do
    if !isundefined(pipe[d].tag) then
      w := w + 3 * (AGES - d);
    end;
  end;
  for i := 0 to FLIGHT-1 do
    if !isundefined(flight[i].tag) then
      w := w + FLIGHT + 1 - i;
    end;
  end;
  for r := 0 to TAGS-1 do
    if r < count then
      t := (head + r) % TAGS;
      w := w + 24 * (2*SLOTS - cq[t].position);
      if cq[t].kind = store then
        w := w + 6 * (SLOTS - cq[t].read);
      end;
    end;
  end;
  return w;
end;

procedure derive();
var
  c: 0..TAGS;
  compare: boolean;
begin
  c := candidate();
  offer_allocate := !gap & c = TAGS & count < TAGS;
  offer_beat := !gap & c != TAGS & cq[c].kind = load & cq[c].position < SLOTS & rb[c][cq[c].position] != beat;
  compare := compares(AGES-1);
  offer_outcome[0] := true;
  for o := 1 to 2*LANES do
    offer_outcome[o] := compare & outcome_allowed(o);
  end;
end;

-- CLOCK EDGE
ruleset ld: boolean; st: boolean; cpl: boolean; op: operation_t; outcome: outcome_t do
rule "edge"
  ((op = 0) != offer_allocate) &
  offer_outcome[outcome] &
  (!ld | op = 2 | offer_beat) &
  (!st | queued > 0) &
  (!cpl | cpl_valid)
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
  decided: boolean;
  decision: beat_record_t;
  step: boolean;
  pointer: 0..TAGS;
  owner: 0..TAGS;
  ready_head: boolean;
  compare_behind: boolean;
  target: 0..TAGS;
  s: stage_t;
  first: 0..LANES;
  fail_lane: 0..LANES;
  uncorrectable: boolean;
  base: 0..ELEMENTS;
  squash: boolean;
  sent: beat_record_t;
  h: tag_t;
  ready: boolean;
  free_before: 0..TAGS;
  work_before: 0..2047;
begin
  -- every port ready and no fault injected
  ready := outcome = 0 & !cpl_valid & (ld | !(offer_beat | op = 2)) & (st | queued = 0);
  free_before := TAGS - count;
  if ready then
    work_before := work();
  else
    undefine work_before;
  end;
  issued := false;
  take := false;
  squash := false;
  port_a := 0;
  port_b := 0;
  write_a := false;
  read_b := false;
  decided := false;
  undefine issue;
  undefine write_address;
  undefine read_address;
  undefine decision;
  undefine sent;

  -- DRAIN DECISION
  -- Decided from the registers before the edge and read at the next edge. A slot that
  -- may compare at the next edge holds the drain off, even when it is being squashed.
  step := cpl & drain_rank = 0;
  pointer := drain_tag();
  if pointer != TAGS then
    t := pointer;
    if cq[t].kind != store then
      step := true;
    else
      if cq[t].read < committed_beats(t) & !compares(2) & !shadow & queued + in_flight() < DEPTH then
        decided := true;
        decision.tag := t;
        decision.slot := cq[t].read;
      end;
      -- a failed store keeps the pointer until its completion is taken
      if result_seen(t) & committed_beats(t) = SLOTS & cq[t].read = SLOTS then
        step := true;
      end;
    end;
  end;
  owner := sent_owner();
  ready_head := head_ready();
  compare_behind := compares(1);
  if decided then
    cq[decision.tag].read := cq[decision.tag].read + 1;
  end;
  beat_commit := false;
  result_valid := false;
  undefine result_tag;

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
  if !isundefined(flight[0].tag) then
    t := flight[0].tag;
    assert rb[t][flight[0].slot] = held "drain read of a word that is not a committed beat";
    port_b := port_b + 1;
    read_b := true;
    read_address := flight[0];
    rb[t][flight[0].slot] := empty;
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
          beat_commit := true;
          result_tag := t;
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
          result_valid := true;
          result_tag := t;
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
        result_valid := true;
        result_tag := t;
      end;
    end;
  end;

  -- STORE PORT
  if st then
    sent := queue[0];
    t := sent.tag;
    check_store_beat(t, sent.slot);
    assert owner = t "store beat counted for another store";
    cq[t].sent := cq[t].sent + 1;
    if receiver_beat = SLOTS - 1 then
      receiver_beat := 0;
    else
      receiver_beat := receiver_beat + 1;
    end;
    for i := 0 to DEPTH-2 do
      queue[i] := queue[i+1];
    end;
    undefine queue[DEPTH-1];
    queued := queued - 1;
  end;

  -- STORE QUEUE
  if !isundefined(flight[FLIGHT-1].tag) then
    assert queued < DEPTH "store beat pushed into a full queue";
    queue[queued] := flight[FLIGHT-1];
    queued := queued + 1;
  end;
  for i := FLIGHT-1 to 1 by -1 do
    flight[i] := flight[i-1];
  end;
  if decided then
    flight[0] := decision;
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
    for d := 0 to AGES-2 do
      if !isundefined(pipe[d].tag) then
        assert pipe[d].tag != t "completion with a slot in flight";
      end;
    end;
    undefine cq[t];
    head := (head + 1) % TAGS;
    count := count - 1;
    cpl_valid := false;
  elsif !cpl_valid & ready_head then
    cpl_valid := true;
  end;

  -- DRAIN POINTER
  if step & !cpl then
    drain_rank := drain_rank + 1;
  elsif cpl & !step then
    drain_rank := drain_rank - 1;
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
  shadow := squash & compare_behind;
  if squash then
    for d := 0 to AGES-1 do
      undefine pipe[d];
    end;
    gap := true;
  end;

  -- PROGRESS
  -- An edge with every port ready and no fault must allocate an entry, offer a
  -- completion or shrink the outstanding work, so completions cannot stop for good.
  if ready then
    assert TAGS - count < free_before | cpl_valid | (TAGS - count = free_before & work() < work_before)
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
  shadow := false;
  beat_commit := false;
  result_valid := false;
  undefine result_tag;
  drain_rank := 0;
  undefine flight;
  undefine queue;
  queued := 0;
  receiver_beat := 0;
  cpl_valid := false;
  derive();
end;

-- PROPERTIES
invariant "drain pointer within the completion queue"
  drain_rank <= count;

invariant "offered completion still ready"
  !cpl_valid | head_ready();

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
  drain_tag() != TAGS & cq[drain_tag()].kind = store & cq[drain_tag()].failed &
  exists t: tag_t do
    live(t) & rank(t) > drain_rank & cq[t].kind = store & cq[t].committed > 0
  end;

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

cover "store queue full"
  queued = DEPTH;

cover "drain read held by the queue credit"
  queued < DEPTH & queued + in_flight() = DEPTH & drain_tag() != TAGS & cq[drain_tag()].kind = store &
  cq[drain_tag()].read < committed_beats(drain_tag());

cover "store beats drained while the store still commits"
  drain_tag() != TAGS & cq[drain_tag()].kind = store & !cq[drain_tag()].finished & !isundefined(flight[0].tag);

cover "beats of two stores in the store queue"
  queued > 1 & queue[0].tag != queue[queued-1].tag;

cover "issue held by the completion queue while the store queue is full"
  count = TAGS & candidate() = TAGS & queued = DEPTH;

cover "drain held off by a squashed slot"
  shadow & drain_tag() != TAGS & cq[drain_tag()].kind = store & cq[drain_tag()].read < committed_beats(drain_tag());
