Clock trunk through the channels
================================

The core clock ``clk`` has 5,064 register and gate pins and 30 macro clock
pins, with limits of 3.0 ns insertion and 0.6 ns skew at the slow corner.
The tree stage balanced it to 0.379 ns on placement estimates in run
grt-lsu-check-register (``lsu-check-register.rst``), and at global routing
the same tree read 1.079 ns of skew and 2.941 ns of insertion. We traced
where the 0.7 ns came from and moved the trunk out of the macro rows.

Method
------

``scripts/clock_stages.tcl`` dumps the arrival at every pin of the tree at
the slow corner, in a session with the slow Liberty files only. At the tree
stage it estimates as the flow does, the platform's wire values and then
the trunk nets alone at 1.29 ohm/um and 0.135 fF/um. At global routing it
takes the guides kept in ``5_1_grt.odb`` and ``estimate_parasitics
-global_routing``, which gives the flow's ``clock_grt.rpt`` figures exactly
(2.941 and 1.862 ns). ``route.guide`` is no substitute: it is written
before the flow's last antenna repair, and read back with ``read_guides``
it left 257 clock nets without wire and the latest sink at 2.145 ns.
``scripts/clock_stages.py`` then sums the change along each sink's path by
part of the tree, and the guide lengths per layer were read from the
database. Every figure in this section is from grt-lsu-check-register's
``4_cts.odb`` and ``5_1_grt.odb``.

Where the skew came from
------------------------

The latest and the earliest sink, with the delay of each part of the path
(each driving cell together with the net it drives), in ns:

=====================================  =====  =====  ==========  =====  =====  =====  =====
Sink, estimate                         trunk  feed   gate, band  tap    tree   pads   total
=====================================  =====  =====  ==========  =====  =====  =====  =====
lane 3 ``rb_a_address[1]``, tree       0.828  -      -           0.115  0.211  0.898  2.051
lane 3 ``rb_a_address[1]``, global     1.387  -      -           0.334  0.237  0.983  2.941
lane 0 ``ec_rf_a_word[36]``, tree      0.774  0.186  0.334       -      0.223  0.486  2.003
lane 0 ``ec_rf_a_word[36]``, global    0.766  0.202  0.359       -      0.228  0.503  2.058
=====================================  =====  =====  ==========  =====  =====  =====  =====

The earliest sink kept its tree-stage delay within 0.06 ns. The latest
gained 0.89 ns, of which 0.56 ns is trunk and 0.22 ns its tap, and nearly
all of it in one net. ``clk_trunk_96`` joins a trunk buffer at (1424,
677) um to the tap ``clk_tap_reg_2_0_1`` at (1423, 344) um, straight
across lane 3's and lane 1's result buffers. The tree stage estimated it
at 334 um. The global route ran 2,282 um, 907 um on Metal2 and 1,375 um on
Metal3, east to the channel at x = 2,120 um, down and back west. Its wire
took 0.426 ns instead of 0.017 ns, and the tap's input slew rose to
0.81 ns, which added the 0.22 ns in the tap.

The same happened on many trunk and gate feed nets. The macros block
Metal1 to Metal4, and TopMetal1, the only upright layer over a macro row,
has no tile column free for the trunk's double rule. So a trunk net whose
pins lie on both sides of a row goes round the column ends on Metal2 and
Metal3. The detoured nets' guides lie 33% on Metal2, 54% on Metal3, 7% on
Metal4, 6% on Metal5 and none on TopMetal1, and the others' 44%, 46%, 7%,
3% and none. The trunk and feed nets over 100 um, split by their guide
length against the half perimeter of their pins:

==========================  ====  =========  =========  ==============  ==============
Trunk and feed nets         nets  pins (mm)  guides     wire delay,     wire delay,
                                             (mm)       tree (ns)       global (ns)
==========================  ====  =========  =========  ==============  ==============
guides within 1.2 times     70    34.3       35.2       1.781           1.756
guides over 1.2 times       52    29.7       59.3       1.376           4.835
==========================  ====  =========  =========  ==============  ==============

The 70 nets that kept to their estimate show that the 1.29 ohm/um figure
holds on wire delay. The 52 others doubled their length. Below the taps
and gates the tree builder's 1,452 nets ran 1.12 times their half
perimeter and their summed wire delay fell from 4.175 to 4.126 ns, so the
platform's clock wire values are not at fault there. The balancing pads
grew by 0.037 ns a sink on average and by 0.163 ns on the latest 1%, but
only from the slew that the detoured nets passed down to them.

