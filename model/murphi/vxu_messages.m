-- SIZES
const
  SLOTS: 2;                     -- beats per instruction, one lane
  TAGS: 2;                      -- completion queue entries, so the tightest tag reuse
  LIMIT: 1;                     -- retry limit
  DEPTH: 2;                     -- capacity of every channel and of the lane pipeline
  QUEUE: 2;                     -- store output queue
  ENDS: 4;                      -- DEPTH + QUEUE, end markers that can be on their way

type
  tag_t: 0..TAGS-1;
  slot_t: 0..SLOTS-1;
  beats_t: 0..SLOTS;
  position_t: 0..2*SLOTS;
  pass_t: 1..2;
  kind_t: enum {alu, load, store};
  word_t: enum {empty, stale, fresh, beat, held};
  outcome_t: enum {match, mismatch, uncorrectable};
  label_t: enum {issue, squash, reissue, result, take, taken, drained, commit, finish, release};

  message_t: record
    label: label_t;
    tag: tag_t;
    slot: slot_t;
    pass: pass_t;
    kind: kind_t;
    masked: boolean;
    outcome: outcome_t;
    beats: beats_t;
  end;

  channel_t: record
    count: 0..DEPTH;
    entry: array [0..DEPTH-1] of message_t;
  end;

  instruction_t: record
    kind: kind_t;
    position: position_t;
    attempt: 0..LIMIT;
    start: slot_t;
    committed: beats_t;
    finished: boolean;
    failed: boolean;
    requested: array [slot_t] of boolean;   -- load beats asked of the load port
    taken: array [slot_t] of boolean;       -- load beats reported written
    drained: beats_t;
  end;

  out_t: record
    marker: boolean;            -- end of a failed store
    tag: tag_t;
    slot: slot_t;
  end;

var
  -- sequencer
  cq: array [tag_t] of instruction_t;
  head: tag_t;
  count: 0..TAGS;

  -- lanes
  pipe: channel_t;
  flushing: boolean;
  failing: tag_t;
  expect_restart: boolean;
  retrying: boolean;
  last_tag: tag_t;
  last_position: position_t;

  -- load/store unit
  out: array [0..QUEUE-1] of out_t;
  queued: 0..QUEUE;
  released: array [0..ENDS-1] of tag_t;   -- accepted failed store completions, oldest first
  releases: 0..ENDS;

  -- channels
  to_lanes: channel_t;
  to_sequencer: channel_t;
  to_load: channel_t;
  from_lsu: channel_t;
  to_store: channel_t;
  to_release: channel_t;

  -- result buffer words and the store receiver
  rb: array [tag_t] of array [slot_t] of word_t;
  receiver_beat: slot_t;

-- CHANNELS
function room(c: channel_t): boolean;
begin
  return c.count < DEPTH;
end;

procedure push(var c: channel_t; m: message_t);
begin
  assert c.count < DEPTH "message sent into a full channel";
  c.entry[c.count] := m;
  c.count := c.count + 1;
end;

procedure pop(var c: channel_t);
begin
  for i := 0 to DEPTH-2 do
    c.entry[i] := c.entry[i+1];
  end;
  undefine c.entry[DEPTH-1];
  c.count := c.count - 1;
end;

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

function completion_ready(): boolean;
begin
  if count = 0 then
    return false;
  end;
  if !cq[head].finished then
    return false;
  end;
  return cq[head].kind != store | cq[head].drained = cq[head].committed;
end;

procedure restart_words(t: tag_t);
begin
  for s: slot_t do
    if rb[t][s] = fresh then
      rb[t][s] := stale;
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

-- SEQUENCER
ruleset kind: kind_t do
rule "sequencer accepts an instruction"
  candidate() = TAGS & count < TAGS
==>
var
  t: tag_t;
begin
  t := (head + count) % TAGS;
  for s: slot_t do
    assert rb[t][s] = empty "tag reused with words in use";
  end;
  undefine cq[t];
  cq[t].kind := kind;
  cq[t].position := 0;
  cq[t].attempt := 0;
  cq[t].start := 0;
  cq[t].committed := 0;
  cq[t].finished := false;
  cq[t].failed := false;
  if kind = load then
    for s: slot_t do
      cq[t].requested[s] := false;
      cq[t].taken[s] := false;
    end;
  end;
  if kind = store then
    cq[t].drained := 0;
  end;
  count := count + 1;
end;
end;

function can_issue(): boolean;
var
  t: 0..TAGS;
  s: slot_t;
