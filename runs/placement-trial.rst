Placement trial
===============

The first placements of the full four-lane design on the L floorplan, with
scan flops, clock gates, 5% derates and 0.2 ns setup uncertainty. Both runs
used the flow through ``place_repair_timing`` on eight threads and were
read with ``scripts/report_placement.tcl``. The RTL is that of 26181db in
both. The first run used an earlier state of the flow files with flat
synthesis and ``ABC_AREA = 1``; the second used those of 1f40407, with
``SYNTH_HIERARCHICAL = 1`` and ``ABC_AREA = 0``.

Area script
-----------

With ``ABC_AREA = 1`` synthesis gave 32,134 cells (6,765 of them ABC
buffers, removed before the floorplan). Before repair the worst slack was
-6.91 ns, mostly on control nets that fan out across the die through chains
of one-drive buffers. After repair:

::

    worst slack max -1.66
    tns max -223.82
    g_lane[0].u_lane.return_data[14]$_DFF_P_/D ... -1.01 (VIOLATED)

The X2 path of every lane was a chain of about sixty ``sg13g2_nand2_2`` gates:
ABC's area script had rebuilt the 33-bit prefix adder of the multiplier's
final add as a ripple adder.

Hierarchical synthesis and the speed script
-------------------------------------------

Flat synthesis also merged the lanes' equal control registers, so one
register drove all four lanes across the die. ``SYNTH_HIERARCHICAL = 1``
keeps one copy in each lane, and ``ABC_AREA = 0`` keeps the prefix
structure. Together they give fewer cells (28,202 with 15 macros, 2,654
buffers and 52 ties; 4,249 flops and 42 clock gates). Which of the two
changes gave how much of the gain was not measured.

==========  =========  =========
Stage       Before     After
==========  =========  =========
WNS (ns)    -1.66      -0.52
TNS (ns)    -223.8     -3.52
X2 slack    -1.01      -0.001
==========  =========  =========

The worst path of each stage after the change (``report_placement.tcl``):

::

    stage     slack  endpoint
    RD        0.033  g_lane[0].u_lane/ec_rf_b_word[36]$_DFF_P_/D
    EC       -0.521  g_lane[3].u_lane/rotate_a[16]$_DFF_P_/D
    X1       -0.241  g_lane[0].u_lane/x2_row_x[19]$_DFF_P_/D
    X2       -0.001  g_lane[2].u_lane/return_data[14]$_DFF_P_/D
    WB       -0.470  g_lane[2].u_rb/u_macro/A_DIN[19]
    CM        0.057  g_lane[3].u_rb/u_macro/B_MEN
    seq      -0.117  u_seq/ev_rb_corrected$_DFF_PN0_/D
    lsu      -0.033  u_lsu/store_first[41]$_DFF_P_/D

Channel densities, from the same report, are 42 to 49% in the lane channels
M1 and M2 and in N2, 3.5% in N3 and zero in the pin strip S. Lane 1's logic
was placed in N2 and beside the sequencer rather than in N3, so the N3
channel is larger than lane 1 needs in this trial.

What remains
------------

- EC: the check bits of lanes 2 and 3 come from ``rfc_a`` and ``rfc_b`` in
  the outer columns; the worst EC paths also carry ``rebuffer`` chains of
  ten to thirty one-drive buffers that the repair left on them.
- WB: the returned second-pass result shares the encoder that feeds the
  result buffer input, so the cross-die return path reaches ``A_DIN``.
- seq and lsu: the lanes' decoder flags reach the event registers without a
  register, and ``st_ready`` drives the store queue's select logic across
  all data bits.

The RTL changes for WB, seq and lsu are the next step. Not run: clock tree,
routing, hold, and every other corner.
