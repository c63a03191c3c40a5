Revision B ECO
==============

Run eco-dev made revision B, with the load/store ports on the south edge (see
*Revision B*), from the routed database of run route-second (acbdc24), whose
setup already missed by 2.76 ns at sign-off. It ran ``eco/revision_b.tcl`` of
3c0136e with three threads:

    make eco VXU_ECO_START=<route-second's 6_final.odb> NUM_CORES=3

The run took 52 min 40 s of wall time and 4.3 GB of memory. Detailed routing
and its two antenna rounds were most of it.

============================================  ==========
Step                                          Ends at
============================================  ==========
load, remove fill, move 260 pins              0.1 min
repair (placement parasitics)                 0.5 min
legalize, global route of 697 nets            1.1 min
detailed route, 0 violations                  15.1 min
antenna round 1 (117 nets, 161 diodes)        34.6 min
antenna round 2 (2 nets, 2 diodes)            47.7 min
fill, revision B written                      48.2 min
flow's final report, GDS                      52.7 min
============================================  ==========

Each detailed route ended with no violation, and the last antenna check
found none. The first check found 117 violating nets, far more than the
ECO's own long nets could explain. The router reroutes neighbours to clear
its own violations, and a rerouted neighbour can break the antenna rule
where revision A did not: an earlier attempt, which stopped there because
the antenna repair still had don't-touch nets, failed on
``g_lane[0].u_lane/inj_word[31]``, a net that the ECO had not touched.

Count
-----

``make eco-count`` against route-second's database:

::

    added       265
    removed       0
    resized      22
    moved       278
    total       565 of 44722 (1.26%), bound 1341 (3.0%)
    clock nets: 2087 of revision A compared, 0 changed in their connections, 39 rerouted
    nets of revision A with other wires in revision B: 1001
    ECO COUNT PASS: 565 of 44722 cells changed (1.26%, bound 3.0%), no frozen cell touched

The added cells are 85 buffers of the design repair on the long port nets,
17 buffers of the timing repair and 163 antenna diodes. 263 of the moved
cells are the port buffers, hold delays and diodes that follow their pins.
The other 15 are combinational cells of the completion logic and the
load/store unit, which the legalizer moved to make room for upsized
neighbours, because the ECO left the whole load/store cone unlocked.
``make pin-order`` passes, and each bad input of the count, the pin order
and the constraints check fails as its case expects.

Port paths
----------

``make eco-timing`` reads the flow's own extraction (``6_final.spef``), at
slow for setup and at fast for hold, in mode ``func``. Revision A is timed
at 3.3 ns and revision B at 4.0 ns.

==========================  ==============  ==============
Worst slack (ns)            Revision A      Revision B
==========================  ==============  ==============
inputs, setup at slow       +0.589          -0.080 (3 of 304)
outputs, setup at slow      +2.530          +0.791
inputs, hold at fast        -0.007 (1)      +0.032
outputs, hold at fast       +0.129          +0.355
==========================  ==============  ==============

The three failing input paths run from ``ld_data`` bits in the middle of the
group (``ld_data[109]`` is the worst) to ``u_lsu/load_head``. Their pins are
now about 400 um east of the corner while the load/store unit stays in the
west strip. The 0.7 ns taken from the input budget is larger than revision
A's 0.59 ns of margin, so sizing and buffering on the port paths alone did
not close them. The flow's final report gives WNS -2.04 ns in both
revisions and TNS -97.9 ns against -86.5 ns.

Sign-off groups
---------------

``signoff run signoff/vxu_eco.toml -D revision_a=<route-second's results>
-j 3`` ran twice with ``--only``: first ``frozen,design``, then
``timing,logic,layout,lvs``, which took 11 minutes. Its limits give the
load/store ports 4.0 ns, and the effective constraints show
``set_input_delay 4.0`` on them.

- pass: design, size, structure, crossings, equiv, rtl, frozen (logic,
  clock tree, ports, outline), placement, macros, grid, antenna, power, ir,
  lvs, corners, parasitics, sdc, constrained, exceptions
- fail, as in revision A: slack (setup -2.7554 ns at slow, 276 of 11,221
  endpoints against 260 in revision A; hold -0.112 ns at fast; recovery
  -0.839 ns), electrical (204 slew and 125 capacitance pins at slow, against
  194 and 118), clocks (642 ps of clock pin slew at typical)
