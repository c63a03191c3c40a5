First routed pass
=================

The first routed database of the full-size design on the 52% outline, made
by ``make finish`` from commit c0c4f9a (RTL of 40fc995 with the clock trunk),
on twelve threads.

Flow
----

Global routing ended its first route with 88 tiles over capacity, 71 of
them on Metal5 over the macro rows, and kept them for the detailed router
(``-allow_congestion``). Two stages of the stock flow could not run on that
overflow and were taken out: the repair after global routing spent over 15
minutes in one incremental reroute (``SKIP_INCREMENTAL_REPAIR``), and the
antenna repair after global routing rerouted its 658 diodes' nets through
the same overflow for over 15 minutes (antennas are now repaired after
detailed routing only). The flow's incremental reroutes needed
``-allow_congestion`` too (GRT-0116), and its final report stopped on the
polygon die's system obstructions (ODB-1111) and, in sign-off's netlist
read, on net names equal to clock trunk instance names; each has a hook.

Detailed routing went from 19,867 violations at its first optimization
iteration to none, and three rounds of antenna repair after it (42, then 3,
then 0 violations) each rerouted the changed nets to zero violations. The
whole route stage took 45 minutes.

::

    Total wire length = 4413017 um.
    Total number of vias = 329268.
    [INFO ANT-0002] Found 0 net violations.

Results
-------

The flow's final report at the slow corner, with its own extraction and the
flow SDC:

::

    tns max -556.21
    wns max -6.04
    setup violation count 454
    hold violation count 393

The worst paths are long nets that only placement and the tree's repair
had buffered: the core reset's fanout tree ends in ``sg13g2_buf_1`` cells
driving up to 0.51 pF with 3.2 ns of slew, and repair at global routing,
which would have sized them against routed wire, was skipped. 44,373
instances with the 15 macros, 7,040 buffers, 799,399 um2 of cells without
fill.

Full sign-off run
-----------------

``signoff run signoff/vxu.toml -j 14 --record`` on the same database:

::

    FAIL  structure    4 of 6 items passed
    FAIL  electrical   6 of 19 items passed
    FAIL  slack        32 of 42 items passed
    FAIL  clocks       12 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          10 of 10 items passed

Setup misses by 7.27 ns at slow (613 of 11,221 endpoints) and 1.48 ns at
typical, hold by 0.80 ns at slow and 0.64 ns at fast, recovery by 0.83 ns.
The kit's DRC deck found 5,174 markers, all of rule M2.b in the back-end
rules and all on the three seams where two macro rows abut with no gap
(y 574, 945 and 1363 um): the edge Metal2 of the two SRAMs lies 0.06 um
apart. The plan's back-to-back rows therefore need a small gap. The
front-end rules found nothing; of the six groups of extra rules, four found
nothing and two had not ended when this record was written. The structure
misses are the reserved ``cpl_status`` bits, constant by the
interface note, and the AHB inputs it ignores. Every miss stands in
``signoff/pending``. The project's clock report on the routed database with
its extracted parasitics reads an insertion of 3.298 ns and a skew of
1.601 ns: the gated branches below the trunk end in leaves with up to
900 ps of slew.

What follows is a scripted repair on the routed database (repair_design and
repair_timing against the extracted parasitics, detailed placement of the
changed cells, and an incremental route of their nets), and the Metal5
overflow over the macro rows, where the grid's straps take most tracks.
