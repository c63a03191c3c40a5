Routed second pass
==================

The first routed database (commit c0c4f9a, ``routed-first-pass.rst``)
missed setup by 7.27 ns at sign-off, broke the Metal2 spacing rule on the
seams of back-to-back macro rows and had gated clock leaves with 900 ps of
slew. This pass changed the floorplan, the power grid over the macros, the
routing layer settings and the repair after global routing. It was routed
and signed off at commit acbdc24 (run route-second, run signoff-second).

Changes
-------

- Back-to-back macro rows keep a 1.0 um seam, blocked on Metal1 to Metal4
  (``flow/macro_place.tcl``). The channels give up 1 um (south arm) and
  2 um (west arm): S 70.2, M1 210.7, M2 96.3, N2 143.5 and N3 270.5 um.
  ``scripts/check_floorplan.tcl`` now wants a seam of 0.60 to 3.78 um, and
  ``tests/cases/floorplan_bad.tcl`` lowers one result buffer onto its
  register file, which the check rejects::

      FAIL macro_bands  ... g_lane\[0\].u_rb/u_macro sits 0.000 um above row 2,
                        not back to back with a seam of 0.60 to 3.78 um ...

- The SRAM grid's Metal5 straps went from a 20 um to a 40 um pitch, since
  Metal5 is the only horizontal signal layer over a macro row. Static drop
  was 0.75% with the denser straps (full run of c0c4f9a) and is 0.86% now.
- Repair after global routing is on (``SKIP_INCREMENTAL_REPAIR = 0``).
- TopMetal1 keeps its whole capacity in global routing (below), and the
  first global route must end without overflow.

TopMetal1 over the macro rows
-----------------------------

With the first three changes (run grt-seams) global routing ended with 55
tiles of overflow (50 on Metal5) and the repair after it reached -1.01 ns.
The routed database, extracted with sign-off's 1.12 capacitance factor,
read setup -3.52 ns (TNS -268 ns) and hold -0.33 ns, with slews up to
5.6 ns in lane 3 (run route-seams). One of those nets,
``g_lane[3].u_lane/load_operand[7]``, joins two pins 333 um apart on either
side of lane 3's ``rf_a`` and ``rb`` rows. Its guide ran east on Metal5 to
x = 2570 um, down the fabric column on Metal4 and back: 1,349 um of Metal5
and 373 um of Metal4.

TopMetal1 is the only upright layer over a macro row, and a 7.2 um routing
tile holds three of its tracks. The layer adjustment of 0.15 took one of
the three, a third of the capacity. A global route of the same clock-tree
database with TopMetal1's adjustment at zero (run grt-tm1-open):

==========================  ================  ==============
Figure                      adjustment 0.15   adjustment 0
==========================  ================  ==============
overflow (tiles)            55                0
wirelength (um)             5,847,969         5,044,039
TopMetal1 resource, usage   158,976, 7.1%     239,042, 12.7%
Metal5 demand               266,753           200,654
runtime                     8 min 8 s         2 min 32 s
==========================  ================  ==============

and that net then crossed on TopMetal1 in a straight line.

The second pass
---------------

With the adjustment at zero the placement changed a little, the tree's
branches were padded to 2.005 to 2.175 ns (401 pads against 850), and
global routing ended without overflow. Its repair reached setup +0.025 ns
and hold -0.28 ns at the global router's parasitics (run grt-second). The
detailed router converged to no violation and three rounds of antenna
repair left none (run route-second, 4,130,717 um of wire).