- fail, new in revision B: routing, with two TopMetal1 spacing violations at
  (632.17, 718.0) um between ``g_lane[0].u_lane/load_operand[3]`` and
  ``g_lane[0].u_rb/net9337``. Neither net was touched by the ECO; the
  detailed router rerouted both as neighbours, and its own checker, which
  skips some of the LEF's rules, reported no violation.

Sign-off's frozen figures count 102 cells added (diodes left out), 22
resized, 294 moved (resized cells that moved counted again, diodes left
out) and 1,077 nets rerouted.

A later ``--only gatesim`` run passed all 22 items on revision B's routed
netlist.

Second run
----------

Run eco-dev2 repeated the ECO with the script of 8b2ef06, which also
destroys the wires of a cell whose orientation alone changed. The stage key
saw the changed script and rebuilt revision B, in 51 min 32 s. It gave the
same count (565 cells, 39 clock nets rerouted), the same port slacks and the
same two TopMetal1 spacing violations, and ``frozen`` passed again.

Not run
-------

DRC (over two hours for this die in revision A), the lock, the bench,
coverage, mutants and the record were not run on revision B, so it is not
signed off.

Full route
----------

In release attempt 5 the ECO's incremental detailed route left 88 trunk
and gate feed nets open at revision B's sign-off, as the closure's had in
attempt 4: the router ripped up trunk nets beside the changed ones and
wrote them back without the pin stubs of their double-width rule.
``eco/revision_b.tcl`` now destroys every signal wire after its global
route and routes from the guides, as the closure does.

Run eco-full-route is ``make eco VXU_ECO_START=...`` with four threads on
release attempt 5's revision A (``6_final.odb`` of 83876ac), from a branch
with that change alone, beside the release attempt 6 flow. It took
3 h 24 min (23:43 to 03:07 UTC): detailed route 85 min to no
violation, then three antenna rounds (107, 8 and 1 nets before them; 58,
21 and 33 min), report and GDS.
``signoff run signoff/vxu_eco.toml --only routing,lvs,parasitics,antenna,frozen``
on its result, with ``revision_a`` set to that database:

::

    PASS  antenna      1 of 1 items passed, 226 s
    PASS  parasitics   3 of 3 items passed, 291 s
    PASS  frozen       4 of 4 items passed, 315 s
    PASS  routing      6 of 6 items passed, 615 s
    PASS  lvs          10 of 10 items passed, 1180 s

