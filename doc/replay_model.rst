Replay model
============

The replay rules of the sequencer (issue, squash, reissue, the load beat mask,
the store drain, tag reuse and completion) are checked in two Murphi models,
and the store queue of the load/store unit in a third. All three are in
``model/murphi`` and run with ``make model``, which translates each model with
rumur, compiles the verifier with ``cc -O2 -mcx16`` and runs it on four threads
by default (``THREADS``) under a five minute limit per model. A run fails on any error the
verifier reports, on an unreached cover and on the time limit. Build outputs go
to ``build/murphi``.

The two replay models check the same properties:

- ownership: one access per ``rb`` port per cycle, no read and write of one
  ``rb`` word on the two ports in one cycle, one pass 1 write per slot and
  attempt, no write over a held load beat or a committed store beat
- data: every compare reads the word written in the same attempt (or the load
  beat), every element commits exactly once and in element order, squashed and
  masked slots never commit, every load beat is taken exactly once and in
  order, every committed store beat leaves the store port exactly once and in
  order, and the receiver's beat count agrees with every failed store's
  completion
- order: completions in program order, a store completes after its last beat
- progress: see the notes on each model

Result buffer words are abstract. A word is ``empty``, ``fresh`` (written by
pass 1 of the current attempt), ``stale`` (written by an earlier attempt),
``beat`` (a load beat) or ``held`` (a committed store beat waiting for the
drain). Faults are nondeterministic compare outcomes, so no data value is
carried. A compare that reads a word other than ``fresh`` (or ``beat``) is an
error, because it would fail on every retry.

Pipeline model
--------------

``vxu_pipeline.m`` advances the whole unit by one clock edge per rule. Its
tables are the completion queue (kind, issue position, attempt, start element,
committed prefix, drain read and sent counts), the seven in-flight slots with
their read edges, the ``rb`` word states per tag and slot (the beat-present
mask is the set of ``beat`` words), the drain pointer, the four drain reads
between decision and store queue, the six-beat store queue, the completion
register and the receiver's beat count. Each edge chooses ``ld_valid``,
``st_ready``, ``cpl_ready``, the kind of a new instruction and the compare
outcome of the slot in CM (match, mismatch from lane L, or an uncorrectable
second-pass register file operand in lane L).

At edge e a slot read at edge t acts at e - t = 0 (register file read, load
beat write or load operand read on port A), 4 (compare read on port B),
6 (pass 1 write on port A) and 7 (compare and commit). An operand read also
checks that no older instruction can still commit the same slot at or after
that edge.

The store drain follows the RTL edge by edge:

- The completion queue registers each committed store beat and each result,
  so it counts them one edge after CM.
- At every edge the drain decides, from the registers before the edge, whether
  the store at the drain pointer reads its next committed beat. It does so
  when no slot can compare at the next edge and the store queue has room for
  the beat and for every read still on its way.
- The read is made on port B at the next edge, and the beat enters the store
  queue three edges after the read. ``st_valid`` is asserted while the queue
  holds a beat, and a pop takes its oldest beat.
- The drain pointer steps over an entry that is not a store in one edge. It
  leaves a store once its eight beats are read, and leaves a failed store only
  when its completion is taken, so no beat of a later store is read before
  then.
- A sent beat is counted for the oldest store with beats read and not sent. A
  store is ready to complete once its sent count equals its committed count,
  and the completion is offered from a register one edge later.

A full store queue never stalls issue directly. Committed beats then wait in
the result buffer and the store keeps its completion entry, so issue stops only
when the completion queue is full. A cover shows issue held in this way with
the store queue full.

.. list-table::
   :header-rows: 1

   * - size
     - model
     - reason
   * - lanes
     - 2
     - lane L commits only when lanes 0 to L match, so two lanes show both a
       failing lane before a matching one and the reverse
   * - slots
     - 8
     - the 8-read pass distance meets the 6 and 7 cycle result and commit
       offsets, so the timing cannot shrink
   * - completion queue and tags
     - 2
     - at most two instructions are in flight at any edge, and every
       collision is between two of them, a draining store and the next
       instruction, or two stores
   * - retry limit
     - 1
     - one retry and one exhausted limit
   * - store queue
     - 6
     - the RTL's depth, output register included. A drain read holds a place
       for five edges, so a smaller queue would hold the drain off in cycles
       where the RTL reads and change every later drain edge
   * - drain reads in flight
     - 4
     - the RTL's registers from the decision to the store queue

