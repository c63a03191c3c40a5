Closure margins, antennas at global routing and wide tree roots
===============================================================

Release attempt 5 failed sign-off on three classes that the closure stage
leaves behind. The sequencer's ``is_scalar[1]``, which feeds all four
lanes from one register, got a buffer from the closure's electrical repair
(``fanout15796``) that drove 462.8 fF after the full route, against the
limit of 300 fF; the eight slew pins over the limit all sat on that net and
its diodes. One antenna net, ``is_imm`` at lane 1's ``rd_imm``, kept a
ratio of 215.05 on Metal3 after the closure's third antenna round, each
round having put one diode on it. And two band-tree roots drove their
sixteen leaf buffers directly, at fanout 16 against the kit's 8.

Causes
------

- The closure repairs with extracted parasitics, but every net that the
  repair changes is judged on its placement estimate. The full route then
  leads nets that cross a macro row round the column ends, at up to twice
  their estimated length (``clock-trunk-channels.rst``), and a 10% margin
  cannot absorb that.
- The closure's detailed route starts from no wires, so every net that
  the repair made or moved meets its antenna rule only after the route.
  Release attempt 5's closure found 45 nets then and took three more
  routes (45, 3, 1 and 1 nets), repairing each time without margin.
- With sixteen leaf buffers the tree builder drives them all from the
  root buffer, with no buffer at the branch points, on small gated trees.

Changes
-------

- ``flow/closure.tcl`` repairs slew and capacitance at half the limits,
  so that a new net may come out twice as long as estimated.
- It repairs antennas after its global route, with the 30% margin of the
  global routing stage, before the wires go and the detailed route
  starts, and repairs what is left after the route with a 10% margin.
- ``flow/clock_trunk.tcl`` gives every tree buffer that drives more than
  eight clock pins copies on its own input net, each taking a share of
  the loads, split along the wider side of their spread, so that every
  branch keeps its number of stages. The balancing that follows sees the
  copies.
- ``eco/revision_b.tcl`` routes from every net's guides with no wires, as
  the closure does, with the same antenna repair (the incremental route
  left 88 trunk and gate feed nets open in release attempt 5).

Runs
----

The closure trials ran the closure's extraction and then its repair steps
on the routed database of the registered load check bits (route-lsu-check-
register, the detailed route of ``lsu-check-register.rst`` at four threads:
0 violations and 0 antenna nets after its rounds, 3 h 54 min at the lowest
priority). Each stopped before the detailed route and read the repair's
own figures with the parasitics that it sets up. cts-wide-roots is ``make
cts`` at four threads from that run's placement with the copies.

=====================  ========  =====================================  ==============
Run                    Commit    Figure                                 Result
=====================  ========  =====================================  ==============
closure-lsu-margin-10  2819f80   setup before repair                    -0.922 ns
closure-lsu-margin-10  2819f80   electrical repair                      53 nets, 34 buffers
closure-lsu-margin-10  2819f80   setup, hold after repair               -0.126, +0.100 ns
closure-lsu-margin-10  2819f80   hold buffers                           343
closure-lsu-margin-50  89cf943   electrical repair                      720 nets, 610 buffers, 191 resized
closure-lsu-margin-50  89cf943   setup, hold after repair               -0.106, +0.100 ns
closure-lsu-margin-50  89cf943   hold buffers                           443
closure-lsu-antenna    89cf943   antenna nets after the global route    32, 59 diodes, 0 left
cts-wide-roots         89cf943   copies, clock nets over fanout 8       2, none
cts-wide-roots         89cf943   balance target, group spread           2.164 ns, 1.974 to 2.164 ns
=====================  ========  =====================================  ==============

closure-lsu-antenna used the 10% electrical margin; its antenna figures
count the nets that its own global route carried. The balance figures of
cts-wide-roots equal those of the tree without the copies.

On the routed check-bit database the worst setup path before the repair
runs from the sequencer's ``squash`` register to ``rb_a_write`` of all four
lanes and the check-bit macro's ``rbc_a_write``: its last gate, a
``nand2_2`` in the sequencer, drives nine pins across the die (353 fF,
1.73 ns slew), and the path misses by 0.922 ns. Next come lane 0's
``x2_row_x`` inputs behind the shifter (-0.40 ns), lane 0's result buffer
write data behind the write select (-0.32 ns) and lane 2's ``wb_rb_word``
(-0.28 ns). The repair at 50% buffers that wide net. Its slack after the
full route was not measured here: that is release attempt 6.

Release attempt 6
-----------------

In release attempt 6 (``release-run.rst``) the 50% repair found 461 slew
and 501 capacitance violations on the routed database and added 665
buffers, and the closure's full detailed route then did not converge: 40
violations after 25 iterations, then 49 to 128, Metal5 and Metal4 shorts,
until the run was stopped two hours into it. The 10% repair of release
attempt 5 added 48 buffers and its route converged in 37 minutes. So the
margin trades the slew and capacitance misses for a route that does not
close. A closure at 30% (218 buffers, 302 nets) on a copy of that routed
database, at four threads beside other runs, converged to no violation
in 18 iterations and 138 minutes and then found 35 antenna nets; its
rounds had not ended when this was written. On the channel trunk's routed
database a closure at 30% converged in 39 minutes at ten threads
(closure-trunk-30, ``clock-trunk-channels.rst``), and 30% is the closure's
margin since.

Not run
-------

- The closure's detailed route, its antenna rounds and sign-off on these
  trials; release attempt 6 runs them from a clean clone.
- The ECO with the antenna repair at global routing, before release
  attempt 6. The trial eco-full-route ran the full route without it.
