# BAD INPUTS
# Each case removes one replay rule from a copy of a model, and the copy must stop with the error given.
# A search text must occur exactly once in the model.

# PIPELINE MODEL
case load_missing_beats vxu_pipeline.m {
    rule  {a restarted load takes only missing beats}
    error {load beat taken twice or out of order}
    from  {if cq[t].kind = load & issue.pass = 1 & rb[t][issue.slot] != beat then}
    to    {if cq[t].kind = load & issue.pass = 1 then}
    from  {cq[c].position < SLOTS & rb[c][cq[c].position] != beat;}
    to    {cq[c].position < SLOTS;}
}

case load_beat_at_wb vxu_pipeline.m {
    rule  {load beats are written at the read edge, not at t+6}
    error {two accesses on result buffer port A}
    from  {check_beat_order(t, issue.slot);
      port_a := port_a + 1;}
    to    {check_beat_order(t, issue.slot);}
    from  {if s.pass = 1 & cq[s.tag].kind != load & first_lane(s.tag, s.slot) < LANES then}
    to    {if s.pass = 1 & cq[s.tag].kind = load then
      port_a := port_a + 1;
    end;
    if s.pass = 1 & cq[s.tag].kind != load & first_lane(s.tag, s.slot) < LANES then}
}

case reissue_from_slot vxu_pipeline.m {
    rule  {a reissue runs both full passes (instead: slots k to 7 only)}
    error {two accesses on result buffer port A}
    from  {"reissue start differs from the committed prefix";
          cq[t].position := 0;}
    to    {"reissue start differs from the committed prefix";
          cq[t].position := s.slot;}
    from  {cq[t].position := cq[t].position + 1;
    if take then}
    to    {cq[t].position := cq[t].position + 1;
    if cq[t].position = SLOTS & cq[t].attempt > 0 then
      cq[t].position := SLOTS + cq[t].start / LANES;
    end;
    if take then}
}

case lane_prefix vxu_pipeline.m {
    rule  {lane L commits only when lanes 0 to L match}
    error {element committed out of order or twice}
    from  {if l >= first & l < fail_lane then}
    to    {if l >= first & l != fail_lane then}
}

case masked_pass1_write vxu_pipeline.m {
    rule  {slots wholly before the failing slot skip their pass 1 write}
    error {pass 1 write over a committed store beat}
    from  {if s.pass = 1 & cq[s.tag].kind != load & first_lane(s.tag, s.slot) < LANES then}
    to    {if s.pass = 1 & cq[s.tag].kind != load then}
}

case failed_store_pointer vxu_pipeline.m {
    rule  {the drain pointer stays on a failed store until its completion is taken (instead: until its committed beats are read)}
    error {store beat sent before an older failed store completed}
    from  {if result_seen(t) & committed_beats(t) = SLOTS & cq[t].read = SLOTS then}
    to    {if result_seen(t) & cq[t].read = committed_beats(t) then}
}

case drain_with_compare vxu_pipeline.m {
    rule  {the drain uses port B only without a compare read}
    error {two accesses on result buffer port B}
    from  {& !compares(2) & !shadow &}
    to    {&}
}

case complete_on_empty_queue vxu_pipeline.m {
    rule  {a store completes once its beats are sent (instead: once they are read and the store queue is empty)}
    error {offered completion still ready}
    from  {return cq[head].kind != store | cq[head].sent = committed_beats(head);}
    to    {return cq[head].kind != store | (cq[head].read = committed_beats(head) & queued = 0 & isundefined(flight[0].tag) & isundefined(flight[1].tag) & isundefined(flight[2].tag) & isundefined(flight[3].tag));}
}

case complete_on_read vxu_pipeline.m {
    rule  {a store completes once its beats are sent (instead: once they are read)}
    error {failed store completion does not match the beats received}
    from  {return cq[head].kind != store | cq[head].sent = committed_beats(head);}
    to    {return cq[head].kind != store | cq[head].read = committed_beats(head);}
}

