Clock tree estimate
===================

The core clock ``clk`` (5,038 sinks, 30 of them macro clock pins) runs
from the port over the project's trunk (``flow/clock_trunk.tcl``) to taps
and clock gates, below which the tree builder works, and the branches are
then padded to the latest group's arrival. The record Clock skew after
routing found two reasons why the skew grew from 0.392 ns after the tree
to 0.917 ns routed.
The tree stage estimated the trunk with the platform's single-width clock
wire, so the pads were sized against a trunk about 2.7 times slower than
the routed one and the sinks at the end of the longest trunk paths came
out early. A few tree nets below the taps and gates spanned a macro row
and were routed up to 3.2 times their estimate on Metal5 and TopMetal1,
which made the latest sinks. Both are now treated at the tree stage.

Trunk estimate
--------------

The trunk nets (``clk_trunk_*``) carry twice the width and spacing from
global routing on (``flow/pre_grt.tcl``) and were routed 26% on Metal2,
30% on Metal3, 15% on Metal4, 10% on Metal5 and 19% on TopMetal1. Their
per-micron values are derived from the fitted layer values of the flow
(``flow/layer_rc.tcl``). The resistance of each layer is halved for the
double width. The capacitance of each layer is split into a ground part,
the kit's LEF area capacitance over the width plus both edge capacitances,
and a coupling part, the rest of the fitted value. The double width
doubles the area term and the double spacing halves the coupling.

Resistance is in ohm/um and capacitance in fF/um:

===========  =====  ==========  ==========  ==========  ======  ========  ==========
Layer        Share  R fitted    R at rule   C fitted    ground  coupling  C at rule
===========  =====  ==========  ==========  ==========  ======  ========  ==========
Metal2       26%    2.535       1.268       0.169       0.093   0.076     0.135
Metal3       30%    1.543       0.772       0.183       0.092   0.091     0.140
Metal4       15%    0.631       0.316       0.166       0.092   0.075     0.131
Metal5       10%    0.684       0.342       0.175       0.089   0.086     0.133
TopMetal1    19%    0.013       0.006       0.135       0.111   0.024     0.132
mix          -      1.288       0.644       0.167       -       -         0.135
===========  =====  ==========  ==========  ==========  ======  ========  ==========

The trunk is therefore estimated at 0.644 ohm/um and 0.135 fF/um, against
the platform's clock wire at 2.486 ohm/um and 0.145 fF/um, which gives
0.24 of its resistance-capacitance product. Every placement estimate in
the tree stage's session is followed by an estimate of the trunk nets
alone with these values (a trace on ``estimate_parasitics``, since the
flow and the rebuffer chain repair of ``flow/buffer_chains.tcl`` call it
themselves), and every other net keeps the platform's values. The first
trial of 7d2399e set the values only in the balancing and in the repair
after the tree. The estimate inside the chain repair then went back to
the platform's wire, and its hold repair added 654 buffers against the
slower trunk. With the trace of 8d7a769 it added one.

Note that the per-net estimate does not mark the delays already computed
as stale. It is correct only while it follows the full estimate before any
timing query, as the trace does.

Tree nets across a row
----------------------

A clock pin's band is the number of macros in its column whose middle lies
below it, and pins outside every macro column (the load/store strip and
the two gaps) stand in a channel that meets every band.

- Taps are now made per 480 um tile, per kind and per band, the channel
  pins of a tile on taps of their own: 39 taps instead of 26.
- A clock gate whose registers lie in two or more bands (16 of 45: five
  store slots, the store output, load head and beat gates, lane 1's
  ``ec``, lane 2's ``ec``, ``rd``, ``rt`` and ``wb_rb``, and lane 3's
  ``ec``, ``rd`` and ``rt``) drives a ``sg13g2_buf_16`` beside it, which
  feeds one ``sg13g2_buf_16`` per band (``clk_band_*``, 52 in all), and
  the tree is built below each band buffer. The feed net
  (``clk_trunk_gate_*``) crosses the row, so it is named, estimated and
  routed as a trunk net. In Clock skew after routing the trunk's routes
  kept within 6% of their estimate, where tree nets across a row reached
  3.2 times.

``scripts/clock_bands.tcl`` lists the tree nets below the trunk whose
loads lie in two bands and fails if there are any. On the tree of the
release run it fails, on this one it passes::

    VXU clock bands: 32 of 2203 tree nets below the trunk cross a macro row
      clknet_0_g_lane\[3\].u_lane\/rd_clock     760.7 um  bands 1,3
    VXU clock bands: 0 of 2177 tree nets below the trunk cross a macro row

Runs
----

