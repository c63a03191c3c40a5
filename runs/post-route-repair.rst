Post-route repair
=================

What sign-off found on the channel trunk's routed and closed database
(closure-trunk-30, ``clock-trunk-channels.rst``), where each miss came
from, and the post-route repair stage that the flow now runs after the
closure (``flow/post_route.tcl``, stage ``postroute``).

Sign-off on closure-trunk-30 (signoff-trunk-30)
-----------------------------------------------

Run from a checkout of 0d49159 with the closure's 30% margins (the flow of
ed30dfc) and the pending rows of d29e57c, on the database that
closure-trunk-30 wrote, with its own output folder::

    signoff run signoff/vxu.toml --only placement,macros,grid,routing,antenna,lvs,parasitics,corners,slack,clocks,electrical --out DIR -j 2

It is not a release run: the decks ran in a run of their own
(``signoff run signoff/vxu.toml --only drc``, from 07:23 UTC, three
tools at a time), and the function, logic and project groups were not
run. That run's front-end, back-end, wells, ``extra1``, ``extra2``,
``extra3`` and ``extra5`` groups ended with no marker by 09:41, and
``extra0`` after 3 h 35 min, also with none; ``extra4`` (latch-up tie
rules) ended at 13:00 after 5 h 37 min, also with none, so that run's
``drc`` check passed (862 rules, no marker, 20,586 s). The layout and
timing run's last line was SIGNOFF FAIL, from the stale pending row of
the slack check (the row named a miss that this database no longer has).
Figures from its report:

==================================  ======================================
check                               result
==================================  ======================================
setup, worst (func, slow)           +0.015 ns, lane 2's cm_code[26] to rb_a_enable
hold, worst (func, fast)            +0.042 ns, load beat data to lane 1's rb A_DIN[2]
recovery, removal (all corners)     +1.995 ns and +0.208 ns at their worst
setup and hold, shift mode          +1.213 ns (recovery at slow), +0.076 ns
clock latency, skew (sign-off)      1.987 ns, 0.449 ns; port skew 0.098 ns
clock pin slew (typical)            72.6 ps (limit 150)
slew, fanout                        0 pins over at every corner
capacitance                         2 pins over: lane 2's rb B_DOUT[4] 202.8 fF, B_DOUT[12] 84.0 fF (limit 64)
port buffers                        scan_in[1], scan_in[2], scan_in[3] meet a flop directly
antenna                             rb_a_select_next, Metal2 ratio 238.0 at lane 2's rb_a_select D
routing, LVS, parasitics            pass (0 opens, 0 shorts, 0 rule violations)
placement, grid, macros, corners    pass
==================================  ======================================

Sign-off notes that antenna diodes count as capacitance and not as
fanout: the flow's final report, which counts them, gave 15 fanout misses
on the same database, and sign-off none (worst 7 of 8).

The three misses and their causes
---------------------------------

**Scan inputs.** The flow buffers ports during global placement, before
``flow/scan_stitch.tcl`` builds the chains, and a scan input has no load
then. The chains' first flops were joined straight to the port. Earlier
runs passed by chance: hold repair had put delay cells on those ports.
The stitch now gives each scan input a buffer of its own at the port, as
it already gave each scan output. A placement at four threads from
ed06549's flow put a buffer on all eight scan_in ports.

**Read data over the macro's limit.** Lane 2's result buffer has its pins
on its south edge, and the write-back registers that read B_DOUT[4] and
B_DOUT[12] were placed north of it, 230 um and 170 um away. The closure's
full route took them round the macro. The closure judged these nets on
the route before its own, where they were not over the limit, so its
repair left them alone. Read on closure-trunk-30's database in a session
of its own, ``repair_design`` did not buffer them at any margin: it does
not repair a macro's output.

**The antenna net.** rb_a_select_next runs from the sequencer to lane 2's
rb_a_select register, 320 um apart. The closure's rounds placed six diodes
beside the register, but the router joined them to the net through
Metal3, so the register's Metal2 segment had no diode below it, and its
ratio stayed at 238 (limit 200; the rule's limit rises to 3,200 only for a
diode joined at or below the layer).

The post-route repair stage
---------------------------

A scripted ECO on the closure's database, with its own extraction in a
session of its own, like the closure:

1. the antenna nets that ``check_antennas`` reports lose their wires, so
   that they are routed again from new guides with their diodes;
2. every macro output whose net reaches 90% of the SRAM Liberty's 64 fF at
   slow gets a ``sg13g2_buf_4`` 5 um outside the macro's pin edge;
