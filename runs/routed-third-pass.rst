Routed third pass
=================

The second pass (``routed-second-pass.rst``) ended with setup -2.76 ns,
194 slew and 118 capacitance pins over their limits and 123 clock pins over
150 ps of slew. This pass routed the 2.0 um seams of c36563f, gave the
repair after global routing the extracted layer values, moved the tree
builder's buffers beside their loads, and tried two changes that were taken
out again: lanes held to their columns in placement, and a repair on the
routed database.

The 2.0 um seams
----------------

Run route-seams2 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a
clean clone of 304ca8c, whose flow is that of c36563f. The stage keys took
synthesis to global routing from an earlier build of the same content, and
the run went on from detailed routing. The first detailed route converged
to no violation, and the check after it found 365 antenna violations. The
route after the diodes was still converging two hours later (977
violations at iteration 18, one worker on a region of Metal5 shorts over
the macro rows of column 2), so this record has no sign-off figures of the
2.0 um seams. The NW.b1 markers of the second pass are therefore not yet
shown to be gone.

Layer parasitics at global routing
----------------------------------

The platform gives Metal5 0.086 fF/um and TopMetal1 nothing, while a fit
over 19,193 routed nets of the second pass against the rules' extraction
gives 0.173 to 0.177 and 0.130 to 0.138 fF/um. ``flow/layer_rc.tcl``
keeps the platform's values and sets those two layers to the fit, and the
flow reads it from global routing on (``LAYER_PARASITICS_FILE``).
Placement and the tree estimate with the platform's wire values, which the
file leaves as they are. The repair after global routing also keeps 20% in
hand on slew and capacitance (``flow/pre_grt.tcl``), since the routed
crossings weave between TopMetal1 tracks and come out longer than their
guides.

Run grt-layer-rc repeated the global routing of c36563f's tree database
(the one of run route-seams2) with both changes:

=================================  ===============  ===============
Figure at global routing           route-seams2     grt-layer-rc
=================================  ===============  ===============
repair_design: buffers, nets       151, 157         539, 438
repair_design: resized             38               169
setup after repair_timing          -0.386 ns, 1     -1.070 ns, 6
flow's report after the reroute    WNS -0.46 ns     WNS -2.37 ns
=================================  ===============  ===============

The estimate is now near what the second pass showed after extraction
(-2.76 ns, where its global routing had read +0.03 ns), so the repair works
on the real loads.

Tree buffers beside their loads
-------------------------------

On the routed second pass, 123 clock pins had more than 150 ps of slew at
typical. Their leaf buffers stood up to 400 um from their registers, on the
far side of a macro row: for example ``clkbuf_5_29__f_u_lsu/beat_clk`` at
y = 722 um drove five ``beat_data`` registers at y = 306 to 386 um. The
tree builder sets its buffers on an H-tree over each gated net's region,
and a buffer that lands on a macro row is legalized to the row's far edge.
The tree hook now moves each of the builder's buffers to the middle of its
loads, leaves first, before the branches are balanced
(``flow/clock_trunk.tcl``). With the layer parasitics above (run
cts-gather, then grt-gather):

========================================  ===============  ===============
Figure after the tree (placement RC)      route-seams2     cts-gather
========================================  ===============  ===============
buffers moved                             -                1,212 of 1,523
balancing pads, passes                    798, 12 (limit)  477, 11
group arrivals                            2.294-2.579 ns   2.569-2.738 ns
clock pins over 150 ps at typical         25 (191 ps)      0 (101 ps)
setup after the tree's repair             -0.520 ns, 3     -0.607 ns, 21
========================================  ===============  ===============

Global routing then gave 4,967,596 um of wire against 5,329,533 um and
ended without overflow; its repair reached setup -1.179 ns (46 endpoints)
and the flow's report after the reroute read WNS -2.13 ns, on the path from
``g_lane[3].u_lane/cm_code[26]`` into the sequencer (below).

Timing-driven placement
-----------------------

Global placement ran without timing since the scan flops were swapped in.
With ``GPL_TIMING_DRIVEN = 1`` on top of the two changes above (runs
cts-timing-driven and grt-timing-driven), the repair after the tree reached
-0.098 ns with one failing endpoint (``u_lsu/u_beat_gate``), against
-0.607 ns. But the tree's groups were padded to 3.211 to 3.431 ns (775
pads, not converged), beyond the specification's 3.0 ns insertion, and the
repair after global routing ended at -5.557 ns on two endpoints
(``g_lane[0].u_lane/rotate_b[14]``) with 967 hold endpoints to mend. The
setting stays off.

