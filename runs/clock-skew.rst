Clock skew after routing
========================

The core clock ``clk`` has 5,038 sinks (5,008 register and clock gate
pins, 30 macro clock pins). On the landed floorplan its skew at the slow
corner grows from 0.392 ns after the tree (run route-floorplan-h,
``4_cts.odb``, placement parasitics) to 0.917 ns routed (the same run's
final database and SPEF), against the specification's 0.6 ns. Both figures
are from ``scripts/clock_report.tcl``. We took every sink's arrival and
every stage's cell and wire delay from both databases, and tried a step
that balances the branches again on the routed design.

The arrivals below are dumped by ``scripts/clock_stages.tcl`` (placement
parasitics after the tree as the flow estimates them, the flow's SPEF
after routing) and compared by ``scripts/clock_stages.py``, which also
reads the routed lengths and layers from the final DEF.

Where the delay moved
---------------------

Arrivals of the rising edge at the 5,038 sinks, slow corner, in ns:

===========================  ======  ======  ======  ======  ======  ======
Figure                       min     p5      p25     p50     p95     max
===========================  ======  ======  ======  ======  ======  ======
late, after the tree         2.342   2.357   2.384   2.418   2.480   2.511
late, routed                 2.064   2.106   2.236   2.337   2.506   2.784
early, after the tree        2.119   2.132   2.157   2.187   2.243   2.272
early, routed                1.868   1.905   2.023   2.114   2.267   2.519
late, routed less tree       -0.325  -0.304  -0.210  -0.073  +0.103  +0.304
===========================  ======  ======  ======  ======  ======  ======

The spread opens on both sides, and most sinks got earlier. Summed along
each sink's path, the change splits by part of the tree as follows (mean
over the sinks of each set, in ns):

=================  ==========  ==========  ========  ==========  ==========
Sinks              trunk wire  trunk cell  pad cell  tree cell   tree wire
=================  ==========  ==========  ========  ==========  ==========
all                -0.082      -0.006      -0.014    +0.012      -0.001
earliest 10%       -0.183      -0.061      -0.040    +0.011      -0.011
latest 10%         -0.013      +0.032      +0.022    +0.028      +0.012
latest 1%          -0.029      +0.021      +0.048    +0.062      +0.045
=================  ==========  ==========  ========  ==========  ==========

"Tree" is the tree builder's buffers and nets below the taps and clock
gates, and the sets are taken by routed late arrival. Taps changed by less
than 0.01 ns on every set, clock gates by 0.03 ns at most (latest 1%).

Cause
-----

The early side comes from the trunk. Its 88 nets carry the double rule
(0.4 um on Metal2 to Metal5, 3.28 um on TopMetal1) and are routed 26% on
Metal2, 30% on Metal3, 15% on Metal4, 10% on Metal5 and 19% on TopMetal1,
so their resistance per micron is far below the platform's clock wire value
(2.49 ohm/um at single width) with which the tree stage estimates them.
The routed length is right: the 75 trunk nets over 300 um come to 42.0 mm
against 39.7 mm estimated. Their wire delay is 0.37 times the estimate,
0.03 to 0.08 ns less on each 500 to 650 um hop, and the smaller slew takes
another 0.02 to 0.06 ns off the next buffer. The balancing after the tree
padded the branches against those pessimistic trunk delays, so the sinks
at the end of the longest trunk paths come out up to 0.33 ns early. The
earliest routed sink, lane 0's ``inj_word[33]``, lost 0.326 ns, of which
0.196 ns is trunk wire (``clk_trunk_5`` alone 0.082 ns) and 0.070 ns the
delay cell ``clk_pad_131``, whose input slew fell from 0.22 to 0.09 ns.