3. ``repair_design`` at 10% margins, with the nets that are over the
   fanout limit only with their diodes kept out of it;
4. legalization of the new cells with every routed cell locked, removal
   of the changed nets' wires, global routing as in the closure, a
   detailed route and the antenna rounds;
5. fill, supplies, and the database that finishing reads.

The session, locking, changed-net search, antenna rounds and the result
are shared with the closure (``flow/routed_session.tcl``).

Trials on closure-trunk-30's database
-------------------------------------

Four threads, from a copy of its ``5_4_closure_1.odb`` and its extraction.

- **pr1**, with the global router's incremental mode around the repair
  (``global_route -start_incremental`` and ``-end_incremental``):
  ``repair_design`` put 16 buffers on 24 nets, 13 of them nets over the
  fanout limit only with their diodes; the detailed route went from 1,701
  violations to 1,169 and 1,160 (371 Metal1 and 616 Metal2 spacing) in
  its first three iterations and was stopped. The closure's own antenna
  rounds, after a full global route in the same session, had gone from
  1,532 to 327 on the same database. The stage now routes globally as the
  closure does, which gives every net a guide.
- **One-thread sessions** of the repair alone, no route: with the 13 nets
  over the limit only with their diodes left in, the buf_1 put on
  u_lsu/store_read_pointer[0] (8 loads, 179 fF) took the store output
  path to -0.431 ns at slow (from +0.015 ns); with them kept out,
  ``repair_design`` inserted nothing and setup stayed at +0.015 ns.
  ``repair_design`` inserted nothing on B_DOUT[4] and B_DOUT[12] either
  way; the macro output step buffered 8 pins (58.5 to 202.8 fF at slow)
  and left none over the limit.
- **pr2**, the same without the incremental mode and with the repair
  steps above: 1,170 violations after the first iteration, 1,160 after
  the second, the same 371 Metal1 and 614 Metal2 spacing violations; it
  was stopped. The global route was not the cause.
- **pr3**, with the clock trunk's 153 nets routed without their
  non-default rule and given it back after the route. The closure writes
  their double-width wires without the tapered pin stubs of the rule, and
  a router in a later session reads them as breaking it; sign-off holds
  these nets to the technology LEF's spacing, and its routing check passed
  on this database. The repair buffered 8 macro outputs (58.5 to
  202.8 fF at slow; B_DOUT[4] and B_DOUT[12] of lane 2's result buffer
  among them), kept 13 nets over the fanout limit only with their diodes
  out of ``repair_design``, which then inserted nothing, and routed 17
  nets again (the 8 buffered outputs, their new nets and
  rb_a_select_next). The detailed route went 273, 219, 211, 13, 3, 3, 2,
  1, 1 and 0 violations (24.5 minutes at four threads); the antenna check
  then found 2 nets, and the three rounds left 1, 1 and none (2, 1 and 1
  diodes). The stage took 87.9 minutes at four threads. The flow's final
  report then read worst slack +0.21 ns, no slew or capacitance miss and
  15 fanout misses (diodes counted).

  Sign-off on pr3's finished database (the same groups as
  signoff-trunk-30, from a checkout of 0b5487f) passed antenna,
  capacitance, placement, grid, macros, clocks and corners, but the route
  had broken the trunk: 31 trunk and clock gate feed nets open (routing
  and LVS, the smallest piece of ``clk_trunk_80_net`` at
  ``clk_trunk_81/A``), 44 Metal2 to Metal5 minimum-area markers on trunk
  nets, and the same 31 nets without complete parasitics, with setup
  -0.007 ns at slow on one endpoint and hold -0.042 ns at fast on 12. The
  detailed router had ripped the trunk nets up where they met other
  nets, and with no guides of their own it wrote them back in pieces.
- **pr4**, with every net that has a non-default rule routed again from
  new guides with its rule, as the closure routes it (95bbba0), at six
  threads. The global route took 7 minutes for the 153 trunk nets and 17
  repaired ones; the detailed route went 3,632, 587, 398, 104, ... 39,
  19, 15, 10, 9 and then stayed at 2 or 3 Metal4 shorts from about the
  30th iteration; it ended its 64 iterations at 2 (102.3 minutes), the
  antenna check found 9 nets, and the first round's route was at 7
  violations when the trial was stopped at 12:37 to leave the cores to
  release attempt 8, which runs this form of the stage with the timing
  repair added.

The stage now allows five antenna rounds, where the closure keeps the
flow's three.

Timing repair
-------------

