Release run
===========

The release run is one ``make signoff`` from a clean clone, with
``NUM_CORES=14`` for the flow and ``SIGNOFF_ARGS=--record``. After the flow
it runs revision A's sign-off beside the ECO and revision B's sign-off, each
branch at seven threads, and logs the start and end of every step in
``build/signoff_times.log``.

Attempts that stopped
---------------------

The first two attempts, from clean clones of 136b0fa and c83fe7f, stopped
at global routing after 26 and 25 minutes. The reroute after the timing
repair there kept one overflowing tile at the bottom edge of row 4
(x 1202 um, y 806 um), which the placement of the wider halos had not
shown before, and the antenna repair's own reroutes then gave up the trunk
nets' double spacing and dropped the routes:

::

    [WARNING GRT-0115] Global routing finished with congestion.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_trunk_89
    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

In the second attempt the clock report came before the diodes, so global
routing ended, and the detailed router then found no guides in the
database (``Global routing failed``). From 14878cc the antenna repair runs
with ``-allow_congestion``, as the other reroutes after repair do.

Third attempt
-------------

The third attempt, from a clean clone of 14878cc, passed global routing
(401, 36 and 2 diodes in three rounds, none left) and detailed routing,
which converged in 24 minutes 50 seconds at 14 threads with no antenna net
left after the first round. Its routed database was worse than
route-floorplan-h's, since the wider halos had changed the placement:

::

    VXU closure before: setup -2.473 ns, hold -0.393 ns
    tns max -102.596

Lane 2 set most of the misses. Its worst path ends at the result buffer's
``A_DIN[13]``, where a ``sg13g2_nand3_1`` drives ``rb_a_write_data[77]``
over 0.648 pF of wire (6.42 ns) to a buffer 0.31 mm away: the net was
routed about 3.4 mm, around the tile at the row-4 pin edge (x 1202 um,
y 806 um) that the reroute after repair at global routing had left over
capacity. Lane 2's check-bit read registers stood with the ``rbc`` macro,
so the decode stage after them carried the wire (``ec_a_corrected``
-1.44 ns).

The first closure pass repaired to setup -2.302 ns (TNS -11.6 ns) and hold
+0.100 ns, with 1,261 changed cells and 2,442 nets to route, but its
detailed route did not converge: 13,178 violations after the first
iteration, 1,725 after the fourth and 1,511 after the twelfth. The run was
stopped there, 1 hour 32 minutes after it started, and no sign-off ran.

Resumed run
-----------

The cause was in the closure: 2366cb8 cleared every net's guides, and the
router could then not reroute a neighbour (``closure-stage.rst``). The
clone was moved on to ebed8ae, which keeps the guides and changes nothing
that an earlier stage reads, and ``make signoff`` was started again in it
at 08:09. The stage keys kept every stage up to the route, and the first
closure pass now converged: 10,862 violations after the first iteration,
110 after the fourth, none after the ninth, and three antenna rounds left
no net, in 17.6 minutes. The second pass was not let run, because a trial
of it had just stopped with DRT-0206 on the trunk's pin stubs; the clone
moved on to d97be3f, which runs one pass, and ``make signoff`` was started
a third time at 08:33. The closure's stage key had not been recorded when
the run was stopped, so the pass ran again.

The machine was shut down while that closure pass ran, and the build
folders went with it, so release attempt 3 left no sign-off result. The
next release run starts again from a clean clone with empty build folders
(`Release attempt 4`_ below).

Release attempt 4
-----------------

The fourth attempt is ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record``
from a clean clone of c02a866, started at 08:58 UTC with empty build
folders. Two trial builds at four threads each, under ``nice``, shared the
machine from the placement on, so the detailed route took longer than in
attempt 3. Each stage's time, from the flow's logs and
``build/signoff_times.log``:

==========================  ========  ===========================================
Stage                       Minutes   Note
==========================  ========  ===========================================
synthesis                   1.8
floorplan                   0.9
placement                   6.2       global placement, resizing, detailed placement
clock tree                  7.3
global routing              24.7      first route 11.7 (24 congestion iterations)
detailed routing            73.6      converged, then three antenna rounds
closure                     67.6      extraction 0.8, repair and route 66.9
finishing                   9.0       and 7.5 more when the branches ran it again
revision A sign-off         >175      two DRC groups still ran at 15:16
revision B ECO              22        from 12:28, stopped with DRT-0206
revision B sign-off         -         not run
==========================  ========  ===========================================

The flow is deterministic at a pinned thread count: the global route, the
repair there and the routed database gave exactly attempt 3's figures
(closure before -2.473 ns and -0.393 ns, TNS -102.596 ns, after -2.302 ns).

Cause of the setup miss
~~~~~~~~~~~~~~~~~~~~~~~

The repair after the tree left -0.388 ns on 12 endpoints, but the first
global route needed 24 congestion iterations to clear its overflow, and it cleared
it by detours. On the global-routed database 99 nets run over twice their
pins' bounding box plus 200 um, and every one of them lies between x 900 and
1,960 um and y 220 and 1,270 um: around column 2 and the inner corner of
the L, where the west arm meets the south arm. The congestion reports of
iterations 10 and 20 place the overflowing tiles in channel C2 along the
west end of column 2 (x 1,166 to 1,210 um, y 690 to 813 um), all of them
horizontal, each over by one track. Lane 1's multiplier and operand
decoders stand there, and lane 2's and lane 3's nets to the check-bit
macros in the west arm, to the sequencer at the inner corner and to the
west half of lane 2's result buffer pass through it, since the notch closes
the way north of row 4 east of x 1,446 um.

