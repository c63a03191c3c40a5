Moshiro-VXU specification
=========================

Moshiro-VXU is the vector execution unit of a radiation-tolerant DSP. It runs
every vector operation twice and commits only what both runs agree on. Each
operation covers 32 elements, eight in each of four 32-bit lanes. The first
pass computes every element in its home lane and parks the result in a
result buffer protected by SEC-DED. The second pass moves each element to the
next lane, so a strike in one lane spoils different elements in the two
passes, and the compare stage checks each second result against the parked
first one before the register file is written. A mismatch reissues the
operation from the failing element, up to a programmed retry limit. Without
mismatches one operation commits every 16 cycles of the 137 MHz core clock.

The ports, operation encoding, completion status, registers, resets and
error injection are in the interface note (``doc/interface.rst``). This note
covers the design behind them. The replay rules were checked with the
models described in ``doc/replay_model.rst``.

Units
-----

=====================  =========================================================
Module                 Contents
=====================  =========================================================
``vxu``                top level, parameter ``LANES`` (4); core reset
                       synchronizer and release registers; the fifteen
                       memories
``vxu_seq``            operation queue, decode, issue, slot control pipeline,
                       commit, mismatch and reissue, tags, completion queue,
                       store drain scheduling, error injector, events
``vxu_lane``           one per lane: ECC decode of both operands, rotator
                       receive, adder and logic, shifter, multiplier,
                       accumulate, Q15 rounding and saturation, encoder,
                       result buffer decode, compare
``vxu_lsu``            load beat queue and double encoding, store beat queue
``vxu_csr``            AHB-Lite slave, configuration, counters, interrupt, and
                       every crossing between ``hclk`` and ``clk``
``vxu_sram``           one two-port macro with its BIST inputs tied off
``vxu_clock_gate``     clock gate with test enable
``vxu_sync``           two-stage synchronizer
``vxu_reset_stage``    release register of the core reset for one region, with
                       the test mode bypass
=====================  =========================================================

Memories
--------

All fifteen memories are RM_IHPSG13_2P_256x32_c2_bm_bist two-port macros of
256 words of 32 bits. The slow-corner clock-to-output is 5.32 ns of the
7.299 ns period, so every macro output is registered next to its pins with
no logic in front.

================  =====  ===================================  =========================
Macro             Count  Port A                               Port B
================  =====  ===================================  =========================
``rf_a[L]``       LANES  operand a read                       commit write
``rf_b[L]``       LANES  operand b read                       commit write
``rfc_a``         1      check bits of operand a read         commit write
``rfc_b``         1      check bits of operand b read         commit write
``rb[L]``         LANES  first-pass and load beat write,      compare and store
                         load operand read                    drain read
``rbc``           1      as ``rb``                            as ``rb``
================  =====  ===================================  =========================

The register file address is ``{vreg, slot}`` in every lane, and the result
buffer address is ``{tag, slot}``. Each check-bit macro holds seven check
bits per lane, lane ``L`` at bits ``7L+6`` to ``7L``; bits 31 to 28 are
written as zero. A commit writes both register file copies and both
check-bit macros, with the bit mask selecting the committing lanes. These
commit enables and masks come from the compare. Every other macro control
is driven from a register loaded one cycle ahead, with one copy in each
lane beside its macros and one for the check-bit macros. Macro enables are
held low while ``scan_en`` is high, and ``A_DLY`` and ``B_DLY`` are tied to
1 as the macro's datasheet asks.

SEC-DED code
------------

Stored words use a Hsiao (39,32) code. Check bit ``i`` is the XOR of the data
bits whose column has bit ``i`` set. The columns of data bits 0 to 31 are,
in hexadecimal::

    0d 0e 13 15 16 19 1a 1c 23 25 26 29 2a 2c 31 32
    34 38 43 45 46 49 4a 4c 51 52 54 58 61 62 64 68

and check bit ``i`` has the column ``1 << i``. Every data column has weight
three and the rows hold 13 or 14 ones. The syndrome is the stored check
XOR the recomputed check. A zero syndrome is clean. A syndrome equal to a
column is a single error in that bit and is corrected, in the data or in the
check bits. Any other syndrome is uncorrectable. Corrected words are counted,
not written back.