begin
  t := candidate();
  if t = TAGS | !room(to_lanes) then
    return false;
  end;
  s := cq[t].position % SLOTS;
  if cq[t].kind = load & cq[t].position < SLOTS & !cq[t].requested[s] then
    return room(to_load);
  end;
  -- pass 2 of a load waits until all its beats are written, so it never ends
  -- with a beat still to come from the load port
  if cq[t].kind = load & cq[t].position >= SLOTS then
    return forall k: slot_t do cq[t].taken[k] end;
  end;
  return true;
end;

rule "sequencer issues a slot"
  can_issue()
==>
var
  t: tag_t;
  m: message_t;
  n: message_t;
begin
  t := candidate();
  undefine m;
  m.label := issue;
  m.tag := t;
  m.pass := cq[t].position / SLOTS + 1;
  m.slot := cq[t].position % SLOTS;
  m.kind := cq[t].kind;
  m.masked := m.slot < cq[t].start;
  if cq[t].kind = load & m.pass = 1 & !cq[t].requested[m.slot] then
    -- the beat is claimed at issue, so a restart never asks for it again
    cq[t].requested[m.slot] := true;
    undefine n;
    n.label := take;
    n.tag := t;
    n.slot := m.slot;
    push(to_load, n);
  end;
  push(to_lanes, m);
  cq[t].position := cq[t].position + 1;
end;

function result_room(): boolean;
var
  m: message_t;
begin
  m := to_sequencer.entry[0];
  if m.label != result | !live(m.tag) then
    return true;
  end;
  if m.outcome != match & !room(to_lanes) then
    return false;
  end;
  return cq[m.tag].kind != store | room(to_store);
end;

rule "sequencer receives a result"
  to_sequencer.count > 0 & result_room()
==>
var
  m: message_t;
  t: tag_t;
  n: message_t;
  h: tag_t;
begin
  m := to_sequencer.entry[0];
  t := m.tag;
  if !(m.label = result & live(t) & !cq[t].finished & m.slot = cq[t].committed) then
    error "unexpected result at the sequencer";
  end;
  pop(to_sequencer);
  undefine n;
  n.tag := t;
  if m.outcome = match then
    cq[t].committed := cq[t].committed + 1;
    if cq[t].kind = store then
      n.label := commit;
      n.slot := m.slot;
      push(to_store, n);
    end;
    if m.slot = SLOTS - 1 then
      cq[t].finished := true;
      release_words(t);
    end;
  else
    if m.outcome = mismatch & cq[t].attempt < LIMIT then
      n.label := reissue;
      cq[t].attempt := cq[t].attempt + 1;
      cq[t].start := m.slot;
      cq[t].position := 0;
      restart_words(t);
    else
      n.label := squash;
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
    push(to_lanes, n);
    if cq[t].kind = store & cq[t].failed then
      undefine n;
      n.label := finish;
      n.tag := t;
      n.beats := cq[t].committed;
      push(to_store, n);
    end;
  end;
end;

rule "sequencer receives from the load/store unit"
  from_lsu.count > 0
==>
var
  m: message_t;
  t: tag_t;
begin
  m := from_lsu.entry[0];
  t := m.tag;
  if m.label = taken & live(t) & cq[t].kind = load then
    if !(cq[t].requested[m.slot] & !cq[t].taken[m.slot]) then
      error "unexpected beat-taken at the sequencer";
    end;
    cq[t].taken[m.slot] := true;
  elsif m.label = drained & live(t) & cq[t].kind = store then
    if !(m.slot = cq[t].drained & cq[t].drained < cq[t].committed) then
      error "unexpected beat-drained at the sequencer";
    end;
    cq[t].drained := cq[t].drained + 1;
  else
    error "unexpected message from the load/store unit";
  end;
  pop(from_lsu);
end;

-- COMPLETION PORT
rule "completion accepted"
  completion_ready() & (room(to_release) | cq[head].kind != store | !cq[head].failed)
==>
var
  t: tag_t;
  n: message_t;
begin
  t := head;
  if cq[t].kind = store & cq[t].failed then
    assert receiver_beat = cq[t].committed "failed store completion does not match the beats received";
    receiver_beat := 0;
    undefine n;
    n.label := release;
    n.tag := t;
    push(to_release, n);
  elsif cq[t].kind = store then
    assert cq[t].drained = SLOTS "store completed before its last beat";
  end;
  for s: slot_t do
    assert rb[t][s] != held "completion with a beat undrained";
    rb[t][s] := empty;
  end;
  undefine cq[t];
  head := (head + 1) % TAGS;
  count := count - 1;
