Moshiro-VXU integration
=======================

Moshiro-VXU is delivered to the chip as a hard block on IHP SG13G2, with its
own clock trees, scan chains and power grid up to TopMetal1. We deliver two
revisions of it. Revision A is the block as the flow builds it. Revision B
is made from it by an ECO that moves every ``ld_*`` and ``st_*`` port to the
west half of the south edge, in the same order, and gives those ports a
4.0 ns budget in place of 3.3 ns. Everything else is the same in both.

Every figure below names the run and commit that produced it. Measured
figures are from revision A's release database, which sign-off passed,
unless a row names an earlier run. That database was built by release
attempt 17's flow (commit 6166ac2, with the antenna diodes beside the
SRAM inputs) and signed off again, with the same figures, by release
attempt 18's ``make signoff`` (commit c79eec6), whose stages of the flow
were all current and whose views are the ones handed over. Revision B's
figures below are not measured unless a row says so.

Outline
-------

The die is an L of 2892 x 1928 um: three quarters of a 3:2 rectangle. The
north-east quarter (x above 1446 um and y above 964 um) belongs to the
scalar core. The block has no rows, cells or wires in it.

========================  ====================================================
Edge                      Extent (um)
========================  ====================================================
south                     x 0 to 2892 at y 0
east                      y 0 to 964 at x 2892
notch south               x 1446 to 2892 at y 964
notch west                y 964 to 1928 at x 1446
north                     x 0 to 1446 at y 1928
west                      y 0 to 1928 at x 0
========================  ====================================================

The core keeps a margin of at least 17.5 um to every edge, the notch edges
included. A region query of both revisions' GDS of release attempt 18 found no
shape inside the quarter other than the boundary layer (189/4), which covers the whole
2892 x 1928 um rectangle. The LEF abstract gives the L itself as an OVERLAP
polygon.

Pins
----

Signal pins are placed in groups, each in its listed order at a fixed
pitch. Pins on the west and notch west edges are Metal3 and pins on the
south and notch south edges Metal2. Every pin is 0.2 um wide and reaches
0.8 um into the die. Bus bits run from bit 0 upwards. The positions below
are pin centres, from revision A's pin order written by
``scripts/pin_order.tcl`` from release attempt 18's routed database. They
are the positions of run route-floorplan-h (0f70beb), whose second
floorplan moved the fabric group under the gap between columns 2 and 3 and
widened the completion pitch. The other groups stand where they stood on
acbdc24.

============  ===========  ==========  ========  ====================  ==============================================
Group         Edge         Order       Pitch     Centres (um)          Ports, in order
============  ===========  ==========  ========  ====================  ==============================================
operation     notch west   northwards  2.52 um   y 984.00 to 1150.32   ``clk``, ``op_valid``, ``op_ready``,
                                                                       ``op_data[63:0]``
completion    notch south  eastwards   5.76 um   x 1466.00 to 1656.08  ``cpl_valid``, ``cpl_ready``,
                                                                       ``cpl_status[31:0]``
load/store    west         northwards  3.36 um   y 20.00 to 890.24     ``ld_valid``, ``ld_ready``, ``ld_data[127:0]``,
                                                                       ``st_valid``, ``st_ready``, ``st_data[127:0]``
fabric        south        eastwards   2.88 um   x 1855.20 to 2186.40  ``hclk``, ``hresetn``, ``ahb_hsel``,
                                                                       ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
                                                                       ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``,
                                                                       ``ahb_hwdata``, ``ahb_hready``,
                                                                       ``ahb_hreadyout``, ``ahb_hrdata``,
                                                                       ``ahb_hresp``, ``irq``
test          west         northwards  20.0 um   y 1004.00 to 1364.00  ``rst_n``, ``test_mode``, ``scan_en``,
                                                                       ``scan_in[7:0]``, ``scan_out[7:0]``
============  ===========  ==========  ========  ====================  ==============================================

``clk`` is the first pin of its group, nearest the inner corner of the
notch.

In revision B the 260 load and store pins leave the west edge and stand on
the west half of the south edge (x below 1446 um), in the same order from
the south-west corner eastwards. Their layer, pitch and positions are the
ECO's: revision B's pin order (``make pin-order`` on release attempt 18's
revision B) puts them on Metal2 at x = 20.00 to 890.24 um in
revision A's order. The other groups do not move.

Clocks
------