The worst path of the run is the one attempt 3 had. Its net,
``rb_a_write_data[77]`` from lane 2's write data select to a buffer at its
result buffer's ``A_DIN[13]``, has its two pins 313 um apart in channel C2,
but its global route runs about 3.2 mm: south through gap 1 to the
load/store strip, east along it to gap 2 and north again. The repair at
global routing could not mend it (-2.012 ns from its 54th to its 484th
move), since its buffering works on the pins' Steiner tree, which is short,
and the closure on the routed database could not either:

::

    [INFO RSZ-0094] Found 202 endpoints with setup violations.
    ...  |   -2.012 |     -283.5 |       -3.0 |      4 | g_lane\[2\].u_rb/u_macro/A_DIN[13]
    [WARNING RSZ-0062] Unable to repair all setup violations.

``scripts/row_crossings.tcl`` on the same database counts 277 nets across a
macro row and 7 crossing nets over twice their half perimeter; lane 1's
and lane 2's result buffers carry 14 and 19 tiles with three or more nets
on TopMetal1 and 39.8 and 45.4 mm of Metal5 over them, the most of any
macro. The detours are therefore not crossings of a row but a shortage of
horizontal tracks in channel C2 beside column 2. Metal3, its horizontal
layer, keeps half of its tracks in reserve at global routing
(``flow/fastroute.tcl``); a global route of the same tree database with a
reserve of 30% converged in 15 iterations, and the same net's guides then
ran 403 um (run grt-metal3-probe, a session outside the flow; its
baseline with the flow's 50% did not repeat the flow's own route and is not
used).

Sign-off and the ECO
~~~~~~~~~~~~~~~~~~~~

The closure pass repaired the routed database from -2.473 ns to -2.302 ns
(TNS -102.6 to -11.6 ns) and hold from -0.393 to +0.100 ns, as in attempt
3, and its route converged with no violation and no antenna net left after
three rounds, in 67 minutes under the load of the trial builds. Revision
A's sign-off started at 12:20 UTC, and the ECO at 12:28, after the finishing
stage had run again (below). Sign-off found the database broken:

::

    FAIL  parasitics   0 of 3 items passed, 180 s
            fail slow_1p08V_125C: 51 of 46026 loaded nets have no or partial parasitics (unrouted or open?): clk_trunk_root_net, ...
    FAIL  routing      4 of 10 items passed, 876 s
            fail opens: 51 of 46392 signal nets open: clk_trunk_root_net (clk_pad_95/A on Metal1 at 926.925 984.900 um does not reach clk_pad_91/A), ...
    FAIL  lvs          9 of 10 items passed, 1375 s
            fail opens: 51 opens: clk_trunk_54_net is in 2 pieces, the smallest with clk_trunk_54/X (834.48, 738.99), ...

Fifty-one of the 91 trunk nets were open at a pin. The closure had not
asked for them: a probe that ran the closure's steps on the same database
up to its list of nets to reroute found no trunk net and no clock cell in
it. Yet 84 trunk nets had other wires after the closure than before (shapes
counted on ``5_3_fillcell.odb`` and ``5_4_closure_1.odb``), so the
incremental detailed route ripped them up beside the nets that it routed
and wrote them back without the pin stubs of their double-width rule. The
detailed router's own count of violations does not include opens, so the
closure saw none. This is the state in which a second closure pass had
stopped with DRT-0206 (``closure-stage.rst``), and the ECO of revision B,
whose detailed route runs on revision A's database, stopped the same way
after 22 minutes:

::

    [ERROR DRT-0206] checkConnectivity error.
    Error: revision_b.tcl, 258 DRT-0206

Revision B therefore has no database and no sign-off from this run. From
23e9c4b the closure destroys every wire after its global route and routes
the whole design from the guides, as the route stage does (run
closure-full-route below).

The other failures of revision A follow. Since the open trunk nets carry
no parasitics, the clock arrivals behind them, and every slack and clock
figure of this run with them, are not exact.

- ``slack``: setup -2.336 ns at slow on 50 endpoints (39.07 ns in all),
  the detoured net above; hold -0.001 ns at fast on one endpoint (lane 0's
  ``cm_code[5]`` to its ``rf_a`` write data)
- ``electrical``: 24 pins over the slew limit and 19 over the capacitance
  limit at slow, worst on the same net (8.17 ns, 598.6 fF)
- ``clocks``: clock pin slew 313.7 ps at typical on 3 of 5,172 pins
- ``antenna``: nothing fails under the pending row ``vxu:antenna``, so the
  row must go

Two faults of the make targets showed in the log. The finishing stage ran
its final report and the GDS merge a second time, from 12:13 to 12:28,
because the sign-off branches and the ECO named it as a prerequisite again:
the stage keys date the results again, not the flow's logs, so the flow's
make found its report older than the database. The second merge wrote the
GDS while revision A's sign-off had already started. From d6ccf46 the
branches of ``make signoff`` name no flow stage. And a failing verdict
stopped revision A's branch before the project's checks, so the clock
report, scan flush and four-state runs did not run in ``make signoff``;
they were run by hand on the release run's databases from the same clone
(their figures are in the README). From cbf45da a failing verdict stops
neither branch nor the checks, and the clock report reads the flow's SPEF
(964f6b9): on placement estimates, as ``make clock-report`` had read the
routed database, it gave 0.579 ns of skew, and with the extraction
1.461 ns, the open trunk nets unextracted.

Release attempt 5
-----------------

The fifth attempt is ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record``
from a clean clone of 83876ac, started at 15:56 UTC with empty build
folders. It holds the closure's full route (23e9c4b), the three changes
judged at global routing (5fca583) and the fixes to the make targets
(cbf45da, d6ccf46). Trial builds at four threads or fewer, under ``nice``,
shared the machine from the tree stage on.