With tags counted modulo the queue size a tag is reused as soon as the queue
allows, which is the tightest case of the 32 tags. The earlier version of this
model, with a three-beat store queue, explored 45.4 million states in 15
minutes at three entries without finishing, so the run is kept at two.

The store queue is held as an ordered list of beats. Its fixed slots, pointers
and output register are checked on their own in the store queue model below.

Progress is checked without a liveness search, which took longer than the
whole exploration. Every edge on which every offered port is ready, no fault
is injected and no completion is offered must take a new queue entry, offer a
completion or strictly lower a ranking of the outstanding work (weighted issue
positions, in-flight ages, unread store beats, drain reads in flight, queued
beats, the entries the drain pointer has still to pass, the registered
completion inputs and the read gap). Because faults are bounded by the retry limit per
instruction, this gives a completion within a bounded number of ready edges
from every reachable state. rumur's own deadlock check stays on as well.

Message model
-------------

``vxu_messages.m`` has no clock. The sequencer, the lanes, the load/store unit
and the ports are state machines that exchange messages through FIFO channels
of depth 2, and any step may wait for any time. A message that a unit does not
expect in its present state is an error.

=================  ========================  ===================================
message            from, to                  expected when
=================  ========================  ===================================
issue              sequencer, lanes          in slot order, or pass 1 slot 0
                                             after the previous instruction's
                                             last slot, a squash or a reissue
squash, reissue    sequencer, lanes          after the lanes reported a failed
                                             compare of that tag
result             lanes, sequencer          for the next uncommitted slot of a
                                             live instruction
take               sequencer, load port      beat not yet written
beat-taken         load/store, sequencer     beat requested and not reported
commit, finish     sequencer, store drain    commit only of a committed beat
beat-drained       load/store, sequencer     next beat of a live store
completion         sequencer, port           head finished, store beats sent
release            sequencer, store drain    fewer releases waiting than end
                                             markers can be on their way
=================  ========================  ===================================

The lanes drop every issue that arrives between a failed compare and the
sequencer's squash or reissue, which stands for the squash of the younger
slots in flight. Beat requests are sent at issue, so squashed loads still take
their beats. Sizes are 2 slots, 1 lane, 2 tags, retry limit 1, channels and
lane pipeline of depth 2 and an output queue of 2. The lane prefix rule is left
to the pipeline model. Progress is a rumur liveness property: from every state
a state with an empty queue or an offered completion is reachable.

Store queue model
-----------------

``vxu_store_queue.m`` is the store queue of the load/store unit as the RTL
builds it, driven by the drain's four registers and its room check. Beats are
written into five fixed slots at the write pointer and never move. The output
register is loaded from the slot at the read pointer, or from the pushed beat
when the slots are empty, and ``st_ready`` only enables it and steps the read
pointer and the counts. Each edge chooses whether the drain has a beat to read
and ``st_ready``. Beats carry numbers modulo 16, more than the ten that can be
on their way at once.

The model checks that beats leave in the order they were decided, that no
beat is pushed into a full queue or into full slots, that the count equals the
held slots plus the output register and that no slot is read after it was
unloaded. It also checks the rate: after an edge with ``st_ready`` high the
room check never holds the drain, so with the port ready the drain reads a
committed beat in every cycle in which port B is free. Covers reach a full queue, full slots behind a
stalled output register and a wrapped write pointer with beats held.

Decisions
---------

We had to decide the following where the rules leave a choice.

- An uncorrectable register file operand of the second pass acts at the
  compare of its slot, with the mismatch timing (issue held at t+7, younger
  slots squashed, no read at t+8) but without a retry. Elements before it in
  the slot commit, so the instruction needs no second squash point. An
  uncorrectable first-pass operand only makes the passes differ, which the
  mismatch outcome already covers.