end;

-- LANES
rule "lanes receive a message"
  to_lanes.count > 0 & (flushing | to_lanes.entry[0].label != issue | room(pipe))
==>
var
  m: message_t;
begin
  m := to_lanes.entry[0];
  if m.label = squash | m.label = reissue then
    if !(flushing & m.tag = failing) then
      error "unexpected squash or reissue at the lanes";
    end;
    flushing := false;
    expect_restart := true;
    retrying := m.label = reissue;
  elsif m.label = issue & flushing then
    -- issued before the sequencer saw the mismatch, so it is dropped
  elsif m.label = issue then
    if !(m.pass = 1 & m.slot = 0) & !(m.tag = last_tag & (m.pass - 1) * SLOTS + m.slot = last_position + 1) then
      error "unexpected issue order at the lanes";
    end;
    if m.pass = 1 & m.slot = 0 & !expect_restart & !isundefined(last_tag) then
      if !(last_position = 2*SLOTS - 1 & m.tag != last_tag) then
        error "unexpected first slot at the lanes";
      end;
    end;
    if expect_restart & retrying then
      if !(m.tag = failing & m.pass = 1 & m.slot = 0) then
        error "unexpected issue after a reissue";
      end;
    end;
    if expect_restart & !retrying then
      if !(m.tag != failing & m.pass = 1 & m.slot = 0) then
        error "unexpected issue after an ended instruction";
      end;
    end;
    if expect_restart then
      expect_restart := false;
      undefine retrying;
      undefine failing;
    end;
    last_tag := m.tag;
    last_position := (m.pass - 1) * SLOTS + m.slot;
    if m.kind = load & m.pass = 2 then
      assert rb[m.tag][m.slot] = beat "load operand read of a missing beat";
    end;
    push(pipe, m);
  else
    error "unexpected message at the lanes";
  end;
  pop(to_lanes);
end;

ruleset outcome: outcome_t do
rule "lanes retire a slot"
  pipe.count > 0 & !flushing & room(to_sequencer) &
  (outcome = match | (pipe.entry[0].pass = 2 & !pipe.entry[0].masked)) &
  (outcome != uncorrectable | pipe.entry[0].kind != load)
==>
var
  m: message_t;
  n: message_t;
begin
  m := pipe.entry[0];
  pop(pipe);
  if m.pass = 1 & m.kind != load & !m.masked then
    assert rb[m.tag][m.slot] != fresh "second pass 1 write in one attempt";
    assert rb[m.tag][m.slot] != held "pass 1 write over a committed store beat";
    assert rb[m.tag][m.slot] != beat "pass 1 write over a load beat";
    rb[m.tag][m.slot] := fresh;
  elsif m.pass = 2 & !m.masked then
    if m.kind = load then
      assert rb[m.tag][m.slot] = beat "compare read of a missing beat";
    else
      assert rb[m.tag][m.slot] = fresh "compare read of a word not written in this attempt";
    end;
    if outcome = match & m.kind = store then
      rb[m.tag][m.slot] := held;
    end;
    undefine n;
    n.label := result;
    n.tag := m.tag;
    n.slot := m.slot;
    n.outcome := outcome;
    push(to_sequencer, n);
    if outcome != match then
      -- every younger slot in flight is squashed with the failing one
      flushing := true;
      failing := m.tag;
      while pipe.count > 0 do
        pop(pipe);
      end;
    end;
  end;
end;
end;

-- LOAD PORT
rule "load port delivers a beat"
  to_load.count > 0 & room(from_lsu)
==>
var
  m: message_t;
  o: tag_t;
  n: message_t;
begin
  m := to_load.entry[0];
  if !(m.label = take & live(m.tag) & cq[m.tag].kind = load) then
    error "unexpected beat request at the load/store unit";
  end;
  if rb[m.tag][m.slot] != empty then
    error "beat requested twice";
  end;
  -- the port delivers every load's beats in program order
  for r := 0 to TAGS-1 do
    if r < rank(m.tag) then
      o := (head + r) % TAGS;
      if cq[o].kind = load & !cq[o].finished then
        for k: slot_t do
          assert rb[o][k] = beat "load beat taken before an older load holds all its beats";
        end;
      end;
    end;
  end;
  for k: slot_t do
    if k < m.slot then
      assert rb[m.tag][k] = beat "load beat taken out of order";
    end;
  end;
  rb[m.tag][m.slot] := beat;
  undefine n;
  n.label := taken;
  n.tag := m.tag;
  n.slot := m.slot;
  push(from_lsu, n);
  pop(to_load);