The late side is a few tree nets that straddle a macro row. Fifteen of the
builder's nets over 300 um are routed at 1.5 to 3.2 times their estimated
length. A result buffer macro (``u_rb`` of lanes 1 to 3) overlaps the
bounding box of each of the ten longest, and each carries 445 to 1,416 um
on Metal4 and Metal5. The macros block Metal1 to Metal4, so such a net can
cross a row only on Metal5 or TopMetal1. The latest sink, lane 2's ``rd_imm``, gained
0.304 ns, of which 0.108 ns is the wire of
``clknet_0_g_lane[2].u_lane/rd_clock`` (584 um estimated, 1,479 um routed,
660 um of it on Metal5) and 0.095 ns the pad it drives, whose input slew
rose from 0.090 to 0.297 ns. The other 0.101 ns is spread over the
buffers on its path, at most 0.024 ns each.

Balancing on the routed design
------------------------------

``flow/clock_closure.tcl`` reads a routed database with its extraction,
takes the arrivals of every sink and the delay of every balancing pad, and
plans against a target for the latest arrival. Pads above sinks later than
the target come out, nearest the sinks first and at most one above any
sink, while no sink below falls under the target less 0.5 ns. Sinks under
that floor then get new pads (``sg13g2_buf_4``, or the delay cell for
large steps) as high in the tree as every sink below can take them.
Targets from the latest arrival down in 10 ps steps are tried, and the plan that meets the
0.5 ns goal with the fewest changes is kept. Every existing cell is then
locked, the new pads are legalized, the changed nets lose their wires and
are routed again (global, detailed, antenna rounds), as in the closure
stage. Nets with the trunk rule are never changed (below). The extraction
for the figures is done in a session of its own.

Run clock-closure-1 ran a first version of the step (without the rule
that takes out at most one pad above a sink) on route-floorplan-h's own
routed database (``5_3_fillcell.odb``, with the closure's extraction of
it)::

    VXU clock closure: 5038 sinks, latest 2.784 ns, earliest 1.868 ns, skew 0.917 ns
    VXU clock closure: chose target 2.624 ns, 37 changes, planned skew 0.498 ns
    VXU clock closure: 4 pads taken out, 33 pads added, 64 nets to route
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 20 net violations.
    [INFO GRT-0015] Inserted 49 diodes.
    [INFO ANT-0002] Found 0 net violations.

The antenna check after its route found the 12 nets that the run had left
and 8 more; after 49 diodes the route converged to none again. The plan
was missed by 0.16 ns because one branch gained more than its pads' delay.
Lane 2's ``rd_clock`` branch lost both its pads (0.258 and 0.155 ns), and
``clknet_0_g_lane[2].u_lane/rd_clock``, routed again without them, no
longer detoured, so its six sinks came 0.615 ns earlier and became the
earliest. The step of 27b5fd0 takes out at most one pad above any sink.
Run clock-closure-3 is that step on the same database::

    VXU clock closure: chose target 2.634 ns, 46 changes, planned skew 0.493 ns
    VXU clock closure: 3 pads taken out, 43 pads added, 80 nets to route

Its route converged to no violation, and two antenna rounds left no net.
The results, each against route-floorplan-h's final database:

===============================  =====================  =====================  =====================
Figure                           route-floorplan-h      clock-closure-1        clock-closure-3
===============================  =====================  =====================  =====================
``clk`` insertion                2.784 ns               2.618 ns               2.636 ns
``clk`` skew                     0.917 ns               0.656 ns               0.635 ns
earliest arrival                 1.868 ns               1.962 ns               2.001 ns
macro clock pins                 1.984 to 2.519 ns      2.016 to 2.606 ns      2.085 to 2.607 ns
pads out, in; nets routed        -                      4, 33; 64              3, 43; 80
setup WNS, TNS (endpoints)       -1.072, -5.89 (35)     -1.133, -8.76 (47)     -1.016, -9.04 (55)
hold WNS (endpoints)             -0.237 (19)            -0.271 (15)            -0.273 (16)
DRC, antenna nets                0, 12                  0, 0                   0, 0
===============================  =====================  =====================  =====================