==========================  ========  ===========================================
Stage                       Minutes   Note
==========================  ========  ===========================================
synthesis                   2.4
floorplan                   0.9
placement                   7.0       global placement, resizing, detailed placement
clock tree                  5.4       and the repair after the tree
global routing              23.0      21 congestion iterations, no overflow
detailed routing            87.5      46 to converge, then three antenna rounds
closure                     74        extraction, repair, full route 37, three antenna rounds
finishing                   6
revision A sign-off         >190      from 19:29; ``extra0`` and ``extra4`` still ran at 22:40
revision B ECO              92        detailed route 37, three antenna rounds, report and GDS
revision B sign-off         >98       from 21:02; two DRC groups still ran at 22:40
==========================  ========  ===========================================

The flow took 3 h 33 min, from 15:56 to 19:29. Global routing gave the
figures of grt-candidate exactly (repair WNS -0.966 ns, flow report -0.96
and -4.21 ns), since the flow is the same. The routed database went into
the closure at -1.556 ns setup and -0.263 ns hold; its repair stopped at
-0.793 ns on lane 0's ``rb_a_enable``, and hold ended at +0.100 ns with 200
buffers. The full route converged with no violation, and its three
antenna rounds left one net, ``is_imm`` at lane 1's ``rd_imm`` register,
at cumulative ratios of 215.1 on Metal3 and 302.9 on Metal4 against 200. The flow's final
report gives WNS -0.79 ns and TNS -3.13 ns.

Revision A's sign-off run had given every verdict but DRC's by 19:50:

::

    FAIL  antenna      0 of 1 items passed, 193 s
            fail nets: 1 nets break an antenna rule: is_imm on Metal3 at g_lane[1].u_lane/rd_imm$_DFF_P_/D (ratio 215.05, at most 200.00)
    OPEN  slack        41 of 42 items passed, 429 s
            fail setup/func/slow_1p08V_125C: -1.2506 ns (at least 0), u_lsu/load_head[0]$_DFF_P_/Q to g_lane[0].u_lane/rb_a_enable$_DFF_PN0_/D; 16 of 11250 endpoints miss, by 6.751 ns in all
    FAIL  clocks       16 of 17 items passed, 624 s
            fail pending/*: nothing fails under the pending row vxu:clocks: remove the row
    PASS  routing      6 of 6 items passed, 657 s
    PASS  lvs          10 of 10 items passed, 1231 s

- ``slack``: setup -1.251 ns at slow on 16 endpoints, on the path from the
  load head through the encoders' agreement to lane 0's port A enable,
  which the registered load check bits (a80924c) take apart; hold met
- ``electrical``: 8 pins over the slew limit and 3 over the capacitance
  limit at slow (worst 3.058 ns at an antenna diode's net, 462.8 fF at
  ``fanout15796``), and two roots of band trees, ``clkbuf_0_clk_band_6_3``
  and ``clkbuf_0_clk_tap_reg_2_2_channel``, over the fanout limit: each
  drives its tree's 16 leaf buffers directly, since the tree builder
  placed no buffer at the branch points of those small trees
- ``clocks``: every clock pin slew item passes, so the row ``vxu:clocks``
  is stale and goes; port-register skew passes
- ``antenna``: the one net that the closure's three rounds left
- routing, LVS, parasitics, IR drop, equivalence, gate-level simulation
  and the other checks pass; the DRC groups that had ended by 21:00
  (front-end, back-end, wells with NW.b1, and four of the six extra
  groups) have no marker

Of the two DRC groups still running, ``extra0`` ended at 22:47 with no
marker after 11,281 s (3 h 8 min, one thread). ``extra4`` had written no
line to its log when the run was stopped at the end of the working
session, so revision A's DRC verdict of this attempt was never given.

With the full route in the closure, the trunk is whole and the opens of
attempt 4 are gone. The clock report on the routed database with the
flow's SPEF gives insertion 2.710 ns and skew 0.840 ns at slow (attempt 4:
3.119 and 1.461 ns); the latest sink is lane 2's ``rt_op[2]`` at 2.710 ns
and the earliest lane 2's ``ec_scalar[6]`` at 1.870 ns. The routed
database has 44,608 instances without fill, 814,314 um2 of cells without
fill and macros. ``make handoff-rev-a`` in the release clone wrote every
view of revision A from it in 4 min 15 s with two threads.

Revision B's ECO moved the 260 load/store pins, changed 343 cells and
rerouted 608 nets incrementally; its detailed route converged in 37
minutes, and three antenna rounds followed (98 nets after the route).
Its sign-off run found the ECO's incremental route had broken the trunk
as the closure's had in attempt 4:

::

    FAIL  parasitics   0 of 3 items passed, 296 s
            fail slow_1p08V_125C: 88 of 44705 loaded nets have no or partial parasitics (unrouted or open?): clk_trunk_gate_2_net, ...
    FAIL  routing      4 of 10 items passed, 794 s
            fail opens: 88 of 45071 signal nets open: clk_trunk_55_net (clk_trunk_55/X on Metal1 at 630.660 769.225 um does not reach g_lane[0].u_lane/u_cm_gate/u_cell/CLK), ...

LVS found the same 88 nets in two pieces each. The minimum-area and
TopMetal1 width markers of the routing check sit on the same trunk nets,
and so do the DRC markers of the groups that had ended by 22:40 (220
minimum-area on Metal2 to Metal5, exactly the routing check's counts, and
14 TM1.a); the front-end, wells and three extra groups are clean. Setup is -1.601 ns at slow on 39 endpoints and hold
-0.059 ns at fast on 8, behind the open nets; the row ``vxu_eco:clocks``
had nothing under it. Antenna, frozen, equivalence, gate level and the
other checks pass. The project's own count on the two databases, run by
hand, gives 484 changed cells (218 added, 3 resized, 263 moved) against
the bound of 1,338, but fails, since 13 of the added cells are antenna
diodes on clock nets and 6 clock nets changed their connections; the pin
order check passes (260 load/store pins on the south edge in revision A's
order). An ECO that destroys every signal wire after its global route and
routes from the guides, as the closure does, ran on release attempt 5's
database from 21:11 with six threads beside the sign-off runs: its full
detailed route converged with no violation in 69 minutes, and 107 antenna
nets then went into the repair rounds, which had not ended when this was
written. It is not landed until its routing and LVS checks pass; it
stands on the trial branch ``eco-full-route``.

Release attempt 6
-----------------

The sixth attempt is ``make signoff NUM_CORES=11 SIGNOFF_ARGS=--record``
from a clean clone of ad6fae4, started at 23:58 UTC with empty build
folders. It holds the registered load check bits (a80924c), the first
route's overflow passed to the detailed router (591f97c), and 89cf943: the
closure's repair at half the electrical limits, its antenna repair at
global routing, copies of tree buffers over the fanout limit and the
ECO's full route (``closure-margins.rst``). The pending rows
``vxu:electrical``, ``vxu:antenna`` and ``vxu_eco:electrical`` were taken
out before it. Trial builds at four threads, under ``nice``, shared the
machine throughout.

==========================  ========  ===========================================
Stage                       Minutes   Note
==========================  ========  ===========================================
synthesis                   2.5
floorplan                   1.1
placement                   7.6       global placement, resizing, detailed placement
clock tree                  6.0       2 copies of wide tree buffers, 664 balancing pads
global routing              40.6      30 congestion iterations, overflow 2 passed on
detailed routing            82.4      then antenna rounds for 9 and 3 nets
closure                     130       from 02:24; stopped at 04:34 in its detailed route
==========================  ========  ===========================================

At global routing the repair's own table went from -1.553 to -0.622 ns,
with 304 buffers for slew and capacitance, 124 for setup and 872 for hold,
and the flow's report read WNS -0.06 ns and TNS -0.16 ns. The clock
report there gave insertion 2.881 ns and skew 1.019 ns (latest lane 3's
``rb_a_address[0]``, earliest lane 1's reset release register). The
detailed route converged and its antenna rounds ended with no net.

The routed database went into the closure at setup -0.943 ns (TNS
12.0 ns) and hold -0.010 ns. Its electrical repair at 50% found 461 slew,
26 fanout and 501 capacitance violations and repaired 758 nets with 665
buffers and 183 resized cells; setup repair added 4 buffers and hold
repair 156, for +0.102 ns and +0.100 ns on estimates. 1,034 cells were
new, resized or moved and 2,433 nets rerouted globally, with no overflow;
the antenna repair at global routing put 162 diodes on 69 nets and left
none. The full detailed route did not converge: 21,148 violations at the
first iteration, 112 after 13 iterations and 40 after 25, then between 49
and 128 up to the 34th, Metal5 and Metal4 shorts with some Metal5 and
TopMetal1 spacing (release attempt 5's closure, with 48 buffers from a 10%
repair, converged in 37 minutes). The run was stopped at 04:34 UTC, two
hours into that route, so this attempt has no routed closure, final
report or sign-off verdict. A trial closure at 30% on a copy of this
run's routed database repaired 302 nets with 218 buffers and 21 resized
cells, reaching the same +0.101 ns on estimates.

Release attempt 7
-----------------

``make signoff NUM_CORES=11 SIGNOFF_ARGS=--record`` from a clean clone of
d29e57c (the channel trunk, the full reroute at global routing and the
closure at 30%), started at 07:17 UTC with empty build folders. It was
stopped at 08:05, four minutes into its detailed route, once sign-off on
closure-trunk-30's database (``post-route-repair.rst``) had shown misses
that this commit could not pass: three scan inputs with no buffer, two
macro read-data pins over their capacitance limit and one antenna net,
and pending rows for slack and electrical misses that no longer exist.
Release attempt 8 replaced it.

==========================  ========  ===========================================
Stage                       Minutes   Note
==========================  ========  ===========================================
synthesis                   2.4
floorplan                   1.1
placement                   8.8       global placement 3.6, resizing 2.7, detailed placement 2.5
clock tree                  6.6
global routing              20.2      repair and full reroute; insertion 2.230 ns, skew 0.416 ns
==========================  ========  ===========================================

Its global routing gave the clock report of grt-trunk-reroute to the
picosecond (insertion 2.230 ns, skew 0.416 ns, CLOCK TREE PASS), in half
of release attempt 6's time for that stage (40.6 minutes).

Release attempt 8
-----------------

``make signoff NUM_CORES=11 SIGNOFF_ARGS=--record`` from a clean clone of
ed06549, started at 08:05 UTC with empty build folders: the scan input
buffers, the post-route repair stage and revision A's pending rows taken
out, on top of release attempt 7's commit. The clone was fast-forwarded
three times while it ran, each time before the stages that the new
commits touch had started: to 19b66e2 at 09:17 and to 0b5487f at 10:13
(both during its detailed route), and to 95bbba0 at 10:36 (during the
closure). Between ed06549 and 95bbba0 only ``flow/post_route.tcl`` and
``flow/routed_session.tcl`` changed (the latter only in an argument whose
default keeps the closure's three antenna rounds), besides records, so
every stage that had run had the inputs that a clean clone of 95bbba0
gives it. It was restarted once from its post-route stage (below). Trial builds at four and six threads and a CI run shared the
machine.

==========================  ========  ===========================================
Stage                       Minutes   Note
==========================  ========  ===========================================
synthesis                   2.5
floorplan                   1.2
placement                   9.2       global placement 4.3, resizing 2.3, detailed placement 2.4
clock tree                  5.0
global routing              24.9      insertion 2.244 ns, skew 0.474 ns
detailed routing            100.3     then antenna rounds for 9 nets and none
closure                     92.1      from 10:33; setup +0.107 ns estimated, -0.737 ns extracted
post-route repair           58.7      from 12:24 (restarted with 93050df)
finishing                   7         flow end 13:30
==========================  ========  ===========================================

At global routing the repair ended at +0.052 ns with its 0.05 ns margin
and one hold buffer; the clock report gave insertion 2.244 ns and skew
0.474 ns (CLOCK TREE PASS). The routed database went into the closure at
setup -3.118 ns and hold -0.002 ns; its repair at 30% found 135 slew, 21
fanout and 162 capacitance violations and inserted 196 buffers on 285
nets (35 resized), then 13 for setup and 45 for hold, for +0.107 ns and
+0.100 ns on estimates. 469 cells were new, resized or moved, the antenna
repair at its global route put in 74 diodes and one jumper, and its full
detailed route ended at 68.9 minutes with 36 antenna nets for its rounds,
which left 2 and then none; the closure wrote its database at 92.1
minutes (12:05).

Extracted, that database read setup -0.737 ns at slow (TNS -3.35 ns, 13
endpoints) and hold +0.051 ns: the full route had lengthened nets on the
fault injector's path, ``u_csr/inj_slot[1]`` driving 258 fF and a
``nand4_1`` and a ``nor3_2`` at 1.6 to 2.0 ns of slew into lane 0's
``read_apply[0]``. The post-route repair of 95bbba0 has no timing repair,
and its ``repair_design`` changed nothing on those nets, so the run was
stopped at 12:23, 15 minutes into that stage (in its detailed route), once a
session of the repair alone had shown what a timing repair gives there:
-0.737 to +0.109 ns with 6 resized cells, 2 buffers and 3 pin swaps, and
57 hold buffers for the 0.1 ns hold margin. The clone was fast-forwarded
to 93050df, which adds that repair to ``flow/post_route.tcl`` only, and
``make signoff`` was started again in it at 12:24: the stage keys of every
stage up to the closure matched, and it rebuilt from the post-route
repair.

The post-route repair buffered 6 macro outputs (59.6 to 76.1 fF at slow),
kept 10 nets over the fanout limit only with their diodes out of
``repair_design``, and its timing repair took the extracted -0.737 ns to
+0.109 ns on estimates (71 cells new, resized or moved, 154 nets and the
153 trunk nets routed again). Its detailed route went from 497 violations
to 1 by the 20th iteration and to none at 49.8 minutes; the antenna check
found 11 nets and one round left none. The flow's final report then read
WNS -0.11 ns (one endpoint), 11 hold violations, 4 slew violations (worst
3.16 ns at ``u_seq/_1099_/A``) and no capacitance violation, and
``make clock-report`` on the final database gave insertion 2.383 ns and
skew 0.723 ns (latest lane 2's ``ec_op[3]``, earliest the sequencer's
``rbc_a_lane_mask[0]``), over the 0.6 ns limit: the trunk, routed again in
this stage, no longer had the balance that the tree and the closure gave
it (0.474 ns at global routing).

Revision A's sign-off run (``signoff run signoff/vxu.toml -j 5 --record``)
started at 13:30. What it had given by 14:00, before its DRC groups:

==================================  ======================================
check                               result
==================================  ======================================
design, size, structure, equiv      pass
crossings, bench, coverage, power   pass
placement, grid, parasitics         pass
routing                             pass (0 opens, shorts or rule violations)
antenna                             pass
corners, macros, clocks             pass
sdc, constrained, exceptions        pass
rtl, gatesim, mutants               pass
LVS, IR drop                        pass
electrical                          fail: 8 pins over the slew limit at slow (worst ``u_seq/_1099_/A`` 3.538 ns, limit 2.507), 4 at typical, 2 at fast; capacitance, fanout and port buffers pass
slack                               fail: setup -0.161 ns at slow on 7 endpoints (lane 2's rb ``B_DOUT[8]`` to ``wb_rb_word[8]``), hold -0.071 ns at fast on 17 (lane 2's ``return_data[23]`` to its rb ``A_DIN[23]``), hold in mode shift -0.038 ns on 3
==================================  ======================================

The goals, faults and record checks and the DRC groups had not reported
at 14:00; revision B's ECO was still running. The scan input buffers
passed (port buffers), and so did the post-route repair's route and
antenna rounds. The setup and hold misses and the skew
follow the trunk's second route and the nets that the post-route repair
judged on estimates.

Release attempt 8, end
----------------------

Release attempt 8's revision A sign-off and revision B's ECO were still
running when the session ended, and both stopped with it: the DRC groups
``extra0`` and ``extra4``, the goals, faults and record checks never
reported, and the ECO gave no revision B. Its only verdicts are the
partial ones above.

Release attempt 9
-----------------

``make signoff NUM_CORES=11 SIGNOFF_ARGS=--record`` in a clean clone of
fb25c8f, started at 14:23 UTC beside post-route and ECO trials at three
and four threads. The clone was fast-forwarded while it ran, each time
before the first stage that the new commits touch had started, so that
every stage ran the flow of the commit that the README names:

- 16:56 to b876627 and 17:29 to 48a09f3, during the closure: the
  post-route stage (``flow/post_route.tcl``, ``flow/eco_route.tcl``), the
  ECO and the sign-off configuration's decks;
- 18:26 to c0c2fd1 and 18:41 to 5a21438, during the post-route stage:
  the ECO's route;
- 18:50 to edd6505, in the first minute of revision A's sign-off run: the
  pending list, emptied once the flow's final report and the clock report
  showed that its rows no longer held.

The stage keys of synthesis to the closure did not change between
fb25c8f and edd6505, and the global route gave exactly release attempt
8's figures (insertion 2.244 ns, skew 0.474 ns, setup -0.14 ns at the
repair), as the closure did (setup -0.737 ns extracted at its end, the
post-route stage's starting figure in both runs).

==============================  ==============  ==================
stage                           ended (UTC)     minutes
==============================  ==============  ==================
synthesis to the tree           14:44           21
global route                    15:05           21
detailed route and fill         16:15           70
closure with its extraction     17:41           86
post-route repair               18:42           61
finishing and GDS               18:50           8
==============================  ==============  ==================

The post-route repair routed seven detoured nets again (465 to 973 fF at
slow on spans of 392 to 1,111 um), buffered six macro outputs, took setup
from -0.737 ns to +0.109 ns on estimates, and routed 161 nets and the
trunk's 153 in their own guides. Its detailed route went from 2,606
violations to none at 34.5 minutes, and two antenna rounds (4 nets, then
1) left none. The flow's final report read worst setup slack +0.13 ns
(TNS 0), no hold violation, no slew or capacitance miss and 15 fanout
misses, which count antenna diodes. ``make clock-report`` on the final
database gave insertion 2.147 ns and skew 0.495 ns (limits 3.0 and
0.6 ns), against 2.383 and 0.723 ns in attempt 8.

Revision A's first sign-off run (``signoff run signoff/vxu.toml -j 5
--record``) started at 18:50:02 and read the pending list of c0c2fd1,
which still named attempt 8's slack and slew misses. Its slack and
electrical checks then failed on those rows alone::

    FAIL  electrical   19 of 20 items passed, 542 s
            fail pending/*: nothing fails under the pending row vxu:electrical: remove the row
    FAIL  slack        42 of 43 items passed, 543 s
            fail pending/*: nothing fails under the pending row vxu:slack: remove the row

The run was stopped at 19:02, and the make target went on to the
project's own checks, which passed: ``CLOCK TREE PASS``, ``SCAN STRUCTURE
PASS: 8 chains, 5228 scan flops``, ``SCAN FLUSH PASS``, ``FOUR STATE PASS``
on the synthesized and on the routed netlist, and the bad input's case.
The same command ran again in the clone at edd6505 from 19:02 to 19:30:

::

    PASS  slack        42 of 42 items passed, 567 s
    PASS  lvs          10 of 10 items passed, 1218 s
    PASS  drc          3 of 3 items passed, 1356 s
    PASS  ir           2 of 2 items passed, 1695 s
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vxu: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

==================================  ======================================
figure                              release attempt 9 (attempt 8)
==================================  ======================================
setup, worst at slow                +0.067 ns (-0.161 ns)
hold, worst at fast                 +0.027 ns (-0.071 ns)
hold in mode shift, fast            +0.086 ns (-0.038 ns)
slew, capacitance, fanout           none over (8 slew pins)
clock skew, flow's extraction       0.495 ns (0.723 ns)
sign-off latency, skew, pin slew    1.949 ns, 0.349 ns, 80.1 ps
IR drop                             0.23% (2.76 mV)
DRC main groups, LVS, routing       pass
==================================  ======================================

The DRC check ran the kit's main groups only (``extra_rules = false``);
the extra groups did not run on this database. ``lock`` had nothing to
compare in a clone outside the workspace. A ``signoff run --release`` of
revision A was started at 19:31.

Revision B's ECO started at 18:50 at five threads. Its repair and global
route took 1.2 minutes (604 cells new, resized or moved, 889 nets of
neighbouring cells and 1,976 nets in all routed again), and its detailed
route then stopped with DRT-1231 at each attempt on one or two pins
without an access point, nine pins in five attempts, eight of them the
scan input of a load/store unit flop (``u_lsu/load_tail[57]/SCD`` first).
The same pins failed in the trials on attempt 8's revision A. The nets of
every cell within 2 um of each such pin lost their wires before the next
attempt, which did not clear the next pin, so the cause lies with the new
cells beside those flops rather than with the wires.

The sixth attempt's first iteration ran to its end and reported 335,387
violations (149,830 Metal2 shorts, 12,806 off-grid shapes on Metal2), with
the total wire length 240,000 um above revision A's; its next iteration
stopped with DRT-1231 again. A route that ends its first iteration so far
from revision A's clean wiring does not converge within the session, so
the ECO was stopped at 19:55 and revision B has no verdict. The retries
ran in the same session as the aborted routes, and an aborted route may
leave partial results behind; the ECO's next form restarts from a
database written before the route instead, and its repair should judge
the unchanged nets on revision A's extraction (on attempt 8's revision A
the placement estimates read -2.34 ns against -0.161 ns at sign-off, and
the repair upsized 388 cells, whose nets and pins all had to be routed
again).

Revision A's ``signoff run signoff/vxu.toml --release -j 6`` in the
clone at edd6505, on the same database (19:31 to 19:59), applied the
release bars and ended ``SIGNOFF PASS vxu: 29 passed; not applicable:
lock, frozen, rebuilt, levels, faults``; its record check compared the
run's figures with the ones the second sign-off run had written to
``runs/signoff.csv`` and passed. A clean clone of c83bda7 passed
``.ci/run`` with an empty HOME in 24 min 45 s.

After the release, a trial of the ECO on release attempt 9's revision A
(twelve threads, 20:14) took the wires off every net within 2 um of the
19 pins that DRT-1231 had named in this and the earlier ECO runs (178
nets) before the global route. Its first attempt stopped with DRT-1231
on ``u_lsu/load_tail[94]/SCD`` and ``u_lsu/load_tail[57]/SCD`` again, and
the later attempts on the same pins as before, so the neighbours' wires
are not what the router misses there: the cells beside those flops are
revision A's, and the post-route stage routes the same flops' nets without
the error. The trial was stopped at 20:30, and what the ECO changes about
those pins' access (its moved ports, its hold buffers on scan paths or the
router's stored access points) is not yet known.

On revision A's database each of those pins has exactly one access
point (``pin_access`` in a session of its own: ``load_tail[57]/SCD``,
``load_tail[94]/SCD`` and ``_1760_/A1``, one each), and the ECO upsizes the
multiplexers beside them (``_1815_``, ``_1778_``, ``_1780_``, ``_1755_``
and ``_1759_`` from ``mux2_1`` to ``mux2_2`` in place) and adds buffers
nearby. A second probe of the ECO just before its detailed route still
found one access point on each. A third trial ran ``pin_access`` again
right before the detailed route (20:38) and stopped with DRT-1231 on the
same pins, so refreshing the stored access points is not the fix either;
it was stopped at 20:50. The ECO's repair upsizes cells that revision A's
extraction does not ask for, and pins with a single access point sit
beside them; judging the repair on that extraction is the next trial.

Release attempt 10
------------------

``make signoff NUM_CORES=11 SIGNOFF_ARGS=--record`` from a clean clone of
a83635c into a new build folder, started at 21:40:24 UTC and left alone:
the clone was not moved to another commit and no step was run again. The
ECO trials of ``eco-revision-b.rst`` ran beside it at four to six threads.

==========================  ==========  ============
stage                       ends at     time
==========================  ==========  ============
synthesis to the tree       21:58:59    18.6 min
global routing              22:21:53    22.9 min
detailed routing            23:39:20    77.5 min
closure                     00:53:15    73.9 min
post-route repair           02:00:06    66.9 min
finishing                   02:06:02    5.9 min
==========================  ==========  ============

The flow took 4 h 25 min 38 s. Its final netlist and DEF are byte for
byte those of release attempt 9, and its final report reads the same
(worst setup +0.13 ns, TNS 0).

Revision A's sign-off (``signoff run signoff/vxu.toml -j 5 --record``)
ran from 02:06:02 to 02:36:58::

    PASS  slack        42 of 42 items passed, 324 s
    PASS  drc          3 of 3 items passed, 1231 s
    PASS  lvs          10 of 10 items passed, 1846 s
    PASS  ir           2 of 2 items passed, 1791 s
    SIGNOFF PASS vxu: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its figures equal attempt 9's, and ``runs/signoff.csv`` came out
unchanged: setup +0.0667 ns at slow, hold +0.0271 ns at fast, clock
latency 1.949 ns, skew 0.349 ns, pin slew 80.1 ps, IR drop 0.23%
(2.76 mV), 129.6 mW. The DRC check ran the kit's main rule groups only
(``extra_rules = false``). The project's own checks followed from 02:36:58
to 02:38:34: ``CLOCK TREE PASS`` (insertion 2.147 ns, skew 0.495 ns),
``SCAN STRUCTURE PASS: 8 chains, 5228 scan flops``, ``SCAN SHIFT PASS``,
``SCAN FLUSH PASS``, ``FOUR STATE PASS`` on the synthesized and on the
routed netlist, and the bad input's case failing as it must.

Revision B's branch ran a83635c's ECO, which is release attempt 9's. Its
detailed route stopped with DRT-1231 on ``u_lsu/load_tail[57]/SCD``,
``load_tail[94]/SCD`` and ``beat_check[27]/SCD``, as in attempt 9. The
cause was known by then (``eco-revision-b.rst``: the global routes that
the antenna repair writes as wires) and fixed in 34b22d4, so the ECO was
stopped at 02:14 and ``make signoff`` ended with the revision B branch's
error. Revision B has no verdict from this release.

``signoff run signoff/vxu.toml --release -j 5`` in the same clone on the
same database (02:40:34 to 03:18:38) ended ``SIGNOFF PASS vxu: 29 passed;
not applicable: lock, frozen, rebuilt, levels, faults``; its record check
compared the run's figures with ``runs/signoff.csv`` and passed.

Release attempt 11
------------------

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` from a clean clone of
b3c8452 (the injector counting in CM, the routed repairs reading the SDC
over the extraction) into a new build folder, started at 10:45:46 UTC.
Synthesis ran again for the RTL change, so every stage was new.

==========================  ==========  ============
stage                       ends at     time
==========================  ==========  ============
synthesis to the tree       11:07       21 min
global routing              11:25       18.4 min
detailed routing            12:25       59.5 min
closure                     13:48       83 min
post-route repair           stopped     
==========================  ==========  ============

Global routing ended with no overflow. The closure started from setup
-3.608 ns at slow (hold -0.007 ns), and its repair stopped at -0.322 ns on
one endpoint before its full route (61 min, three antenna rounds). The
post-route repair read the closure's route at -0.384 ns (TNS -3.84 ns) and
stopped at -0.282 ns on ten endpoints::

    VXU post-route before: setup -0.384 ns, hold 0.069 ns
    [WARNING RSZ-0062] Unable to repair all setup violations.
    final |  0 | 39 | 24 | 0 | 13 | +0.0% | -0.282 | -264.9 | -1.2 | 10 | g_lane\[0\].u_lane/rb_a_enable$_DFF_PN0_/D

The failing path runs from lane 0's compare code through the sequencer and
back to lane 0's ``rb_a_enable`` register. Two gates that have no larger
size drive long wires on it, ``g_lane[0].u_lane/_2111_`` (``nor4_2``, 104 fF,
1.40 ns of slew) and ``u_seq/_0932_`` (``a221oi_1``, 88 fF, 1.75 ns), below
Liberty's slew limit of 2.507 ns, so neither the electrical nor the timing
repair changed them. A probe on the post-route's input database and
extraction listed 11 such outputs on failing paths over 1 ns and 40 fF,
four of them in the sequencer's injector; with a ``buf_4`` beside each,
the same repair left one path, a result buffer read-data pin that the
post-route's macro output buffers cover. That rule went into the post-route
repair (5407a31), and the attempt was stopped in its post-route route at
14:04, since its revision A could not pass sign-off.

Release attempt 12
------------------

``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` from a clean clone of
5407a31, whose build folder took attempt 11's flow results. Its stage keys
asked for the post-route repair and finishing only (``VXU stages:
rebuilding from postroute``): synthesis to the closure read the same
content in both commits. The two stages took 34.7 min, and the post-route
repair read::

    VXU post-route: g_lane[0].u_lane/_2111_/Y buffered beside its cell
    VXU post-route: u_seq/_0932_/Y buffered beside its cell
    ... (11 outputs)
    worst slack max 0.102
    worst slack min 0.100

Revision A's sign-off (``-j 7``, 14:35 to 14:46) ended ``SIGNOFF FAIL vxu
(not signed off): 27 passed; failed: electrical``. Setup was met at
+0.073 ns at slow (lane 2's ``cm_code[38]`` to lane 0's ``rb_a_write``),
hold at +0.045 ns at fast, skew 0.408 ns, IR drop 0.18%; DRC main rule
groups, LVS, bench 16 of 16 and gate level 24 of 24 passed. The electrical
check found one net at slow in both modes:

::

    capacitance: u_seq/u_completion/ev_failure_tag[3]$_DFFE_PP_/Q 647.1 fF (at most 600)
    slew: u_csr/_1463_/A 2.755 ns (at most 2.507), ANTENNA_15/A 2.755 ns

The net runs 1.36 mm from the sequencer to the CSR block. The post-route
repair had read it at 704 fF and 3.06 ns before its repair and left it;
``repair_design`` changed nothing on it. The post-route repair now buffers
every net that still has a pin over a limit after ``repair_design``
beside its driver and repairs again (3d008e6); on attempt 12's final
database this buffered two nets and left no pin over a limit.

Revision B's branch stopped at once: the first pass of 5407a31's ECO
required revision A's extraction for every touched net, and the 130 new
buffer nets at the store registers have none (``520 of 650 moved nets
found in revision A's extraction``). 3d008e6 mends that.

Release attempt 13
------------------

``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` from a clean clone of
3d008e6, whose build folder again took attempt 11's flow results, started
at 14:57:32. The stage keys asked for the post-route repair and finishing
only, which took 24.5 min. The post-route repair buffered the same weak
drivers as in attempt 12 and four nets that its electrical repair had left
over a limit::

    VXU post-route: u_seq/u_completion/ev_failure_tag[3]$_DFFE_PP_/Q over a limit after the repair, buffered beside its cell
    VXU post-route: g_lane[2].u_lane/wire11920/X over a limit after the repair, buffered beside its cell
    worst slack max 0.102
    worst slack min 0.100

Revision A's sign-off (``-j 7``, 15:22:04 to 15:33:09)::

    PASS  electrical   19 of 19 items passed, 142 s
    PASS  slack        42 of 42 items passed, 143 s
    PASS  lvs          10 of 10 items passed, 545 s
    PASS  drc          3 of 3 items passed, 659 s
    SIGNOFF PASS vxu: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

==============================  ==============  ==================
figure                          attempt 10      attempt 13
==============================  ==============  ==================
setup, slow                     +0.067 ns       +0.087 ns
hold, fast                      +0.027 ns       +0.043 ns
clock latency, sign-off         1.949 ns        2.028 ns
skew, sign-off                  0.349 ns        0.417 ns
skew, flow's extraction         0.495 ns        0.562 ns
clock pin slew                  80.1 ps         71.6 ps
IR drop                         0.23%           0.18%
placed cells                    44,770          45,111
bench, gate level               15, 22 items    16, 24 items
==============================  ==============  ==================

The worst setup path is lane 2's ``cm_code[21]`` to lane 0's
``rb_a_write``, the compare-to-sequencer loop that attempt 11 missed. The
project's own checks passed from 15:33:09 to 15:34:47: ``CLOCK TREE PASS``
(insertion 2.300 ns, skew 0.562 ns), ``SCAN STRUCTURE PASS: 8 chains,
5231 scan flops``, ``SCAN SHIFT PASS``, ``SCAN FLUSH PASS``, ``FOUR STATE
PASS`` on the synthesized and on the routed netlist, and the bad input's
case failing as it must. The DRC check ran the kit's main rule groups
only.

Revision A of 3d008e6 is so made of two runs: attempt 11's synthesis to
closure (3 h 2 min at 12 threads) and attempt 13's post-route repair and
finishing. No single ``make signoff`` from a clean clone has built it from
synthesis.

``signoff run signoff/vxu.toml --release -j 3`` in the same clone on the
same database (15:34 to 15:59) ended ``SIGNOFF PASS vxu: 29 passed; not
applicable: lock, frozen, rebuilt, levels, faults``, its record check
comparing the run's figures with ``runs/signoff.csv``. Revision B's branch
ran the ECO of 3d008e6, whose second pass crashed in OpenROAD
(``eco-revision-b.rst``), so ``make signoff`` ended with that branch's
error.