The 2,284 sinks behind at least one detoured trunk or feed net spread from
1.908 ns (earliest, early) to 2.941 ns. The 2,810 others spread over
0.418 ns, against 0.379 ns at the tree stage. The skew at global routing
is therefore almost wholly the detours, which the tree stage cannot see,
since it estimates each trunk net on the half perimeter of its pins.

One smaller difference stays. Global routing, whose layer values ignore
the double spacing, gives the trunk 0.184 fF/um of half perimeter where
the tree stage takes 0.135 fF/um. Each trunk buffer then drives about
9 ps slower, 0.62 ns summed over the 70 nets above, and the paths have
three to eight trunk buffers. Raising only the capacitance would overstate
the wire delay, which already agrees, so we left both values unchanged.

Fix
---

``flow/clock_trunk.tcl`` now plans every trunk link as a level, an
upright and a level leg, and the upright leg crosses a macro row only in
a channel between the macro columns. The legs must stay clear of the
macros, the pin strips and the north-east quarter. A link that must
detour gets at least one repeater on its upright leg, so that no net of
the link spans a row, and the trunk chooses each endpoint's feeding node
by the length of that path. The feeds from a split clock gate to its band
buffers are linked in the same way and get repeaters where they cross.
On grt-lsu-check-register's placement none of the 153 trunk nets then has
pins on both sides of a row.

The channels run 40 um outside the column edges. The root stands just
west of the north-east quarter, so every link to the south takes the
channel at x = 1,130 um beside lane 2's result buffer.

Runs
----

Run grt-trunk-edge is ``make grt NUM_CORES=4`` from synthesis on 6719fc5,
which is bc97da7 with the channels.
Run grt-trunk-middle is the same build from the tree on 487aa91, whose
channels ran up the middle of the gaps between the columns (x = 93, 1,021
and 2,022 um) instead, to keep the trunk away from that macro. The
rebuilt placement has all 39,649 instances where grt-lsu-check-register's
has them, so the three runs differ only from the tree on. The tree-stage
figures are from ``scripts/clock_stages.tcl`` on ``4_cts.odb``, the clock
figures at global routing from the flow's ``clock_grt.rpt``, the repair's
figures from the flow's log and the flow report's from
``5_global_route.rpt``.

======================================  ======================  ==================  ==================
Figure                                  grt-lsu-check-register  grt-trunk-edge      grt-trunk-middle
======================================  ======================  ==================  ==================
trunk and feed nets                     122                     154                 171
balancing pads                          663                     409                 602
tree stage: insertion, skew (ns)        2.164, 0.379            2.093, 0.350        2.227, 0.366
tree stage: setup after repair (ns)     +0.063                  +0.035              +0.007
tree stage: hold buffers                1,211                   1,050               1,270
trunk guides over pin half perimeter    1.46                    1.02                1.02
first route: iterations, overflow       30, 1 tile              14, 0               18, 0
first route: wire (mm)                  4,722                   4,518               4,563
``clk`` insertion (ns)                  2.941                   2.228               2.474
``clk`` skew (ns)                       1.079                   0.431               0.542
macro clock pins (ns)                   1.866 to 2.621          1.828 to 2.210      1.964 to 2.345
setup after repair, endpoint TNS (ns)   -0.060, -0.1            -3.684, -6.9        -3.705, -3.7
hold buffers at global routing          710                     3                   153
flow report WNS, TNS (ns)               -0.25, -0.75            -3.68, -8.18        -3.81, -7.35
======================================  ======================  ==================  ==================

Both trees meet the clock limits at global routing. On grt-trunk-edge the
latest sink is the load/store unit's ``beat_check[7]`` at 2.228 ns and the
earliest ``u_csr/inj_pass`` at 1.797 ns. No trunk or feed net ran more than 1.3
times its pins' half perimeter, and the trunk's summed wire delay went from
2.612 ns at the tree stage to 2.387 ns. The tree stage's hold repair needed
fewer buffers, and the one at global routing almost none, since the clock
now arrives at global routing as it was balanced. grt-trunk-middle's
longer channel paths raised the insertion by 0.13 ns at the tree stage and
spread more at global routing, without a detoured trunk net either.

Both runs fail setup at global routing on lane 2's result buffer read
data. In grt-trunk-edge, ``rb_b_read_data[72]`` runs from the macro pin
``B_DOUT[8]`` at (1313, 808) um to a buffer of the repair at (1164, 880) um,
against the macro's west edge, over 5.3 mm of guides (2,218 um Metal3,
1,469 um Metal4, 1,526 um Metal5), and the repair could not mend it:

