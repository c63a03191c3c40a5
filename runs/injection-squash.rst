Injections on squashed slots
============================

A failing compare of the slot read at edge t squashes the slots read at
t+1 to t+7: the squash is registered at t+7 and clears them at t+8. The
interface note (Error injection) counts only events of slots that are
issued and not squashed. The injector of rtl-freeze counted a target 0
flip in X2 and a target 2 flip in WB, in the cycle of the flip:

::

    assign fire = (|result_apply & ~squash) | (|(rf_apply & commit)) | ((|rb_apply) & ~squash)
                  | beat_apply | (|read_apply) | encoder_fired;

The slots read at t+1 and t+2 are flipped before the squash exists, so a
one-shot injection was counted and disarmed by a slot that was then
discarded, and the next unsquashed event got no flip. ``rb_match`` also
lacked the ``~squash`` of ``result_match``, so a slot in X2 during the
squash cycle matched although its result buffer write is cancelled.

Fix (b3c8452): the injector follows a flipped result slot from X2 through
WB to CM, and a flipped result buffer write from WB to CM, and counts the
injection in CM only when no squash has cleared the slot on the way. Further
matches stay blocked while a flip is on its way, and a squashed slot leaves
the injector armed. ``rb_match`` takes ``~squash``. Load beats, register file
writes and store reads count as before.

The bench run ``inject_squash`` (``doc/verification.rst``) was written from
the interface note for this fault and run on the RTL before the fix (64ca718),
where it failed on its first case, target 0 in pass 1 of slot 3 while A fails
in slot 2:

::

    vxu_tb: inject_squash, target 0 pass 1 lane 1 slot 3 armed idle, A failing in slot 2: failed at cycle 774, 5649.426 ns
    BENCH FAIL: completion id 34 code 0 element 0 retries 0 beats 0 (0x00000022), expected id 34 code 0 element 0 retries 1 beats 0 (0x00010022)

Each sweep run alone on that RTL failed as well, except target 2 in slot 1,
which the fault does not reach. With the counting mended but ``rb_match``
left as it was, the target 2 sweep still failed, so the run holds both
causes.

=====================================  ================  ==================
``signoff run --only`` groups           64ca718           b3c8452 + bench
=====================================  ================  ==================
bench (four lanes)                      15 of 16          16 of 16
coverage, mutants                       not run (bench    pass
                                        fails)
``inject_squash`` at three lanes        fails (element 6  passes
                                        as expected, B
                                        without reissue)
=====================================  ================  ==================

The figures of b3c8452 are from run so_mut2 (``signoff run signoff/vxu.toml
--only lock,design,bench,coverage,mutants`` on e57bff7, the fix and the run
together); the three-lane runs are the documented Verilator build with
``VXU_LANES`` = 3. The change is three registers and a few gates in the
sequencer, so the layout was built again from synthesis in release attempt
11 (``release-run.rst``).

The routed repairs gained one change in the same commit: the port budgets
count from the register nearest the mean clock arrival, which the SDC picks
as it is read, and ``flow/routed_session.tcl`` read it before the
extraction, so the closure and post-route repairs counted the port budgets
from an arrival about 0.08 ns earlier than sign-off's (the ECO's second
pass measured 1.965 ns against 2.046 ns at slow). The shared session and the
ECO's first pass now read the SDC again over the parasitics.