``clk`` (137 MHz, 7.299 ns) clocks the lanes, the sequencer, the load/store
unit, the core side of the configuration unit and all fifteen SRAMs.
``hclk`` (50 MHz, 20.0 ns) clocks the AHB-Lite slave, the configuration
registers and ``irq``. The two are asynchronous. In mode ``shift`` both
run at 25 MHz (40 ns).

The block's trees start at the ports. The clock figures will change with
each routed database, so we keep them in this one table. Insertion is the
latest arrival of the rising edge at any register, clock gate or macro
clock pin, counted from the port, and skew is the spread of those
arrivals.

====================================  ==============  ==============  ======================================================
Figure                                ``clk``         ``hclk``        Run and commit
====================================  ==============  ==============  ======================================================
insertion, slow, nominal extraction   2.217 ns        0.599 ns        ``scripts/clock_report.tcl`` in release attempt 18
                                                                      (c79eec6), flow's SPEF
skew, slow, nominal extraction        0.509 ns        0.098 ns        as above
mean register arrival, slow           1.992 ns        0.559 ns        release attempt 18, sign-off
mean register arrival, typical        1.279 ns        0.351 ns        release attempt 18, sign-off
mean register arrival, fast           0.881 ns        0.232 ns        release attempt 18, sign-off
sign-off skew                         0.356 ns        -               release attempt 18, sign-off
clock pin slew, typical               59.3 ps         -               release attempt 18, sign-off (limit 150 ps)
register skew on port paths           0.133 ns        -               release attempt 18, sign-off (limit 0.5 ns)
====================================  ==============  ==============  ======================================================

The specification's limits for the ``clk`` tree are 3.0 ns of insertion
and 0.6 ns of skew, which revision A meets. The insertion rows are the
block's own measure over every sink, macro clock pins included, with the
flow's nominal extraction; the arrival rows are sign-off's mean register
arrival at each corner, with its scaled capacitance. The chip's tree should
allow for the latency that the timing views give. These are revision A's figures.

Port budgets
------------

Budgets are the time outside the unit, counted from the clock edge as it
reaches the unit's registers (their mean arrival, as sign-off measures it),
not from the clock port. Every input is driven by ``sg13g2_buf_4`` and every
output loaded with 20 fF in both modes. The minimum of every input and
output delay is 0.0 ns.

========  ==============  ==============  ==========  ==================================================
Clock     ``func`` max    ``shift`` max   Revision B  Ports
========  ==============  ==============  ==========  ==================================================
``clk``   2.6 ns          2.6 ns          unchanged   in: ``op_valid``, ``op_data``, ``cpl_ready``;
                                                      out: ``op_ready``, ``cpl_valid``, ``cpl_status``
``clk``   3.3 ns          3.3 ns          4.0 ns      in: ``ld_valid``, ``ld_data``, ``st_ready``;
                                                      out: ``ld_ready``, ``st_valid``, ``st_data``
``clk``   2.6 ns          10.0 ns         unchanged   in: ``scan_in[6:0]``; out: ``scan_out[6:0]``
``clk``   held at 0       held at 1       unchanged   in: ``scan_en``, ``test_mode``
``hclk``  8.0 ns          8.0 ns          unchanged   in: AHB inputs, ``hresetn``; out: ``ahb_hreadyout``,
                                                      ``ahb_hrdata``, ``ahb_hresp``, ``irq``
``hclk``  8.0 ns          10.0 ns         unchanged   in: ``scan_in[7]``; out: ``scan_out[7]``
none      7.299 ns from   7.299 ns from   unchanged   in: ``rst_n``
          the port        the port
========  ==============  ==============  ==========  ==================================================

``rst_n`` has a maximum delay of one core period from the port with clock
latency ignored, and no hold check, because its release is resynchronized.
``scan_en`` and ``test_mode`` are constants by case analysis in each mode.
The crossings between ``clk`` and ``hclk`` lie inside the block, each
bounded by one core period with no hold check.

The flow's own constraints close the load and store ports at revision B's
4.0 ns in place of 3.3 ns, so that the flow's repairs already work on those
paths. Sign-off times revision A at 3.3 ns, and the SDCs in revision A's
hand-off give 3.3 ns, as in the table.

Revision B's constraints are the ECO's patched copy of revision A's, and
revision B's hand-off copies them as they are. In release attempt 18 the
project's SDC patch check found the budgets of the column
above in that copy, and every other line as in revision A's.

