Check-bit register placement
============================

The check-bit macros ``rfc_a``, ``rfc_b`` and ``rbc`` stand in column 1 of
the west arm. Every lane registers their read data with its own words in
RD (bits 38 to 32 of ``ec_rf_a_word``, ``ec_rf_b_word`` and
``ec_rb_a_word``), registers the compare read of ``rbc`` port B in
``wb_rb_word``, and decodes both in the next cycle. That makes 112
registers on the check-bit macro outputs. Global placement is not timing
driven (``routed-third-pass.rst``), so the placer drew these registers to
the lanes' decoders, and the read cycle carried the whole crossing. After
the macro's clock-to-output the read cycle keeps about 1.24 ns at
placement, against up to 2.2 mm of wire to lane 3.

How the crossings stood
-----------------------

We measured every crossing on the databases of release attempt 4 (c02a866,
``make signoff`` at 14 threads in its own build folder) with a probe kept
outside the repository. It reads each stage's database at the slow corner
with that stage's parasitics: placement estimates on ``3_place.odb`` and
``4_cts.odb``, global routes on ``5_1_grt.odb``. "Read" is the setup slack
from the macro pin to the register, "decode" the worst setup slack of the
paths that start at the register, and "pin" the distance from the macro
pin to the register. Values are the worst of the seven bits, distances
their mean.