case unfinished_store_pointer vxu_pipeline.m {
    rule  {the drain pointer leaves a store only after its last result (instead: once its committed beats are read)}
    error {no progress with every port ready}
    from  {if result_seen(t) & committed_beats(t) = SLOTS & cq[t].read = SLOTS then}
    to    {if cq[t].read = committed_beats(t) then}
}

case credit_without_flight vxu_pipeline.m {
    rule  {a drain read needs room for the reads in flight (instead: room in the store queue only)}
    error {store beat pushed into a full queue}
    from  {& queued + in_flight() < DEPTH then}
    to    {& queued < DEPTH then}
}

case sent_youngest_store vxu_pipeline.m {
    rule  {a sent beat counts for the oldest store with unsent beats (instead: the youngest)}
    error {store beat counted for another store}
    from  {-- the oldest store with beats read and not yet sent
  for r := 0 to TAGS-1 do}
    to    {for r := TAGS-1 to 0 by -1 do}
}

case alu_complete_in_flight vxu_pipeline.m {
    rule  {every instruction completes after its last result (instead: stores only)}
    error {completion with a slot in flight}
    from  {if !result_seen(head) then}
    to    {if cq[head].kind = store & !result_seen(head) then}
}

case pointer_kept_at_completion vxu_pipeline.m {
    rule  {the drain pointer moves back when the head completes}
    error {drain pointer within the completion queue}
    from  {elsif cpl & !step then
    drain_rank := drain_rank - 1;
  end;}
    to    {end;}
}

# STORE QUEUE MODEL
case queue_depth_five vxu_store_queue.m {
    rule  {six places in the store queue (instead: five)}
    error {drain read held by the credit with the store port ready}
    from  {DEPTH: 6;}
    to    {DEPTH: 5;}
    from  {SLOTS: 5;}
    to    {SLOTS: 4;}
}

case queue_credit_without_push vxu_store_queue.m {
    rule  {the room check counts the beat being pushed (instead: only the three read registers)}
    error {drain read held by the credit with the store port ready}
    from  {return store_count + in_flight() < DEPTH;}
    to    {return store_count + in_flight() - (isundefined(flight[FLIGHT-1]) ? 0 : 1) < DEPTH;}
}

case queue_credit_one_more vxu_store_queue.m {
    rule  {room for six beats (instead: seven, with six slots)}
    error {store beat pushed into a full queue}
    from  {SLOTS: 5;}
    to    {SLOTS: 6;}
    from  {return store_count + in_flight() < DEPTH;}
    to    {return store_count + in_flight() < DEPTH + 1;}
}

case queue_four_slots vxu_store_queue.m {
    rule  {five slots behind the output register (instead: four)}
    error {store beat pushed into full slots}
    from  {SLOTS: 5;}
    to    {SLOTS: 4;}
}

case queue_no_bypass vxu_store_queue.m {
    rule  {an empty queue passes the pushed beat to the output register (instead: the output register always loads from a slot)}
    error {read of undefined value in slot}
    from  {if store_held != 0 then
      word := slot[read_pointer];
    else
      word := pushed;
    end;}
    to    {word := slot[read_pointer];}
}

case queue_pointer_bypass vxu_store_queue.m {
    rule  {the read pointer steps on every output register load (instead: only on loads from a slot)}
    error {read of undefined value in output}
    from  {if load then
    read_pointer := next(read_pointer);}
    to    {if load & store_held != 0 then
    read_pointer := next(read_pointer);}
}

case queue_short_wrap vxu_store_queue.m {
    rule  {the pointers wrap after the fifth slot (instead: after the fourth)}
    error {store beat sent out of order}
    from  {if p = SLOTS - 1 then}
    to    {if p = SLOTS - 2 then}
}

case queue_count_on_push_and_pop vxu_store_queue.m {
    rule  {the count takes a push and a pop in one edge}
    error {store count covers the slots and the output register}
    from  {store_count := store_count + (push ? 1 : 0) - (pop ? 1 : 0);}
    to    {store_count := store_count + (push ? 1 : 0) - (pop & !push ? 1 : 0);}
}