::

    g_lane[2].u_rb/u_macro/B_DOUT[8]    0.944 pF   6.170 ns
    g_lane[2].u_lane/wire14543/X                   4.045 ns
    -3.684 slack (VIOLATED)   g_lane[2].u_lane/wb_rb_word[8]$_DFF_P_/D

In that run 31 trunk nets and 23 trunk buffers stood in the channel mouth
beside the macro (x 1,080 to 1,180 um, y 640 to 960 um), against 13 and 4
in grt-lsu-check-register, which is why grt-trunk-middle was tried. It had
23 trunk nets and 5 buffers there, and ``rb_b_read_data[75]`` (``B_DOUT[11]``)
detoured in the same way to a repair buffer at (1164, 910) um (-3.705 ns).
grt-lsu-check-register also had repair buffers against that edge
(``B_DOUT[11]`` at (1165, 816) um), routed in 187 um. In the 30 um strip
against the macro's west edge (x 1,140 to 1,170 um, y 800 to 930 um)
grt-trunk-middle had 6 trunk nets, as many as grt-lsu-check-register and
half of grt-trunk-edge's 12. We did not find out why those two nets
detoured, so the trunk is not proven to be the cause.

Neither trunk was landed on these runs. In a slow-corner session on
grt-trunk-edge's written database the next endpoints were lane 2's
``wb_rb_word[25]``, ``[5]`` and ``[10]`` (-2.76, -0.49 and -0.45 ns) and
lane 3's ``rotate_uncorrectable`` (-0.39 ns). The channels of
grt-trunk-edge are now in ``flow/clock_trunk.tcl`` together with the full
reroute of the next section, which removed those misses (487aa91 was
grt-trunk-middle's change, reverted by 3696093).

The read data detours
---------------------

Both detours were made by the incremental reroute that follows the
electrical repair at global routing, not by the trunk. A replay of
grt-trunk-edge's global routing stage from its tree database (pin access,
first route, ``repair_design`` at 20% margins, detailed placement and
``global_route -end_incremental``) gave the flow's result exactly: 225
repair buffers and 5,342 um of guides on ``rb_b_read_data[72]``. The first
route had given ``B_DOUT[8]`` 475 um to its register, so the repair put a
long-wire buffer at (1193, 882) um, inside the macro, and detailed
placement moved it 26 um west to the first free site, against the macro's
west edge; the rows north of the macro are 94 to 98% full. The reroute
then routed the new net against the fixed routes of every other net. The
pin strip under the macro (23 to 24 of 25 level tracks used) and the
columns beside its west edge (15 to 19 of 20) were as full in
grt-lsu-check-register, filled by the macro's own pin nets and the lane
logic, with 0 to 2 trunk tracks in them, and the router took the loop round
the die rather than share an edge. A fresh global route of the same final
netlist gave the net 216 um with no overflow.

Dropping the double rule on the 31 trunk nets in the channel mouth moved
the detour to ``B_DOUT[4]`` (2,614 um), and grt-trunk-middle, whose legs
kept out of the mouth, detoured as well, so no change of the trunk alone
removes it. ``flow/pre_grt.tcl`` now routes every net again after the
electrical repair, before timing repair reads the parasitics; the later
reroutes stay incremental.

Run grt-trunk-reroute is ``make grt NUM_CORES=4`` from the tree on
e8099a9 with grt-trunk-edge's channels and the full reroute, on the
placement of the registered check bits (the placement of release attempt
6, which runs the straight trunk). Figures as in the table above, from the
flow's ``clock_grt.rpt``, its log and ``5_global_route.rpt``:

======================================  ==================  ==================
Figure                                  release-attempt-6   grt-trunk-reroute
======================================  ==================  ==================
trunk buffers, balancing pads           100, 664            101, 415
tree stage: balance target (ns)         2.164               2.094
first route: wire (mm), overflow        4,697, 0            4,511, 0
repair buffers (electrical, setup)      304, 124            217, 30
repair's setup at start and end (ns)    -1.553, -0.622      -0.716, -0.417
hold buffers at global routing          872                 1
``clk`` insertion (ns)                  2.881               2.230
``clk`` skew (ns)                       1.019               0.416
macro clock pins (ns)                   1.944 to 2.592      1.834 to 2.196
flow report WNS, TNS (ns)               -0.06, -0.16        0.00, 0.00
stage time                              40.6 min (11 thr)   32.3 min (4 thr)
======================================  ==================  ==================

The latest sink is the load/store unit's ``beat_check[7]`` at 2.230 ns and
the earliest ``u_csr/inj_pass`` at 1.814 ns. The full reroute took 161 s
and ended with no overflow (4,523 mm). The repair's own table ends at
-0.417 ns on lane 0's ``return_data[11]`` while the flow's report, read
after the antenna repair, gives 0.00; release attempt 6 shows the same
gap (-0.622 against -0.06 ns).

