# Moshiro-VXU

Moshiro-VXU is the temporal-redundant vector execution unit of a
radiation-tolerant space DSP, built for IHP SG13G2 at 137 MHz. Four 32-bit
lanes run every vector operation twice, the second time with each element
moved to the next lane, and commit only the elements on which both passes
agree. Register file and result buffer words are SEC-DED coded in fifteen
two-port 256x32 SRAMs. The block has an L-shaped outline whose north-east
quarter belongs to the scalar core.

![revision A, release attempt 4](doc/layout_rev_a.png)

The picture is revision A's routed and filled layout from the release run
(release attempt 4, commit c02a866): macros in red, standard cells and fill
in blue, the north-east quarter kept out. Revision B has no routed
database yet (below), so it has no picture.

## Sign-off status

The block is not signed off, and no release has been made. `signoff`
(version 1.6d) is the project's sign-off, and only its SIGNOFF PASS signs a
revision off. The release run, one `make signoff` from a clean clone of
c02a866 (release attempt 4, `runs/release-run.rst`), ran synthesis to GDS,
the closure stage and revision A's full sign-off run, but:

| level | verdict | cause |
|---|---|---|
| `vxu` (revision A) | SIGNOFF FAIL | routing, LVS and parasitics (51 open trunk nets); antenna (the pending row `vxu:antenna` stood under a check that passes); drc 132 markers at the open trunk nets in the groups that had ended; slack, electrical and clocks on pending rows; 19 checks passed before the two slowest DRC groups ended |
| `vxu_eco` (revision B) | not judged | the ECO's detailed route stopped with DRT-0206 on the trunk nets that the closure had left open, so revision B has no database |

The closure stage's incremental detailed route ripped up 51 clock trunk
nets beside the nets it rerouted and wrote them back without the pin stubs
of their double-width rule. From 23e9c4b the closure routes the whole
design again from the guides (run closure-full-route, under Open). Setup at the
slow corner, clock skew and the electrical limits have now missed on three
floorplans and closure attempts (signoff-second, signoff-floorplan-h and
release attempt 4) and stay in `signoff/pending` with their best figures
and causes. The tag `v1.0` has not been set, since no release run has yet
given a sign-off verdict for both revisions.

## Targets and results