- Actions of squashed slots at the squash edge t+7 still happen, because their
  enables are registered before the compare resolves: the pass 1 write of the
  slot read at t+1, the compare read of the slot read at t+3 and a load beat
  taken at t+7. The models show them harmless, and the drain treats that
  compare read as a port B user.
- A wholly masked slot makes no ``rb`` access in either pass, so port B stays
  free for the drain.
- A store mismatch in any lane fails the whole beat, so a store's start
  element is always the first element of a slot.
- A load's pass 2 issues only after all its beats are written (first message
  model counterexample). In the RTL this follows from the issue stall on
  beat k.
- The store port waits for a failed store's completion by order, not by tag.
  The drain pairs accepted failed store completions with their end markers
  oldest first.
- The completion-accepted signal reaches the store drain on its own path and
  never behind committed beats.
- A reissue that started at t+8 instead of t+9 passes every property of the
  pipeline model. The gap at t+8 is kept for the issue register timing only.
- The tag reuse rule is checked as an assertion and never has to stall the
  issue, since a store completes only after its last beat and stays in the
  completion queue until then.
- A slot squashed before its compare still holds the drain off port B in the
  cycle it would have compared in, because the RTL decides the drain from the
  slot pipeline one cycle ahead, before the squash clears it. This costs at
  most two drain reads per squash, and the pipeline model follows it.

Not modelled: data values and the lane rotation (faults are nondeterministic),
the drain-time uncorrectable beat and its status bit, the AHB side, error
counters, resets, the two-entry operation queue and three lanes.

Counterexamples
---------------

The message model found three faults in its first versions. Each led to the
rule named in the last column, and the model now passes with it. The pipeline
model with the RTL's store drain and the store queue model found none.

.. list-table::
   :header-rows: 1

   * - trace
     - rule
   * - A load requests beats 0 and 1 and beat 0 is written. Pass 2 slot 0
       issues and mismatches, the reissue mismatches again and the load ends
       with a failure, releasing its words. The load port then writes beat 1
       into the released tag.
     - pass 2 of a load waits for all its beats
   * - A store fails in slot 0 with no beat committed and its completion is
       accepted. The drain takes the release before the store's end marker,
       and a new instruction takes the same tag, so a release kept per tag
       would free the wrong store.
     - the store port gate pairs releases with end markers in order
   * - Three stores fail in slot 0 in a row and their completions are
       accepted before the drain has taken their end markers, so three
       releases wait at once, more than there are tags.
     - the gate counts up to channel depth plus output queue releases

To see every check fail once, we removed one rule at a time in copies of the
final models. Each copy fails as listed.