# MESSAGE MODEL
# The release travels on the store channel. The drain still takes it with a full output queue,
# so only the messages ahead of it can hold it.
case release_with_stores vxu_messages.m {
    rule  {the release has its own path to the drain}
    error {deadlock}
    from  {to_store.count > 0 & queued < QUEUE}
    to    {to_store.count > 0 & (queued < QUEUE | to_store.entry[0].label = release)}
    from  {completion_ready() & (room(to_release) | cq[head].kind != store | !cq[head].failed)}
    to    {completion_ready() & (room(to_store) | cq[head].kind != store | !cq[head].failed)}
    from  {push(to_release, n);}
    to    {push(to_store, n);}
    from  {else
    error "unexpected message at the store drain";
  end;
  queued := queued + 1;}
    to    {elsif m.label = release then
    released[releases] := m.tag;
    releases := releases + 1;
  else
    error "unexpected message at the store drain";
  end;
  if m.label != release then
    queued := queued + 1;
  end;}
}

case mask_on_taken vxu_messages.m {
    rule  {the beat mask is set at request (instead: on beat-taken)}
    error {beat requested twice}
    from  {if cq[t].kind = load & cq[t].position < SLOTS & !cq[t].requested[s] then}
    to    {if cq[t].kind = load & cq[t].position < SLOTS & !cq[t].taken[s] then}
    from  {if cq[t].kind = load & m.pass = 1 & !cq[t].requested[m.slot] then}
    to    {if cq[t].kind = load & m.pass = 1 & !cq[t].taken[m.slot] then}
}

case issue_while_flushing vxu_messages.m {
    rule  {the lanes drop issues until the squash or reissue}
    error {compare read of a word not written in this attempt}
    from  {to_lanes.count > 0 & (flushing | to_lanes.entry[0].label != issue | room(pipe))}
    to    {to_lanes.count > 0 & (to_lanes.entry[0].label != issue | room(pipe))}
    from  {elsif m.label = issue & flushing then
    -- issued before the sequencer saw the mismatch, so it is dropped
  elsif}
    to    {elsif}
}

case complete_before_drain vxu_messages.m {
    rule  {a store completes after its last beat drained}
    error {store completed before its last beat}
    from  {return cq[head].kind != store | cq[head].drained = cq[head].committed;}
    to    {return true;}
}

# MESSAGE MODEL COUNTEREXAMPLES
case load_pass2_before_beats vxu_messages.m {
    rule  {pass 2 of a load waits for all its beats}
    error {load operand read of a missing beat}
    from  {if cq[t].kind = load & cq[t].position >= SLOTS then
    return forall k: slot_t do cq[t].taken[k] end;
  end;}
    to    {}
}

# A second release of a tag is merged with one still waiting, as a flag per tag would do.
case release_per_tag vxu_messages.m {
    rule  {the store port gate pairs releases with end markers in order}
    error {release paired with the wrong failed store}
    from  {released[releases] := m.tag;
  releases := releases + 1;}
    to    {if !exists i: 0..ENDS-1 do i < releases & released[i] = m.tag end then
    released[releases] := m.tag;
    releases := releases + 1;
  end;}
}

case releases_limited_to_tags vxu_messages.m {
    rule  {the gate counts up to channel depth plus output queue releases}
    error {unexpected release at the store drain}
    from  {ENDS: 4;}
    to    {ENDS: 2;}
}

# STALE EDIT
# The invariant was dropped from the store queue model, so this edit cannot be applied and the
# driver must refuse it instead of running the unchanged model.
case stale_search_text vxu_store_queue.m {
    rule  {an edit whose search text is no longer in the model}
    error {search text not found}
    from  {invariant "queue and drain reads within the depth"}
    to    {invariant "queue and drain reads within the depth plus one"}
}