Pipeline
--------

Times are clock edges. ``t`` is the edge at which the register file latches
a slot's read address.

=====  ============  ==============================================================
Stage  Cycle         Work
=====  ============  ==============================================================
IS     t-1 to t      issue register drives the register file read addresses; a
                     load's first pass writes its beat into the result buffer at
                     ``t``, and its second pass reads it back as operand a
RD     t to t+1      macro access; raw 39-bit words registered at the pins
EC     t+1 to t+2    both operands corrected and registered
RT     t+2 to t+3    second pass takes the operands of lane ``L-1``
X1     t+3 to t+4    adder, logic, shifter; multiplier to two rows; result
                     buffer compare read latched at ``t+4``
X2     t+4 to t+5    multiplier final add, rounding, accumulate, saturation,
                     result select
WB     t+5 to t+6    second-pass result returns to its home lane and is
                     encoded; first pass writes the result buffer at ``t+6``;
                     result buffer word corrected
CM     t+6 to t+7    39-bit compare; commit to the register file at ``t+7``
=====  ============  ==============================================================

The sequencer issues one slot per cycle: slots 0 to 7 of the first pass,
slots 0 to 7 of the second pass, then the next operation with no gap. With
the first read of an operation at ``T0``, slot ``k`` reads at ``T0+k`` and
``T0+8+k`` and commits at ``T0+15+k``. The next operation reads slot ``k``
at ``T0+16+k``, so dependent operations need neither a bypass nor a bubble.
The second-pass read to committed write takes 7 cycles, one inside the
architecture's bound of 8.

Result buffer port A carries first-pass writes at ``T0+6`` to ``T0+13``, and
a load's beat writes at ``T0`` to ``T0+7`` and operand reads at ``T0+8`` to
``T0+15``. Each operation's port A accesses therefore fall inside its own 16
issue cycles, so any mix of operations makes at most one access per cycle.
Port B carries compare reads at ``T0+12`` to ``T0+19``, and store drain reads
in every cycle without a compare read.

Operations in the lane
~~~~~~~~~~~~~~~~~~~~~~

``vmov``, ``vld`` and ``vst`` pass operand a through. ``vmulq`` multiplies
``a[15:0]`` by ``b[15:0]`` with a zero accumulator; ``vmac`` multiplies
``b[15:0]`` by the scalar with ``a`` as accumulator. Both round and saturate
as the interface note defines. The shifter is logarithmic, five mux stages
of 16, 8, 4, 2 and 1 bit positions, as *Barrel shifters: combinational
circuits* describes; left shifts and rotates share it with right shifts.
The multiplier uses radix-4 Booth partial products and a carry-save tree
down to two rows in X1, and the final carry-propagate add in X2.

Compare and commit
~~~~~~~~~~~~~~~~~~

Elements are numbered slot first, element ``e = LANES * slot + lane``. In CM
each lane compares all 39 bits of its second-pass code word with the
corrected result buffer code word. Comparing the check bits as well catches
a strike in the second-pass encoder, which would otherwise commit wrong
check bits that later reads "correct" into wrong data. An element passes if
it is masked, or if the words are equal, the result buffer word was
correctable and no operand of the element was uncorrectable. In a slot,
lane ``L`` commits only if lanes 0 to ``L`` all pass and it is not masked,
so nothing after the first failing element is written. A store commits a
slot only if all lanes pass, because its unit is the 128-bit beat.

Mismatch and reissue
~~~~~~~~~~~~~~~~~~~~

The lanes' compare results reach the sequencer in CM. On a mismatch of the
slot read at ``t``, the sequencer holds the issue register at ``t+7``, in
the cycle in which the compare resolves, and registers a squash. The squash
blocks every register file write and store commit of the seven younger
slots in flight (read at ``t+1`` to ``t+7``) and clears them at ``t+8``. The
first-pass writes of the slots read at ``t+1`` and ``t+2``, at edges ``t+7``
and ``t+8``, are not blocked; they belong to the next operation or to a
slot of the failing one, which is restarted and writes the word again before
it is read, and a younger operation holds no committed store beat. The
compare read decided in the cycle of the failure is not cancelled either;
its slot is squashed and its result never used, and the drain does not use
port B in that cycle. Neither port control therefore waits for the compare.
No slot is read at ``t+8`` and the reissue's first read is at ``t+9``.