Routed
------

Run route-trunk-reroute is ``make route NUM_CORES=4`` on grt-trunk-reroute's
build at the lowest priority beside release attempt 6: 2 h 54 min, a
detailed route to no violation and three antenna rounds for 11, 4 and 3
nets, which left 3. Its routed database (``5_3_fillcell.odb``, before any
closure) was extracted with the kit's nominal rules after the flow's net
renames, and ``scripts/clock_report.tcl`` read it with that SPEF:

::

    clock clk: 5064 register and gate pins, 30 macro pins
      latest arrival      2.260 ns  g_lane[0].u_lane/compare_operand_uncorrectable$_DFF_P_/CLK
      earliest arrival    1.675 ns  u_seq/rbc_a_lane_mask[0]$_SDFF_PN1_/CLK
      macro pins          1.691 to   2.068 ns
      insertion           2.260 ns
      skew                0.585 ns
    CLOCK TREE PASS

Release attempt 5's straight trunk read 2.710 ns and 0.840 ns after its
closure in the same way. With that SPEF at 1.12 times its capacitance,
setup at slow is -1.365 ns (TNS 10.2 ns) before any closure, on lane 0's
result buffer write data (``A_DIN[20]``, then ``[17]`` at -0.97 ns and
eight more bits to -0.37 ns), then lane 1's ``ec_a_corrected`` and lane
3's ``rb_a_enable`` (-0.35 ns). The macro clock pins arrive at 1.691 to
2.068 ns, before the latest registers at 2.260 ns, and a path into a macro
loses what its clock pin is early; the worst path itself runs from lane 0's
``rb_a_write`` register through a ``nand3b_1``, a ``nor4_2`` and an
``a22oi_1`` that each drive 150 to 190 fF of wire at about 2.1 to 2.4 ns
of slew, which is where its time goes (slow corner, that SPEF). Release
attempt 6's straight trunk read -0.943 ns before its closure, on another
path. The skew passes by 15 ps only, and the closure's repair and full
route change the leaf nets, so the figure after a closure is still to be
measured.

Closure
-------

Run closure-trunk-30 is ``make closure NUM_CORES=10`` and ``make finish``
on route-trunk-reroute's build, with the closure's electrical margin at
30% (the 50% of 89cf943 had left release attempt 6's closure route
unconverged, ``closure-margins.rst``). The closure started at -1.365 ns
setup and -0.008 ns hold, repaired 287 nets with 209 buffers and 28
resized cells (123 slew, 21 fanout and 171 capacitance violations found),
added 18 setup and 146 hold buffers, and reached +0.100 ns for both on
estimates. Its antenna repair at global routing put 63 diodes on 36 nets.
The full detailed route converged to no violation in 14 iterations (39
minutes), and three antenna rounds took 43, 6 and 1 nets, leaving one
(``rb_a_select_next`` at lane 2's ``rb_a_select``, 238 on Metal2 against
200). The flow's final report and ``scripts/clock_report.tcl`` with the
flow's SPEF:

::

    wns max 0.00        tns max 0.00        worst slack max 0.09
    hold violation count 0
    max slew violation count 0
    max fanout violation count 15
    max cap violation count 2

    clock clk: 5064 register and gate pins, 30 macro pins
      macro pins          1.691 to   2.099 ns
      insertion           2.251 ns
      skew                0.576 ns
    CLOCK TREE PASS

The capacitance misses are two read data pins of lane 2's result buffer
(``B_DOUT[4]`` 0.18 pF and ``B_DOUT[12]`` 0.08 pF against the macro's
0.06 pF). The fanout misses are nine to twelve loads on register outputs
such as lane 2's ``inj_word`` bits and the sequencer's ``is_op[2]``, on
repair buffers, and on two trunk buffers; whether the antenna diodes that
the closure added are among the loads counted was not checked. This is
the first routed design of the unit that the flow reports with setup and
hold met and the clock within both limits. It has not been signed off.

What was not run
----------------

- Sign-off on the channel trunk, and a release run holding it. Release
  attempt 6 was started before grt-trunk-reroute and ran the straight
  trunk.
- The full reroute with the straight trunk, and its cost on the closure's
  own global route, which stays as it was.
- Hold at the fast corner, beyond the flow's own repair over both corners.
- The tree's clock pin slew at typical.
- A trunk that reuses one channel path for several endpoints. Each link
  still starts its own path from its feeding node, so the channels carry
  parallel trunk nets.