``scripts/eco_count.sh`` on the two databases counts 492 changed cells
(226 added, 3 resized, 263 moved) against the bound of 1,338 and fails on
one of them: an antenna diode on the clock net ``clk_trunk_gate_2_net``
(attempt 5's incremental route: 13 diodes on 6 clock nets). 849 of the
2,195 clock nets carry other wires than in revision A, which the count
lists without failing, since only connections are frozen.

The ECO of ``89cf943`` also repairs antennas at global routing with the
flow's 30% margin before the detailed route and with a 10% margin in the
rounds after it, against the 107 nets found here after the route; that
version runs in release attempt 6 and not in eco-full-route.

The ECO on release attempt 9's revision A
------------------------------------------

Every detailed route of the ECO in release attempt 9 stopped with
DRT-1231 (``release-run.rst``). The trials below ran on that release's
revision A (its ``6_final.odb`` and ``6_final.spef``) at four threads,
beside release attempt 10, each from a copy of the working tree with the
script under test, through the flow's ``run`` target. The probes are
OpenROAD sessions of their own on the databases the trials wrote.

==========  ===============================================  ====================================
run         what changed                                     result
==========  ===============================================  ====================================
trial1      repair on revision A's extraction; new and       DRT-1231 on ``load_tail[57]/SCD``,
            resized cells legalized one site clear of        ``load_tail[94]/SCD`` and
            their neighbours                                 ``check_one[7]/SCD``, as before
probes      ``pin_access`` alone, on revision A's final      every pin of every cell has an
            database and on the one written just before     access point; ``detailed_route``
            trial1's route; ``detailed_route`` alone on      alone stops on the same three pins
            the latter
probe4      nets without wires counted step by step          2,309 after the ECO takes their
                                                             wires off, 2,462 with the trunk's,
                                                             736 after the antenna repair at
                                                             global routing
trial2      the global routes that the antenna repair        first iteration 6,882 violations,
            writes as wires taken off again; padding and     none after 33.9 min; one antenna
            the neighbours' reroute taken out (34b22d4)      round (14 nets); written at 55.9 min
trial4      second pass on trial2's result: extraction,      repair -0.159 to +0.062 ns on its
            repair, route (724c207 without its second        view; route to no violation in
            reading of the constraints)                      26.6 min, antenna rounds of 12 and
                                                             1 nets; written at 67.0 min
trial5      trial4 with the constraints read again over      repair -0.242 to +0.037 ns on its
            the extraction and buffer removal allowed,       view; see below
            the ports' own nets kept (724c207)
==========  ===============================================  ====================================

On a database with wires, ``repair_antennas`` takes the routing for
detailed (GRT-0121) and writes the global routes of the nets without wires
into the database as wires: 1,726 of the 2,096 nets to route in probe4.
The detailed router then read those as drawn, and the pins that DRT-1231
named were pins of nets it had to rip up beside them. Neither the upsized
multiplexers beside those flops nor their single access points were the
cause: trial1 kept every new cell a site away from its neighbours and
stopped on the same pins, and ``check_one[7]`` has no changed cell within
3 um. The closure takes every wire off after its own antenna repair; the
ECO now takes off the wires of the nets that it routes.

The first pass repairs on revision A's extraction, with placement
estimates for the moved ports' nets. Its repair in trial2 inserted 55
buffers for capacitance, resized 408 cells and inserted 61 buffers for
setup and 30 for hold, and ended at +0.013 ns on that view (673 cells new,
resized or moved, 1,173 nets routed). Sign-off of trial2's revision B
(``signoff run signoff/vxu_eco.toml -j 4``, stopped after the routing
group) read:

- pass: design, size, structure, equiv, placement, antenna, bench, frozen,
  parasitics, corners, grid, constrained, clocks, exceptions, sdc, routing
- fail: slack, setup -0.240 ns at slow, ``ld_data[122]`` to
  ``u_lsu/check_two[25]`` (43 of 11,362 endpoints, -3.873 ns in all): the
  hold delay moved beside the pin, a ``buf_2``, drove 0.17 pF to the port
  buffer by the load/store unit
- fail: electrical, ``u_lsu/store_output[86]/Q`` at 398.2 fF (limit 300),
  15 more capacitance pins, and ``wire10489/A`` and
  ``g_lane[0].u_lane/_1800_/Y`` at 2.555 and 2.551 ns of slew (limit
  2.507 ns) on lane 0's ``rf_write_check[4]``, a 412 um net that the
  ECO's long port nets pushed round

The flow's final report on trial2 read -0.02 ns, so the moved nets'
placement estimates were short by more than the margin, and sign-off's
port budgets count from a later clock arrival than the flow's (below).
The second pass (``eco/revision_b_repair.tcl``) repairs on the first
pass's extraction. Sign-off of trial4's revision B (stopped after the
crossings group):

- pass: as trial2, and ``crossings``
- fail: slack, setup -0.193 ns at slow, ``ld_data[80]`` to
  ``u_lsu/check_one[18]`` (15 endpoints, -1.06 ns in all)
- fail: electrical, ``u_lsu/store_output[53]/Q`` at 300.4 fF, and the same
  two lane-0 pins at 2.577 and 2.572 ns

Sign-off counts the load/store budgets from the clock pin of
``g_lane[3].u_lane/x1_negate[4]`` at 2.046 ns, where the pass had counted
from 1.965 ns: the constraints take the mean clock arrival when they are
read, and the session read them before the extraction. Trial5 reads them
again over it.

Sign-off of trial5's revision B (``signoff run signoff/vxu_eco.toml -j 6``
with revision A of release attempt 10, whose final database equals
attempt 9's byte for byte, 03:15 to 03:41) ended ``SIGNOFF FAIL vxu_eco
(not signed off): 27 passed; failed: slack, electrical, record``:

- pass: design, size, structure, bench, coverage, equiv, crossings,
  antenna, placement, parasitics, corners, frozen, power, grid, clocks,
  constrained, exceptions, sdc, macros, routing, lvs, ir (0.23%), gatesim,
  mutants, rtl, drc (main rule groups), goals; hold +0.029 ns at fast
- fail: record, since ``runs/signoff.csv`` has no row for ``vxu_eco``: no
  revision B has been run with ``--record``
- fail: slack, setup -0.139 ns at slow, ``ld_data[80]`` to
  ``u_lsu/check_two[16]`` (12 of 11,362 endpoints, -0.585 ns in all): of
  the 2.74 ns from the port to the register, the port's hold delay and
  buffer take 0.54 ns, ``u_lsu/_1787_`` (``mux2_2``) 0.45 ns into 121 fF,
  and the four ``xnor2_1`` levels of the check-bit encoder 0.96 ns; the
  kit has no larger ``xnor2``
- fail: electrical, ``u_lsu/store_output[53]/Q`` at 335.9 fF (a register
  output, which the ECO may not resize, driving the output buffer moved to
  the south edge), and lane 0's ``rf_write_check[4]`` at 2.529 ns of slew

The second pass read -0.242 ns before its repair and +0.037 ns after it on
its own view, and the flow's final report read +0.01 ns after its route,
so 0.15 ns still separate the pass's view from sign-off's on these paths.

``make eco-count pin-order`` on trial5's result against release attempt
10's revision A:

::

    added       391
    removed       0
    resized     292
    moved       253
    total       936 of 44785 (2.09%), bound 1343 (3.0%)
    clock nets: 2193 of revision A compared, 1 changed in their connections, 123 rerouted
    frozen: added clock_tree ANTENNA_759: sg13g2_antennanp at (271.68, 725.76)
    ECO COUNT FAIL: 1 changes touch flops, clock gates, clock-tree cells, macros or taps; 1 clock nets changed

The second pass's antenna rounds put a diode on the trunk net
``clk_trunk_gate_6_net``, which the pass routes again with its rule; the
first pass's result (trial2) has no diode on a clock net. Sign-off's own
frozen check passed, since it holds the clock tree's logic, and the count
is the project's stricter rule. ``make pin-order``, run after it: ``PIN
ORDER PASS: 260 load/store pins on the south edge of revision B, up to x =
890.24 um, in revision A's west-edge order; 312 other pins unchanged``.

A clean clone of 724c207 ran ``make eco`` on release attempt 10's revision
A at six threads (eco10, 02:14 to 03:24): the first pass ended at 48 min
as trial2 did, the extraction and the second pass followed through
``eco/eco.mk``, and the second pass's repair gave trial5's counts (167
cells new, resized or moved, 436 nets to route). It was stopped in the
second pass's detailed route, since its result could not be signed off
within the session.

Open for revision B, with their causes as above: setup on the load paths
(-0.139 ns), ``store_output[53]/Q`` and ``rf_write_check[4]``, and the
diode on a trunk net. The first pass still reads the constraints before
the parasitics. No revision B has passed sign-off.

Revision B on release attempt 13
--------------------------------

Release attempt 13's revision B branch ran the ECO of 3d008e6 on the new
revision A at seven threads (``build/eco``, 15:22 to 15:55). Its first
pass took the hold delays off the load inputs, buffered the store
registers that stand over 600 um from their moved output buffers, and
kept diodes off clock nets:

::

    VXU ECO: 125 hold delays taken off the load inputs
    VXU ECO: 129 store registers buffered at their outputs
    VXU ECO: 260 pins moved, 420 cells beside them, 649 nets touched
    worst slack max -0.309   (before the repair, revision A's extraction)
    worst slack max 0.04     (after it, placement estimates for the changed nets)
    VXU ECO: 617 cells new, resized or moved, 971 nets to route
    VXU ECO: detailed route at 15.7 min
    VXU ECO: diode ANTENNA_711 taken off clock net clk_trunk_78_net
    VXU ECO: clock net clk_trunk_78_net routed again without its rule
    [INFO ANT-0002] Found 0 net violations.
    VXU ECO: first pass written at 20.8 min

One antenna round left no violation, and no diode stayed on a clock net.
The extraction of the first pass's route read setup -0.511 ns at slow
(TNS -4.89 ns, 49 endpoints, worst ``u_lsu/check_one[19]``), so the moved
nets' placement estimates were again about 0.5 ns short.

The second pass stopped in its first setup move:

::

    0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -0.511 | -261.3 | -4.9 | 49 | u_lsu/check_one\[19\]$_DFF_P_/D
    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
     4# odb::dbInst::swapMaster(odb::dbMaster*)
     5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*)
     6# rsz::SizeUpMove::doMove(sta::Path const*, float)

Probes of the second pass on the same first-pass database, each stopped
after the setup repair:

==============================================  ==================================
probe                                           result
==============================================  ==================================
without ``repair_design`` before the repair     same crash
without the second reading of the SDC           same crash (setup -0.542 ns before)
one thread                                      same crash
``global_route -start_incremental`` first       ``RSZ-0074`` (no buffer tree from
                                                the global routes of
                                                ``u_lsu/g_encoder[2].u_one/_039_``)
``swapMaster`` on 2,000 buffers, plain session  no crash, on this database and on
with the routing layers set                     revision A's closure database
setup moves without sizing (``-sequence``)      crash in
                                                ``grt::GlobalRouter::getPinGridPositions``
                                                under
                                                ``rsz::Resizer::makeBufferedNetGroute``
==============================================  ==================================

Without sizing, the first buffering move builds its buffer tree from
global routes that the session does not have, so the resizer in this
session takes its parasitics for global routes, although the session
sets them up from placement estimates and the extraction. The crash needs
the pass's session and this database: the second pass ran
on trial2's first pass (eco-trial5) without it, and the plain sessions do
not reach it. New in this first pass are the removed hold delays, the
store registers' buffers and one diode destroyed on a clock net, and which
of them leaves the global router's callback without the net is not known.
A session in which one inserted buffer stood before the repair did not
crash, on the closure database (the post-route repair always inserts
buffers first) and on this first pass's database (probe p13), where the
setup repair went from -0.511 to -0.023 ns on the pass's view. The second
pass now starts with a ``buf_1`` in front of ``st_valid``'s output buffer
(ce9ce60, f0c02b9). Run again by hand on release attempt 13's first pass,
it repaired (10 buffers inserted, 65 cells resized, 24 pin swaps; 75 cells
new, resized or moved, 239 nets to route), routed in 4.3 min to no
violation, and crashed in its first antenna round:

::

    [INFO GRT-0012] Found 4 antenna violations.
    Signal 11 received
     2# odb::dbInst::getBBox()
     3# grt::RepairAntennas::setDiodeLoc(odb::dbInst*, odb::dbITerm*, int, bool, ...)
     4# grt::RepairAntennas::insertDiode(odb::dbNet*, odb::dbMTerm*, odb::dbITerm*, int, ...)

A probe that stopped the same pass before its antenna round (p14) listed
the four nets that the round was to repair: ``net8534``, ``net8581``,
``net8602`` and ``u_lsu/head_in[65]``, load input nets of the load/store
unit whose sinks include cells that the two passes added or changed
(``hold15878``, ``rebuffer15881``, ``u_lsu/rebuffer15824``); no clock net
is among them. The next step is to run the antenna rounds and the fill in
a session of their own on the pass's routed database, as the extraction
already runs in one, so that the global router is built from that
database alone.

The antenna rounds then ran in a session of their own (8e25358) and
crashed the same way, so the cause was in the database. The antenna
repair names a new diode ``ANTENNA_`` and the count of diodes plus one.
The first pass had destroyed ``ANTENNA_711`` on ``clk_trunk_78_net``, which
left 712 diodes named up to ``ANTENNA_713``: the next name was taken, the
diode was not created, and the repair used the missing instance. The
first crash (``addDirtyNet``) is not explained by it, since it also came
on revision A's closure database, whose diode names have no gap.

bfb5640 gave the highest-numbered diode the freed name as soon as a diode
came off a clock net. ``make eco`` of that commit on release attempt 13's
revision A (17:04 to 17:17) stopped in the first pass's next detailed
route, since the router keeps its own copy of the design by name::

    VXU ECO: diode ANTENNA_711 taken off clock net clk_trunk_78_net
    [ERROR DRT-0297] inst ANTENNA_713 not found in db

158720f took the rename out again. Closing the gap at the start of a
session of its own, before any detailed route (the antenna session of
8e25358 is one), is the next step; it has not been run. Revision B of
this release has no database and no sign-off verdict.

ffeb932 closes the gap in both places where it can arise.
``vxu::close_diode_names`` gives the highest-numbered diodes the free
names below the count: by rename at the start of the antenna session,
before anything in that session has read the design, and by making the
diode again under the free name (destroy, create, connect its pin) after a
diode comes off a clock net in a session that made it. A probe on release
attempt 13's revision A took out ten diodes and their nets' wires, routed
globally, let ``repair_antennas`` add ``ANTENNA_567`` and ``ANTENNA_568``,
destroyed 567 and made 568 again as 567: the detailed route then read the
design without DRT-0297 and routed. It stopped at its end with DRT-0206 on
the trunk net ``clk_trunk_gate_3_net``, whose double-width wires the probe
had not taken off (the ECO routes the trunk again in its guides,
``flow/eco_route.tcl``), so the probe's second repair in the same session
did not run.

Revision B of release attempt 14
--------------------------------

``make eco VXU_FLOW_DONE=1 NUM_CORES=14`` of ac1bff7 ran on release attempt
14's revision A (ccfebe0) from 20:03 to 20:36: the first pass, its
extraction, the second pass with its antenna rounds in its own session,
the final report and the GDS, with no crash. The first pass took 44 hold
delays off the load inputs and buffered 130 store registers; its diode
names had no gap to close. Its setup repair started at -1.368 ns on its
view and stopped at -0.414 ns (``u_lsu/check_two[5]``) after 522 resized
cells and 206 buffers, where on attempt 13's revision A it had reached
+0.038 ns. The extraction read -0.586 ns, and the second pass repaired to
-0.454 ns (``u_lsu/check_two[2]``, 54 endpoints), routed, and ended two
antenna rounds with no violation. ``signoff run signoff/vxu_eco.toml -j 3``
on the result::

    FAIL  slack        41 of 42 items passed, 996 s
            fail setup/func/slow_1p08V_125C: -0.57472 ns (at least 0), ld_data[20] to u_lsu/check_two[2]$_DFF_P_/D; 43 of 11378 endpoints miss, by 9.551 ns in all
    SIGNOFF FAIL vxu_eco (not signed off): 28 passed; failed: slack, record; not applicable: lock, rebuilt, levels, faults

The record check fails since the run was made without ``--record``.
``make eco-count`` counted 1,383 changed cells (640 added, 44 removed,
284 resized, 415 moved) against a bound of 1,381, and ``make pin-order``
passed.

The failing paths are the check bits of the load encoders. On the pass's
extraction, ``ld_data[0]`` enters at (27, 0) um, its input buffer drives
the head multiplexer ``u_lsu/_3182_`` at (163, 68), whose 0.126 pF net
reaches the encoders at (292 to 428, 231 to 246) and ``load_head[0]`` at
(526, 246); four XOR levels and five levels of the select logic
(``_2680_`` to ``_2691_`` at about (470, 260)) end at
``u_lsu/check_two[2]`` at (498, 287), whose clock arrives 0.247 ns before
the port budgets' reference. The path runs straight from the pin to the
register, so moving its cells does not shorten it, and the register may
not move. Revision A of attempt 14 kept only +0.170 ns on these inputs at
its 3.3 ns budget (``eco/report_ports.tcl`` at slow: ``ld_data[87]`` to
``u_lsu/check_two[16]``), attempt 13's +0.286 ns, while revision B takes
0.7 ns away. f1a9e46 therefore closes the load/store ports at 4.0 ns in
the flow's own constraints as well (release attempt 15).

Revision B of release attempt 15
--------------------------------

Release attempt 15's ``make signoff`` (f1a9e46) ran the ECO on its own
revision A at six threads from 21:38 to 22:27, then revision B's sign-off
and checks. Revision A now kept +0.621 ns on the load inputs at 3.3 ns, and
the first pass found no hold delay to take off them. Its setup repair went
from -1.017 to -0.266 ns on its view (``u_lsu/check_two[26]``), the
extraction read -0.326 ns, and the second pass repaired to -0.316 ns and
routed with no violation. One antenna round then took diode ``ANTENNA_605``
off the clock trunk net ``clk_trunk_gate_10_net`` and routed that net again
without its rule; the router reported no violation. The sign-off run with
``--record``::

    FAIL  slack        41 of 42 items passed, 127 s
            fail setup/func/slow_1p08V_125C: -0.40016 ns (at least 0), ld_data[101] to u_lsu/check_two[25]$_DFF_P_/D; 33 of 11378 endpoints miss, by 3.336 ns in all
    FAIL  routing      5 of 6 items passed, 532 s
            fail rules/Metal_Spacing/Metal2: 4 in .../routing/violations.txt: clk_trunk_gate_10_net at 143.590 573.560 um, clk_trunk_gate_10_net at 143.640 512.820 um, clk_trunk_gate_10_net at 143.640 573.300 um and 1 more
    FAIL  drc          3 of 4 items passed, 665 s
            fail rule/M2.b: 7 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (143.64, 513.07) in vxu, (143.88, 510.89) in vxu, (143.64, 512.57) in vxu and 4 more
    SIGNOFF FAIL vxu_eco (not signed off): 26 passed; failed: routing, drc, slack; not applicable: lock, rebuilt, levels, faults, record

The project's checks of revision B passed: ``ECO COUNT PASS: 902 of 46411
cells changed (1.94%, bound 3.0%), no frozen cell touched``, ``PIN ORDER
PASS``, ``SDC PATCH PASS`` and the checks' bad inputs. ``make
eco-timing`` on the flow's extraction read -0.280 ns at slow on the load
inputs (``ld_data[101]`` to ``u_lsu/check_two[25]``, 17 of 360 paths) and
met every other port path.

==============================  ==============  ==============  ==============
figure                          eco-trial5      attempt 14      attempt 15
==============================  ==============  ==============  ==============
revision A's load inputs, 3.3   -               +0.170 ns       +0.621 ns
setup, slow                     -0.139 ns       -0.575 ns       -0.400 ns
failing endpoints               12              43              33
changed cells (bound 3%)        936             1,383 (fails)   902
routing, DRC                    clean           clean           4 and 7 on
                                                                one trunk net
==============================  ==============  ==============  ==============

The flow's 4.0 ns budgets gained 0.45 ns on revision A's load inputs and
0.175 ns on revision B, and the repairs of both passes again stopped on the
same check-bit paths: the pin, the head multiplexer, four XOR levels and
five levels of select logic to a register 750 um away, whose clock comes
0.25 ns before the budgets' reference. What is left needs the check-bit
registers closer to the south-west corner in revision A's placement, or
fewer logic levels on that path, neither of which the ECO may do. The
spacing faults come from the one trunk net that the antenna round routed
again without its rule: the detailed router's own check passed it, and
sign-off's routing check and the kit's deck did not. Neither has been
mended.

With the three misses in ``signoff/pending`` and the figures recorded,
``signoff run signoff/vxu_eco.toml -j 6`` in a clone of d4b1e1e on the same
revision B (22:45 to 22:57) ended ``SIGNOFF OPEN vxu_eco (not signed off):
27 passed; open: routing, drc, slack``, its record check comparing the
figures with ``runs/signoff.csv``.

Revision B of release attempt 16
--------------------------------

Release attempt 16 (``release-run.rst``) ran the ECO four times, once in
each of its ``make signoff`` runs, at six or seven threads. Its revision A
has the select of the load check registers in a module of its own
(``check-select.rst``) and a diode beside every load of the clock trunk
(d13e68e).

Run 16a ran the two passes of ac1bff7 on run 16a's revision A, which
itself missed setup by 0.061 ns. The first pass took no hold delays off
the load inputs, buffered 129 store registers and stopped its repair at
-0.061 ns on revision A's own miss. Its extraction read -0.298 ns
(``u_lsu/check_two[23]``), and the second pass repaired to +0.057 ns. No
antenna round put a diode on a clock net, and routing and DRC passed.
Sign-off::

    fail setup/func/slow_1p08V_125C: -0.057433 ns (at least 0), ld_data[97] to u_lsu/check_two[23]$_DFF_P_/D; 3 of 11378 endpoints miss, by 0.07915 ns in all

Of the path's 2.66 ns, the input buffer (``buf_2``) took 0.445 ns into
160 fF, the head multiplexer 0.536 ns, four ``xnor2`` levels 1.31 ns and
the select's ``mux2`` 0.36 ns: the five select gates of attempt 15 are
gone.

Run 16b ran the same two passes on the revision A that passed sign-off.
The first pass changed 544 cells and routed 881 nets, the second started
at -0.253 ns on the first's extraction (38 endpoints under its margin,
nearly all load check bits), changed 85 cells and ended at +0.087 ns.
Sign-off::

    fail setup/func/slow_1p08V_125C: -0.012315 ns (at least 0), g_lane[0].u_lane/cm_rb_code[6]$_DFF_P_/Q to g_lane[3].u_lane/rb_a_enable$_DFF_PN0_/D; 1 of 11378 endpoints miss, by 0.01231 ns in all
    FAIL  routing      6 of 7 items passed, 236 s
            fail pending/*: nothing fails under the pending row vxu_eco:routing: remove the row

The load check bits met. The one miss is a path of revision A's own that
revision A met: ``cm_rb_code[6]`` drives ``drain_data[6]`` to the store
slots 560 um away (191.5 fF), and the second pass put a ``buf_1`` on that
net, whose route then cost more than the repair had counted. Routing and
DRC found nothing, so the pending rows for the trunk net's faults were
removed (c861708). The project's checks passed: ``ECO COUNT PASS: 688 of
45250 cells changed (1.52%, bound 3.0%)``, ``PIN ORDER PASS``, ``SDC
PATCH PASS``; ``make eco-timing`` on the flow's extraction:

==========================  ==============  ==============
worst slack (ns)            revision A      revision B
==========================  ==============  ==============
inputs, setup at slow       +0.944          +0.161
outputs, setup at slow      +2.657          +1.528
inputs, hold at fast        +0.104          +0.115
outputs, hold at fast       +0.153          +0.314
==========================  ==============  ==============

c861708 runs the second pass's script a second time, on its own route's
extraction. In run 16c this third pass started at -0.012 ns, changed 18
cells (12 resized, 5 buffers), routed 60 nets and ended at +0.073 ns on
its view, and sign-off's slack check passed at +0.060 ns (hold +0.084 ns).
Eight groups (equiv, rtl, structure, crossings, frozen, gatesim, power,
ir) stopped at the netlist instead::

    ERROR equiv        0 of 1 items passed, 9 s
            error run: yosys exited with 1: .../layout/final.v:45145: ERROR: syntax error, unexpected TOK_CONSTVAL, expecting TOK_ID or '#'

since the third pass had named its session buffer
``6_1_fill_session_buffer15585`` and the netlist writer left that name
unescaped. 93f77df names it ``session_buffer_6_1_fill``, and run 16d ran
the ECO again.

Two trials were run outside the runs, from the working tree, and not
landed:

- the third pass on run 16a's revision B repaired from -0.058 to +0.066 ns
  on its view (37 buffers, 10 resized) and read -0.080 ns on its own
  extraction: a buffer that it moved on ``drain_data[21]`` left that net at
  236 fF, and lane 0's ``cm_rb_code[21]`` to lane 3's ``rb_a_enable`` failed
- a third pass that only sizes cells, to a margin of 0.05 ns, on run 16c's
  second-pass database reached +0.022 ns on its view and +0.044 ns on its
  extraction, against +0.060 ns for the landed third pass

The extractions of these trials are the flow's, with capacitance scaled by
1.12 at slow as sign-off scales it; on run 16a's revision A that reading
equalled sign-off's to the picosecond.

Run 16d ran the ECO of 93f77df from 03:45 to 04:20 at seven threads. Its
three passes repeated run 16c's figures: the first pass ended at +0.033
ns on its view, the second repaired -0.253 to +0.087 ns (85 cells, 235
nets), the third -0.012 to +0.073 ns (18 cells, 60 nets), and no antenna
round put a diode on a clock net. Sign-off (04:20 to 04:31)::

    PASS  slack        42 of 42 items passed
    SIGNOFF PASS vxu_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Setup is +0.060 ns at slow (``ld_data[116]`` to ``u_lsu/check_two[23]``)
and hold +0.084 ns at fast. The project's checks passed::

    added       308
    removed       0
    resized     133
    moved       256
    total       697 of 45250 (1.54%), bound 1357 (3.0%)
    clock nets: 2306 of revision A compared, 0 changed in their connections, 126 rerouted
    ECO COUNT PASS: 697 of 45250 cells changed (1.54%, bound 3.0%), no frozen cell touched
    PIN ORDER PASS: 260 load/store pins on the south edge of revision B, up to x = 890.24 um, in revision A's west-edge order; 312 other pins unchanged
    SDC PATCH PASS: vxu_flow.sdc, vxu_func.sdc, vxu_shift.sdc differ from revision A only in the load/store budgets (3.3 to 4.0 ns)

with each bad input failing as its case expects. ``make eco-timing`` on
the flow's extraction:

==========================  ==============  ==============
worst slack (ns)            revision A      revision B
==========================  ==============  ==============
inputs, setup at slow       +0.944          +0.201
outputs, setup at slow      +2.657          +1.528
inputs, hold at fast        +0.104          +0.106
outputs, hold at fast       +0.153          +0.316
==========================  ==============  ==============

==============================  ==============  ==============  ==============
figure                          eco-attempt-15  eco-attempt-16b eco-attempt-16d
==============================  ==============  ==============  ==============
revision A's load inputs, 3.3   +0.621 ns       +0.944 ns       +0.944 ns
setup, slow                     -0.400 ns       -0.012 ns       +0.060 ns
failing endpoints               33              1               0
changed cells (bound 3%)        902             688             697
routing, DRC                    4 and 7 on      clean           clean
                                one trunk net
==============================  ==============  ==============  ==============

Revision B's scan chains were not traced, and the kit's extra DRC groups
were not run on it.
