Revision B ECO
==============

Run eco-dev made revision B, with the load/store ports on the south edge (see
*Revision B*), from the routed database of run route-second (acbdc24), whose
setup already missed by 2.76 ns at sign-off. It ran ``eco/revision_b.tcl`` of
3c0136e with three threads:

    make eco VXU_ECO_START=<route-second's 6_final.odb> NUM_CORES=3

The run took 52 min 40 s of wall time and 4.3 GB of memory. Detailed routing
and its two antenna rounds were most of it.

============================================  ==========
Step                                          Ends at
============================================  ==========
load, remove fill, move 260 pins              0.1 min
repair (placement parasitics)                 0.5 min
legalize, global route of 697 nets            1.1 min
detailed route, 0 violations                  15.1 min
antenna round 1 (117 nets, 161 diodes)        34.6 min
antenna round 2 (2 nets, 2 diodes)            47.7 min
fill, revision B written                      48.2 min
flow's final report, GDS                      52.7 min
============================================  ==========

Each detailed route ended with no violation, and the last antenna check
found none. The first check found 117 violating nets, far more than the
ECO's own long nets could explain. The router reroutes neighbours to clear
its own violations, and a rerouted neighbour can break the antenna rule
where revision A did not: an earlier attempt, which stopped there because
the antenna repair still had don't-touch nets, failed on
``g_lane[0].u_lane/inj_word[31]``, a net that the ECO had not touched.

Count
-----

``make eco-count`` against route-second's database:

::

    added       265
    removed       0
    resized      22
    moved       278
    total       565 of 44722 (1.26%), bound 1341 (3.0%)
    clock nets: 2087 of revision A compared, 0 changed in their connections, 39 rerouted
    nets of revision A with other wires in revision B: 1001
    ECO COUNT PASS: 565 of 44722 cells changed (1.26%, bound 3.0%), no frozen cell touched

The added cells are 85 buffers of the design repair on the long port nets,
17 buffers of the timing repair and 163 antenna diodes. 263 of the moved
cells are the port buffers, hold delays and diodes that follow their pins.
The other 15 are combinational cells of the completion logic and the
load/store unit, which the legalizer moved to make room for upsized
neighbours, because the ECO left the whole load/store cone unlocked.
``make pin-order`` passes, and each bad input of the count, the pin order
and the constraints check fails as its case expects.

Port paths
----------

``make eco-timing`` reads the flow's own extraction (``6_final.spef``), at
slow for setup and at fast for hold, in mode ``func``. Revision A is timed
at 3.3 ns and revision B at 4.0 ns.

==========================  ==============  ==============
Worst slack (ns)            Revision A      Revision B
==========================  ==============  ==============
inputs, setup at slow       +0.589          -0.080 (3 of 304)
outputs, setup at slow      +2.530          +0.791
inputs, hold at fast        -0.007 (1)      +0.032
outputs, hold at fast       +0.129          +0.355
==========================  ==============  ==============

The three failing input paths run from ``ld_data`` bits in the middle of the
group (``ld_data[109]`` is the worst) to ``u_lsu/load_head``. Their pins are
now about 400 um east of the corner while the load/store unit stays in the
west strip. The 0.7 ns taken from the input budget is larger than revision
A's 0.59 ns of margin, so sizing and buffering on the port paths alone did
not close them. The flow's final report gives WNS -2.04 ns in both
revisions and TNS -97.9 ns against -86.5 ns.

Sign-off groups
---------------

``signoff run signoff/vxu_eco.toml -D revision_a=<route-second's results>
-j 3`` ran twice with ``--only``: first ``frozen,design``, then
``timing,logic,layout,lvs``, which took 11 minutes. Its limits give the
load/store ports 4.0 ns, and the effective constraints show
``set_input_delay 4.0`` on them.

- pass: design, size, structure, crossings, equiv, rtl, frozen (logic,
  clock tree, ports, outline), placement, macros, grid, antenna, power, ir,
  lvs, corners, parasitics, sdc, constrained, exceptions
- fail, as in revision A: slack (setup -2.7554 ns at slow, 276 of 11,221
  endpoints against 260 in revision A; hold -0.112 ns at fast; recovery
  -0.839 ns), electrical (204 slew and 125 capacitance pins at slow, against
  194 and 118), clocks (642 ps of clock pin slew at typical)
- fail, new in revision B: routing, with two TopMetal1 spacing violations at
  (632.17, 718.0) um between ``g_lane[0].u_lane/load_operand[3]`` and
  ``g_lane[0].u_rb/net9337``. Neither net was touched by the ECO; the
  detailed router rerouted both as neighbours, and its own checker, which
  skips some of the LEF's rules, reported no violation.

Sign-off's frozen figures count 102 cells added (diodes left out), 22
resized, 294 moved (resized cells that moved counted again, diodes left
out) and 1,077 nets rerouted.

A later ``--only gatesim`` run passed all 22 items on revision B's routed
netlist.

Second run
----------

Run eco-dev2 repeated the ECO with the script of 8b2ef06, which also
destroys the wires of a cell whose orientation alone changed. The stage key
saw the changed script and rebuilt revision B, in 51 min 32 s. It gave the
same count (565 cells, 39 clock nets rerouted), the same port slacks and the
same two TopMetal1 spacing violations, and ``frozen`` passed again.

Not run
-------

DRC (over two hours for this die in revision A), the lock, the bench,
coverage, mutants and the record were not run on revision B, so it is not
signed off.

Full route
----------

In release attempt 5 the ECO's incremental detailed route left 88 trunk
and gate feed nets open at revision B's sign-off, as the closure's had in
attempt 4: the router ripped up trunk nets beside the changed ones and
wrote them back without the pin stubs of their double-width rule.
``eco/revision_b.tcl`` now destroys every signal wire after its global
route and routes from the guides, as the closure does.

Run eco-full-route is ``make eco VXU_ECO_START=...`` with four threads on
release attempt 5's revision A (``6_final.odb`` of 83876ac), from a branch
with that change alone, beside the release attempt 6 flow. It took
3 h 24 min (23:43 to 03:07 UTC): detailed route 85 min to no
violation, then three antenna rounds (107, 8 and 1 nets before them; 58,
21 and 33 min), report and GDS.
``signoff run signoff/vxu_eco.toml --only routing,lvs,parasitics,antenna,frozen``
on its result, with ``revision_a`` set to that database:

::

    PASS  antenna      1 of 1 items passed, 226 s
    PASS  parasitics   3 of 3 items passed, 291 s
    PASS  frozen       4 of 4 items passed, 315 s
    PASS  routing      6 of 6 items passed, 615 s
    PASS  lvs          10 of 10 items passed, 1180 s

``scripts/eco_count.sh`` on the two databases counts 492 changed cells
(226 added, 3 resized, 263 moved) against the bound of 1,338 and fails on
one of them: an antenna diode on the clock net ``clk_trunk_gate_2_net``
(attempt 5's incremental route: 13 diodes on 6 clock nets). 849 of the
2,195 clock nets carry other wires than in revision A, which the count
lists without failing, since only connections are frozen.

The ECO of ``89cf943`` also repairs antennas at global routing with the
flow's 30% margin before the detailed route and with a 10% margin in the
rounds after it, against the 107 nets found here after the route; that
version runs in release attempt 6 and not in eco-full-route.
