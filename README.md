# Moshiro-VXU

Moshiro-VXU is the temporal-redundant vector execution unit of a
radiation-tolerant space DSP, built for IHP SG13G2 at 137 MHz. Four 32-bit
lanes run every vector operation twice, the second time with each element
moved to the next lane, and commit only the elements on which both passes
agree. Register file and result buffer words are SEC-DED coded in fifteen
two-port 256x32 SRAMs. The block has an L-shaped outline whose north-east
quarter belongs to the scalar core.

![revision A, release attempt 13](doc/layout_rev_a.png)

The picture is revision A's routed and filled layout from release attempt
13 (commit 3d008e6): macros in red, standard cells and fill in blue, the
north-east quarter kept out. It is drawn from the final DEF by
`scripts/layout_picture.py`. Revision B's picture follows once its ECO has
been signed off.

## Sign-off status

`signoff` (version 1.6d) is the project's sign-off, and only its SIGNOFF
PASS signs a revision off. Revision A's database comes from two `make
signoff` runs (`runs/release-run.rst`). Release attempt 11, from a clean
clone of b3c8452, built synthesis to the closure in 3 h 2 min at 12
threads and was stopped in its post-route repair. Release attempt 13, from
a clean clone of 3d008e6 whose build folder took attempt 11's results, ran
the post-route repair and finishing again, the only stages whose inputs
had changed (`VXU stages: rebuilding from postroute`), in 24.5 min at 14
threads, then revision A's sign-off and the project's checks.

| level | verdict | run |
|---|---|---|
| `vxu` (revision A) | SIGNOFF PASS (28 checks pass; lock, frozen, rebuilt, levels, faults and record not applicable: no lock folder beside the clone, no frozen table, rebuilt view, hardened macro or fault, figures written with `--record`) | release attempt 13, 3d008e6 |
| `vxu_eco` (revision B) | not signed off: release attempt 13's ECO stopped in its second pass (OpenROAD crashes, see Open); the best sign-off of revision B remains eco-trial5's on an earlier revision A (27 checks pass; setup -0.139 ns, electrical and record fail) | release attempt 13; eco-trial5 (`runs/eco-revision-b.rst`) |

The project's own checks of revision A passed in release attempt 13:
clock insertion and skew, scan structure, shift and flush, and the
four-state reset simulation on both netlists with its bad input.
`signoff run signoff/vxu.toml --release -j 3` in the same clone on the
same database (15:34 to 15:59) ended `SIGNOFF PASS vxu: 29 passed`, its
record check comparing the run's figures with `runs/signoff.csv`.

The DRC check runs the kit's main rule groups. The kit's extra groups are
left out (`[decks] extra_rules = false`), as a release leaves them out
above 10,000 cells, since the latch-up group alone takes 5 h 37 min on one
thread on this die. They ran in full on closure-trunk-30's GDS (an earlier
closed database of the same floorplan and trunk) with no marker, but not
on the release database.

The tag `v1.0` has not been set: revision B has not passed sign-off.

## Targets and results

Revision A's figures are from release attempt 13's sign-off run of
3d008e6 (`runs/release-run.rst`, figures in `runs/signoff.csv`), unless
the row names another run. Run names refer to `runs/runs.rst`.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 137 MHz (7.299 ns) at slow, 1.08 V, 125 C, with OCV | met in both modes at every corner; worst setup +0.087 ns at slow (lane 2's `cm_code[21]` to lane 0's `rb_a_write`) | release attempt 13 |
| hold | met at slow and fast | met; worst +0.043 ns at fast (lane 0's `inj_word[16]` to its result buffer), +0.092 ns in mode `shift` | release attempt 13 |
| recovery, removal | met | met (slack check, every corner and mode) | release attempt 13 |
| clock insertion and skew | 3.0 ns and 0.6 ns over registers and macros | 2.300 ns and 0.562 ns with the flow's extraction (`scripts/clock_report.tcl`); sign-off's own: latency 2.028 ns, skew 0.417 ns, port skew 0.118 ns | release attempt 13 |
| clock pin slew | 150 ps | 71.6 ps | release attempt 13 |
| slew, capacitance, fanout | Liberty's limits | no pin over any limit at any corner (sign-off counts antenna diodes as capacitance, not as fanout) | release attempt 13 |
| routing, LVS, parasitics | connected and clean | pass (0 router violations, 306,926 vias) | release attempt 13 |
| antennas | none | pass | release attempt 13 |
| DRC | clean, no waiver | main rule groups: no marker (extra groups left out, see above); every group incl. the extra ones clean on closure-trunk-30's GDS (5 h 43 min) | release attempt 13; closure-trunk-30 |
| static IR drop | 3% per rail | 0.18% (2.10 mV), fed only at the TopMetal2 crossings | release attempt 13 |
| fabric clock, port-register skew | 50 MHz; 0.5 ns | met | release attempt 13 |
| throughput | one operation per 16 cycles | 16 cycles per operation (`bench_cycles_per_op`) | release attempt 13 |
| testbench | every run passes | 16 of 16 bench items (12 runs); gate level 24 of 24 | release attempt 13 |
| coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 caught | 100% lines, 99.6% branches; every mutant of the draw caught | release attempt 13 |
| equivalence | routed netlist equal to the RTL | pass (with `scan_en` = 0) | release attempt 13 |
| size | about 31,000 cells, `LANES` 4 or 3 | 28,756 cells at synthesis with the 15 macros, 45,111 placed; `LANES` = 4 | release attempt 13 |
| die area | 2892 x 1928 um, fixed at RTL freeze | 5,575,776 um2 (`die_area_um2`) | release attempt 13 |
| starting utilization | 52% | 52.0% over the 4,005,179 um2 core L | `scripts/check_floorplan.tcl`, CI |
| scan | chains by location in each clock domain | 8 chains, 5,231 scan flops, traced and flushed in mode `shift` | `scripts/scan_flush.sh`, release attempt 13 |
| reset | no control output unknown after reset | none X or Z after reset, on the synthesized and on the routed netlist | `scripts/four_state.sh`, release attempt 13 |
| global routing | no overflow | 0 tiles; setup -0.014 ns at the repair on one endpoint, clock tree within the limits | release attempt 11 |
| revision B load/store budget | 4.0 ns in mode `func` | missed: setup -0.139 ns at slow, 12 endpoints; the five paths in the report all start at load inputs (`ld_data[80]` to `u_lsu/check_two[16]` worst, `ld_valid` to the load clock gates) | eco-trial5, on release attempt 10's revision A |
| revision B ECO size | at most 3% of revision A's instances | 936 of 44,785 cells (2.09%, bound 1,343): 391 added, 292 resized, 253 moved; the count fails on one antenna diode added to the clock net `clk_trunk_gate_6_net` | eco-trial5 on release attempt 10's revision A (`make eco-count`) |
| run time | one `make signoff` within about five hours | not measured in one run: synthesis to the closure 3 h 2 min at 12 threads (synthesis to the tree 21 min, global routing 18, detailed routing 60, closure 83; release attempt 11), post-route repair and finishing 24.5 min at 14 threads (release attempt 13); revision A's sign-off 11 min at 7 threads without the extra DRC groups, its checks 2 min | `build/signoff_times.log` and the flow's logs of release attempts 11 and 13 |

## Status

The RTL is frozen at tag `rtl-freeze` (commit 4ee4981). Later RTL
changes need a reason from a report, a review or a failing test, and each is
listed in `runs/`; the last one (b3c8452) makes the injector count a
result or result buffer injection only once its slot reaches CM
unsquashed (`runs/injection-squash.rst`). No commit carries tag `v1.0`
yet.

Closed:

- specification, interface note, design review table, verification plan
  and replay model note (`doc/`)
- Murphi models of the replay rules (`make model`) and 30 cases that each
  remove one rule (`make model-cases`, all fail as required)
- the full RTL at four lanes, the testbench with its reference model, the
  bench runs, coverage, mutants and equivalence; the run `inject_squash`
  holds injections next to slots that a failure squashes, and failed on
  the injector before b3c8452
- the flow on the L floorplan with scan, clock gates, the power grid and
  pins by edge, the floorplan and scan check, the scan flush and the
  four-state simulation
- the outline at 52% starting utilization, fixed at RTL freeze
- the second floorplan, designed from the data flow and reviewed
  (`doc/design_review.rst`); antennas repaired at global routing; the core
  reset released through one register per region
- the clock trunk through the channels, routed with a double-width rule;
  the post-route repair routes it again in the guides of its first route,
  which keeps the skew within 0.6 ns (0.562 ns in release attempt 13)
- the post-route repair (`flow/post_route.tcl`, `flow/eco_route.tcl`):
  setup and hold on the extraction, macro read-data buffers, a buffer
  beside each weak driver of a failing path and beside each driver that
  the electrical repair leaves over a limit, detoured nets and antenna nets
  routed again
- the routed repairs and the ECO read the constraints again over their
  parasitics, so that their port budgets count from sign-off's reference
  register
- revision A: SIGNOFF PASS in release attempt 13 (3d008e6), on attempt
  11's stages through the closure, with the project's own checks passing
- revision B's ECO scripts, cell count, pin order and SDC checks, and the
  hand-off scripts of both revisions (`make eco`, `make handoff`)
- the cause of the ECO's DRT-1231: the antenna repair at global routing
  wrote the global routes of the nets to route into the routed database as
  wires, which the detailed router read as drawn; the ECO takes them off
  (34b22d4), and its detailed route now ends with no violation

Open:

- revision B is not signed off. On release attempt 13's revision A the
  ECO of 3d008e6 ran its first pass (hold delays taken off the load
  inputs, 129 store registers buffered, a diode kept off a clock trunk
  net, no antenna violation left), but its second pass crashed in
  OpenROAD on its first setup move (signal 11 in
  `grt::GlobalRouter::addDirtyNet` under `rsz::SizeUpMove`). A buffer
  inserted at the start of the session avoids that crash (f0c02b9); run
  again so, the pass repaired to -0.023 ns on its view and routed to no
  violation, then crashed in its first antenna round (signal 11 in
  `odb::dbInst::getBBox` under `grt::RepairAntennas::setDiodeLoc`): the
  first pass had destroyed a diode on a clock net, and the repair's next
  diode name was taken. Renaming a diode into the gap in the same session
  stopped the detailed route (DRT-0297) and was taken out; closing the
  gap in a session of its own has not been run. The cause of the first
  crash is not known. The first pass's
  extraction read setup -0.511 ns, so the moved nets' placement estimates
  are about 0.5 ns short. The best revision B sign-off remains eco-trial5's
  on an earlier revision A: setup -0.139 ns on 12 load paths, where the
  check-bit encoders (four `xnor2_1` levels, no larger size in the kit) get
  too little of the 4.0 ns budget, plus one capacitance and two slew pins
  (`runs/eco-revision-b.rst`)
- no tag `v1.0`, and no single `make signoff` from a clean clone has
  built revision A of 3d008e6 from synthesis; revision B's hand-off views
  are not written
- the extra DRC rule groups were not run on the release database
- revision A's worst setup slack at slow is 87 ps and its worst hold slack
  at fast 43 ps, so little margin is left for the chip's own variation
- the closure's repair stops on paths that the post-route repair's weak
  driver rule mends (release attempt 11: -0.322 ns), since only the
  post-route repair has that rule
- the closure's full route can undo its own repair (setup +0.107 ns on
  estimates and -0.737 ns extracted in release attempts 8 and 9); the
  post-route repair recovers it
- the check-bit macros stand in the west arm, not central to the lanes,
  since every slot of the lane channels holds a lane's own macro; their
  traffic and the sequencer's pass through gap 1 and channel C2
- one mutant survived in the draws before the registered load check bits:
  `rtl/vxu_lsu.sv` line 145 then (the lane of the load encoder injection).
  The encoders' agreement is one AND over all lanes, so flipping another
  lane's check bits gives the same disagreement, retry and count; no port
  shows the difference
- the bench drives clocks and inputs from the bench module: written from a
  class through an interface, Verilator clocked registers behind clock
  gates late and kept combinational decode stale
- `scripts/clock_bands.tcl` repeats the band rule of `flow/clock_trunk.tcl`,
  so a fault in that rule would pass its own check
- `scripts/clock_report.tcl` read with a database from before the net
  renames and a SPEF from after them reported 0.862 ns of skew without a
  fault, since the trunk nets then carry no parasitics (only STA-1650
  warnings)

## Use

The test command, as CI runs it:

    make ci

It runs `signoff run signoff/vxu.toml --only lock,design,bench,coverage,mutants`,
the flow through detailed placement and its timing repair, the placement
report (`scripts/report_placement.tcl`, written to
`build/flow/placement.rpt`), `signoff run --early` on the placed database,
the floorplan and scan check (`scripts/check_floorplan.tcl`), the scan flush
and the four-state simulation with their bad inputs. The flow stops on a
constraint that matches nothing, an unconstrained endpoint, an illegal macro
placement or an unconnected supply. A run of `.ci/run`'s command from a clean
clone of commit 0b657b0, with an empty HOME, passed in 9 min 31 s under
`nice`; later commits change the ECO and the documents and records, which
CI does not run.

| target | what it does |
|---|---|
| `make bench` | testbench runs on the RTL through `signoff` |
| `make model`, `make model-cases` | the Murphi models of the replay rules, and the cases that remove one rule each (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` | the flow by stage, under `build/flow` |
| `make clock-report` | clock insertion and skew over every register and macro clock pin of the routed design |
| `make eco` | revision B under `build/eco`: the ECO on revision A's database, its final report and GDS (`doc/eco.rst`) |
| `make handoff` | GDS, netlist, LEF, pin order, SPEF, Liberty by corner and the SDC by mode, under `build/handoff` |
| `make signoff` | everything from this checkout to GDS, the full `signoff run`, and the project's own checks |

