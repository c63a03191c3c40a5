# Moshiro-VXU

Moshiro-VXU is the temporal-redundant vector execution unit of a
radiation-tolerant space DSP, built for IHP SG13G2 at 137 MHz. Four 32-bit
lanes run every vector operation twice, the second time with each element
moved to the next lane, and commit only the elements on which both passes
agree. Register file and result buffer words are SEC-DED coded in fifteen
two-port 256x32 SRAMs. The block has an L-shaped outline whose north-east
quarter belongs to the scalar core.

![routed layout](doc/layout.png)

The picture shows the routed and filled design of the second floorplan (run
route-floorplan-h, commit 0f70beb) on the 2892 x 1928 um outline: macros in
red, standard cells and fill in blue, the north-east quarter kept out.

## Targets and results

Run names refer to `runs/runs.rst`. Nothing is signed off. The design has
been routed twice on the final outline, and the second routed database
(commit acbdc24) has had the full `signoff run` (run signoff-second), whose
verdict is SIGNOFF OPEN: 25 checks pass, and drc, slack, clocks and
electrical fail only on rows of `signoff/pending`. `runs/signoff.csv` holds
that run's figures. Figures are from the commit and run named in each row.
From commit 0f70beb the floorplan is the second one
(`runs/floorplan-redesign.rst`). It has been routed (run route-floorplan-h)
and its full `signoff run` (signoff-floorplan-h) gave SIGNOFF FAIL: 23
checks pass, antenna (12 nets) and record (figures against acbdc24's in
`runs/signoff.csv`) fail, and drc, slack, clocks and electrical fail on
pending rows. Rows give that run's figures beside the sign-off figures of
the first floorplan (acbdc24).

