Macro input diodes
==================

Finding
-------

A stricter run of the kit's antenna deck on both revisions' GDS of
release attempt 16 (the databases of tag ``v1.0``) marked one gate: the
input ``B_ADDR[7]`` of lane 0's ``rf_b`` macro, net
``g_lane[0].u_rf_b/net15068``, at a cumulative ratio of 222 on Metal2
against the technology LEF's limit of 200. Sign-off's antenna check and
the flow's ``check_antennas`` passed the same database. The project
has not run the strict check on those databases itself; they were not
rebuilt.

Two things keep such a gate from the router's check:

- The SRAM's LEF gives each input pin the macro's own metal
  (``ANTENNAPARTIALMETALAREA``, up to 16.4 um2 on Metal2 for the address
  pins, over a gate area of 0.20 um2: a ratio of 82 before any wire
  outside the macro), and ``check_antennas`` does not add it to the wires
  that it measures.
- The kit's ``antenna.drc`` counts a net's diffusion, a driver's or a
  diode's, on every layer once any layer joins it, so a gate whose metal
  is over the ratio up to the layer that joins the driver passes. The
  stricter copy counts a diode or driver only from the layer that joins it.

Fix
---

``flow/macro_diodes.tcl`` puts a ``sg13g2_antennanp`` beside every SRAM
input that no tie cell drives: 887 of the fifteen macros' inputs (the
others are tied, and each tied pin has its own tie cell beside it, whose
diffusion joins the net on Metal1).

- Before global routing (``flow/pre_grt.tcl``) each diode takes the free
  slot of sites nearest its pin in the first six rows beyond the pin
  edge's 10 um halo, and stays FIRM, so that the legalizer moves the cells
  that it covers and never the diode.
- After the repairs at global routing (``flow/post_grt.tcl``), and after
  the repairs of the closure, both post-route passes and each pass of
  revision B's ECO, a pin that a repair put behind a new buffer gets its
  diode back: the diode left on the buffer's input net moves to the pin's
  new net, or a new one takes a slot.
- At each of those points and in the final report of both revisions
  (``flow/pre_final.tcl``) the flow stops if an SRAM input has no diode of
  its own within 25 um.

Two trials stopped at the global routing stage on that check before the
landed form: left to the legalizer from the halo's edge, 31 diodes of
lane 1's result buffer landed up to 51.5 um from their pins (e6b60c3 put
them in slots); after the repairs at global routing, which put buffers
before 86 SRAM inputs, the legalizer carried 42 placed diodes beyond
25 um while it made room for the new buffers (970e18d keeps them FIRM and
moves orphaned diodes to their pins' new nets; in the landed run the
repairs of release attempt 17 left 23 diodes on buffer inputs, and all
23 moved).

Checks
------

``scripts/antenna_strict.sh`` makes the stricter copy of the kit's deck
at run time, checks that each of its edits took, runs it on a GDS and
reports every marked gate with its ratio, the layer at which it first
went over, and the cell at the marker (from the routed database). Metal
ratios up to 220 stand; a higher one, a via ratio over its limit or a
marker of another rule fails. ``make signoff`` runs it on both revisions
(``make antenna-strict``, ``make antenna-strict-rev-b``).

Cases (``make ci``):

- ``make antenna-strict-cases``: an inverter whose input takes a 500 um
  Metal2 wire fails at 414.2 on Metal2; the same wire with a diode joined
  on Metal2 passes.
- ``make macro-diodes-cases``: the macro diode check fails on the placed
  database, which has no diode, passes once the diodes are in, and names
  the pin whose diode is then removed.

Results
-------

Release attempt 17 (``release-run.rst``), one ``make signoff`` run of
6166ac2, placed 887 diodes before global routing, every one within 25 um
of its pin; the repairs at global routing left 23 of them on buffer inputs,
and all 23 moved to their pins' new nets; the first post-route pass moved
one more. The final report's check passed on the routed database.

Revision A's sign-off ended ``SIGNOFF PASS vxu: 28 passed`` (antenna: ``0
nets break an antenna rule``), and the strict check on its GDS, run by
hand beside the sign-off with 3 threads (18:51 to 19:08), read::

    Strict antenna check of /var/cache/vxu/strict_a/rev_a.gds
      stands gate at (886.86, 679.39) um in u_seq/u_injector/_223_: ratio 202.0 from Metal4 (4 layers marked), limit 200
      stands gate at (886.86, 677.74) um in u_seq/u_injector/_223_: ratio 202.0 from Metal4 (4 layers marked), limit 200
    2 gates marked: 0 over the allowance or of another rule, 2 metal ratios from 200 to 220 let stand
    ANTENNA STRICT PASS

``make signoff``'s own ``make antenna-strict`` on the same GDS wrote the
same two lines and verdict (814 s on 7 threads, 19:06 to 19:20). No SRAM
input is marked. The two gates are the two transistors of one
input of a standard cell in the sequencer's injector, at 1% over the
limit on Metal4 and within the allowance.

==================================  ==================  ==================
revision A                          attempt 16          attempt 17
==================================  ==================  ==================
macro input diodes                  none                887
placed cells                        45,235              46,246
cell area (sign-off)                825,594 um2         831,752 um2
setup, slow                         +0.069 ns           +0.060 ns
hold, fast                          +0.082 ns           +0.053 ns
clock latency, skew (sign-off)      1.967, 0.290 ns     1.992, 0.356 ns
strict antenna check                lane 0 ``rf_b``     pass (two gates
                                    ``B_ADDR[7]`` at    at 202.0 stand)
                                    222 (the finding)
==================================  ==================  ==================

The attempt 16 strict figure is the finding's; the project did not run its
check on that GDS. Revision A's setup and hold margins are 9 ps and 29 ps
smaller than attempt 16's; this record does not separate the diodes' share
from that of the changed placement and routes, and the second post-route
pass did not run in attempt 17 (``release-run.rst``).

Release attempt 18 (``release-run.rst``) signed off the same revision A
again and made revision B again by the ECO: its three passes placed no new
diode and moved none, and the check passed after each and in the final
report. Both sign-offs passed with the same figures as attempt 17's
(revision B: setup +0.039 ns at slow, hold +0.053 ns), and ``make
signoff``'s strict check on each revision's GDS ended ``ANTENNA STRICT
PASS`` with the same two gates at 202.0 standing and no SRAM input marked.