A stage of the flow reruns when the content of what it reads changes, not
its date (`flow/stages.tcl`), so a fresh checkout rebuilds every stage and an
edit reruns the stages from the first one that reads the edited file.

Required tools, as installed on the build machine: the `signoff` command
(the project's sign-off), OpenROAD-flow-scripts with the ihp-sg13g2
platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout
and the IHP SG13G2 PDK with its SRAM views. `make model` also needs Debian's
`rumur` and a C compiler, and the stage keys need tcllib.

## Hand-off views

`make handoff` writes the views of both revisions, `make handoff-rev-a` and
`make handoff-rev-b` those of one, into `build/handoff/rev_a/` and
`build/handoff/rev_b/`. Revision A is the flow's routed design and revision B
the load/store ECO's. Each revision's database, GDS and SDC folder are Make
variables: `REV_A_ODB`, `REV_A_GDS`, `REV_A_SDC` (the flow's `6_final.odb`,
`6_final.gds` and `constraints/`) and `REV_B_ODB`, `REV_B_GDS`, `REV_B_SDC`
(`build/eco/vxu_eco.odb`, `build/eco/vxu_eco.gds` and `build/eco/constraints/`).
The flow or `make eco` runs first only when the default database is used.
Nothing here is committed. The chip team's notes are in `doc/integration.rst`.

| file | contents | written by |
|---|---|---|
| `vxu.gds` | the revision's layout | `make handoff-rev-a`, `-rev-b` (copy) |
| `vxu.lef` | abstract: pins with the antenna gate and diffusion areas of the cells on their nets, the L outline as an OVERLAP polygon, obstructions over the L on every layer up to TopMetal1; TopVia2 and TopMetal2 free | `scripts/handoff.tcl`, slow session |
| `vxu.v` | netlist of the routed database, without fill cells | `scripts/handoff.tcl`, slow session |
| `vxu_pins.txt` | pin order: each pin and supply strap with direction, layer, centre, size and edge, edge by edge along each edge | `scripts/handoff.tcl`, slow session |
| `vxu_slow.spef`, `vxu_typ.spef`, `vxu_fast.spef` | parasitics extracted with the kit's nominal rules; capacitance scaled by 1.12 at slow and 0.88 at fast, resistance nominal | `scripts/handoff.tcl`, one session a corner |
| `vxu_slow.lib`, `vxu_typ.lib`, `vxu_fast.lib` | timing view of mode `func` with that corner's SPEF, from a run-time copy of `vxu_func.sdc` without its `set_driving_cell` line (`build/handoff/work/rev_*/vxu_func_undriven.sdc`) | `scripts/handoff.tcl`, one session a corner |
| `vxu_func.sdc`, `vxu_shift.sdc` | the revision's constraints of each mode, as sign-off reads them | `make handoff-rev-a`, `-rev-b` (copy) |

The platform and the kit give only nominal extraction rules calibrated
against a reference extractor (the kit's open-source min and max sets do
not match them at nominal). The slow and fast SPEF are therefore the nominal
extraction scaled as sign-off scales it, not a max-RC or min-RC extraction.
The SDCs source `/opt/signoff/sdc.tcl` for their port budgets.
`make handoff-cases` runs the script's bad inputs. `make handoff-rev-a`
in the clone of release attempt 13 (3d008e6) wrote revision A's views from
that run's signed-off database in 1 min 56 s with two threads. Revision
B's views follow its routed database.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | testbench and its reference model; Murphi models in `model/murphi` |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, verification plan, replay model |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs that each of the project's checks must fail on |