Extracted, the routed database is far from that estimate: setup -2.76 ns.
Row crossings still detour. ``g_lane[3].u_lane/load_operand[0]`` (pins
328 um apart across lane 3's rows) runs 1,299 um of Metal5 and 354 um of
Metal4, and its slew is 5.2 ns. Its guide already takes that detour in a
plain global route of the clock-tree database, though TopMetal1 carries
only about one net a tile where it crosses the rows there. Why the global
router declines those tracks is not found yet.

The platform's layer values hide the detours from the repair: Metal5 is
given 0.086 fF/um, while a fit over 19,193 routed nets against the
extraction gives 0.173 to 0.177 fF/um (TopMetal1 0.130 to 0.138 fF/um,
which the platform leaves unset). A trial of global routing with those
values (not landed) read -4.20 ns after repair, so the repair then sees
the problem but cannot buffer it away.

Sign-off (run signoff-second, ``signoff run signoff/vxu.toml -j 14
--record`` on acbdc24's database)::

    fail setup/func/slow_1p08V_125C: -2.7554 ns (at least 0),
      g_lane[3].u_lane/ec_rb_a_word[28]$_DFF_P_/Q to
      g_lane[3].u_lane/rotate_a[0]$_DFF_P_/D; 260 of 11221 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.1122 ns (at least 0), ... 23 of 11213
    fail recovery/func/slow_1p08V_125C: -0.79499 ns (at least 0),
      u_core_reset/q$_DFF_PN0_/Q to u_lsu/store_held[2]$_DFF_PN0_/RESET_B
    fail slew/func/slow_1p08V_125C: 194 pins over; worst
      g_lane[3].u_lane/_1229_/A1 5.22 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 118 pins over; worst
      u_seq/is_scalar[1]$_DFFE_PP_/Q 947.2 fF (at most 600)
    fail slew/func/typ_1p20V_25C: 642.28 ps (at most 150),
      g_lane[2].u_lane/rd_scalar[13]$_DFF_P_/CLK; 123 of 5165 pins over

=========================  ==============================  ==============================
Figure                     first pass (c0c4f9a)            second pass (acbdc24)
=========================  ==============================  ==============================
setup, slow                -7.27 ns, 613 endpoints         -2.76 ns, 260 endpoints
hold, slow / fast          -0.80 / -0.64 ns                -0.009 / -0.112 ns
recovery, slow             -0.83 ns                        -0.79 ns
slew, cap pins (slow)      1,294, 349                      194, 118
clock pin slew (typ)       900 ps, 173 pins                642 ps, 123 pins
port-register skew         0.77 ns (slow)                  within 0.5 ns
clock insertion, skew      3.298, 1.601 ns                 2.580, 0.961 ns
global overflow            88 tiles                        0
static IR drop             0.75%                           0.86% (VDD), 0.50% (VSS)
=========================  ==============================  ==============================

The clock figures are from ``scripts/clock_report.tcl`` with each database's
extracted SPEF. The earliest register is ``u_csr/inj_data[26]`` (1.619 ns),
the latest ``g_lane[3].u_lane/rotate_a[29]`` (2.580 ns).

DRC
---

The kit's back-end rules found nothing on acbdc24's GDS, so the 1.0 um
seams cleared M2.b. The well rules found 660 markers, all NW.b1 along the
three seams (y 573.75, 945.0 and 1363.465 um)::

    5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um

The SRAMs' NWells reach their edge. Abutting rows had merged them, and a
1.0 um seam leaves too little PWell between them. Commit c36563f widens the
seams to 2.0 um (S 70.0, M1 210.1, M2 96.1, N2 142.8 and N3 269.2 um);
its floorplan passes ``scripts/check_floorplan.tcl`` and its global route
ends without overflow, but it has not been routed or checked by the deck.
The front-end rules and all six extra-rule groups found nothing. Group 0
took 78 minutes, and group 4 (the latch-up rules LU.c and LU.c1) 129
minutes::

    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 7719.49 seconds

The run ended with::

    SIGNOFF OPEN vxu (not signed off): 25 passed; open: drc, slack, clocks,
      electrical; not applicable: frozen, rebuilt, levels, faults, record

and ``--record`` wrote its figures to ``runs/signoff.csv``.

What did not work
-----------------

- Clock nets were given Metal4 to TopMetal1 (``set_routing_layers
  -clock``), since a leaf net of lane 2's ``rd_clock`` had run about 400 um
  of Metal2 through a column gap in the first pass. The routed clock nets
  still use Metal2 and Metal3 (the leaf net of ``rd_scalar[13]`` has 37
  Metal2 and 41 Metal3 segments), so the setting was removed.
- A repair stage on the routed database (``flow/route_repair.tcl`` at
  e6c23e9): extract, scale as sign-off does, repair, legalize the new cells,
  route again. The detailed router stopped on 61 of its own wires when it
  read them back (``[ERROR DRT-1010] Unsupported non-orthogonal wire``),
  so the stage rerouted every signal net along its guides, and
  ``repair_antennas`` needed ``-allow_congestion`` to avoid
  ``[ERROR DRT-0352] Input route guides are congested``. On the second
  pass it made setup worse, -2.76 to -6.48 ns (TNS -199 to -1,066 ns):
  the reroute lengthened the crossings, and the resizer could not buffer
  with extracted parasitics (``makeBufferedNet failed``). It was taken out
  at acbdc24.

Next
----

- Find why global routing leaves TopMetal1 unused over the rows, or give
  the crossing buses a register or a buffer in each channel by placement.
- Correct Metal5 and TopMetal1 in the estimates once the crossings are
  short enough to repair.
- The recovery misses are the core reset's fanout from ``u_core_reset``.
