Floorplan redesign
==================

The first floorplan set each lane's ``rf_a`` and ``rf_b`` facing channel M1
and its ``rb`` facing M2 across the ``rf_a`` row, put the check-bit macros
at the ends of the die, and stacked lane 1 in column 1 of the west arm. Its
routed databases missed setup by up to 2.76 ns on nets that cross macro
rows and weave on Metal5, and both routes after the antenna diodes stalled
on Metal5 shorts over the rows (``routed-third-pass.rst``). We redesigned
the arrangement from the data flow and judged each candidate at placement,
after the tree and at global routing, each in its own build folder at four
threads (eight for run grt-floorplan-h), all from the same synthesized
netlist of eac1015 except grt-floorplan-h, which carries the regional reset
release of c2332cc.

Candidates
----------

- A, the first floorplan (runs cts-gather and grt-gather, eac1015).
- B: every lane's three macros facing one channel, two columns under the
  west arm and two under the notch, lane 0 in a channel of the west arm,
  lanes 1 and 2 in C2 and lane 3 in C1, ``rfc_a`` and ``rfc_b`` over the
  middle of C2 and ``rbc`` in lane 0's channel.
- C: B with ``rbc`` over C1 and the slot in the west arm left empty.
- D: C with the channels re-split 15:165:196 after review, since C1 at
  110 um held lane 3 at 88% of its free area.
- F: D with columns 3 and 4 side by side, widening the gap under the inner
  corner from 20 to 38 um.
- G: D with two slots of column 2 left empty as a window between lane 0's
  channel and C2, and ``rfc_a`` moved under lane 1's result buffer.
- H: three columns after a 150 um load/store strip with two 299 um gaps,
  lanes 0 and 3 in C1, lanes 1 and 2 in C2, the four result buffers in the
  middle column, and the check-bit macros in column 1 of the west arm.

Global routing of B to G
------------------------

B to G all halved the placer's routability overflow (10% of tiles against
20% in A) and improved setup after the tree, but none routed globally. Two
causes were read from the congestion reports, which the router writes every
ten iterations.

The clock routing rule first. With twice the width and spacing on every
clock net (B), on the 268 clock nets over 200 um across (C), or with every
clock net held to Metal3 and above (D), the first global route overflowed
and the router dropped the rule net by net:

::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_trunk_52
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_5_31__leaf_g_lane\[1\].u_lane\/ec_clock

D's overflow after ten iterations was 4,537 with the layer limit and 1,084
without it (same placement and tree). The rule now applies to the trunk
nets only and the layer limit is gone (``flow/pre_grt.tcl``).

Then the floorplan itself. Without any clock rule, D ended its 30
iterations with 323 tiles still over (``GRT-0096``: TopMetal1 120, Metal4
84, Metal5 71), at the inner corner, where the 67 operation wires ran down
a 17.5 um margin and a 20 um gap, and over ``rfc_a`` at y 900 um, where the
rotator operands (``rotate_a``, ``rotate_b``) and return words to and from
lane 0 crossed two back-to-back rows. 1,113 nets crossed a macro, against
436 in A. F widened the gap and moved the hot spot to row 3 of column 2 near x 1200 um. G
opened the window and moved it to row 3 of column 1 at x 0 to 500 um, where
the load/store unit's beats (``beat_data``), the lanes' compare codes and
result buffer words crossed into C2 (2,691 over after 20 iterations of its
second round). In B to G the load/store region under the west arm reached
the other channels only across a row, so every lane's beats and drains
crossed one. H gives every channel a mouth on the load/store strip and on a
gap, so that none of that traffic has to cross a row.

Results
-------

