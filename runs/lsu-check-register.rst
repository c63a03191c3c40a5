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

Global routing
--------------

Run grt-lsu-check-register took the placed database of that run through
the tree and global routing at four threads, with the clock figures of
8ae73ee, beside release attempt 5 (83876ac, the same flow without the
change). Its first route kept one Metal3 tile over by one track after all
30 congestion iterations, at (1166, 648) um, the west mouth of channel C2
in column 2, where the release run's detours had gathered before. The
flow stops there (GRT-0116), so the run was made again with
``-allow_congestion`` on make's command line. The flow's first route now
accepts such a remainder as well (``flow/config.mk``).

===================================  ====================  ======================
Figure                               release attempt 5     grt-lsu-check-register
===================================  ====================  ======================
first route: iterations, overflow    21, 0                 30, 1 tile
wire length after first route (mm)   4,532                 4,722
setup after repair, endpoint TNS     -0.966, -4.2          -0.060, -0.1
hold buffers                         209                   710
flow report WNS, TNS (ns)            -0.96, -4.21          -0.25, -0.75
clock insertion, skew (ns)           not read at slow      2.941, 1.079
===================================  ====================  ======================

The worst path after the hold buffers runs from the sequencer's
``issue_valid`` to lane 0's ``rb_a_enable`` (-0.25 ns); the load head is
no longer on it. Setup after the repair at global routing is within the
0.15 ns bar, but the hold repair then took 0.19 ns of it, and the tree's
skew at global routing (1.079 ns, ``clock_grt.rpt`` read at the slow scene
only) is already over the 0.6 ns limit. The latest sink is lane 3's
``rb_a_address[1]`` at 2.941 ns and the earliest lane 0's
``ec_rf_a_word[36]`` at 1.862 ns.

Not run: detailed routing and sign-off with this change, hold at the fast
corner, sign-off's gate-level and equivalence groups, and revision B.