The release run of c02a866 (release-attempt-4, build at 14 threads) was
copied up to placement into our own build, whose stage keys then rebuilt
only the tree (cts-trunk-estimate) and global routing (grt-trunk-estimate)
of 8d7a769 at four threads. Both therefore start from the same placed
database. The tree stage's lines::

    release-attempt-4
    VXU clock trunk: 26 taps, 45 clock gates, 91 trunk buffers
    VXU clock balance: 517 pads in 11 passes, target 2.487 ns, groups 2.318 to 2.470 ns

    cts-trunk-estimate
    VXU clock gates: 16 of 45 split by band across the macro rows
    VXU clock trunk: 39 taps, 45 clock gates, 102 trunk buffers
    VXU clock balance: 599 pads in 11 passes, target 2.232 ns, groups 2.062 to 2.232 ns

The global routes both ended without overflow after a second round in
which the router gave up the rule of one net (``clk_trunk_11`` in the
release run, the feed ``clk_trunk_gate_15`` here). The reroute after the
repair kept two tiles over capacity in the release run and one here
(x 965 um, y 526 um).

Results at global routing
-------------------------

The clock figures are from ``flow/clock_figures.tcl`` on each
``5_1_grt.odb`` in a session of its own with the slow libraries only,
``flow/layer_rc.tcl`` and ``estimate_parasitics -global_routing``, in the
manner of ``scripts/clock_report.tcl``. Setup and hold of the repair are
the flow's metrics at global routing before the antenna diodes, the worst
over both corners. The per-corner figures are from the written database
(diodes in) in a session per corner. The routed row is described under
Routed figures below.

==================================  ==============================  ==============================
Figure                              release-attempt-4               grt-trunk-estimate
==================================  ==============================  ==============================
after the tree, insertion, skew     2.477, 0.382 ns                 2.232, 0.367 ns
``clk`` insertion                   3.219 ns                        2.494 ns
``clk`` skew                        1.264 ns                        0.576 ns
latest sink                         lane 3 ``rotate_b[4]``          lane 3 ``rd_scalar[11]``
earliest sink                       lane 0 ``inj_word[37]``         lane 0 ``u_rf_b`` ``A_CLK``
earliest arrival (early)            1.955 ns                        1.918 ns
macro clock pins                    2.057 to 2.773 ns               1.918 to 2.416 ns
late arrivals, min to max           2.160 to 3.219 ns               2.120 to 2.494 ns
clock pin slew, worst               258 ps (3 over 150)             89 ps
tree nets across a row              32                              0
balancing pads                      517                             599
setup WNS, TNS (repair)             -1.898, -4.48 ns                -0.370, -1.23 ns
hold WNS, TNS (repair)              -0.108, -1.96 ns                +0.097, 0
setup slow, WNS, TNS (endpoints)    -1.892, -37.0 (84)              -0.680, -2.21 (9)
hold slow, WNS                      +0.029                          +0.027
setup fast, WNS                     +2.489                          +2.253
hold fast, WNS, TNS (endpoints)     -0.204, -0.49 (9)               +0.025, 0
overflow, first route / reroute     0 / 2                           0 / 1
antenna diodes                      439                             391
standard cells                      44,481                          43,748
routed, insertion, skew             3.172, 1.315 ns                 not routed
==================================  ==============================  ==============================

The first row is the tree stage's own view, on ``4_cts.odb`` in a session
of its own with the platform's wire values, and for this run the trunk
estimated as above. With the platform's wire on its trunk this tree reads
0.665 ns, since its pads were sized for the faster trunk. From there to
global routing the release run's skew grew by 0.88 ns and this run's by
0.21 ns.

The release run's latest sinks hang from lane 3's ``rt_clock``, whose
registers lie in channels C1 and C2, on both sides of rows 2 and 3. The
gate's output net carries 0.97 ns of slew into the tree's root buffer,
whose net then crosses the rows. The worst setup path of the release run
ends at lane 2's result buffer (``A_DIN[13]``), as in release attempt 3,
and is not in the tree.

This tree meets both limits at global routing, with 24 ps of skew to
spare, where the release run's misses both. About 0.21 ns of either skew
figure is the 5% early and late derate between the latest late and the
earliest early arrival, and the late arrivals of this tree alone span
0.374 ns.

The estimate at global routing
------------------------------

Three estimates of the trunk disagree. Summed over this run's 118 trunk
nets, the wire delay to each net's latest load is 2.955 ns with the
platform's clock wire, 0.814 ns with the figure above and 2.254 ns with
the global routes. The global router's estimate halves the resistance of
a net with the rule (``clk_trunk_gate_1`` 0.014 ns, 0.026 ns with the rule
removed) but keeps the default capacitance, and it routed the trunk 24%
on Metal2, 29% on Metal3, 19% on Metal4, 12% on Metal5 and 16% on
TopMetal1, close to the mix above. Most trunk hops take a few picoseconds
at global routing. The sum is set by a few branches whose pads stand
across row 4 from their trunk buffer. ``clk_trunk_88`` sits above lane
2's result buffer and feeds five pads in channel C2. Its net is routed
1.5 mm, 576 um of it on Metal5 and only 14 um on TopMetal1, and the branch
to ``clk_pad_409`` takes 0.121 ns, with 0.26 ns of slew at the pad. That
branch carries the latest sink.