end;

-- STORE DRAIN
rule "drain takes a store message"
  to_store.count > 0 & queued < QUEUE
==>
var
  m: message_t;
begin
  m := to_store.entry[0];
  if m.label = commit then
    if rb[m.tag][m.slot] != held then
      error "commit of a word that is not a committed beat";
    end;
    rb[m.tag][m.slot] := empty;
    out[queued].marker := false;
    out[queued].tag := m.tag;
    out[queued].slot := m.slot;
  elsif m.label = finish then
    out[queued].marker := true;
    out[queued].tag := m.tag;
    undefine out[queued].slot;
  else
    error "unexpected message at the store drain";
  end;
  queued := queued + 1;
  pop(to_store);
end;

rule "drain takes a release"
  to_release.count > 0
==>
var
  m: message_t;
begin
  m := to_release.entry[0];
  if !(m.label = release & releases < ENDS) then
    error "unexpected release at the store drain";
  end;
  released[releases] := m.tag;
  releases := releases + 1;
  pop(to_release);
end;

rule "drain passes a released marker"
  queued > 0 & out[0].marker & releases > 0
==>
begin
  -- releases pair with end markers in order, because a tag may be reused
  -- before the end marker of its failed store has passed
  assert released[0] = out[0].tag "release paired with the wrong failed store";
  for i := 0 to ENDS-2 do
    if i + 1 < releases then
      released[i] := released[i+1];
    else
      undefine released[i];
    end;
  end;
  undefine released[ENDS-1];
  releases := releases - 1;
  for i := 0 to QUEUE-2 do
    out[i] := out[i+1];
  end;
  undefine out[QUEUE-1];
  queued := queued - 1;
end;

rule "store port accepts a beat"
  queued > 0 & !out[0].marker & room(from_lsu)
==>
var
  t: tag_t;
  o: tag_t;
  n: message_t;
begin
  t := out[0].tag;
  assert live(t) & cq[t].kind = store "store port beat of an instruction that is not a store";
  assert out[0].slot = receiver_beat "store port beat out of order";
  for r := 0 to TAGS-1 do
    if r < rank(t) then
      o := (head + r) % TAGS;
      if cq[o].kind = store then
        assert !cq[o].failed "store beat sent before an older failed store completed";
      end;
    end;
  end;
  if receiver_beat = SLOTS - 1 then
    receiver_beat := 0;
  else
    receiver_beat := receiver_beat + 1;
  end;
  undefine n;
  n.label := drained;
  n.tag := t;
  n.slot := out[0].slot;
  push(from_lsu, n);
  for i := 0 to QUEUE-2 do
    out[i] := out[i+1];
  end;
  undefine out[QUEUE-1];
  queued := queued - 1;
end;

startstate "reset"
begin
  undefine cq;
  head := 0;
  count := 0;
  undefine pipe.entry;
  pipe.count := 0;
  flushing := false;
  undefine failing;
  expect_restart := false;
  undefine retrying;
  undefine last_tag;
  undefine last_position;
  undefine out;
  queued := 0;
  undefine released;
  releases := 0;
  for t: tag_t do
    for s: slot_t do
      rb[t][s] := empty;
    end;
  end;
  undefine to_lanes.entry;
  to_lanes.count := 0;
  undefine to_sequencer.entry;
  to_sequencer.count := 0;
  undefine to_load.entry;
  to_load.count := 0;
  undefine from_lsu.entry;
  from_lsu.count := 0;
  undefine to_store.entry;
  to_store.count := 0;
  undefine to_release.entry;
  to_release.count := 0;
  receiver_beat := 0;
end;

-- PROPERTIES
liveness "every instruction can complete"
  count = 0 | completion_ready();

cover "load restarted holding a beat"
  exists t: tag_t do
    live(t) & cq[t].kind = load & cq[t].position = 0 & cq[t].requested[0]
  end;

cover "beat-taken arrives after the squash of its slot"
  exists t: tag_t do
    live(t) & cq[t].kind = load & cq[t].position = 0 & cq[t].requested[0] & !cq[t].taken[0]
  end;

cover "later store beat queued behind a failed store"
  queued = QUEUE & out[0].marker & !out[1].marker;

cover "release arrives before its marker"
  releases > 0 & !(queued > 0 & out[0].marker);

cover "tag reused before the end marker of its failed store passed"
  releases > 0 & count > 0 & cq[head].kind = store & released[0] = head;

cover "issues dropped while flushing"
  flushing & to_lanes.count > 0 & to_lanes.entry[0].label = issue;