| target | specification | measured | source |
|---|---|---|---|
| core clock | 137 MHz (7.299 ns) at slow, 1.08 V, 125 C, with OCV | second floorplan, routed: -1.26 ns at sign-off (89 endpoints; -1.07 ns, 35 endpoints in the flow's report); first floorplan: -2.76 ns (260 endpoints) | signoff-floorplan-h and route-floorplan-h (0f70beb); signoff-second (acbdc24) |
| hold | met at slow and fast | second floorplan: -0.18 ns at slow (8 endpoints), -0.16 ns at fast (53); first floorplan: -0.009 ns at slow, -0.112 ns at fast (23 endpoints) | signoff-floorplan-h; signoff-second |
| recovery | met | routed: -0.79 ns at slow, core reset fanout (18 endpoints); placed with the regional release registers: +2.58 ns | signoff-second; run placement-reset-release (c2332cc) |
| trial placement bound | WNS within 5% of the period (-0.37 ns) on the full-size design | -0.26 ns, TNS -4.10 ns on the trial outline; -0.470 ns, TNS -0.529 ns on the final outline and second floorplan | run placement-lane-injection, d199821; CI run of 15c7d89 |
| fabric clock | 50 MHz, asynchronous | met | signoff-second |
| clock insertion and skew | 3.0 ns and 0.6 ns over registers and macros | routed, extracted: 2.784 ns and 0.917 ns (second floorplan); 2.580 ns and 0.961 ns (first) | `scripts/clock_report.tcl` on the routed databases of route-floorplan-h and acbdc24 |
| port-register skew | 0.5 ns (`signoff` clocks) | within the limit | signoff-second |
| clock pin slew | 150 ps | second floorplan: 278.6 ps at typical (5 of 5,172 pins); first: 642 ps (123 of 5,165 pins) | signoff-floorplan-h; signoff-second |
| throughput | one operation per 16 cycles | 16 cycles per operation | bench run workload, 40fc995 |
| testbench | every run passes | 15 of 15 items pass; gate level 22 of 22 on the synthesized and routed netlists | signoff-second |
| coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | `signoff --only coverage`, 40fc995; coverage passes in signoff-second |
| mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 20 of 20; one survivor, below | `signoff --only mutants`, 40fc995; mutants passes in signoff-second |
| size | about 31,000 cells, `LANES` 4 or 3 | 28,460 cells at synthesis with the 15 macros and 2,217 buffers, 528,685 um2 of cells; 44,722 routed instances without fill, 809,369 um2; `LANES` = 4 | run cts-trunk, 40fc995; run route-second |
| starting utilization | 52%, which fixes the outline | 52.0% over the 4,005,179 um2 core L of a 2892 x 1928 um die | `scripts/check_floorplan.tcl` on acbdc24's placement |
| scan | chains by location in each clock domain | 8 chains (714 to 715 flops on `clk`, 164 on `hclk`) traced and flushed in mode `shift` | CI run of 40fc995, `make scan-flush` |
| reset | no control output unknown after reset | none in a four-state Icarus run of the synthesized netlist, nor of acbdc24's routed netlist | CI run of 40fc995, `make four-state`; `make four-state-routed` (6599306) |
| global routing | no overflow | second floorplan: 0 tiles over capacity, 4.79 m, 285 nets crossing a macro row (436 before); setup -0.871 ns (3 endpoints) and hold met after the repair there | run grt-floorplan-h |
| detailed routing | clean | second floorplan: no router violation after 34 minutes, 12 nets over the antenna rule after one repair round; first: clean | runs route-floorplan-h, route-second |
| slew, capacitance | Liberty's limits | second floorplan: 88 pins over the slew limit and 31 over the capacitance limit at slow; first: 194 and 118 | signoff-floorplan-h; signoff-second |
| static IR drop | 3% per rail | within the limit on the second floorplan (signoff ir passes); 0.86% (VDD), 0.50% (VSS) on the first, fed only at the TopMetal2 crossings every 200 um | signoff-floorplan-h; signoff-second |
| LVS | clean | passes on both floorplans | signoff-floorplan-h, signoff-second |
| DRC | clean, no waiver | second floorplan: 5 NW.b1 markers at the top corners of row 3, the seams clean; back-end, front-end and all six extra-rule groups clean. First floorplan: 660 NW.b1 markers along the 1.0 um seams | signoff-floorplan-h; signoff-second |
| load/store budget after the ECO | 4.0 ns | revision B: inputs -0.080 ns (3 of 304 paths), outputs +0.791 ns at slow with the flow's extraction; 565 of 44,722 cells changed (bound 1,341) | runs eco-dev and eco-dev2 (3c0136e, 8b2ef06) on acbdc24's routed database |

## Status

The RTL is frozen at tag `rtl-freeze` (commit 4ee4981). Later RTL
changes need a reason from a report, a review or a failing test, and each is
listed in `runs/`.

Closed:

- specification, interface note, design review table, verification plan
  and replay model note (`doc/`)
- Murphi models of the replay rules (`make model`: 4,986,535, 8,448,972 and
  11,520 states, no error) and 30 cases that each remove one rule
  (`make model-cases`, all fail as required)
- the full RTL at four lanes, the testbench with its reference model, the
  bench runs, coverage and mutants as in the table
- the flow through placement on the L floorplan with scan, clock gates, the
  power grid and pins by edge, the floorplan and scan check, the scan flush
  and the four-state simulation, all in CI
- placed timing within the trial bound on the full-size design (run
  placement-lane-injection)
- the outline at 52% starting utilization, fixed at RTL freeze
- the project's own clock trunk; insertion within its limit after routing;
  from eac1015 its balancing converges (477 pads in 11 passes, run
  cts-gather)
- two routed databases and a full `signoff run` on each: routing, antennas,
  IR drop, LVS, equivalence, RTL match, the bench on the synthesized and
  the routed netlist, structure, crossings, power, corners, parasitics,
  placement, macros, grid, SDC and exceptions pass on the second, whose
  verdict is SIGNOFF OPEN (all six extra-rule DRC groups clean)
- global routing without overflow, and back-to-back macro rows with a seam
  that clears the Metal2 spacing rule; the back-end rules are clean on the
  second database (`runs/routed-second-pass.rst`)
- the second floorplan, designed from the data flow: every lane's three
  macros face its own channel, and every channel opens into the load/store
  strip and two wide gaps, so 285 nets cross a macro row instead of 436;
  global routing without overflow and with hold met (run grt-floorplan-h,
  six candidates in `runs/floorplan-redesign.rst`), reviewed with its
  findings in `doc/design_review.rst`
- antenna repair at global routing with a margin, and clock insertion and
  skew reported there (`flow/post_grt.tcl`)
- the core reset released through one register per region (c2332cc,
  `runs/reset-release.rst`); the four-state run also reads the routed
  netlist
- revision B's ECO scripts, cell count, pin order and SDC checks, and the
  hand-off views of both revisions (`make eco`, `make handoff`)

Open:

- routed timing and electrical limits: on the first floorplan nets that
  cross two macro rows wove on Metal5, setup missed by 2.76 ns and slew
  reached 5.2 ns (signoff-second). The second floorplan routes in 34
  minutes and misses setup by 1.07 ns on 35 endpoints (run
  route-floorplan-h); the worst path runs from a result buffer's read pin
  to a read register that the placer set far from it
- twelve nets still break the antenna rule after the one repair round that
  followed detailed routing (route-floorplan-h); a probe cleared them in two
  more rounds, and from 6bd79fd the flow runs three, not yet rerun
- the check-bit macros stand in the west arm, not central to the lanes,
  since every slot of the lane channels holds a lane's own macro; lanes 2
  and 3 still place much of their logic west of their macros
- the clock report at global routing reads 2.08 ns of skew on the second
  floorplan, as the flow's metric there did on every earlier database
  (1.73 ns on acbdc24, whose routed skew was 0.961 ns), so it does not yet
  predict the routed tree
- clock skew after routing 0.961 ns (limit 0.6 ns) and clock pin slew
  642 ps under lane 2's `rd_clock` leaf (acbdc24). From eac1015 the tree's
  buffers stand beside their loads; after the tree no clock pin reads over
  150 ps at typical with placement parasitics (run cts-gather), not yet
  confirmed after routing
- recovery from the core reset's fanout (-0.79 ns routed on acbdc24); the
  regional release registers are not yet routed
- DRC: on the second floorplan the 2.0 um seams are clean, but 5 NW.b1
  markers stand at the top corners of the row-3 macros, where a cell row's
  NWell comes within 1.8 um of the SRAM's (signoff-floorplan-h)
- `runs/signoff.csv` still holds acbdc24's figures, so the record check
  fails on the second floorplan until a recorded full run rewrites it
- setup after placement repair: -0.470 ns (TNS -0.529 ns) on the path from
  the sequencer's issue register through the load/store unit's beat
  agreement to lane 3's port A enable (CI run of 15c7d89; -0.911 ns on the
  first floorplan)