Setup after the tree is the flow's repair with placement parasitics and a
0.05 ns margin; setup and hold at global routing are the repair's own
figures after it ran with the fitted layer values. H on the frozen RTL is
run grt-floorplan-h-frozen. Crossings are from
``scripts/row_crossings.tcl`` on the global routes (detours: crossing nets
whose guides run over twice their pins' half perimeter).

===================  =======  ===========  ==============  ===================  =========  ============  ==========  =========  ========
Candidate            GPL      After tree   Tree groups     Global route         Wire (m)   Setup (ns)    Hold (ns)   Crossing   Detours
                     over     (ns, ends)   (ns)                                            at GRT        at GRT      nets
===================  =======  ===========  ==============  ===================  =========  ============  ==========  =========  ========
A (grt-gather)       20.5%    -0.607, 21   2.569 - 2.738   0 over, 15 iter.     4.97       -1.179 (46)   -0.662      436        47
B (cts-floorplan-b)  10.1%    -0.192, 1    2.179 - 2.348   stopped, rule        -          -             -           -          -
C (cts-floorplan-c)  9.5%     +0.011, 0    2.078 - 2.248   stopped, rule        -          -             -           -          -
D (grt-floorplan-d)  10.3%    -0.243, 3    2.105 - 2.274   323 over, failed     4.93       -             -           1,113      224
F (cts-floorplan-f)  10.2%    -0.361, 4    2.347 - 2.497   stopped, 2,149 over  -          -             -           -          -
G (cts-floorplan-g)  8.9%     -0.131, 1    2.504 - 2.687   stopped, 2,691 over  -          -             -           -          -
H, frozen RTL        13.0%    -0.249, 18   2.662 - 2.830   0 over, 64 iter.     4.81       +0.025 (0)    met         352        4
H (grt-floorplan-h)  13.1%    -0.409, 13   2.342 - 2.498   0 over, 55 iter.     4.79       -0.871 (3)    met         285        6
===================  =======  ===========  ==============  ===================  =========  ============  ==========  =========  ========

Of H's 55 iterations, 30 were one round that ended over capacity until the
router dropped the trunk rule on ``clk_trunk_11``. Its three failing
endpoints are data pins of lane 2's result buffer, reached through a
``nand3_1`` that drives 0.111 pF of global route (1.28 ns); with placement
parasitics the same path has +3.87 ns. The antenna repair at global routing
(``flow/post_grt.tcl``) found 16 violations and left none.

Row crossings of H, run grt-floorplan-h:

::

    macro                                        nets  TM1 max     full    M5 (um)
    g_lane\[0\].u_rf_a/u_macro                     70        2        0      24827
    g_lane\[1\].u_rf_b/u_macro                     71        2        0      30862
    g_lane\[1\].u_rf_a/u_macro                     63        2        0      16505
    u_rfc_a/u_macro                                64        2        0      24362
    g_lane\[3\].u_rb/u_macro                       56        3        5      32882
    g_lane\[1\].u_rb/u_macro                       57        3       12      38836
    g_lane\[2\].u_rb/u_macro                       27        4       13      44559
    nets crossing a macro row: 285 of 44786 routed

and of A, run grt-gather, on the same script:

::

    g_lane\[0\].u_rb/u_macro                       94        5      131      42765
    g_lane\[2\].u_rf_a/u_macro                    107        4      131      26895
    g_lane\[2\].u_rb/u_macro                      110        4      160      31261
    nets crossing a macro row: 436 of 45519 routed

Clock tree at global routing
----------------------------

The new report at global routing (``clock_grt.rpt``) gives H 2.990 ns of
insertion and 2.083 ns of skew, with the earliest sink at 0.907 ns. The
same database with placement parasitics gives 2.533 and 0.554 ns, and the
tree after CTS 2.511 and 0.392 ns. The flow's own metric at global routing
reads the same kind of figure on every earlier database (1.73 ns on
acbdc24, whose routed and extracted skew was 0.961 ns), so the global
routing estimate of the clock nets is not yet a measure we can trust; the
report stays, and the routed figure decides.

Detailed routing of H
---------------------

Run route-floorplan-h continued from grt-floorplan-h with ``make finish``
at eight threads. The first detailed route converged in 21 iterations,
from 16,302 violations after the first to none. The check after it found 55
antenna violations, 75 diodes went in, and the second route converged to
none in 8 iterations; the whole stage took 34 minutes, where both routes of
the first floorplan after their diodes had stalled for hours on Metal5
shorts over the rows. Twelve nets (13 pins) still break the antenna rule,
since the flow allowed one round after detailed routing. A probe on a copy
of the routed database (four threads) ran two more rounds: 19 diodes left
10 nets, 32 more left none, each round with a detailed route of about ten
minutes and no violation. From 6bd79fd the flow allows three rounds
(``MAX_REPAIR_ANTENNAS_ITER_DRT``).

The flow's final report of the routed database (its own extraction):

=======================  ==================  ======================
Figure                   route-second (A)    route-floorplan-h (H)
=======================  ==================  ======================
setup at slow            -2.04 ns, -86.5     -1.07 ns, -5.89 (35)
hold                     -0.16 ns (42)       -0.24 ns (41)
slew over the limit      -                   71 pins
capacitance over         -                   17 pins
antenna nets left        0                   12
clock insertion, skew    2.580, 0.961 ns     2.784, 0.917 ns
standard cells           44,722              44,590
=======================  ==================  ======================

The clock figures are from ``scripts/clock_report.tcl`` with the flow's
SPEF. The skew grows from 0.392 ns after the tree to 0.917 ns routed, and
the report at global routing named the same earliest and latest sinks
(lane 0's ``inj_word[33]``, lane 2's ``rd_imm``) that the routed report
names, though with 2.08 ns between them.

The worst routed path runs from lane 2's result buffer pin ``B_DOUT[28]``
(5.60 ns after the clock) through 0.59 pF of buffered wire (0.79 ns) to
its read register ``wb_rb_word[28]``, which the placer had set far from the
pin. A trial that set all 624 registers driven directly by a macro output
beside their pins after global placement (run cts-macro-registers) ended
the tree at -0.490 ns on one endpoint, against -0.409 ns on 13, but its
global route was still removing overflow at the inner corner after 109
iterations and was stopped; it is not landed.

Sign-off run of H
-----------------

Run signoff-floorplan-h is ``signoff run signoff/vxu.toml -j 10`` on the
routed database of route-floorplan-h, started at once after the flow. It
ended after 2 hours 36 minutes, most of it the latch-up rules, with
SIGNOFF FAIL: 23 checks pass; antenna (the 12 nets above) and record
(its figures against runs/signoff.csv, which holds acbdc24's) fail; drc,
slack, clocks and electrical fail on pending rows; goals pass, the die
area among them.

::

    fail setup/func/slow_1p08V_125C: -1.2561 ns, g_lane[2].u_rb/u_macro/B_DOUT[28] to
      g_lane[2].u_lane/wb_rb_word[28]$_DFF_P_/D; 89 of 11242 endpoints miss
    fail hold/func/slow_1p08V_125C: -0.18002 ns, u_lsu/beat_data[1]$_DFF_P_/Q to
      g_lane[0].u_rb/u_macro/A_DIN[1]; 8 of 11227 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.15926 ns; 53 of 11227 endpoints miss
    fail slew/func/slow_1p08V_125C: 88 pins over; worst g_lane[2].u_rb/wire9360/A 7.06 ns
    fail capacitance/func/slow_1p08V_125C: 31 pins over; worst u_seq/is_op[3] 706.8 fF
    fail slew/func/typ_1p20V_25C (clock pins): 278.6 ps, 5 of 5172 pins over
    fail rule/NW.b1: 5 at (1873.13, 648.97), (870.89, 648.97), (2171.16, 648.96) and 2 more

Against signoff-second (acbdc24): setup -2.755 to -1.256 ns with 260 to
89 failing endpoints, slew pins 194 to 88, capacitance pins 118 to 31,
clock pins over 150 ps 123 to 5, NW.b1 markers 660 to 5, wire 4.13 to
3.87 m; hold at fast -0.112 to -0.159 ns (23 to 53 endpoints) is worse.
The five NW.b1 markers stand at the top corners of the row-3 macros, where
a cell row's NWell comes within 1.8 um of the SRAM's.

Revision B's ECO (``make eco``) was started on the same routed database
and was still in its detailed route when this record was written.

Not done
--------

- H places ``rfc_a``, ``rfc_b`` and ``rbc`` in the west arm, not central
  to the lanes, for the reason the specification gives. The check-bit
  paths are not among H's failing endpoints at global routing.
- Each candidate ran once, with the placer's seed unchanged; B and C were
  not run again without the clock rule.
- The figures of H rest on one global route and one detailed route.
