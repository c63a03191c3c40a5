Release run
===========

The release run is one ``make signoff`` from a clean clone, with
``NUM_CORES=14`` for the flow and ``SIGNOFF_ARGS=--record``. After the flow
it runs revision A's sign-off beside the ECO and revision B's sign-off, each
branch at seven threads, and logs the start and end of every step in
``build/signoff_times.log``.

Attempts that stopped
---------------------

The first two attempts, from clean clones of 136b0fa and c83fe7f, stopped
at global routing after 26 and 25 minutes. The reroute after the timing
repair there kept one overflowing tile at the bottom edge of row 4
(x 1202 um, y 806 um), which the placement of the wider halos had not
shown before, and the antenna repair's own reroutes then gave up the trunk
nets' double spacing and dropped the routes:

::

    [WARNING GRT-0115] Global routing finished with congestion.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_trunk_89
    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

In the second attempt the clock report came before the diodes, so global
routing ended, and the detailed router then found no guides in the
database (``Global routing failed``). From 14878cc the antenna repair runs
with ``-allow_congestion``, as the other reroutes after repair do.

Third attempt
-------------

The third attempt, from a clean clone of 14878cc, passed global routing
(401, 36 and 2 diodes in three rounds, none left) and detailed routing,
which converged in 24 minutes 50 seconds at 14 threads with no antenna net
left after the first round. Its routed database was worse than
route-floorplan-h's, since the wider halos had changed the placement:

::

    VXU closure before: setup -2.473 ns, hold -0.393 ns
    tns max -102.596

Lane 2 set most of the misses. Its worst path ends at the result buffer's
``A_DIN[13]``, where a ``sg13g2_nand3_1`` drives ``rb_a_write_data[77]``
over 0.648 pF of wire (6.42 ns) to a buffer 0.31 mm away: the net was
routed about 3.4 mm, around the tile at the row-4 pin edge (x 1202 um,
y 806 um) that the reroute after repair at global routing had left over
capacity. Lane 2's check-bit read registers stood with the ``rbc`` macro,
so the decode stage after them carried the wire (``ec_a_corrected``
-1.44 ns).

The first closure pass repaired to setup -2.302 ns (TNS -11.6 ns) and hold
+0.100 ns, with 1,261 changed cells and 2,442 nets to route, but its
detailed route did not converge: 13,178 violations after the first
iteration, 1,725 after the fourth and 1,511 after the twelfth. The run was
stopped there, 1 hour 32 minutes after it started, and no sign-off ran.

Resumed run
-----------

The cause was in the closure: 2366cb8 cleared every net's guides, and the
router could then not reroute a neighbour (``closure-stage.rst``). The
clone was moved on to ebed8ae, which keeps the guides and changes nothing
that an earlier stage reads, and ``make signoff`` was started again in it
at 08:09. The stage keys kept every stage up to the route, and the first
closure pass now converged: 10,862 violations after the first iteration,
110 after the fourth, none after the ninth, and three antenna rounds left
no net, in 17.6 minutes. The second pass was not let run, because a trial
of it had just stopped with DRT-0206 on the trunk's pin stubs; the clone
moved on to d97be3f, which runs one pass, and ``make signoff`` was started
a third time at 08:33. The closure's stage key had not been recorded when
the run was stopped, so the pass ran again.

The machine was shut down while that closure pass ran, and the build
folders went with it, so release attempt 3 left no sign-off result. The
next release run starts again from a clean clone with empty build folders
(`Release attempt 4`_ below).