Release attempt 8's closure reached +0.107 ns of setup on estimates, and
its routed database read -0.737 ns extracted (``release-run.rst``): the
full route had lengthened nets on the fault injector's path, and the
post-route repair's ``repair_design`` at 10% margins changed nothing on
them. The stage now repairs setup and hold on the extraction with the
closure's margins (0.1 ns each), every cell that drives a clock net kept
from it. In a session of one thread on that database, before any route:
-0.737 to +0.109 ns with 6 resized cells, 2 buffers and 3 pin swaps, and
57 hold buffers (hold +0.051 to +0.100 ns). The release run was restarted
from this stage with it.

Trunk kept without its rule (pr5)
---------------------------------

Release attempt 8's post-route stage routed the trunk again from new
global routes, and its skew rose from 0.474 to 0.723 ns. Trial pr5 ran
the stage on attempt 8's closed database (``5_4_closure_1.odb`` and its
extraction, four threads) with two changes: the trunk kept its wires and
the guides it was first routed in, and lost its rule for the route only;
and every net whose extracted capacitance is over 150 fF and over 2.5
times what its box and pins give is routed again. Seven nets qualified,
among them ``u_seq/net14499``, 392 um across and 973 fF at slow, whose
3.54 ns of slew at ``u_seq/_1099_/A`` was attempt 8's worst slew miss.
The resizer had judged it on its placement estimate and left it.

The repair gave what attempt 8's had (6 macro outputs buffered, setup
-0.737 to +0.109 ns and hold +0.100 ns on estimates, 154 nets changed), and
161 nets were routed. The global route left every trunk guide as it was.
The detailed route went 810, 313, 287, 5 and on to 0 violations at 27.4
minutes; the antenna check found 4 nets and one round left none; the stage
ended at 44.0 minutes. The flow's final report read worst slack +0.16 ns
with no slew or capacitance miss, and ``make clock-report`` gave insertion
2.013 ns and skew 0.481 ns.

Sign-off (``--only`` the layout and timing groups, stopped after LVS)
passed antenna, grid and placement, and failed LVS on 32 open trunk nets::

    fail opens: 32 opens: clk_trunk_32_net is in 2 pieces, the smallest with clk_pad_264/A (565.44, 323.19), ...

The cause is the rule itself. A net's wire stores its rule paths by the
rule's number, and read without the rule they come back at the default
width: beside ``clk_pad_264`` the Metal3 segments of ``clk_trunk_32_net``
span 322.78 to 323.18 um in the closure's database and 322.88 to
323.08 um in pr5's. Where a via or a branch met the wide wire off its
centre line, the narrow wire misses it. pr3's 31 open nets had the same
cause. The trunk's wires therefore cannot be kept without their rule, and
kept with it they stop the router (pr1, pr2).

Trunk routed again in its own guides (pr6)
------------------------------------------

Trial pr6 ran the stage of b876627 on the same database and extraction
at four threads. The trunk's 153 nets lose their wires and keep their
rule. The global route gives them new guides (111 of them differed from
the first ones), and the stage puts the guides of the trunk's first route
back before the detailed route, so that the trunk is drawn in the
corridors that the tree and the closure balanced. The repair and the
seven detoured nets were as in pr5, so 161 nets and the trunk were
routed. The detailed route went 2,769, 426, 272, 82, 30, 27, 25, 25 and 0
violations (52.8 minutes, against 49.8 at eleven threads for attempt 8's
route of the trunk from new guides); the antenna check found 4 nets, and
one round of 7 diodes (358, 71, 89 and 0 violations) left none. The stage
took 78.2 minutes beside release attempt 9 and two other trials.

The flow's final report on pr6 read setup -1.80 ns at slow: lane 2's
``cm_code[6]`` register drives 1.20 ns into a net that reaches
``_2096_/A`` at 2.61 ns of slew, so the path from ``cm_code[6]`` to
``rb_a_write`` misses. That net was among the repair's 154, and in pr5,
whose global route saw only those nets, it did not miss. Here the global
route also routed the 153 trunk nets before their guides were put back,
so the repair's nets were given corridors round a trunk that was then
drawn elsewhere. ``make clock-report`` gave insertion 2.199 ns and skew
0.553 ns, within the limits (0.481 ns in pr5, 0.723 ns in attempt 8). The
stage now makes the trunk nets special for the global route, which passes
over special nets (a global route of three such nets and two others on
attempt 8's database routed the two and left the three nets' guides as
they were), and takes that back before the detailed route (trial pr7).