The release run's routed database (its route's own ``5_3_fillcell.odb``,
nets renamed as in ``flow/net_names.tcl`` and extracted with the kit's
rules at nominal RC in a session of its own) gives a check on the figure.
Over its 91 trunk nets, the extracted wire delay to each net's latest load
is 0.65 of the platform estimate for the median net, and the figure above
gives 0.27. The sums are 2.064 ns extracted, 2.182 ns with the platform's
wire and 0.603 ns with the figure, and five nets carry a third of the
extracted sum (``clk_trunk_77`` 0.318 ns against 0.095 ns estimated). The
kit's extraction rules hold one width per layer, so the extraction may not
see the double width's lower resistance at all. Either way, the figure
derived here is faster than the trunk that sign-off's extraction sees,
and the tree stage now pads against a trunk that is too fast, by about
0.4 of the platform's wire delay on every hop. The 0.37 of Clock skew
after routing is not confirmed by this measure.

``clock_grt.rpt`` of each run reads 2.334 ns (release) and 1.663 ns
(here) of skew, with earliest sinks at 0.885 ns and 0.831 ns. Those are
fast-corner arrivals: the flow's session holds both corners, and
``get_property arrival_min_rise`` takes the earliest over them, while the
latest is the slow corner's. In a session with the fast libraries only,
``u_seq/stage[90]``, the earliest sink of our report, arrives at
0.831 ns early, and at slow it arrives at 2.255 ns late. This is also why
the report at global routing read 2.08 ns on the second floorplan
(Floorplan redesign, Clock tree at global routing). In a session with
both corners, ``report_clock_latency -clocks clk -scenes`` with the slow
scene and ``-include_internal_latency`` gives the slow corner's own figures (1.918
to 2.494 ns and 0.576 ns of skew on grt-trunk-estimate, as above), but the
flow's report does not use it yet and is unchanged here.

Routed figures
--------------

The release run's routed database, read as above with
``scripts/clock_report.tcl``, gives 3.172 ns of insertion and 1.315 ns of
skew (latest lane 3's ``rotate_a[4]``, earliest lane 0's
``rf_write_address[7]`` at 1.858 ns, macro pins 1.922 to 3.029 ns), close
to its figures at global routing. Read without the renames, the same
database and extraction gave 2.907 and 1.301 ns, because a trunk net and
its driver share a name and the trunk nets then get no parasitics from
the SPEF (0 pF of wire on all 91).

The detailed route of grt-trunk-estimate was started at four threads
(route-trunk-estimate). The reroute after the repair had written a
congestion report with one tile over capacity (x 965 um, y 526 um), but
ended without the router's warning of remaining congestion, which the
release run's reroutes gave twice. The release run's route took 1 h 14 min
at 14 threads and 9.5 CPU hours, about 4 of them in three antenna rounds,
so the first start, with the rounds, was stopped after its first
iteration and the flow's route step was started again without them
(``MAX_REPAIR_ANTENNAS_ITER_DRT`` empty). It went from 16,744 violations
after the first iteration to 58 after the tenth, and was stopped there,
since it could not end and be extracted before the stop time. No routed
database of this tree exists.

What was not run
----------------

- The routed skew of this tree (above). It is the figure that decides,
  and with the trunk figure above it may show the sinks at the end of the
  longest trunk paths late rather than early.
- Sign-off and the closure stage on this tree.
- The fitted layer resistances include vias and pin access of short
  signal nets, so halving them for the trunk is an approximation, and the
  release run's routed trunk above says that the result is too fast. The
  figure was not derived again from the extraction, and no tree was built
  with another.
- Trunk buffers are still placed without regard to the rows, and
  ``clk_trunk_88`` above shows a trunk net with loads across a row that
  routes around a macro.
- The balancing still stops with its groups up to 0.17 ns apart, one pad
  step, as before.

Resistance as merged
--------------------

The runs above use 0.644 ohm/um for the trunk, the layer mix with half
its resistance for the double width. Release attempt 4's routed and
extracted trunk read a median wire delay of 0.65 of the platform's
estimate, above even the single-width mix (0.52 of it in resistance), so
the extraction gives the width no credit. The trunk estimate was merged
with the single-width mix, 1.29 ohm/um (382a70d), and judged only inside
run grt-candidate (``grt-metal3.rst``), whose clock figures were not taken
in a slow-corner session. The routed skew of either figure is not known.
