Select of the load check registers
==================================

Revision B of release attempt 15 missed setup by 0.400 ns at slow on 33
load check-bit endpoints (``eco-revision-b.rst``). Sign-off's worst path,
``ld_data[101]`` to ``u_lsu/check_two[25]``, spent its 2.92 ns as follows:

::

    4.0000    6.0337 v input external delay
    0.1406    6.1981 v input8514/X (sg13g2_buf_16)
    0.3167    6.5149 v u_lsu/_3071_/X (sg13g2_mux2_2)
    0.1607    6.6755 v u_lsu/rebuffer13691/X (sg13g2_buf_8)
    ...       7.8528 v u_lsu/g_encoder[3].u_two/_106_/Y (sg13g2_xnor2_1)
    0.3031    8.1559 ^ u_lsu/_2396_/Y (sg13g2_a22oi_1)
    0.1683    8.3242 v u_lsu/_2397_/Y (sg13g2_nor2_2)
    0.1583    8.4825 ^ u_lsu/_2398_/Y (sg13g2_a21oi_2)
    0.1425    8.6250 v u_lsu/_2399_/Y (sg13g2_o21ai_1)
    0.3238    8.9488 v u_lsu/_2402_/X (sg13g2_or3_1)
             -0.4002   slack (VIOLATED)

The RTL selects ``check_two <= load_head_enable ? entry_two : held_two``,
one multiplexer behind the encoder. The synthesized netlist of f1a9e46
has five gates there instead, 1.10 ns of the path. The encoders are
modules of their own in the netlist, so ABC, which maps the load/store
unit alone, sees their outputs as inputs that arrive at time zero, while
``load_head_enable`` comes from the 28-bit agreement compare, ``ld_valid``
and ``beat_take``. It therefore took the entry encodings for the early
signals and folded the enable's terms into the cone of every check bit
behind them. The same netlist repeats the enable's logic in each of the 56
cones: the unit had 3,077 cells.

Fix
---

bf11922 puts the select in a module of its own, ``vxu_check_select``, one
instance for each set of check registers, each with ``keep_hierarchy``. ABC
then maps each select alone, as 28 ``mux2`` cells. A ``(* keep *)`` on
``load_head_enable`` alone was tried first: it kept the net, and the
netlist was the same to the cell.

==================================  ===============  ===============
synthesis (``make synth``)          f1a9e46          bf11922
==================================  ===============  ===============
cells in the load/store unit        3,077            2,326
cells in the design                 29,741           28,959
gates from the last XOR level to    5                1 (``mux2``)
the check register
==================================  ===============  ===============

``signoff run signoff/vxu.toml --only lock,design,bench,coverage,mutants``
on bf11922 passed (bench 16 of 16, coverage, mutants). The documented
three-lane Verilator build with ``VXU_LANES`` = 3 passed 11 of its 12 runs,
``store_fail`` keeping its listed miss.

Results
-------

Release attempt 16 (``release-run.rst``) built the design from synthesis
with this change and the trunk diodes of d13e68e (run 16a), and closed
revision A in run 16b. Compared with release attempt 15, all at slow:

==========================================  ================  ================
figure                                      attempt 15        attempt 16
==========================================  ================  ================
repair after the tree, start and end (ns)   -7.652, -0.350    -3.973, +0.053
repair at global routing, end (ns)          -0.196 (39        -0.313 (1
                                            endpoints,        endpoint,
                                            ``check_two``)    ``rb_a_enable``)
revision A, load inputs at 3.3 ns (ns)      +0.621            +0.944 (16b)
revision B, load inputs at 4.0 ns (ns)      -0.280            +0.201 (16d)
revision B, sign-off setup (ns)             -0.400 (33        +0.060 (16d,
                                            endpoints, load   ``check_two``)
                                            check bits)
==========================================  ================  ================

The load input rows are ``make eco-timing`` on the flow's extraction. The
worst load path of revision A is now ``ld_data[77]`` to
``u_lsu/check_one[17]``: the input buffer, the head multiplexer (0.61 ns
into 0.10 pF), four ``xnor2`` levels and one ``mux2``. In run 16a's
revision B, made from a revision A that itself missed setup, three load
check bits missed by up to 0.057 ns; in the later runs they met
(``eco-revision-b.rst``).
