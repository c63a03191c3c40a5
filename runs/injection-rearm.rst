Injector armed again while a flip is counted
============================================

A result flip is counted in CM, up to four cycles after its match, and a
result buffer flip two cycles after. The configuration unit of b3c8452
disarmed a one-shot injection on ``inj_fired``:

::

    assign armed_kept = inj_armed & !(inj_fired & !inj_repeat);

An INJ_CTRL write with ARM set whose transfer arrived in the core while the
previous arming's flip was on its way to CM set ``inj_armed`` again, and the
count of the old flip cleared it one cycle later. The interface note (Error
injection) lets a later write with ARM set arm the injector again, and an
arming that arrives while a matching event is in flight acts on the first
matching event after it arrives, so that write was lost although INJ_CTRL
still read ARM = 1. The injector's own hold-off (``enable`` and the pending
flip that blocks the next match) and the load/store unit's one-cycle hold-off
after an encoder flip had the same fault.

Fix (ccfebe0): the configuration unit sends ``inj_rearm`` when a transfer
with an ARM request arrives. Every event that the injector holds at that
edge, matched under the old arming, is marked earlier. Earlier events still
flip and count in INJECTIONS through ``inj_fired``, but only events of the
current arming raise ``inj_spent``, which ends a one-shot arming, and only
they block the next match while on their way to CM. The encoder's hold-off
follows the same rule. The change is four registers in the injector, one in
the load/store unit and a few gates.

The rearm sweep of ``inject_squash`` (``doc/verification.rst``) was written
from the interface note and run on the RTL of b3c8452 (532b369 with the RTL
of 09d641f), where it failed at four and at three lanes with the run's seed
12:

::

    vxu_tb: inject_squash, target 2 lane 2 slot 3 rearmed behind target 0 pass 1 lane 1 slot 0, INJ_CTRL written 3 cycles after A was accepted: failed at cycle 51577, 376463.137 ns
    BENCH FAIL: RB_CORRECTED reads 3, expected 4, with completions id 148 code 0 element 0 retries 1 beats 0 (0x00010094), id 149 code 0 element 0 retries 0 beats 0 (0x00000095), id 150 code 0 element 0 retries 0 beats 0 (0x00000096), id 151 code 0 element 0 retries 0 beats 0 (0x00000097), id 152 code 0 element 0 retries 0 beats 0 (0x00000098) and id 153 code 0 element 0 retries 0 beats 0 (0x00000099) that fit the injection arriving between A and B

A copy of the bench that goes on after a failure, built outside the
repository, lost the second arming at 3, 4 and 5 cycles at both lane counts
and matched the model at the other 29 delays.

=====================================  ================  ==================
``signoff run --only`` groups           b3c8452 + sweep   ccfebe0 + sweep
=====================================  ================  ==================
bench (four lanes)                      15 of 16          16 of 16
``inject_squash`` at three lanes        fails (above)     passes
other runs at three lanes               ``store_fail``    ``store_fail``
                                        fails (listed)    fails (listed)
=====================================  ================  ==================

The bench of ccfebe0 with the sweep is from ``signoff run signoff/vxu.toml
--only lock,design,bench`` on 3ee80a8, and the three-lane runs from the
documented Verilator build with ``VXU_LANES`` = 3 on the same commit. The
layout was built again from synthesis in release attempt 14
(``release-run.rst``).
