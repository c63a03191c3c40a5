Closure stage on the routed design
==================================

The sign-off run of the second floorplan (signoff-floorplan-h) missed
setup by 1.256 ns at slow on 89 endpoints, hold by 0.180 ns at slow and
0.159 ns at fast, and had 88 pins over the slew limit and 31 over the
capacitance limit. Most of these sit behind long nets from macro read pins
and from the sequencer, which the repair at global routing saw shorter
than they were routed. The flow now repairs once more on the routed
database, with extracted parasitics, and routes the changed nets again
(``flow/closure.tcl``, make target ``closure`` between ``route`` and
``finish``).

Two earlier attempts at a repair after routing (``routed-second-pass.rst``
and ``routed-third-pass.rst``) failed for two reasons that we now
understand:

- The detailed router stopped on wires it had drawn itself::

      [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(197.76, 211.775)
        end=(198.24, 223.86), layer Metal2 on net net184

  Each such segment runs straight from a pin to a pin. They appeared only
  when the extraction ran in the same session as the router, so the stage
  now extracts in a session of its own (``flow/closure_extract.tcl``) and
  reads the SPEF. With that, the first detailed route of the stage reads
  the database without an error.
- Buffering failed on every net (``makeBufferedNet failed``), because no
  parasitics mode was set for the nets that the resizer changes. The stage
  now calls ``estimate_parasitics -placement`` before it reads the SPEF,
  so unchanged nets keep their extraction and changed ones get estimates.

The stage locks every routed cell, repairs slew and capacitance, then setup
with a 0.1 ns margin and hold with the flow's 0.1 ns margin, legalizes only
new and resized cells, removes the wires of every net whose cells or pins
changed, and routes those nets globally and in detail, with up to three
antenna rounds.

Trials on route-floorplan-h's database
--------------------------------------

Both trials ran on a copy of the routed database of route-floorplan-h
(0f70beb, one antenna round) at eight threads, followed by the flow's
final report.

closure-nominal (code of 136b0fa) read the extraction at nominal RC for
both corners. It started from setup -1.072 ns and hold -0.237 ns, the flow
report's figures, and the final report after its route gave setup -0.16 ns
(TNS -1.76 ns) but 144 hold endpoints, worst -0.19 ns at fast. The clock of
lane 0's ``x1`` registers came 0.17 ns later than before: a clock gate's
input net had been rerouted by the detailed router as a neighbour of the
new wires (``clk_pad_270`` 0.221 ns to 0.395 ns at fast).

closure-rc (c83fe7f) reads the extraction at 1.12 and 0.88 times nominal
capacitance for slow and fast, the RC corners of sign-off, and gives every
clock driver back its master after the repair (none had changed in this
run). It started from exactly sign-off's figures:

::

    worst slack max -1.256
    worst slack min -0.180
    tns max -22.075
    [INFO RSZ-0038] Inserted 45 buffers in 97 nets.
    [INFO RSZ-0051] Resized 133 instances: 133 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 196 hold buffers.
    worst slack max -0.323
    worst slack min 0.100
    VXU closure: 557 cells new, resized or moved, 1133 nets to route
    VXU closure: detailed route at 12.4 min
    VXU closure: written at 20.0 min

The detailed route converged without violations, 57 nets broke the antenna
rule after it and one round cleared them. The figures after the stage come
from the flow's final report (nominal RC, both corners) and from a timing
probe that read that SPEF at each RC corner, one corner per session, with
``constraints/vxu_func.sdc``:

=========================  ==================  ==================  =================
Figure                     before (sign-off)   closure-rc, flow    closure-rc, probe
=========================  ==================  ==================  =================
setup at slow              -1.256 ns (89)      -0.293 ns (12)      -0.394 ns
TNS at slow                -22.1 ns            -0.557 ns           -2.339 ns
hold at slow               -0.180 ns (8)       -                   -0.091 ns
hold at fast               -0.159 ns (53)      -0.168 ns (23)      -0.141 ns
slew pins over             88                  10                  -
capacitance pins over      31                  4                   -
clock insertion, skew      2.784, 0.917 ns     2.693, 0.964 ns     -
=========================  ==================  ==================  =================

The clock figures are from ``scripts/clock_report.tcl`` with the flow's
SPEF. The probe is not sign-off; the release run's sign-off gives the
figures that count.

What is left
------------

- Setup: lane 3's ``ec_rf_b_word[38]`` (-0.39 ns) and lane 1's
  ``wb_rb_word`` bits (-0.10 to -0.11 ns), read registers behind macro
  pins.
- Hold: the route of the stage moves some paths again. Lane 0's
  ``wb_rb_flip[37]`` reads -0.14 ns at fast after a repair that had left
  +0.1 ns.
- The detailed router also reroutes clock nets next to new wires, which
  no router option prevents; the skew moved from 0.917 to 0.964 ns.

Second pass
-----------

From 2366cb8 to ebed8ae the stage ran twice, each pass with its own
extraction, so that the second would repair what the route of the first
moved. A database written by a pass holds that pass's fill, and removing
it after the parasitics were set up stopped the resizer at its first
repair (``[ERROR EST-0104] inconsistent parasitics state``), so fill now
goes first. Clearing the stale guides as well, which 2366cb8 did, left the
detailed router unable to reroute neighbouring nets: the release run's
first pass stalled at 1,511 violations (``release-run.rst``), and with the
guides kept the same pass converged in nine iterations.

A trial of the second pass alone on closure-rc's database started from
setup -0.394 ns, TNS -2.340 ns and hold -0.141 ns, the probe's figures.
Its repair left setup at -0.394 ns (TNS -0.726 ns) and hold at +0.100 ns
with 66 hold buffers and 443 changed cells. Its detailed route stopped in
the third iteration::

    Error: clk_trunk_15_net 2 pin not visited #guides = 14
    Error: clk_trunk_16_net 2 pin not visited #guides = 68
    [ERROR DRT-0206] checkConnectivity error.

The detailed router writes the clock trunk's pin stubs back at the double
width, without their taper, and cannot join them again when it reads them
(``clock-skew.rst``). From d97be3f the stage runs once, on the route's own
database.

The worst setup path of closure-rc does not move in the second pass:

::

    u_rfc_b/u_macro/A_DOUT[27]                     5.654    7.876
    g_lane[3].u_lane/wire11692/X (sg13g2_buf_16)   0.198    8.074   0.684 pF
    g_lane[3].u_lane/wire11688/X (sg13g2_buf_16)   1.113    9.186
    g_lane[3].u_lane/ec_rf_b_word[38]$_DFF_P_/D             9.223
    slack (VIOLATED)                                        -0.394

The check-bit macro ``rfc_b`` stands in the west arm, and lane 3's read
register for its check bits is placed with lane 3's decoder, about 1.1 ns
of wire away, so the wire falls into the macro's read cycle.

A trial repair of the second pass with repeaters every 800 um
(``repair_design -max_wire_length 800``; the resizer gives 1,471 um as its
own spacing, which found only 70 long wires and left the path as it was)
inserted 536 buffers in 482 nets and read setup -0.102 ns before
legalization, with this path at +0.178 ns. The legalizer then moved buffers
up to 243.6 um, off the macro rows, and after global routing the same
nets read -1.54 ns with the router's estimate (lane 2's
``ec_rf_b_word[33]`` behind a ``sg13g2_buf_8`` driving 0.70 pF), so the
setting was not kept. Moving the read registers to the check-bit macros
would not serve either: the decode stage after them has only 0.20 to
2.33 ns of slack from the check bits (least in lane 1's ``ec_rf_a_word``),
too little to take 1.1 ns of wire. These paths need a stage of their own
between the check-bit macros and each lane, as the review finding on the
check-bit macros asks.

Open trunk nets after the incremental route
-------------------------------------------

Release attempt 4 gave the closure's result its first sign-off run, and
51 of the 91 clock trunk nets came out open at a pin
(``release-run.rst``). A probe that ran the closure's steps on the same
database up to its list of nets to reroute found no trunk net and no clock
cell in that list, yet 84 trunk nets had other wire shapes after the
closure than before (counted on ``5_3_fillcell.odb`` and
``5_4_closure_1.odb``). The detailed router, run incrementally in a session
that read the routed database, ripped up trunk nets beside the nets that it
routed and wrote them back without the pin stubs of their double-width
rule. Its own count of violations does not include opens, so it reported
none, and an incremental route on the result stops with DRT-0206, as the
second pass and revision B's ECO did.

From 23e9c4b the closure keeps its repair and its global route for the
changed nets, and then destroys every wire, so that the detailed route
starts from every net's guides, as the route stage does. Run
closure-full-route is that closure on release attempt 4's routed database
(``5_3_fillcell.odb``) at eight threads, beside revision A's sign-off run
and two trial builds:

::

    VXU closure before: setup -2.473 ns, hold -0.393 ns
    VXU closure: 1261 cells new, resized or moved, 2442 nets to route
    [INFO DRT-0199]   Number of violations = 17831.
    [INFO DRT-0195] Start 19th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    VXU closure: detailed route at 63.4 min
    [INFO ANT-0002] Found 58 net violations.

The first iteration met about as many violations as the route stage's
(17,491), and the route converged after 19 stubborn-tile iterations, which
the route stage had not needed. The antenna rounds inserted 97 diodes on
58 nets, then 4, and left none; the closure wrote its database after 94.2
minutes, against 67 for the incremental closure under a similar load.

=====================================  =========================  =========================
Figure                                 incremental closure        closure-full-route
                                       (release attempt 4)        (23e9c4b)
=====================================  =========================  =========================
flow's final report: WNS, TNS          -1.43 ns, -16.8 ns         -1.04 ns, -5.63 ns
sign-off setup at slow                 -2.336 ns, 50 endpoints    -1.868 ns, 56 endpoints
sign-off hold                          -0.001 ns at fast          met
sign-off ``parasitics``                51 nets without            pass
sign-off ``routing``, ``lvs``          51 opens                   pass, pass
clock pin slew at typical              313.7 ps, 3 pins           292.9 ps, 3 pins
clock insertion, skew (flow's SPEF)    3.119, 1.461 ns            3.263, 1.407 ns
=====================================  =========================  =========================

The sign-off figures of closure-full-route come from ``signoff run
--only routing,lvs,parasitics,slack,clocks`` on its database, not from a
full run. The worst setup path is still lane 2's detoured
``rb_a_write_data[77]`` of the release run's global route, and the clock
tree is the release run's, so neither figure shows the changes merged in
5fca583. The ECO of revision B was not run on this database.
