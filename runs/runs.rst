Runs
====

One row per run that decided something. Slack is at the slow corner
(slow_1p08V_125C) in mode ``func`` with placement parasitics, after the
flow's timing repair of that stage; TNS after the tree counts every
violating path start, as the flow's repair reports it. Overflow is the
global router's count of tiles over capacity at the end of its first route
(the corridor run's figure is from its congestion report at iteration 20).
Cells and area are from the placed database, without fill. The routed
rows read the flow's final report (route-first, its own extraction) and
the full sign-off run (signoff-first, extracted at every corner); their
hold column is the worst hold slack at slow, and DRC is the router's count.
The seams rows ran the flow of 7966379 with TopMetal1's global-routing
adjustment still at 0.15 (marked ``*``); route-seams reads the routed
database extracted with sign-off's 1.12 capacitance factor. The grt rows
after the seams give the repair's own figures at the global router's
parasitics, with a setup margin of 0.05 ns. route-second counts cells
without fill, its area without fill and macros, and its hold is the
flow's worst over both corners. signoff-second's DRC figure is the kit's
well-rule count, the only rules with markers. Rows from grt-layer-rc on are
the third pass (``routed-third-pass.rst``): their TNS is the repair's
starting figure; grt-layer-rc (``*``) ran without the tree change of
eac1015, on the tree of c36563f; the ``+`` rows are trials on top of
eac1015 that were not landed. Their hold figure is the hold repair's own,
with its 0.1 ns margin. The floorplan rows (``floorplan-redesign.rst``)
ran candidates B to H of the floorplan on the synthesized netlist of
eac1015 (``b3bf472+``: trials that were not landed as they stood), except
grt-floorplan-h, which is the landed floorplan with the regional reset
release; the cts rows give the repair after the tree with its 0.05 ns
margin, and the grt rows the repair at global routing. The closure rows
(``closure-stage.rst``) ran the closure stage on a copy of
route-floorplan-h's database and read the flow's final report after it;
their hold is the worst over both corners. clock-closure-3
(``clock-skew.rst``) ran the routed rebalance step, not part of the flow,
on route-floorplan-h's database, with slack at slow only. The release
attempts (``release-run.rst``) are ``make signoff`` runs from clean clones;
their overflow is the reroute's after the repair at global routing, and
release-attempt-3's slack is read at sign-off's RC before the closure.
release-attempt-4's sign-off row is revision A's full sign-off run after
the closure, with 51 clock trunk nets open (hold -0.001 ns at fast, DRC the
sign-off markers, cells and area without fill and macros).
The clock tree estimate rows (record Clock tree estimate) ran the tree
and global routing of 8d7a769 on release-attempt-4's placed database; like
release-attempt-4's row, their overflow is the reroute's after the repair
at global routing, and their figures are the repair's own.

The trunk rows (``clock-trunk-channels.rst``) ran the tree and global
routing with the trunk led through the channels between the macro
columns, from a placement rebuilt at four threads that equals
grt-lsu-check-register's; their figures are the repair's own, and their
overflow is the first route's. grt-trunk-reroute adds the full reroute
after the electrical repair and ran from release attempt 6's placement
(flow report 0.00 ns).

The sign-off rows signoff-trunk-30 and post-route-pr3
(``post-route-repair.rst``) are ``signoff run --only`` runs of every
layout and timing group on closure-trunk-30's database and on the
post-route repair's third trial on it; their hold column is the worst at
fast, their cells and area are sign-off's placed figures with fill, and
their DRC column is empty since the decks ran apart (closure-trunk-30:
no marker in the eight groups that ended). release-attempt-8's sign-off
row is revision A's sign-off run of that release (``release-run.rst``),
read before its DRC groups ended; its TNS is sign-off's sum over the 7
failing endpoints. post-route-pr5 and pr6 are trials of the post-route
stage on release attempt 8's closed database (``post-route-repair.rst``);
their figures are the flow's final report at slow. release-attempt-9 is
revision A's second sign-off run of that release; its hold is the worst at
fast, its overflow the first global route's, its DRC the main rule groups'
markers, and its cells and area sign-off's placed figures.
release-attempt-10 is that release's one revision A sign-off run, read
the same way. The eco-trial rows (``eco-revision-b.rst``) are sign-off
runs of revision B made by trials of the ECO on release attempt 9's
revision A: their TNS is sign-off's sum over the failing endpoints, their
hold the sign-off check's verdict and their DRC the router's count;
eco-trial2 ran the first pass alone, eco-trial4 and eco-trial5 the second
pass on its result.
release-attempt-11's row is its post-route repair's own view, where it
stopped (TNS of the ten failing endpoints, hold the repair's with its
0.1 ns margin, overflow the first global route's). release-attempt-12 and
13 are revision A's sign-off runs of those releases, on attempt 11's
stages through the closure, read as release-attempt-10's; attempt 12
failed electrical on one net (``release-run.rst``). release-attempt-14
is revision A's sign-off run of a single ``make signoff`` from synthesis,
read the same way, and so is release-attempt-15. eco-attempt-14 is the
sign-off run of revision B made by ``make eco`` of ac1bff7 on release
attempt 14's revision A, read as the eco-trial rows, with sign-off's cell area.
eco-attempt-15 is revision B's sign-off run within release attempt 15's
``make signoff``, read the same way, with sign-off's placed cells.
Release attempt 16 is four ``make signoff`` runs (16a to 16d), the later
ones on the earlier ones' stages (``release-run.rst``). Its rows are read
as release attempt 15's: release-attempt-16a and 16b are revision A's
sign-off runs of 16a and 16b (runs 16c and 16d timed 16b's database again,
with the same figures), and the eco-attempt-16 rows revision B's sign-off
runs of each; eco-attempt-16c's netlist groups stopped on an instance name
that no Verilog reader takes. release-attempt-17 is revision A's sign-off
run of release attempt 17 (one ``make signoff`` run, ``release-run.rst``),
read the same way; its database has the macro input diodes
(``macro-diodes.rst``), and eco-attempt-17 is that run's revision B, which
was removed later (``release-run.rst``). release-attempt-18 and
eco-attempt-18 are the sign-off runs of release attempt 18's ``make
signoff``, on release attempt 17's flow and an ECO run again within it,
read the same way.

The check-bit rows (``checkbit-placement.rst``) ran placement, the tree
and global routing at four threads from release attempt 4's floorplan;
their WNS and TNS are the repair's own figures at each stage, and the
``+`` rows are earlier states of the placement step. grt-checkbit's first
route kept one overflowing tile and was run again with
``-allow_congestion`` added to the router's arguments, outside the flow's
settings.

===========================  ========  =========  ========  ========  ======  ========  ====  ======  ===============
Run                          Commit    Stage      WNS (ns)  TNS (ns)  Hold    Overflow  DRC   Cells   Cell area (um2)
===========================  ========  =========  ========  ========  ======  ========  ====  ======  ===============
placement-flat-area          26181db   placement  -1.66     -223.8    -       -         -     37,503  570,787
placement-hier-speed         1f40407   placement  -0.52     -3.52     -       -         -     38,308  625,273
placement-registered-ctrl    7c17f65   placement  -0.59     -8.67     -       -         -     39,421  667,696
placement-lane-injection     d199821   placement  -0.26     -4.10     -       -         -     39,230  685,219
placement-outline-52         4ee4981   placement  -0.72     -12.5     -       -         -     39,321  687,264
cts-stock                    4ee4981   cts        -0.85     -383      met     -         -     -       -
grt-stock                    4ee4981   grt        -         -         -       238       -     -       -
placement-corridors          8bb9176   placement  -0.32     -0.47     -       ~950      -     39,454  688,177
cts-trunk                    40fc995   cts        -0.98     -435      met     -         -     -       -
grt-trunk                    40fc995   grt        -         -         -       88        -     -       -
route-first                  c0c4f9a   route      -6.04     -556      -0.8    88        0     44,373  799,399
signoff-first                c0c4f9a   sign-off   -7.27     -869      -0.80   -         open  -       -
grt-seams                    7966379*  grt        -1.01     -7.0      -0.41   55        -     -       -
route-seams                  7966379*  route      -3.52     -268      -0.33   55        0     -       -
grt-tm1-open                 7966379   grt        -         -         -       0         -     -       -
grt-second                   acbdc24   grt        +0.03     0.0       -0.28   0         -     -       -
route-second                 acbdc24   route      -2.04     -86.5     -0.16   0         0     44,722  809,369
signoff-second               acbdc24   sign-off   -2.76     -188      -0.01   -         660   -       -
grt-layer-rc                 eac1015*  grt        -1.07     -410      -0.49   0         -     -       -
cts-gather                   eac1015   cts        -0.61     -358      met     -         -     -       -
grt-gather                   eac1015   grt        -1.18     -448      -0.66   0         -     -       -
place-lanes                  eac1015+  cts        -3.61     -736      met     -         -     -       -
cts-timing-driven            eac1015+  cts        -0.10     -263      met     -         -     -       -
grt-timing-driven            eac1015+  grt        -5.56     -468      -0.60   0         -     -       -
placement-reset-release      c2332cc   placement  -0.068    -0.148    -       -         -     -       -
cts-floorplan-b              b3bf472+  cts        -0.19     -259      met     -         -     -       -
cts-floorplan-c              b3bf472+  cts        +0.01     -258      met     -         -     -       -
grt-floorplan-d              b3bf472+  grt        -         -         -       323       -     -       -
cts-floorplan-f              b3bf472+  cts        -0.36     -293      met     -         -     -       -
cts-floorplan-g              b3bf472+  cts        -0.13     -265      met     -         -     -       -
grt-floorplan-h-frozen       b3bf472+  grt        +0.03     -262      met     0         -     -       -
grt-floorplan-h              0f70beb   grt        -0.87     -268      met     0         -     -       -
ci-floorplan-h               15c7d89   placement  -0.470    -0.529    -       -         -     -       -
route-floorplan-h            0f70beb   route      -1.07     -5.89     -0.24   0         0     44,590  818,581
cts-macro-registers          43c8a1d+  cts        -0.49     -340      met     -         -     -       -
signoff-floorplan-h          0f70beb   sign-off   -1.26     -22.1     -0.18   -         5     -       -
closure-nominal              136b0fa   closure    -0.16     -1.76     -0.19   -         0     -       -
closure-rc                   c83fe7f   closure    -0.29     -0.56     -0.17   -         0     -       -
clock-closure-3              27b5fd0+  route      -1.02     -9.04     -0.27   -         0     -       -
release-attempt-1            136b0fa   grt        -         -         -       >0        -     -       -
release-attempt-2            c83fe7f   grt        -         -         -       2         -     -       -
release-attempt-3            14878cc   route      -2.47     -102.6    -0.39   2         0     -       -
release-attempt-4            c02a866   grt        -2.01     -284      met     2         -     -       -
release-attempt-4            c02a866   sign-off   -2.34     -39.1     -0.00   2         132   46,145  844,680
cts-trunk-estimate           8d7a769   cts        -0.27     -290      met     -         -     -       -
grt-trunk-estimate           8d7a769   grt        -0.38     -287      met     1         -     -       -
cts-checkbit-shared-gates    c02a866+  cts        -         -         -       -         -     -       -
grt-checkbit-ties            c02a866+  grt        -0.155    -265.8    -0.10   0         -     -       -
cts-checkbit                 bab87ef   cts        -0.330    -298.3    met     -         -     -       -
grt-checkbit                 bab87ef   grt        -0.015    -261.0    -0.73   1         -     -       -
grt-metal3                   645c0af   grt        -1.03     -360      met     0         -     -       -
grt-candidate                ed9224f+  grt        -0.97     -330      met     >0        -     -       -
ci-lsu-check-register        aedde4e   placement  -0.073    -0.125    -       -         -     -       -
release-attempt-5            83876ac   grt        -0.97     -330      met     0         -     -       -
release-attempt-5            83876ac   sign-off   -1.25     -6.75     met     0         open  44,608  814,314
grt-lsu-check-register       aedde4e   grt        -0.06     -259      met     1         -     -       -
grt-trunk-edge               bc97da7+  grt        -3.68     -259      -0.003  0         -     -       -
grt-trunk-middle             bc97da7+  grt        -3.71     -259      met     0         -     -       -
grt-trunk-reroute            e8099a9+  grt        -0.42     -265      met     0         -     -       -
release-attempt-6            ad6fae4   grt        -0.62     -333      met     2         -     -       -
route-trunk-reroute          e8099a9+  route      -1.37     -10.2     -       0         0     -       -
closure-trunk-30             e8099a9+  closure    +0.09     0.00      met     -         0     -       -
signoff-trunk-30             e8099a9+  sign-off   +0.015    0.00      +0.042  -         -     44,577  816,720
post-route-pr3               0b5487f+  sign-off   -0.007    -0.007    -0.042  -         -     -       816,860
release-attempt-8            93050df   sign-off   -0.161    -0.361    -0.071  -         -     -       -
post-route-pr5               fb25c8f+  finish     +0.16     0.00      -       -         -     -       -
post-route-pr6               b876627   finish     -1.80     -29.37    -       -         -     -       -
release-attempt-9            edd6505   sign-off   +0.067    0.00      +0.027  0         0     44,770  819,626
release-attempt-10           a83635c   sign-off   +0.067    0.00      +0.027  0         0     44,770  819,626
eco-trial2                   34b22d4+  sign-off   -0.240    -3.873    met     -         0     -       -
eco-trial4                   724c207+  sign-off   -0.193    -1.060    met     -         0     -       -
eco-trial5                   724c207+  sign-off   -0.139    -0.585    met     -         0     -       -
release-attempt-11           b3c8452   closure    -0.282    -1.2      +0.100  0         0     -       -
release-attempt-12           5407a31   sign-off   +0.073    0.00      +0.045  0         0     45,110  825,345
release-attempt-13           3d008e6   sign-off   +0.087    0.00      +0.043  0         0     45,111  825,423
release-attempt-14           ccfebe0   sign-off   +0.087    0.00      +0.062  0         0     46,041  833,920
eco-attempt-14               ac1bff7   sign-off   -0.575    -9.551    +0.023  -         0     -       843,394
release-attempt-15           f1a9e46   sign-off   +0.071    0.00      +0.090  0         0     46,396  841,450
eco-attempt-15               f1a9e46   sign-off   -0.400    -3.336    +0.091  -         4     46,817  847,024
release-attempt-16a          d13e68e   sign-off   -0.061    -0.061    +0.080  0         0     45,220  825,349
eco-attempt-16a              d13e68e   sign-off   -0.057    -0.079    +0.080  -         0     45,686  830,251
release-attempt-16b          3b776a6   sign-off   +0.069    0.00      +0.082  0         0     45,235  825,594
eco-attempt-16b              3b776a6   sign-off   -0.012    -0.012    +0.079  -         0     45,537  829,602
eco-attempt-16c              e3aeae7   sign-off   +0.060    0.00      +0.084  -         0     45,543  829,723
eco-attempt-16d              93f77df   sign-off   +0.060    0.00      +0.084  -         0     45,543  829,723
release-attempt-17           6166ac2   sign-off   +0.060    0.00      +0.053  0         0     46,246  831,752
eco-attempt-17               6166ac2   sign-off   +0.039    0.00      +0.053  -         0     46,588  836,076
release-attempt-18           c79eec6   sign-off   +0.060    0.00      +0.053  0         0     46,246  831,752
eco-attempt-18               c79eec6   sign-off   +0.039    0.00      +0.053  -         0     46,588  836,076
===========================  ========  =========  ========  ========  ======  ========  ====  ======  ===============

Records
-------

- ``placement-trial.rst``: the first two placements of the full design, the
  synthesis script change between them and the paths that remain.
- ``registered-controls.rst``: the RTL timing changes of 7c17f65 and why
  the worst slack did not improve.
- ``lane-injection.rst``: lane-local injection, the split load-operand
  decoder and Booth digits in RT, which met the trial bound.
- ``outline-52.rst``: placement, clock tree and global routing on the 52%
  outline, the soft blockages tried in the column gaps, and the RTL changes
  that followed.
- ``clock-trunk.rst``: the project's own clock trunk, which met the clock
  limits.
- ``routed-first-pass.rst``: the first routed database and the first full
  sign-off run on it.
- ``routed-second-pass.rst``: the macro row seams, TopMetal1 over the rows,
  repair at global routing, the repair stage on the routed database that
  was taken out again, and the second full sign-off run.
- ``routed-third-pass.rst``: extracted layer values at global routing, tree
  buffers beside their loads, and the trials of lanes held to their columns,
  timing-driven placement and a second repair on the routed database.
- ``floorplan-redesign.rst``: the second floorplan, designed from the data
  flow, and the five candidates before it, judged after the tree and at
  global routing.
- ``reset-release.rst``: the core reset released through one register per
  region, against the recovery miss of signoff-second, placed but not yet
  routed.
- ``eco-revision-b.rst``: revision B made by the ECO on the second routed
  database, its cell count and its load/store port paths.
- ``clock-skew.rst``: why the clock skew grows after routing, and a step
  that balances the branches again on the routed design.
- ``release-run.rst``: the ``make signoff`` runs from clean clones, the
  attempts that stopped and why, and the stage times.
- ``closure-stage.rst``: the repair on the routed database with extracted
  parasitics at sign-off's RC corners, and why the earlier attempts at it
  failed.
- ``clock-tree-estimate.rst``: the trunk estimated at the tree stage with
  its rule's resistance and capacitance, taps and clock gates split by
  band between the macro rows, and the clock figures at global routing.
- ``grt-metal3.rst``: Metal3's reserve at global routing cut from 50% to
  30%, against the detours in channel C2, alone and combined with the
  check-bit placement and the trunk estimate (grt-candidate).
- ``checkbit-placement.rst``: the check-bit read registers set where the
  read and decode stages keep equal slack, with copies of their clock
  gates, judged after the tree and at global routing against release
  attempt 4.
- ``clock-trunk-channels.rst``: where the core clock's skew at global
  routing came from (trunk nets detoured round the macro rows), the trunk
  led through the channels between the macro columns, the read data
  detours of lane 2's result buffer that both trial runs showed, which
  came from the incremental reroute after the electrical repair, and the
  full reroute that removed them (grt-trunk-reroute).
- ``lsu-check-register.rst``: the load check bits registered, which takes
  the encoders off the path from the load head to every lane's port A
  enable, checked against the unit before it and placed by ``make ci``.
- ``check-select.rst``: the select of the load check registers in a
  module of its own, after synthesis had put five gates behind the
  encoders on revision B's failing load paths.
- ``closure-margins.rst``: the closure's electrical repair at half the
  limits, its antenna repair at global routing, and copies of tree buffers
  over the fanout limit, judged on the check bits' routed database.
- ``macro-diodes.rst``: the antenna fault at an SRAM input that the
  router's check does not see, a diode beside every SRAM input, the
  check that each pin keeps one, and the strict antenna check on the GDS.
- ``post-route-repair.rst``: sign-off on the channel trunk's closed
  database, the causes of its three misses (scan inputs, macro read-data
  capacitance, one antenna net), and the post-route repair stage with its
  trials.
