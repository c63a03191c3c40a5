The 52% outline: placement, clock tree and global routing
=========================================================

At RTL freeze the die grew from the trial 2772 x 1848 um to 2892 x 1928 um,
whose core L starts placement at 52.0% (commit 4ee4981). The channels grew
with it: S 70.4, M1 211.2, M2 96.6, N2 144.2 and N3 271.8 um, and each gap
between the macro columns from 18.6 to 79.0 um.

Placement
---------

The same RTL placed worse on the larger die, because every path from the
sequencer to the lanes grew longer. After placement repair (run
placement-outline-52):

::

    g_lane[1].u_lane/rb_b_enable$_DFF_PN0_/D  6.42  7.23  -0.80 (VIOLATED)
    g_lane[3].u_lane/rb_a_enable$_DFF_PN0_/D  6.58  7.15  -0.57 (VIOLATED)

Both begin at a lane's CM compare register (``cm_code``), pass the compare
into the sequencer's failure term and end at another lane's registered
port enable for the next cycle. A failure kept the next compare read and the
next first-pass write off the result buffer, so the compare of one lane sat
in front of the port controls of all four.

Clock tree
----------

The stock tree (``clock_tree_synthesis`` with sink clustering, clusters of 8
within 60 um, buffers every 100 um) on that placement, measured by
``scripts/clock_report.tcl``:

::

    clock clk: 4989 register and gate pins, 30 macro pins
      latest arrival      3.428 ns  g_lane[1].u_lane/rf_a_address[5]$_DFF_P_/CLK
      earliest arrival    2.225 ns  g_lane[0].u_lane/wb_rb_word[38]$_DFF_P_/CLK
      macro pins          2.385 to   3.095 ns
    FAULT clk: insertion 3.428 ns over 3.0 ns
    FAULT clk: skew 1.204 ns over 0.6 ns

The builder put all 1,371 ungated registers under one H-tree over the L's
bounding box, 14 to 15 buffers deep; the latest sink hung from a 1,400 um
leaf net into the west arm. It treated the 45 clock gates as macros, on a
tree of its own eight levels deep, and balanced the two with 182 delay
buffers, seven of them at the root of every ungated register. Setup after
the tree and its repair was -0.847 ns (TNS -383 ns), hold met with 729
buffers.

Global routing
--------------

With the tree's default non-default rules, global routing did not finish:
each round of 30 congestion iterations ended with 60 to 190 tiles over, the
router then gave up the double spacing of some clock nets and started
another round, and after five rounds (38 minutes) the run was stopped. The
tiles over capacity were at the west end of column 3's channel M2 beside
``rfc_b``, in the gaps between the macro columns and in the west strip.

Soft blockages over the column gaps beside the macro rows were tried on a
fresh placement. Placed timing improved (-0.32 ns, TNS -0.47 ns), but global
routing then overflowed on about 950 tiles, over the macros of column 2 and
at the west end of column 3's channel M2, so the blockages were dropped: the
gaps are the only passage for Metal2 and Metal4 between the channels, and
keeping cells out of them did not free their tracks.

Built without non-default rules (``-apply_ndr none``), the tree routed
globally in one round of 7:43 minutes with 238 tiles over (run grt-stock:
the RTL and floorplan of 4ee4981 with the tree and global routing settings
that landed in a59d7bc and e238931), 195 of them on
Metal5 over the macro rows, where the grid's Metal5 straps take most of the
tracks. The router keeps that overflow (``-allow_congestion``) for the
detailed router.

What followed
-------------

- The RTL no longer lets a failing compare cancel the next compare read or
  the next first-pass write (commits after the freeze, each with its
  reason); the worst path then moved to the load/store unit's beat
  agreement, reached from the injection fields across the die, which the
  load/store unit now copies.
- A clock trunk of the project's own (``flow/clock_trunk.tcl``) replaces the
  stock top of the tree; see ``clock-trunk.rst``.
