Revision B
==========

The next revision of the top-level floorplan puts the scratchpad below the
block, so the load and store buses leave through the south edge instead of
the west edge. Both revisions are delivered. Revision B is made by an ECO on
revision A's routed database: the RTL, the flow and revision A's constraints
stay as they are, and revision B must prove equal to the same synthesized
netlist.

Pins
----

Revision A places the 260 load/store pins up the lower half of the west edge
on Metal3, from 20.0 um above the south-west corner at a pitch of 3.36 um.
Revision B keeps the same order, the same distance from the corner and the
same pitch, now along the south edge eastwards, on Metal2 like the fabric
pins there. The group ends at x = 890.24 um, well inside the west half of
the south edge (1446 um) and clear of the AHB group, which starts at
x = 2537.92 um. Every other pin keeps its place.

==========  ==============================  =========================  ==========================
Places      Pins                            Revision A (west, Metal3)  Revision B (south, Metal2)
==========  ==============================  =========================  ==========================
0           ``ld_valid``                    y = 20.00 um               x = 20.00 um
1           ``ld_ready``                    y = 23.36 um               x = 23.36 um
2 to 129    ``ld_data[0]`` to ``[127]``     y = 26.72 to 453.44 um     x = 26.72 to 453.44 um
130         ``st_valid``                    y = 456.80 um              x = 456.80 um
131         ``st_ready``                    y = 460.16 um              x = 460.16 um
132 to 259  ``st_data[0]`` to ``[127]``     y = 463.52 to 890.24 um    x = 463.52 to 890.24 um
==========  ==============================  =========================  ==========================

The ECO reads the order and the offsets from revision A's database, so the
pin table of the floorplan remains the only place where they are set.

Budgets
-------

The scratchpad takes 4.0 ns of the core period outside the block on each
load/store port (its input and output delay), where revision A had 3.3 ns,
so the block keeps 0.7 ns less of the period on those paths while their
wires from the south edge to the load/store unit grow longer. Revision B's
constraints are revision A's with the maximum input and output delays of
``ld_valid``, ``ld_data``, ``st_ready``, ``ld_ready``, ``st_valid`` and
``st_data`` at 4.0 ns, in modes ``func`` and ``shift`` and in the flow's own
constraints. Every other number,
the hold budgets of 0.0 ns included, is revision A's. Sign-off of revision B
uses its own configuration and limits, which are revision A's locked limits
with these two budgets changed.

What the ECO may change
-----------------------

Flops, clock gates, macros and every cell on a clock net stay exactly as
they are, and so do the clock nets' connections. The ECO may add, resize
or move combinational cells and buffers, up to 3% of revision A's cells.
In detail:

- the hold delays that revision A put on the load inputs' own nets are
  taken out, since every path from the port paid for them, and the hold
  repair puts what the longer wires still need in front of the registers
- every cell on a moved port's net (port buffer, antenna diode) is moved
  beside its new pin, on the first rows of the south strip
- a store register that drives its output buffer directly gets a buffer
  beside it, so that the long wire to the south edge has a driver that the
  resizer may size (it leaves a don't-touch register's net alone)
- the resizer may buffer the nets of those cells, and size and buffer the
  combinational cells between the load/store ports and their registers;
  everything else is don't-touch for it and locked for the legalizer
- only the nets of new, resized or moved cells lose their wires and are
  routed again, but the detailed router may reroute neighbours to clear its
  own violations
- diodes for the rerouted nets go in at global routing, and the global
  routes that the antenna repair writes into the database as wires are
  taken off again, so that the detailed router draws those nets from their
  guides
- a second pass (``eco/revision_b_repair.tcl``) extracts the first pass's
  route in a session of its own, repairs slew, capacitance and setup on
  that extraction (any combinational cell or buffer may change; flops,
  clock gates, macros, the clock network and the cells on the ports' own
  nets stay), routes what it changed, repairs antennas in rounds of
  detailed routing and fills the rows
- a third pass runs the same script on the second pass's extraction, for
  what the second pass's own route took back
- every load of the clock trunk has carried a diode since revision A's
  global routing (``flow/pre_grt.tcl``), so the trunk, which each pass
  routes again in its own guides, keeps its protection. The antenna repair
  may add diodes to any signal net, as the flow does after detailed
  routing. A diode that it still puts on a clock net is taken out again,
  and that net is routed again without its double-width rule, which
  doubles the metal area that the antenna ratio counts. The repair names a
  new diode by the count of diodes, so the highest-numbered diode takes the
  name of the one taken out
- every SRAM input that no tie cell drives has carried a diode beside its
  pin since revision A's global routing (``flow/macro_diodes.tcl``), since
  the router's antenna check leaves out the macro's own pin metal. The
  first pass and each repair pass give a new diode to any such pin that
  their edits put on a new net, in a free slot next to the pin, and the
  final report stops if a pin has no diode within 25 um
- fill is removed before and placed again after routing