The latest sink after both runs is lane 0's ``wb_rb_flip[15]``, which the
plan padded up to its target. The earliest after clock-closure-1 is lane
2's ``rd_op[2]``, and after clock-closure-3 the load/store unit's
``g_store_slot[3].beat[22]``, which got one pad and 0.120 ns where the plan
counted on more. The store slots and the store output registers hold the
lowest 155 of the 200 earliest sinks. Clock-closure-3 still misses the
0.6 ns limit by 0.035 ns, and 0.14 ns short of its plan. We did not find
out in the time whether the pads gave less than their low-side 0.13 ns or
the rerouted nets above them got faster.

The clock figures are from ``scripts/clock_report.tcl`` and the timing from
``report_worst_slack`` at the slow corner in mode ``func``, each on the
database named and an extraction of it made in a separate session
(``define_process_corner -ext_model_index 0 X``, the kit's rules). The
worst hold miss after both runs is ``u_rbc/u_macro/A_DIN[9]``: the
padding brought that macro's clock pins about 0.35 ns later.

What failed
-----------

- Every incremental route that read a database written by an earlier
  incremental route stopped in its third iteration, where the router rips
  up every net in its windows, trunk nets included. That happened twice on
  the closure's result of c83fe7f (``5_4_closure.odb``, also that run's
  final database), once with trunk nets changed and once with none, and
  once on clock-closure-1's result (run clock-closure-2)::

      Error: clk_trunk_5_net 5 pin not visited #guides = 77
      [ERROR DRT-0206] checkConnectivity error.

  Between 37 and 41 trunk nets lost pins each time. The route's own
  database passed that iteration. The cause is in the written trunk nets:
  route-floorplan-h's final DEF has 829 taper segments (pin stubs at the
  default width) in the trunk nets, the closure's final DEF 513 and
  clock-closure-1's result 551, so after an incremental route several
  hundred stubs are written at the double width, for example
  ``clk_trunk_5_net`` at ``clk_pad_131``::

      NEW Metal2 TAPER ( 460320 1124340 ) ( * 1125180 )     route-floorplan-h
      + ROUTED Metal2 ( 460320 1124340 ) ( * 1125180 )     after the closure

  The router reads those stubs back as pieces it cannot join to the pins.
  The step therefore runs once, on the route's own database, and no net
  with the trunk rule is changed by it.
- Keeping every new pad 20 um or more from any trunk pin, to keep the
  router's violations away from the trunk, left whole tap groups that
  cannot be padded (the taps stand at their groups' centroids). The best
  plan kept 0.815 ns of skew, and it was not routed.

Not checked
-----------

- Hold at the fast corner, setup at the fast corner, and sign-off. Pads on
  the macro clock pins (``u_rbc`` 0.345 ns later) make the hold misses at
  the macro data pins worse; the closure's hold repair would have to follow
  this step.
- The step inside the flow. It must run on the route's own database, ahead
  of the closure's repair, and the closure's incremental route after it
  will meet the DRT-0206 failure above if its windows reach the trunk.
- Whether the double-width stubs that the closure writes at trunk pins pass
  the kit's spacing rules. The router reported no violation, but it checks
  its own view of the stubs; sign-off's DRC has not been run on the
  closure's database.
- A tree stage that estimates the trunk with its rule's resistance, which
  would remove the early side at its source. It needs a whole route to be
  judged and was not run.
- ``scripts/clock_report.tcl`` reads a database written before the net
  renames of ``flow/net_names.tcl`` together with a SPEF written after them
  without a fault (STA-1650 warnings only), and then reports 0.862 ns for
  the database above instead of 0.917 ns.

Next
----

- Estimate the trunk at the tree stage with the resistance of its rule and
  layers (a fit on the routed trunk gives about 0.37 of the present wire
  delay), so that the balancing sees the routed trunk.
- Split the tree builder's clusters at the macro rows, so that no tree
  net below a tap or gate spans a row, or route the few that must cross a
  row on TopMetal1.
- Find why an incremental route writes the trunk's tapers at the double
  width, then place this step in the closure stage ahead of the repair.