Resets
------

Both resets are active low and asserted asynchronously. Either can be
asserted alone, and both clocks must run while a reset is asserted.

=============  ==================================================  ================================
Reset          Release                                             Minimum length
=============  ==================================================  ================================
``rst_n``      any time; synchronized to ``clk`` inside the unit   100 ns (13.7 ``clk`` periods)
               by a two-stage synchronizer
``hresetn``    synchronous to ``hclk``, as AMBA buses release it,  100 ns (five ``hclk`` periods)
               timed as an ``hclk`` input
=============  ==================================================  ================================

The length covers the two-stage synchronizers on both sides of every
crossing and the longest handshake that a reset must clear, as
*Moshiro-VXU interface* gives in its section Resets.

Scan
----

The unit has eight scan chains by location, each within one clock domain.
Mode ``shift`` holds ``scan_en`` and ``test_mode`` high, which selects every
flop's scan input and holds every clock gate open. In functional operation
both must be low.

=======  ========  ==========================  ======================================
Chain    Clock     Ports                       Flops
=======  ========  ==========================  ======================================
0 to 6   ``clk``   ``scan_in[i]``,             724 to 725 each
                   ``scan_out[i]``
7        ``hclk``  ``scan_in[7]``,             164
                   ``scan_out[7]``
=======  ========  ==========================  ======================================

The chain lengths are from the scan flush of release attempt 18, which
traced the chains on revision A's routed database (5236 scan flops) and
shifted a pattern through each of them. The chains are stitched after
global placement, so their order is that of each revision's delivered
netlist. Revision B's chains have not been traced. No chain ends on the
first stage of a synchronizer. In release attempt 18's revision A every ``scan_in[i]``
passes its own ``sg13g2_buf_2`` before the scan input of its chain's first
flop, and ``scan_in[0]``, ``scan_in[4]`` and ``scan_in[5]`` pass a hold
delay cell (``sg13g2_dlygate4sd3_1``) before that buffer. On
``scan_in[1]``, ``scan_in[3]`` and ``scan_in[7]`` a repeater
(``sg13g2_buf_8``) stands between that buffer and the flop.

Supply
------

The block's supply pins are its TopMetal1 straps. There are 76 of them (38
VDD, 38 VSS), 2.2 um wide, running north and south. VSS and VDD alternate
37.8 um apart, in pairs at one 75.6 um pitch over the whole L, from the VSS
strap at x = 36.66 um to the VDD strap at x = 2871.66 um. Half of each
net's straps lie west of x = 1446 um and run from y = 18.3 to 1909.5 um
(VDD 0.4 um shorter at each end). The other half cover the south arm only,
up to y = 962.4 um. The pin order gives every strap's position and length.

The abstract obstructs every layer up to TopMetal1 over the L, the straps
included, and leaves TopVia2 and TopMetal2 free, so the chip can reach the
straps only from above. The chip is expected to cross the block with
TopMetal2 straps running east and west, one per net every 200 um, and to
join the TopMetal1 straps where they cross. Sign-off feeds the block's grid
only at those crossings:

=======  ==========  ==========  ==================================================
Net      TopMetal1   Crossings   TopMetal2 straps at y (um)
         straps
=======  ==========  ==========  ==================================================
VDD      38          285         100, 300, ... 1900 (east of x = 1446 um: 100 to 900)
VSS      38          247         200, 400, ... 1800 (east of x = 1446 um: 200 to 800)
=======  ==========  ==========  ==================================================

The straps' positions, widths and lengths above were read from revision A's
final database of release attempt 18. ``scripts/power_sources.tcl`` gives
the same crossings on that run's floorplan and final databases, and they
match the sign-off configuration's source list point for point.

A change of the chip's strap positions changes the unit's drop, which is
then not measured.

IR drop
-------

We take the specification's 3% of the supply per rail as the budget from
the chip's supply to the cells. The unit's own static drop is measured with
ideal sources at the crossings above, and the drop of the levels above it
adds to it, so they share the 3%.

===================================  ==================  ==================  ======================
Figure                               VDD                 VSS                 Source
===================================  ==================  ==================  ======================
unit's static drop                   0.29% (3.48 mV)     0.23% (2.79 mV)     release attempt 18
limit per rail                       3%                  3%                  the specification
left for the levels above            2.71% (32.5 mV)     2.77% (33.2 mV)     the two rows above,
                                                                             at 1.20 V