The reissue runs both passes over all eight slots, so the two passes of a
slot are always 8 cycles apart and every port schedule above still holds.
Elements before the failing element are masked: they neither compare nor
commit. Slots wholly before the failing slot also skip their first-pass
result buffer write. A store's committed beats that wait to drain are
therefore never rewritten, and port A never writes a word that port B reads
in the same cycle. A store reissues its whole failing slot.

Each operation counts its reissues. A mismatch with fewer than
``RETRY_LIMIT`` reissues made reissues the operation; otherwise the
operation completes with RETRY_LIMIT and nothing from the failing element on
is committed. An uncorrectable result buffer word counts as a mismatch. An
uncorrectable register file operand in the second pass ends the operation
at once with RF_UNCORRECTABLE; the elements before it in its slot commit by
the rule above. Uncorrectable words in the first pass are only counted,
since they make the passes differ anyway. Operations squashed behind a
failing one are issued again when it has finished, with their tags.

Queues and tags
~~~~~~~~~~~~~~~

The operation queue holds two operations: the one issuing and the next. An
entry is freed when its operation has committed its last slot or failed.
Tags count accepted operations modulo 32, illegal ones included, so the
first operation accepted after ``rst_n`` has tag 0. A tag stays with its
operation through squash and reissue. The completion queue holds four
operations in program order from their first issue until their completion
is taken on ``cpl_*``, and an operation issues only if it has room. Only
four tags are ever live, so a tag is never reused while store beats in it
wait to drain. Illegal operations take a completion entry and complete
without issuing, but one may delay the next issue. The rate of one
operation every 16 cycles is that of legal operations.

Loads
~~~~~

The load/store unit takes beats into a two-entry queue, so ``ld_ready``
comes from a register. Two separate encoders in each lane encode the queue
head; only when all code words agree is the beat moved into the
encoded-beat register, otherwise it is encoded again in the next cycle. A
strike in one encoder therefore never reaches the result buffer unnoticed.
The check bits are registered as the head loads, so the agreement compares
flip-flops and the encoder delay stays off the path through the sequencer to
the lanes' port A enables. In every cycle in which the head holds, both check
registers reload from encoders of the held head, and a strike in a check
register therefore clears in the next cycle like a disagreement of the
encoders.
A load's first-pass slot ``k`` issues only when the encoded-beat register
holds a beat; otherwise issue stalls for the cycle. The beat is written to
the result buffer at ``{tag, k}`` at the slot's read edge. The sequencer
keeps a beat-present mask for each load. A beat is taken from the port
exactly once, and a squash never cancels its write. A restarted or reissued
load issues its first-pass slots again, but a slot whose beat is present
takes and writes nothing. In the second pass the load reads its beat back
through port A as operand a, moves it through the rotator, and compares it
with the stored word through port B like any operation. An uncorrectable
operand read from the result buffer counts as a mismatch.

Stores
~~~~~~

A store's first pass moves ``va`` into the result buffer like any operation.
Its second pass compares and commits each beat into the drain instead of
the register file. The drain reads committed beats in program order through
port B in cycles without a compare read, into the load/store unit's
six-beat store queue. A read is decided one cycle before it is made, and
only if the queue has room for it and for the reads still in flight. Its
data arrive two edges after the read, corrected by the lanes' result buffer
decoders. Each read holds a place for the five cycles from its decision
until its beat leaves the port, so six places let the drain read in every
free cycle, and back-to-back stores keep the rate of one operation every 16
cycles while ``st_ready`` is high. A receiver that is not always ready can
lower it. A store completes when its last committed beat has been taken on
``st_*``. A beat found uncorrectable in the drain is sent all the same, and
the store completes with STORE_UNCORRECTABLE. A store that failed before
committing all eight beats completes once its committed beats are sent, and
the drain sends no beat of a later store until that completion has been
taken, so the receiver can tell where the next store begins.

