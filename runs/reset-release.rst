Regional release of the core reset
==================================

The full sign-off run of acbdc24 (signoff-second) missed recovery by
0.79 ns at slow on 18 endpoints. Every failing path started at the core
reset synchronizer and ran through the test mode mux to the 480 reset pins
of the core, on one net that the flow had buffered with ``sg13g2_buf_1``
fanout cells across the die:

::

    Startpoint: u_core_reset/q$_DFF_PN0_
      2.37 u_core_reset/q$_DFF_PN0_/Q
      3.16 _02_/X (sg13g2_mux2_1)
      7.75 fanout11331/X (sg13g2_buf_1)       slew 2.66 ns
      9.55 u_lsu/store_held[2]$_DFF_PN0_/RESET_B
     -0.79 slack (VIOLATED)

Commit b4c9080 registers the release once more in each region of the core
(``vxu_reset_stage``): one register in each lane, one each for the
sequencer, the load/store unit and the core side of the configuration unit.
rst_n clears them directly, and their input is the synchronizer's output,
so assertion stays immediate and the release comes one ``clk`` edge later.
The synchronizer now drives only the seven release registers, and each
release register drives only its own region. In test mode each stage passes
rst_n straight through, as the single mux did before. Synthesis keeps every
module, so the seven registers stay separate, and ``(* keep *)`` on the
register keeps them apart under flat synthesis too, where opt_merge would
join them.

Reset pins on each regional net of the synthesized netlist:

===================  =========
Net                  Flops
===================  =========
``g_lane[0..3]``     18 each
sequencer            206
load/store unit      21
configuration unit   181
===================  =========

The flow of c2332cc then ran through placement repair on two threads (run
placement-reset-release). Recovery at slow with placement parasitics and
ideal clocks, against acbdc24's placed database read the same way:

==========================  =======================  ============================
Worst recovery path         acbdc24                  c2332cc
==========================  =======================  ============================
slack (ns)                  +0.40                    +2.58
from                        u_core_reset             u_reset_lsu
to                          u_seq/u_completion       u_lsu/encoder_armed
sequencer                   -                        +2.74
configuration unit          -                        +3.12
lanes                       -                        +3.76 to +4.71
==========================  =======================  ============================

The two placements come from different flow commits, so only the reset
paths compare. The release path from the synchronizer into the seven
registers has 6.23 ns of slack, and rst_n reaches their reset pins with
5.59 ns to spare. The placed design has a worst setup slack of -0.068 ns
(``scripts/report_placement.tcl``).

The placer sets all seven release registers and their muxes beside the
synchronizer, within 50 um of (930, 915) um, because they share rst_n and
the synchronizer's output and the placement is not timing driven. Each
regional net therefore still runs from the middle of the die to its region,
up to 1.9 mm for the configuration unit, but it carries at most 206 loads
and has the whole cycle. Moving each stage to its region in the flow would
shorten those nets further and has not been tried.

The bench passes on the RTL, and the sign-off gate-level runs pass on the
synthesized and the placed netlist. Crossings and structure pass on the
placed database, the scan flush passes on 715 to 716 flops per ``clk``
chain, and the four-state run passes on the synthesized and the placed
netlist.

Not run: clock tree, routing, and the recovery check after routing, which
is the figure that failed.
