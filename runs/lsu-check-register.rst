Registered load check bits
==========================

After the three global-routing changes were merged, the worst placed path
(row ``placed_timing``, -0.747 ns) and the worst path at global routing
(-0.96 ns) ran from ``u_lsu/load_head`` through a lane's load encoder
``g_encoder[k].u_one``, about 1.0 ns of XNOR tree, into the 28-bit
agreement compare, then through ``load_move``, ``beat_valid_next`` and the
sequencer's ``beat_write_next`` to every lane's registered ``rb_a_enable``.
The load/store unit sits in the south-west corner and the lanes span the
die, so the cross-die part of that path stays long. Only the encoder depth
could come out of it.

Fix
---

Commit 2703597 registers the check bits. Each lane now has two encoders of
``head_in``, the value that ``load_head`` takes, and two of the held head.
The check registers ``check_one`` and ``check_two`` load every cycle, the
``head_in`` encodings when the head loads and the held ones otherwise, and
the agreement compares them. The select sits behind the encoders, so
``beat_take`` does not reach an encoder input. The second encoder of each
pair keeps its own hierarchy. Synthesis kept all 16 encoders at 71 cells
each, and the netlist has the 56 check registers.

We compared the unit before and after with SymbiYosys (both units in one
miter, multiclock, the clock gates modelled as latches, ``scan_en`` and
``test_mode`` held low, ``beat_take`` only with a valid beat). The port
outputs of the load side, and the data, check bits and slot of every valid
beat, are equal in every cycle after reset. Bounded model checking passed
to 30 cycles, and k-induction passed with the head, tail and check-bit
invariants. A copy whose ``check_two`` loaded only from the held head
failed at step 5. With ``test_mode`` high, the check registers fall a cycle
behind the head, because the head gate is held open while the select follows
``load_head_enable``. The interface note keeps ``test_mode`` low in
functional operation. The store queue is unchanged and was not part of the
miter.

Results
-------

Run ci-lsu-check-register was ``make ci NUM_CORES=3`` on aedde4e (the RTL
of 2703597 with the specification's text), with three threads, in 26 min.
Every step passed: bench 15 of 15, coverage 100% of lines and 99.6% of
branches, mutants 30 of 30 and 20 of 20 caught, the early sign-off groups,
the floorplan check, the scan flush with its cases and the four-state run
with its case.

=======================  ===========================  ======================
Figure                   before (``placed_timing``)   ci-lsu-check-register
=======================  ===========================  ======================
cells at synthesis       28,229                       28,771
WNS after repair (ns)    -0.747                       -0.073
TNS after repair (ns)    -1.440                       -0.125
scan flops               5,172                        5,228
=======================  ===========================  ======================

The "before" figures come from different runs. The cells are release
attempt 4's synthesis, the slack a CI run of a clean clone of 5fca583 with
eight threads, and the scan flops release attempt 4's routed database.

The worst path is now inside lane 2, from the operand b word through its
decoder, and the load/store unit is no longer on it:

::

    Startpoint: g_lane[2].u_lane/ec_rf_b_word[23]$_DFF_P_
      1.348 g_lane[2].u_lane/ec_rf_b_word[23]$_DFF_P_/Q
      6.403 g_lane[2].u_lane/u_decode_b/_296_/Y (sg13g2_nand3_1)
      6.488 g_lane[2].u_lane/ec_b_corrected$_DFF_P_/D
     -0.073 slack (VIOLATED)

Four other endpoints miss: lane 3's ``return_data[13]``, ``[6]`` and
``[10]`` (-0.026 ns at worst) and lane 3's ``rb_a_enable`` (-0.001 ns).
The path into ``rb_a_enable`` now comes from lane 2's compare
(``cm_rb_code[29]``) through the sequencer. From the check registers to
the same endpoint, slack is +0.563 ns. The load/store unit's worst
endpoint is ``check_one[10]`` at +0.096 ns, reached from ``load_count[1]``
through the buffered select of ``head_in`` (3.6 ns to the mux) and
an encoder. From ``ld_data`` to the check registers, slack is +0.928 ns
against the 3.3 ns input budget of revision A. Revision B's load budget of
4.0 ns takes 0.7 ns of that. Its ECO was not run with this change.

Not run: the clock tree, routing, hold at the fast corner, sign-off's
gate-level and equivalence groups, and revision B. The figures are
placement parasitics at slow.