Error injection and events
~~~~~~~~~~~~~~~~~~~~~~~~~~

The injector sits in the sequencer, which follows every slot through the
pipeline. It matches the armed target, pass, lane and slot against valid,
unmasked slots that are not squashed, one cycle before the stage that the
target names. Each lane registers these matches and keeps its own copy of
the injection word, so the flip mask is formed beside the macro pins it
reaches and no injection path crosses the die in the cycle of the flip.

A load beat write is decided late in the cycle before it, from the
encoders' agreement, so for load beats the lanes register only the armed
target and match it in the write cycle against their registered port A
controls. The encoder target is registered in the load/store unit and held
off in the cycle after it acted, which keeps the injector off the
agreement path.

The sequencer sends one-cycle event pulses to the configuration unit for
mismatches, reissues, failures, completions, corrected and uncorrectable
words and applied injections.

Clocks, resets and modes
------------------------

``clk`` (137 MHz) drives the sequencer, the lanes, the load/store unit, the
core half of the configuration unit and all macros. ``hclk`` (50 MHz,
asynchronous) drives the AHB slave, the configuration registers and ``irq``.

Configuration crosses into ``clk`` by a four-phase request and acknowledge
handshake with held data. The send register has no reset and is loaded only
when a transfer starts, and the resets clear only the request, the
acknowledge and the core's configuration-valid flag. A reset inside a
handshake therefore never tears the held data: the receiving side either
takes the whole word or none of it. Core register reads and interrupt
events cross back into ``hclk`` the same way. A transfer starts whenever
either domain leaves reset, and ``op_ready`` stays low until the core holds
a configuration.

``rst_n`` is synchronized to ``clk`` by a two-stage synchronizer and then
registered once more in each region of the core. There is one release
register in each lane and one each for the sequencer, the load/store unit
and the core half of the configuration unit. The synchronizer drives only
these seven registers, and each of them drives only the reset pins of its
own region, so no reset net has to cross the die in the cycle of the
release. ``rst_n`` also clears the release registers directly, so the whole
core enters reset at once when it falls. Their input is still low when
``rst_n`` rises, so a release close to a clock edge cannot make them
metastable.

All regions leave reset on the same ``clk`` edge, the third after ``rst_n``
rises, or the fourth when the rise falls inside the synchronizer's recovery
window. That is one edge later than with the synchronizer alone, so the
release latency is now 2 to 4 ``clk`` periods (14.6 to 29.2 ns). Registers
that leave their reset value at once, such as the one behind ``ld_ready``,
change on the next edge.

``hresetn`` follows the AMBA rule, released synchronously to ``hclk``, and
is timed as an ``hclk`` input. The minimum reset length of 100 ns is five
``hclk`` periods: the crossing synchronizers take two destination edges, and
the longest handshake that a reset must clear is two synchronizer delays on
each side, under 100 ns at these clocks. The release registers do not change
it. They hold the core in reset one cycle longer after the release and never
delay the assertion, so every register is cleared for at least the full
reset length.

Pipeline stage registers in the lanes are clock-gated on their valid bits
through ``vxu_clock_gate``. In ``shift`` mode ``scan_en`` and ``test_mode``
are high and both clocks run at 25 MHz. While ``test_mode`` is high every
region takes ``rst_n`` straight from the pin, because scan shift through the
synchronizer and the release registers would otherwise reset the regions.
Scan chains stay within one clock domain, seven on ``clk`` and one on
``hclk``, and no chain ends on the first stage of a synchronizer.

Floorplan
---------

The outline is an L: three quarters of a 3:2 rectangle, whose north-east
quarter belongs to the scalar core and holds no rows, cells or wires. The
core keeps a 17.5 um margin to the die edge and to the notch, and
``flow/outline.tcl`` derives every edge from the die width.