Sign-off of revision B holds the netlist's logic, the clock tree, the port
list and the outline against revision A's database. Its placement key would
hold every cell of revision A in place, which the ECO may not promise, so
the places of flops, clock gates and macros are held by the count below
instead.

Counting
--------

The count compares revision B's database with revision A's, cell by cell
and by name. A cell is added or removed when its name is in one database
only, resized when its master differs, and moved when its origin or
orientation differs. Each changed cell counts once. The base is every cell
of revision A but fill, 44,722 cells on the routed database of acbdc24, so
the bound is 1,341 cells. Run eco-dev changed 565 of them (1.26%), as the
run record *Revision B ECO* lists.

- Filler cells carry no function, and the ECO strips and refills them, so
  they are neither counted nor part of the base.
- Tap cells carry no function either and stay out of the base, but any
  change to one fails the count. The kit has no tap cells, so this rule is
  for completeness only.
- Antenna diodes count like any other cell.
- Any change to a flop, a clock gate, a cell on a clock net or a macro, and
  any change to the connections of one of revision A's clock nets, fails the
  count whatever the total.

Targets
-------

=========================  ===================================================
Target                     What it does
=========================  ===================================================
``make eco``               revision B under ``build/eco``: the patched
                           constraints, the ECO, the flow's final report and
                           the GDS by the flow's KLayout step
``make eco-count``         the count above, with the listing of every change
``make pin-order``         pin order files of both revisions and the order
                           check
``make eco-timing``        the load/store port paths of both revisions
``make *-cases``           the bad inputs of the count, the pin order and the
                           constraints check (``eco-count-cases``,
                           ``pin-order-cases``, ``eco-sdc-cases``)
=========================  ===================================================

``make eco`` reruns only when the content of revision A's database, the ECO
script, the patch or the flow configuration that it reads changes.
``VXU_ECO_START`` names another start database, which is then taken as it
is. ``make signoff`` runs the ECO and sign-off of revision B after
revision A's.

Limits
------

- The detailed router reroutes neighbours of the new wires to clear its own
  violations. In run eco-dev 1,001 of revision A's nets have other wires,
  while the ECO itself routed 697 nets (some of them new) and the antenna
  repair added diodes to 119. Among the changed nets are 39 clock nets,
  whose connections are unchanged but whose wires, and so delays, are not
  exactly revision A's.
- The router's own checker skips some of the LEF's rules, and in run eco-dev
  two rerouted neighbours came out with a TopMetal1 spacing violation that
  only sign-off's routing check found.
- Those rerouted neighbours can break the antenna rule, so the antenna
  repair may add diodes to any net (163 in run eco-dev).
- The ECO leaves the combinational cells of the load/store cone unlocked, so
  the legalizer may move some of them to make room for upsized neighbours
  (15 in run eco-dev).
- The first pass reads revision A's extraction (the flow's ``6_final.spef``,
  scaled to each corner's RC as at sign-off) for every net the ECO leaves
  alone, and placement estimates for the moved ports' nets and the nets it
  changes; the second and third passes read the extraction of the route
  before them, with estimates for what they change. The wires of the last
  route, and the neighbours' new wires, are first seen by sign-off's
  extraction. A pass can therefore end worse than it started: on the
  revision A of release attempt 16's first run, a third pass took the
  flow's extraction of revision B from -0.058 to -0.080 ns.
- The constraints pick the register nearest the mean clock arrival as the
  port budgets' reference when they are read, so both passes read them
  again over their parasitics.
- OpenROAD's ``repair_timing`` crashes on its first move in a second-pass
  session where no inserted buffer stands before it (signal 11 in the
  global router's callback). The second and third passes therefore start
  by putting a ``buf_1`` in front of ``st_valid``'s output buffer, which
  the repair may size or take out like any other buffer.
- Revision B's limits are not locked. Sign-off's lock check passes on its
  configuration with the note that it includes no locked limits, so its
  limits are its own.
- A clock trunk net routed again without its rule after its diode came off
  can break the Metal2 spacing rule where the router's own check sees no
  fault: in release attempt 15, ``clk_trunk_gate_10_net`` left four spacing
  faults for sign-off's routing check and seven M2.b markers for the kit's
  deck. With the trunk's own diodes no antenna round of release attempt 16
  put a diode on a clock net, but the fallback is still there.
- The load check-bit registers (``u_lsu/check_one``, ``check_two``) stay
  where revision A placed them, up to 750 um from the south-west pins. With
  one select level behind the encoders (``runs/check-select.rst``) their
  paths from the load inputs meet the 4.0 ns budget (+0.039 ns at
  sign-off and +0.171 ns on the flow's extraction in release attempt 18),
  where they missed by 0.400 ns in release attempt 15.

Database and views
------------------

The ECO writes its database as the flow's ``6_1_fill.odb`` of a variant of
its own, and the flow's final report and GDS step then write
``6_final.odb``, DEF, Verilog, SPEF and GDS from it, exactly as for
revision A. The KLayout step is the flow's own, so the GDS keeps its vias
(its technology file points at the variant's results folder).