Placement of the lanes
----------------------

A count of each lane's cells by area on the placed database of c36563f,
which runs route-seams2 and cts-gather share, shows the lanes spread over
their neighbours' columns:

========  ===========  ===========  ===========  ========  ==========
Lane      column 1     column 2     column 3     west arm  row 4
========  ===========  ===========  ===========  ========  ==========
0         3,953        2,501        6            7         8
1         31           0            7            6,749     114
2         7            2,340        757          2,920     874
3         302          3,123        3,446        16        48
========  ===========  ===========  ===========  ========  ==========

The rotator ties each lane to the next, so the wirelength placer puts much
of a lane between its own macros and its neighbour's. The worst path after
global routing in run grt-gather runs from ``g_lane[3].u_lane/cm_code[26]``
at x = 780 um, in column 1, through lane 3's compare logic at x = 794 um to
the sequencer, although lane 3's macros stand at x = 1731 to 2434 um.

Two ways of holding the lanes to their columns failed:

- Placement regions (``odb::dbRegion_create``, one fence a lane over its
  column's channels) stop global placement. Each fence is taken as over-full
  because the placer counts every fixed macro of the die against it::

      [INFO GPL-0017] Fixed instances area:       1493450.784 um^2
      [INFO GPL-0019] Utilization:                   -12.125 %
      [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
      [ERROR GPL-0305] RePlAce diverged during gradient descent calculation ...

- Cells folded into their lane's column after global placement, then spread
  again by an incremental global placement (run place-lanes). The lanes
  then stood in their columns (lane 2 kept 16 cells in the west arm), but
  the legalized wirelength rose from 3.04 to 4.37 m, the worst slack after
  the tree fell from -0.61 to -3.61 ns (125 endpoints, lane 1's
  ``x2_row_x[16]``) and the tree's balancing needed 834 pads without
  converging. The run was stopped before detailed routing. Holding only
  the lanes' registers in place while the rest was placed again made the
  placer diverge (GPL-0305).

The lane stages that carry a value between lanes also compute (the Booth
digits in RT, the ECC encode in WB), so they do not fit the distance of a
whole column. The lanes stay unconstrained.

Repair on the routed database
-----------------------------

The repair stage of e6c23e9 was tried again on acbdc24's routed database
(probe, not landed) with rerouting limited to the nets of new, resized and
moved cells. Extracted in the session with sign-off's factors, the routed
database read setup -2.755 ns, which matches the sign-off run. Resizing
alone took it to -2.029 ns; buffering failed on every net
(``makeBufferedNet failed``, 780 times) and hold repair inserted 47
buffers. The detailed router then stopped on pin-access stubs of untouched
nets at macro pins and ports::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(202.08, 225.965)
      end=(201.6, 226.8), layer Metal2 on net net1415

With those nets rerouted as well (6,299 wires removed), its first iteration
reached 270,567 violations after 14 minutes on two threads and was stopped.

Row crossings
-------------

The guides of the load-operand nets in run grt-gather still weave. The
longest, ``g_lane[0].u_lane/load_operand[6]``, joins pins about 330 um
apart across lane 0's ``rf_a`` and ``rb`` rows and is guided over 1,015 um
(410 um of Metal5, 295 um of TopMetal1). Over a macro row a 7.2 um routing
tile holds three TopMetal1 tracks, the only upright ones, and the crossings
of a lane (load operands, result buffer and register file data, some 150
nets) leave their logic within about 100 um of each other. The likely
cause is that those few tiles fill and the global router spreads the rest
sideways on Metal5 to free tracks. This is not yet checked tile by tile.

The routed database of eac1015 (run route-gather) went the same way. Its
first detailed route converged to no violation after 55 iterations, the
check found 367 antenna violations, and the route after the diodes still
had 370 violations after two hours. In both runs those are Metal5 shorts
over the rows of columns 1 and 2 (y = 500 to 700 um, 321 of 370 shorts in
run route-gather's iteration 15 report), where Metal5 is the only
horizontal layer and the weaving crossings already crowd it. Both runs
were stopped, route-seams2 at 208 violations after three hours of that
route and route-gather at 306 after two and a half.

Next
----

- Route the antenna diodes' nets before detailed routing (diodes placed
  from the global route), or leave Metal5 more room over the rows, so that
  the route after the diodes converges.
- Check the row crossings tile by tile, and spread a lane's crossings
  along its column if they do bunch.
- Sign off eac1015's routed database once it routes.