.. list-table::
   :header-rows: 1

   * - rule removed
     - model
     - first error
   * - a restarted load takes only missing beats
     - pipeline
     - load beat taken twice or out of order
   * - load beats are written at the read edge, not at t+6
     - pipeline
     - two accesses on result buffer port A
   * - a reissue runs both full passes (instead: slots k to 7 only)
     - pipeline
     - two accesses on result buffer port A
   * - lane L commits only when lanes 0 to L match
     - pipeline
     - element committed out of order or twice
   * - slots wholly before the failing slot skip their pass 1 write
     - pipeline
     - pass 1 write over a committed store beat
   * - the drain pointer stays on a failed store until its completion is
       taken (instead: until its committed beats are read)
     - pipeline
     - store beat sent before an older failed store completed
   * - the drain uses port B only without a compare read
     - pipeline
     - two accesses on result buffer port B
   * - a store completes once its beats are sent (instead: once they are
       read and the store queue is empty)
     - pipeline
     - offered completion still ready
   * - a store completes once its beats are sent (instead: once they are read)
     - pipeline
     - failed store completion does not match the beats received
   * - the drain pointer leaves a store only after its last result (instead:
       once its committed beats are read)
     - pipeline
     - no progress with every port ready
   * - a drain read needs room for the reads in flight (instead: room in the
       store queue only)
     - pipeline
     - store beat pushed into a full queue
   * - a sent beat counts for the oldest store with unsent beats (instead: the
       youngest)
     - pipeline
     - store beat counted for another store
   * - every instruction completes after its last result (instead: stores only)
     - pipeline
     - completion with a slot in flight
   * - the drain pointer moves back when the head completes
     - pipeline
     - drain pointer within the completion queue
   * - six places in the store queue (instead: five)
     - store queue
     - drain read held by the credit with the store port ready
   * - the room check counts the beat being pushed (instead: only the three
       read registers)
     - store queue
     - drain read held by the credit with the store port ready
   * - room for six beats (instead: seven, with six slots)
     - store queue
     - store beat pushed into a full queue
   * - five slots behind the output register (instead: four)
     - store queue
     - store beat pushed into full slots
   * - an empty queue passes the pushed beat to the output register (instead:
       the output register always loads from a slot)
     - store queue
     - read of undefined value in ``slot``
   * - the read pointer steps on every output register load (instead: only on
       loads from a slot)
     - store queue
     - read of undefined value in ``output``
   * - the pointers wrap after the fifth slot (instead: after the fourth)
     - store queue
     - store beat sent out of order
   * - the count takes a push and a pop in one edge
     - store queue
     - store count covers the slots and the output register
   * - the release has its own path to the drain
     - messages
     - deadlock, two end markers fill the output queue and the release waits
       behind a finish message
   * - the beat mask is set at request (instead: on beat-taken)
     - messages
     - beat requested twice
   * - the lanes drop issues until the squash or reissue
     - messages
     - compare read of a word not written in this attempt
   * - a store completes after its last beat drained
     - messages
     - store completed before its last beat

None of the stated replay rules failed in the final models, so none was
changed.

Every row above and the three counterexamples are kept as edits in
``tests/cases/murphi_rules.tcl`` and run with ``make -C model/murphi cases``.
Each edit is applied to a copy of its model in ``build/murphi/cases``, and the
copy is built by the model rules and run. A case passes only when the run
stops with an error that contains the listed text. A run that ends without an
error or reaches the 60 second limit (``CASE_SECONDS``) is a miss, and so is an
edit whose search text is not found exactly once in the model. The table holds
one stale edit that must be refused in this way. The whole set takes a little
over two minutes on two threads.

The counterexamples are brought back as follows.

.. list-table::
   :header-rows: 1

   * - rule removed
     - edit
     - first error
   * - pass 2 of a load waits for all its beats
     - the wait is dropped from the issue check
     - load operand read of a missing beat
   * - the store port gate pairs releases with end markers in order
     - a release is merged with one of the same tag still waiting, as a
       flag per tag would do
     - release paired with the wrong failed store
   * - the gate counts up to channel depth plus output queue releases
     - the gate holds two releases, one per tag
     - unexpected release at the store drain

The first of them now stops at the lanes' operand check, before the load port
can write into the released tag.

Final runs
----------

Two threads (``THREADS=2``), ``cc -O2 -mcx16``, all three models through
``make model``.

================  ==========  ===========  ===========  ======
model             state bits  states       rules fired  time
================  ==========  ===========  ===========  ======
vxu_messages      372         4,986,535    21,732,474   52 s
vxu_pipeline      265         8,448,972    26,366,182   201 s
vxu_store_queue   76          11,520       46,080       0 s
================  ==========  ===========  ===========  ======

The pipeline model has fewer states than the earlier version with the
three-beat queue, although its queue is deeper. The RTL's drain allows fewer
orders than the earlier one did, since a later store's beats stay in the
result buffer while a failed store waits for its completion and no beat is
read before the completion queue has counted its commit. Every cover in all three models is reached, among them
a load restarted while holding beats, a store reissued while committed beats
wait for the drain, a later store's beats held behind a failed store, a failed
store with no beat, the retry limit reached inside a slot, a full completion
queue, a full store queue, a drain read held by the room check, beats drained
while their store still commits, beats of two stores in the store queue, issue
held by a full completion queue while the store queue is full, a drain read
held off by a squashed slot and a wrapped store queue pointer.