- the lanes spread over their neighbours' columns in placement (lane 2 has
  2,920 cells in the west arm). Holding them to their columns made timing
  worse (run place-lanes), since the ring's stages that cross between lanes
  also compute
- one mutant survives: `rtl/vxu_lsu.sv` line 145 (the lane of the load
  encoder injection). The encoders' agreement is one AND over all lanes, so
  flipping another lane's check bits gives the same disagreement, retry
  and count; no port shows the difference
- the bench drives clocks and inputs from the bench module: written from a
  class through an interface, Verilator clocked registers behind clock
  gates late and kept combinational decode stale
- `make signoff` has never run end to end from a clean clone. On the second
  floorplan the flow from synthesis to GDS took about 1 hour 35 minutes at
  eight threads (global routing 25 minutes, detailed routing 34), and the
  full `signoff run` 2 hours 36 minutes, the latch-up rules running alone
  for most of it
- revision B (`doc/eco.rst`, `runs/eco-revision-b.rst`): the ECO that
  moves the load and store ports runs on acbdc24's routed database in 53
  minutes, within its cell bound and with no frozen cell touched, but three
  load input paths miss the 4.0 ns budget by up to 0.080 ns, the router
  rerouted 39 clock nets' wires, and its full `signoff run` has not been
  made. It has not yet been made on the second floorplan's routed
  database. `make handoff` writes both revisions' views; revision B's have
  not been written from a revision B database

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
clone of commit 40fc995, with an empty HOME and four threads, passed in 10
minutes.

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
`make handoff-cases` runs the script's bad inputs. `make handoff-rev-a` at
ab0c571 wrote revision A's views from acbdc24's routed database in 2 min
19 s with two threads. Revision B has no database yet, so its views have
not been written.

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