The outline was fixed at RTL freeze from the frozen netlist. Synthesis
gives 524,380 um2 of standard cells, which scan replacement and tie cells
take to 637,043 um2 on the floorplan database, and the fifteen macros cover
1,443,999 um2. At 52% starting utilization the core L must be 4.00 mm2.
For a die of width W the core is W^2/2 - 58.3 W + 1225 um2 before the
edges snap to the placement site, so W = 2892 um: a die of 2892 x 1928 um
with arms 1446 um wide and 964 um tall, whose core L of 4,005,179 um2 starts
at 51.96%. The trial outline of 2772 x 1848 um, from the plan's estimate,
started at 56.7%.

Macro arrangement
~~~~~~~~~~~~~~~~~

The arrangement follows the data flow. Every cycle a lane reads its
``rf_a`` and ``rf_b``, writes them at commit, and uses both ports of its
``rb``, so those three macros face one logic channel and none of that
traffic crosses a macro row. The load/store unit exchanges a 32-bit beat
with every lane's ``rb``, the sequencer drives every lane, and the rotator
hands operands and results between neighbouring lanes, so every channel
opens into vertical logic channels that join them all: the load/store strip
along the west edge and two wide gaps between the macro columns. No unit
then has to cross a row to reach another, and the rows are crossed only
where a net's two ends happen to lie on both sides.

Each macro is 702.83 x 136.97 um with its pins on the bottom edge, placed
R0 (pins down) or MX (pins up). ``flow/plan.tcl`` derives every coordinate
below from the outline and the macro size.

====  ==========  =====================================================
Col   x (um)      Holds
====  ==========  =====================================================
1     168.00      ``rf_a`` and ``rf_b`` of lanes 0 and 1; ``rfc_a``,
                  ``rfc_b`` and ``rbc`` in the west arm
2     1170.24     the four result buffers
3     2171.04     ``rf_a`` and ``rf_b`` of lanes 2 and 3
====  ==========  =====================================================

The 150 um load/store strip lies west of column 1, and the two gaps between
the columns share the rest of the south arm's width (299.0 um each).

====  =========  ======  ===================================================
Row   y (um)     Orient  Faces
====  =========  ======  ===================================================
1     74.935     MX      channel C1
2     371.995    R0      channel C1
3     510.965    MX      channel C2, back to back on row 2
4     808.03     R0      channel C2; its top at 945.0 um, the notch's core edge
5     947.0      MX      channel N (column 1), back to back on row 4
6     1203.97    R0      channel N
7     1342.94    MX      the open west arm above it, back to back on row 6
====  =========  ======  ===================================================

===========  ========  ========  ========  ======================
Lane         ``rf_a``  ``rf_b``  ``rb``    Channel
===========  ========  ========  ========  ======================
0            1, 2      1, 1      2, 1      C1, west half
1            1, 4      1, 3      2, 3      C2, west half
2            3, 4      3, 3      2, 4      C2, east half
3            3, 2      3, 1      2, 2      C1, east half
===========  ========  ========  ========  ======================

The rotator ring runs lane 0, 1, 2, 3 and back to 0. Hops 0-1 and 2-3 pass
between C1 and C2 through gaps 1 and 2, and hops 1-2 and 3-0 run along
their channel, so no hop crosses a row.

``rfc_a`` (row 5) and ``rfc_b`` (row 6) face channel N and ``rbc`` (row 7)
the open arm above it, all in column 1 of the west arm. Channel N opens
eastwards into the free part of the arm over gap 1, where the sequencer
sits beside the inner corner and the operation pins. The check-bit macros
are not central to the four lanes: every slot in the lane channels is taken
by a lane's own macro, and a check-bit macro in a lane channel would cost
that lane a slot or close a channel. Their read data are registered at
their pins and reach the lanes within the EC stage over at most about
2.3 mm, to lane 3.

The heights left in the south arm by four rows and one seam (376.2 um) go
56:160:160 to strip S and channels C1 and C2, each of which holds two lanes
over the arm's width. Each lane has about 196,000 um2 of its channel after
the halos, for 113,000 um2 of lane cells, and the gaps add 277,000 um2
each beside the columns. Strip S carries the load and store wires after
the ECO. Channel N is 120 um.