===================================  ==================  ==================  ======================

The drop was computed at the power of the bench's workload at the typical
corner (1.20 V, 25 C): 130.6 mW, of which 50.0 mW in the SRAMs
(release attempt 18). This note gives revision A's drop.

Hand-off views
--------------

``make handoff`` writes each revision's views into its own folder, from its
own database, GDS and SDC folder: GDS, LEF abstract, netlist, pin order,
SPEF and Liberty at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and
fast (1.32 V, -40 C) corners, and the SDC of modes ``func`` and ``shift``.
Each corner comes from its own OpenROAD session. With several corners
loaded, the fast view takes the slow corner's clock-to-output delays, which
would hide hold misses at the chip.

- Parasitics. The platform and the kit give one calibrated extraction rule
  set, the nominal one from a reference extractor. The kit also ships
  minimum, nominal and maximum sets made with open-source tools, which its
  own LibreLane setup leaves unused. Their nominal set splits coupling and
  ground capacitance differently from the reference set, so they are not
  the same extraction at other corners. We extract with the nominal rules
  at every corner and scale the capacitance by 1.12 at slow and 0.88 at
  fast, with resistance nominal, as sign-off times those corners. The slow
  and fast SPEF are therefore scaled nominal extractions, not max-RC and
  min-RC extractions. Sign-off's wire capacitance reads 714.1, 637.6 and
  561.1 pF at slow, typical and fast (release attempt 18).
- Timing views. Each Liberty file is written from that corner's SPEF in mode
  ``func``, from a copy of ``vxu_func.sdc`` made at run time without its
  ``set_driving_cell`` line, because write_timing_model counts the port's
  driving cell into every arc. There is no timing view of mode ``shift``.
- Constraints. The SDCs are delivered as sign-off reads them. They source
  ``/opt/signoff/sdc.tcl``, which places the port budgets at the mean clock
  arrival, so the chip's timer needs that file.
- Abstract. Each signal pin carries the antenna gate and diffusion areas
  of the cell pins on its net inside the block, the largest value of each
  cell pin over all layers, since OpenROAD's abstract writes none. In
  release attempt 18's revision A every port reaches one cell pin besides antenna
  diodes, and the 30 unread AHB inputs reach none.
- Netlist. It is written from the routed database without fill cells and
  holds the tie cells, antenna diodes and the fifteen SRAM instances. In
  release attempt 18's revision A these are 8,452 tie cells and 1,681
  diodes.

Estimates
---------

The SRAM (RM_IHPSG13_2P_256x32_c2_bm_bist) comes with Liberty at all three
corners, a LEF abstract, GDS, a CDL netlist and a Verilog model. Timing at
every corner therefore uses its own views. The following figures rest on
the SRAM's abstract or on typical-only analysis, and are estimates:

- The IR analysis sees the SRAMs through their abstract. It draws their
  current at the Metal4 supply pins and models no grid inside them.
- The SRAM's Liberty gives internal power as one energy per access kind,
  independent of slew and load, and one leakage value per corner. The
  macro power (50.0 mW) and the power and IR drop figures built on it are
  estimates.
- Power and IR drop are computed at the typical corner only. Neither is
  measured at slow or fast.
- Clock pin slew is judged at the typical corner only (59.3 ps,
  release attempt 18). The SRAM's clock pin allows 595 ps at slow, 476 ps at
  typical and 380 ps at fast. On release attempt 18's revision A the SRAM
  clock pins see at most 45.4, 28.6 and 19.0 ps at those corners. They
  were read with OpenROAD, one session a corner, from that corner's hand-off
  SPEF with ``vxu_func.sdc`` and propagated clocks.
- The kit's fast SRAM view is at -55 C, while the standard cells' fast view
  is at -40 C. The fast corner, in sign-off and in the hand-off, mixes the
  two temperatures.

Every measured figure in this note is from revision A, apart from
revision B's pin positions. Revision A's hand-off views were written from
release attempt 18's database by ``make handoff-rev-a``, which took
1 min 59 s at two threads. Revision B's hand-off views were written by
``make handoff-rev-b`` from release attempt 18's revision B, which passed
sign-off. This
note gives none of revision B's clock, budget, drop or power figures. The
README holds its sign-off result and figures.