On the placed database the read slack falls by 0.82 ns per mm of distance
(fit over the 112 registers, 1.28 ns at the pin), while the decode stage
keeps 1.23 to 3.55 ns. At global routing the read stage was down to
-1.525 ns (``u_rfc_a`` ``A_DOUT[15]`` to lane 2's ``ec_rf_a_word[33]``)
and lane 2's ``ec_rb_a_word[37]`` decode to -1.285 ns, the third and sixth
worst endpoints of the design.

The write direction crosses the same distance but is not critical for
setup. The commit check bits (``cm_code`` through ``rf_write_check``) reach
both ``rfc`` write ports with 3.3 ns or more at every stage in both builds,
and the worst path to most ``B_DIN`` pins starts at the lane's injection
register ``rf_write_apply``. The first-pass check bits reach ``rbc``
``A_DIN`` through the sequencer's select, whose register
``u_seq/rbc_a_select`` starts the worst path (+0.343 ns at global routing,
hold +0.103 ns at fast). ``cm_code`` itself has 3.2 ns or more before it,
and the stage after it is the compare into the sequencer (-0.577 ns at
global routing), so moving it towards the ``rfc`` pins would only lengthen
that. The write side is left as placed.

Fix
---

``flow/checkbit_place.tcl`` runs first in the hook after global placement
(``flow/post_global_place.tcl``), before the notch clearance and scan
stitching, and is listed among the placement stage's inputs in
``flow/stages.tcl``. It works as follows:

- It finds every register whose D is an output of the three macros, the
  macro pin, and the centre of the register's loads with scan pins left
  out.
- It sets every register at its pin and reads the read stage's wire-free
  slack ``a`` at D, then sets every register at the centre of its loads and
  reads the decode stage's wire-free slack ``b`` at Q, each after
  ``estimate_parasitics -placement``.
- With a wire delay ``k`` per unit length and the Manhattan distance ``L``
  from pin to loads, a register at fraction ``f`` of the way leaves
  ``a - k f L`` to the read stage and ``b - k (1 - f) L`` to the decode
  stage. They are equal at ``f = (a - b + k L) / (2 k L)``, clipped to 0
  and 1, where both keep ``(a + b - k L) / 2``. ``k`` is the 0.82 ns/mm of
  the fit above. A point on a macro or its halo goes to the nearer edge
  above or below it.
- Each register's own tie cells go with it.
- For each clock gate whose registers moved (the ``ec`` and ``wb_rb``
  gates of every lane), a copy of the gate with the same ``CLK``, ``GATE``
  and ``SCE`` nets drives the moved registers from among them. The tree
  hook finds it on the clock net like any other gate and feeds it from
  the trunk.

The flow's repair, legalization and tree then run as before. The hook's
lines in run grt-checkbit:

::

    VXU check bits: checkbit_lane3_ec_gate clocks 21 registers
    VXU check bits: u_rfc_a A lane 3       f 0.00 to 0.00, 1817 to 1959 um, balanced slack 1.236 ns
    VXU check bits: u_rfc_b A lane 2       f 0.00 to 0.07, 2051 to 2226 um, balanced slack 1.121 ns
    VXU check bits: u_rfc_b A lane 3       f 0.21 to 0.30, 2181 to 2304 um, balanced slack 0.696 ns
    VXU check bits: u_rbc A lane 3         f 0.00 to 0.05, 2090 to 2215 um, balanced slack 1.150 ns
    VXU check bits: u_rbc B lane 0         f 0.00 to 0.00, 1348 to 1469 um, balanced slack 1.244 ns

The decode stage has more wire-free slack than the read stage's 1.24 ns on
every crossing but lane 3's ``rfc_b``, so almost every register goes to
its pin. Lane 3's ``rfc_b`` registers stop 468 to 666 um from the pin, and
a few bits of lane 2's ``rfc_b`` and lane 3's ``rbc`` port A a little way
out.

Trials
------

Two earlier states of the step were run from the same floorplan, each
with the flow of c02a866 otherwise (``+`` in ``runs.rst``).

- cts-checkbit-shared-gates: without gate copies and tie cells. The moved
  registers stayed on their lanes' gated clocks, and the tree hook padded
  every branch to the far registers, above the specification's 3.0 ns
  insertion. The run was stopped in the tree's repair.

  ::

      VXU clock balance: 816 pads in 11 passes, target 3.849 ns, groups 3.680 to 3.849 ns

- grt-checkbit-ties: with gate copies, tie cells left in the lanes. Each
  moved register's ``RESET_B`` tie stayed beside its decoder, 96 nets of
  1.3 to 2.1 mm (126 mm on the global placement). The first global route
  ended without overflow after 59 extra iterations at 5.03 m against
  4.80 m, with the crowded tiles in gap 1, and long nets went around
  them. ``u_seq/_1145_`` (``sg13g2_inv_1``) then drove 1.05 pF, and the
  worst setup path at global routing was -2.609 ns
  (``u_csr/cfg_retry_limit[1]`` to ``u_seq/cm_retry_allowed``, +3.861 ns
  in release attempt 4). Every check-bit read path kept at least +0.630 ns
  (read) and +0.944 ns (decode) in this run.

Results
-------

Placement, the tree and global routing of bab87ef ran in this build at
four threads from the floorplan of release attempt 4, whose placement is
the reference (same synthesized netlist and global placement, since the
step runs after it). The first global route ended after 60 extra
iterations with one Metal5 tile over by one track in channel C2
(x 1843 um, y 727 um), so the flow stopped (``GRT-0116``). Release
attempt 4 had three tiles near it at iteration 20 and ended without
overflow. Global routing was then run once more on the same tree
with ``-allow_congestion`` added to ``GLOBAL_ROUTE_ARGS`` on the command
line, and the grt-checkbit figures below come from that run.

=====================================  ====================  ====================
Figure                                 release attempt 4     grt-checkbit
=====================================  ====================  ====================
placement: legalized HPWL              3.039 m               3.060 m
placement: WNS, TNS (flow report)      -4.87, -191.6 ns      -4.85, -175.8 ns
placement: check-bit read, decode      -0.532, +1.233 ns     +0.795, +0.269 ns
tree: balance target, pads             2.487 ns, 517         2.358 ns, 590
tree: repair WNS, TNS, endpoints       -0.388, -308.0, 12    -0.330, -298.3, 4
tree: hold buffers                     1,752                 1,498
tree: check-bit read, decode           -0.158, +0.945 ns     +0.625, +0.722 ns
grt: first route overflow, wire        0, 4.801 m            1, 4.809 m
grt: tiles over after the reroutes     2                     7
grt: repair WNS, TNS, endpoints        -2.012, -283.5, 4     -0.015, -261.0, 1
grt: hold repair, final                +0.100 ns             -0.729 ns
grt: WNS, TNS at slow (probe)          -1.892, -37.0 ns      -1.164, -9.38 ns
grt: worst hold at fast (probe)        -0.204 ns             +0.059 ns
grt: WNS, TNS (flow report)            -1.90, -4.48 ns       -0.75, -1.36 ns
grt: clock insertion, skew             3.219, 2.334 ns       2.858, 1.990 ns
grt: check-bit read, decode            -1.525, -1.285 ns     +0.617, -0.226 ns
grt: rbc A_DIN setup, hold at fast     +0.343, +0.103 ns     +0.598, +0.126 ns
grt: rfc B_DIN hold at fast            +0.060 ns             +0.102 ns
=====================================  ====================  ====================

The check-bit figures are the probe's, worst over the 112 read registers.
Placement figures are before the flow's timing repair. Per crossing at
global routing:

=========  ====  =========  =========  =========  =========  =========  =========
Crossing   Lane  Pin, rel.  Pin, new   Read, rel  Read, new  Dec. rel.  Dec. new
=========  ====  =========  =========  =========  =========  =========  =========
rfc_a         0        820         15      0.241      1.028      2.049      1.765
rfc_a         1        125         14      0.891      1.139      0.841      0.482
rfc_a         2       1095         16     -1.525      1.132      1.864      2.049
rfc_a         3       1854         17      0.160      1.146      1.805      1.174
rfc_b         0        993         16     -0.031      1.025      2.201      1.527
rfc_b         1        201         15      0.863      1.024      1.684      1.533
rfc_b         2       2027         54     -0.391      1.080      2.008     -0.226
rfc_b         3       2147        545     -0.253      0.617      1.991      1.466
rbc A         0       1551         19      0.070      0.760      2.085      1.927
rbc A         1       1232         19      0.612      0.734      0.987      1.538
rbc A         2       1280         18      0.331      0.775     -1.285      1.711
rbc A         3       2027         28     -0.069      0.831      2.401      0.533
rbc B         0       1348         18      0.051      0.834      2.466      1.732
rbc B         1        729         17      0.374      0.866      2.742      1.785
rbc B         2        545         18      0.601      1.000      2.436      1.548
rbc B         3       1078         18      0.101      0.853      3.112      1.750
=========  ====  =========  =========  =========  =========  =========  =========

Distances are in um, slacks in ns. Every read stage now keeps +0.617 ns or
more, and the release run's check-bit misses are gone. One
crossing is below 0.3 ns: bits 32 and 33 of lane 2's ``ec_rf_b_word``,
which the step set 152 and 126 um from the pin, decode at -0.202 and
-0.226 ns. Their ``sg13g2_sdfrbpq_1`` drives 0.19 pF into a ``buf_8`` that
carries 0.59 pF of wire to the decoder, and the copy gate's clock reaches
them 0.18 ns after the clock of ``rotate_b[28]``. The repair at global
routing saw these paths met (its worst was -0.015 ns elsewhere), so the
reroutes after it, which kept seven tiles over, are the likely cause. This
was not traced net by net.

With the gate copies the insertion stays inside 3.0 ns (2.858 ns, against
3.219 ns in release attempt 4). The skew fails in both
runs, set by the earliest sinks at 0.87 to 0.89 ns (lane 0's
``inj_word[37]`` and a store ``beat`` register of ``u_lsu``), which the
check-bit step does not move. The hold repair at global routing stopped at
-0.729 ns on the scan input of lane 2's ``rd_pass``, whose chain neighbour
``beat_slot[0]`` sits about 10 um away on an ungated tap while ``rd_pass``
is on lane 2's gated ``rd_clock``. The trial grt-checkbit-ties stopped the
same way at -0.101 ns on lane 2's ``rt_op[1]``. The probe on the final
database reads +0.059 ns at fast.

An RTL stage
------------

If the check-bit crossings must keep more than the balance gives, the
crossing needs a cycle of its own: the check bits registered at the pins in
the west arm in RD, carried to the lane in a new stage, then decoded. The
lanes' data words would wait one cycle with them, so every stage after RD
moves by one. Commit then lands at ``t+8``, which uses the whole bound of 8
cycles from the second-pass read to the committed write, and the next
operation reads slot ``k`` at ``T0+16+k``, on the same edge as that slot's
commit. One operation per 16 cycles would then need a bypass from the
commit data to the operand registers, or a gap cycle per operation (17
cycles, about 6% fewer operations). The same holds for the compare read of
``rbc`` port B, which would delay the compare and the commit by the same
cycle. Since balancing left one crossing below 0.3 ns only after the
reroutes, we do not propose that stage yet.

Not run
-------

- Detailed routing, the closure stage and sign-off of the new placement,
  and release attempt 4's own routed figures beside them.
- An equivalence check of the netlist with the eight gate copies, and the
  project's scan-flush and four-state checks on it. The scan chains were
  stitched after the move and hold the moved registers.
- The placement repair (``make place-repair``) on either placement, so
  the placement rows are before the flow's timing repair.
- A second placement seed, and any corner but slow for setup.
- The first global route of grt-checkbit does not meet the flow's rule of
  no overflow, so bab87ef cannot land as it stands. Whether the one tile
  in C2 comes from the step or from the sensitivity of that corner of C2
  (three tiles at iteration 20 in release attempt 4) was not checked.
- ``k`` comes from the placed database. At global routing the moved wire
  costs less where the repair buffered it and more where a reroute
  lengthened it, and the step does not see either.