Halos of 10 um cover the pin edges only, and run 2.0 um past each side,
because the SRAM's NWell reaches the pin edge at both corners and a cell row
just beyond a corner came within 1.8 um of it. A back-to-back pair keeps a 2.0 um
seam, because the SRAMs draw Metal2 within 0.03 um of their edge and their
NWell up to it. Abutting rows break the Metal2 spacing rule, and a 1.0 um
seam the PWell width between NWells of different nets (NW.b1, 1.80 um). The
seam clears both, holds no cell row and is blocked on Metal1 to Metal4.

Row crossings
~~~~~~~~~~~~~

Over a macro only Metal5 (horizontal) and TopMetal1 (vertical, 2.28 um
pitch, 3.2 tracks to a 7.2 um global-routing tile) are free, so a net that
crosses a row does so on TopMetal1. ``scripts/row_crossings.tcl`` counts on
the global routes the nets that cross each macro, the most nets on
TopMetal1 in one tile over it, the tiles with three or more, and the Metal5
length over it. On the global routes of run grt-floorplan-h 285 nets cross
a row, no tile over a macro carries more than four, and six crossing nets
run over twice their pins' half perimeter. The first floorplan had 436, up
to five a tile with 160 full tiles over one macro, and 47 such detours
(run grt-gather); ``runs/floorplan-redesign.rst`` gives the tables.

Ports
~~~~~

=========================  ======================================  ======================================
Edge                       Ports                                   Span
=========================  ======================================  ======================================
notch west edge            ``clk``, ``op_*`` upwards               y 984 to 1153 um, 2.52 um pitch
notch south edge           ``cpl_*`` eastwards                     x 1466 to 1662 um, 5.76 um pitch
west edge, lower half      ``ld_*``, ``st_*`` upwards              y 20 to 890 um, 3.36 um pitch
south edge, east half      ``hclk``, ``hresetn``, AHB, ``irq``     x 1855 to 2186 um, 2.88 um pitch
west edge, upper half      ``rst_n``, ``test_mode``, scan ports    from y 1004 um upwards, 20 um pitch
=========================  ======================================  ======================================

The operation pins open into the free part of the west arm, next to the
sequencer. The completion wires cross row 4 on TopMetal1, about two tracks
to each, or run west along the notch margin. The load and store pins feed
the load/store strip, which after the ECO also borders the west half of the
south edge through strip S, as the note *Revision B* describes. The fabric ports sit
under gap 2, where the configuration unit is placed.

Power grid
~~~~~~~~~~

The power grid has Metal1 rails, Metal5 straps over every macro that cross
the macros' Metal4 supply pins (``VDDARRAY`` joins ``VDD``), and TopMetal1
straps across the die at one 75.6 um pitch per net, which are the block's
supply pins. Metal5 is the only horizontal signal layer over a macro, so
its straps there are 2 um wide at a 40 um pitch, three pairs to a macro.
The chip's TopMetal2 straps are taken every 200 um, and the IR analysis
feeds the grid only where they cross the TopMetal1 straps.

Clock tree
~~~~~~~~~~

The ``clk`` tree starts with a trunk of large buffers from the port to taps
spread over the channels, the macros' clock pins and the 45 clock gates.
Taps are made per 480 um tile and per band between macro rows, and a gate
whose registers lie on both sides of a row feeds one buffer per band over a
net with the trunk's rule, so that no tree net below the trunk crosses a
row. The tree builder clusters the registers below each tap and gate at most
eight to a leaf buffer. Its buffers are then moved to the middle of their
loads, since the builder sets them on an H-tree over each gated net's region
and one that falls on a macro row would be legalized to the row's far edge,
and the branches are padded to a common arrival. At global routing the
trunk nets take twice the width and spacing. The tree stage estimates them
on their routed layer mix (1.29 ohm/um and 0.135 fF/um), with no credit for
the width in resistance, since the extraction gives none, and insertion and skew are
reported there (``clock_grt.rpt``) as well as after routing. The repair
after routing (the closure stage) gives every clock buffer and gate back
its master, so that no clock net but a resized flop's leaf is routed again.