Run names refer to `runs/runs.rst`. Revision A's figures are from the
release run (release attempt 4, c02a866) unless the row names another run.
Its timing and clock figures are not exact, since the 51 open trunk nets
carry no parasitics; the best earlier routed figure stands beside them.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 137 MHz (7.299 ns) at slow, 1.08 V, 125 C, with OCV | -2.336 ns on 50 endpoints (lane 2's result buffer write data, a 3.2 mm global-routing detour); best routed: -1.256 ns at sign-off on route-floorplan-h's database, -0.394 ns after a closure pass there at sign-off's RC | release attempt 4; signoff-floorplan-h; closure-rc |
| hold | met at slow and fast | -0.001 ns at fast on 1 endpoint; met at slow | release attempt 4 |
| recovery, removal | met | met | release attempt 4 |
| clock insertion and skew | 3.0 ns and 0.6 ns over registers and macros | 3.119 ns and 1.461 ns with the flow's extraction, the open trunk nets unextracted; best routed 2.784 ns and 0.917 ns | `scripts/clock_report.tcl` with the flow's SPEF on release attempt 4's database; route-floorplan-h |
| clock pin slew | 150 ps | 313.7 ps at typical on 3 of 5,172 pins (lane 3's `ec_op[3]`) | release attempt 4 |
| slew, capacitance | Liberty's limits | 24 pins over the slew limit and 19 over the capacitance limit at slow (worst 8.17 ns and 598.6 fF, the detoured net) | release attempt 4 |
| routing, LVS, parasitics | connected and clean | 51 clock trunk nets open at their pin stubs after the closure's incremental route; with the fix, pass on the same routed database | release attempt 4; closure-full-route (23e9c4b) |
| antennas | none | none left after three rounds at detailed routing and three in the closure | release attempt 4 |
| DRC | clean, no waiver | 132 markers, all at the open trunk nets' pin stubs (10 TM1.a, 122 minimum-area on Metal2 to Metal5); the wells group (NW.b1) and the front-end rules clean; the two slowest DRC groups (`extra0`, `extra4`) were still running after 2 h 45 min when these figures were taken | release attempt 4 |
| static IR drop | 3% per rail | 0.45% (VDD) and 0.52% (VSS) in the flow's report, fed only at the TopMetal2 crossings; sign-off's `ir` passes | release attempt 4 |
| fabric clock, port-register skew | 50 MHz; 0.5 ns | met | release attempt 4 |
| throughput | one operation per 16 cycles | 16 cycles per operation (`bench_cycles_per_op`) | release attempt 4, bench |
| testbench | every run passes | 15 of 15 bench items; gate level 22 of 22 | release attempt 4 |
| coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 caught | pass | release attempt 4 |
| equivalence | routed netlist equal to the RTL | pass (with `scan_en` = 0) | release attempt 4 |
| size | about 31,000 cells, `LANES` 4 or 3 | 28,229 cells at synthesis with the 15 macros (528,221 um2 of standard cells); 46,145 routed instances without fill, 844,680 um2 of cells without fill and macros; `LANES` = 4 | release attempt 4 |
| die area | 2892 x 1928 um, fixed at RTL freeze | 5,575,776 um2 (`die_area_um2`) | release attempt 4 |
| starting utilization | 52% | 52.0% over the 4,005,179 um2 core L | `scripts/check_floorplan.tcl`, CI |
| scan | chains by location in each clock domain | 8 chains (715 and 716 flops on `clk`, 164 on `hclk`, 5,172 scan flops) traced and flushed in mode `shift` | `scripts/scan_flush.sh` on release attempt 4's database |
| reset | no control output unknown after reset | no control output X or Z after reset, on the synthesized and on the routed netlist | `scripts/four_state.sh` on release attempt 4's netlists |
| global routing | no overflow | 0 tiles after the first route (24 congestion iterations, 99 nets over twice their half perimeter), 2 after the reroutes that follow the repair | release attempt 4 |
| revision B load/store budget | 4.0 ns in mode `func` | inputs -0.080 ns (3 of 304 paths), outputs +0.791 ns at slow with the flow's extraction | eco-dev, eco-dev2 on acbdc24's database |
| revision B ECO size | at most 3% of revision A's instances | 565 of 44,722 cells changed (bound 1,341) | eco-dev2 |
| run time | one `make signoff` within about five hours | flow 3 h 15 min from a clean clone at 14 threads beside two trial builds (global routing 25 min, detailed routing 74, closure 68); revision A's sign-off run over 2 h 55 min, still in two DRC groups | `build/signoff_times.log` of release attempt 4 |

## Status

The RTL is frozen at tag `rtl-freeze` (commit 4ee4981). Later RTL
changes need a reason from a report, a review or a failing test, and each is
listed in `runs/`. No commit carries tag `v1.0` yet.

Closed:

- specification, interface note, design review table, verification plan
  and replay model note (`doc/`)
- Murphi models of the replay rules (`make model`) and 30 cases that each
  remove one rule (`make model-cases`, all fail as required)
- the full RTL at four lanes, the testbench with its reference model, the
  bench runs, coverage, mutants and equivalence, passing in the release run
- the flow through placement on the L floorplan with scan, clock gates, the
  power grid and pins by edge, the floorplan and scan check, the scan flush
  and the four-state simulation, all in CI
- the outline at 52% starting utilization, fixed at RTL freeze
- the second floorplan, designed from the data flow, reviewed with its
  findings in `doc/design_review.rst`; antennas repaired at global routing;
  the core reset released through one register per region
- `make signoff` from a clean clone through revision A's full sign-off run,
  with each stage's time recorded (release attempt 4); revision B's branch
  stopped in the ECO (Open)
- revision B's ECO scripts, cell count, pin order and SDC checks, and the
  hand-off scripts of both revisions (`make eco`, `make handoff`), run on
  acbdc24's database (`runs/eco-revision-b.rst`)

Open:

- the clock trunk opens: the closure stage's incremental detailed route
  ripped up 84 of the 91 trunk nets beside the changed ones and wrote 51 of
  them back without the pin stubs of their double-width rule, so revision
  A fails routing, LVS and parasitics, and revision B's ECO stopped on the
  same nets (DRT-0206). From 23e9c4b the closure's detailed route starts
  from every net's guides with no wires. On release attempt 4's routed
  database (run closure-full-route) its result passes sign-off's routing,
  LVS and parasitics checks (`--only` run), with setup -1.868 ns and hold
  met; its full sign-off run and the ECO on it were not run
- setup at slow: the first global route clears its congestion in channel
  C2, at the west end of column 2, by detours of up to 3.2 mm
  (`runs/release-run.rst`). Three changes after the release run, each
  judged at global routing from the release run's own netlist, placement
  or tree, are merged (5fca583): the check-bit read registers placed where
  read and decode keep equal slack (`runs/checkbit-placement.rst`), a trunk
  estimate at the tree stage with taps per band between the macro rows
  (`runs/clock-tree-estimate.rst`, skew 1.26 to 0.58 ns at global routing
  in a slow-corner session with a first trunk resistance of 0.644 ohm/um;
  the merged 1.29 ohm/um was judged only in the combined trial) and a 30% Metal3 reserve at global routing
  (`runs/grt-metal3.rst`). Together they take the repair at global routing
  from -2.01 to -0.97 ns and the detoured nets from 99 to 39, but none of
  them has been routed, and the worst path is now the port A enable path
  that placement already misses (-0.747 ns placed, row `placed_timing`)
- clock skew after routing (0.917 ns on route-floorplan-h, 1.407 ns on
  closure-full-route with release attempt 4's tree, limit 0.6 ns) and clock
  pin slew (292.9 ps there); `flow/clock_figures.tcl` at global
  routing reads the fast corner's earliest arrivals in its two-corner
  session, so its 2.33 ns of skew is not the slow corner's
- the check-bit macros stand in the west arm, not central to the lanes,
  since every slot of the lane channels holds a lane's own macro; their
  traffic and the sequencer's pass through gap 1 and channel C2
- the pending row `vxu:antenna`, under which nothing failed in the
  release run, is removed (82373f8); the row `vxu:drc` describes markers
  that all sit at the open trunk nets, so the next full run may fail it as
  stale in the same way if the whole trunk leaves the deck clean
- one mutant survives: `rtl/vxu_lsu.sv` line 145 (the lane of the load
  encoder injection). The encoders' agreement is one AND over all lanes, so
  flipping another lane's check bits gives the same disagreement, retry
  and count; no port shows the difference
- the bench drives clocks and inputs from the bench module: written from a
  class through an interface, Verilator clocked registers behind clock
  gates late and kept combinational decode stale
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
clone of commit 71cba66, with an empty HOME and eight threads, passed in
20 minutes while other runs shared the machine.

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
