# Moshiro-VXU

Moshiro-VXU is the temporal-redundant vector execution unit of a
radiation-tolerant space DSP, built for IHP SG13G2 at 137 MHz. Four 32-bit
lanes run every vector operation twice, the second time with each element
moved to the next lane, and commit only the elements on which both passes
agree. Register file and result buffer words are SEC-DED coded in fifteen
two-port 256x32 SRAMs. The block has an L-shaped outline whose north-east
quarter belongs to the scalar core.

![revision A, release attempt 15](doc/layout_rev_a.png)

The picture is revision A's routed and filled layout from release attempt
15 (commit f1a9e46): macros in red, standard cells and fill in blue, the
north-east quarter kept out. It is drawn from the final DEF by
`scripts/layout_picture.py`. Revision B's picture from the same run is in
`doc/layout_rev_b.png`; at this scale it differs only in the pins, which
the picture leaves out.

## Sign-off status

`signoff` (version 1.6d) is the project's sign-off, and only its SIGNOFF
PASS signs a revision off. Revision A's database comes from one `make
signoff` run, release attempt 15 (`runs/release-run.rst`): a clean clone of
f1a9e46 built it from synthesis to GDS in 1 h 18 min at 12 threads, then
ran revision A's sign-off and the project's checks, and revision B's ECO,
sign-off and checks.

| level | verdict | run |
|---|---|---|
| `vxu` (revision A) | SIGNOFF PASS (28 checks pass; lock, frozen, rebuilt, levels, faults and record not applicable: no lock folder beside the clone, no frozen table, rebuilt view, hardened macro or fault, figures written with `--record`) | release attempt 15, f1a9e46 |
| `vxu_eco` (revision B) | not signed off: SIGNOFF FAIL in the run, 26 checks pass; setup -0.400 ns at slow on 33 load check-bit endpoints, and four Metal2 spacing faults (routing) and seven M2.b markers (DRC) on one clock trunk net. With these three misses in `signoff/pending` and the run's figures recorded, `signoff run signoff/vxu_eco.toml -j 6` on the same database (d4b1e1e, 22:45 to 22:57) ends `SIGNOFF OPEN vxu_eco: 27 passed; open: routing, drc, slack` | release attempt 15, f1a9e46 (`runs/eco-revision-b.rst`) |

The project's own checks of revision A passed in release attempt 15:
clock insertion and skew, scan structure, shift and flush, and the
four-state reset simulation on both netlists with its bad input.
`signoff run signoff/vxu.toml --release -j 3` in a clone of 2759c68 (the
run's commit with its recorded figures) on the same database (21:50 to
22:08) ended `SIGNOFF PASS vxu: 29 passed`, its record check comparing
the run's figures with `runs/signoff.csv`.

The DRC check runs the kit's main rule groups. The kit's extra groups are
left out (`[decks] extra_rules = false`), as a release leaves them out
above 10,000 cells, since the latch-up group alone takes 5 h 37 min on one
thread on this die. They ran in full on closure-trunk-30's GDS (an earlier
closed database of the same floorplan and trunk) with no marker, but not
on the release database.

The tag `v1.0` has not been set: revision B has not passed sign-off.

## Targets and results

Revision A's figures are from release attempt 15's sign-off run of
f1a9e46 (`runs/release-run.rst`, figures in `runs/signoff.csv`), unless
the row names another run. Run names refer to `runs/runs.rst`.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 137 MHz (7.299 ns) at slow, 1.08 V, 125 C, with OCV | met in both modes at every corner; worst setup +0.071 ns at slow (`u_seq/squash` to lane 0's `rb_a_enable`) | release attempt 15 |
| hold | met at slow and fast | met; worst +0.090 ns at fast (`u_lsu/beat_data[22]` to lane 0's result buffer), +0.095 ns in mode `shift` | release attempt 15 |
| recovery, removal | met | met (slack check, every corner and mode) | release attempt 15 |
| clock insertion and skew | 3.0 ns and 0.6 ns over registers and macros | 2.118 ns and 0.414 ns with the flow's extraction (`scripts/clock_report.tcl`); sign-off's own: latency 1.935 ns, skew 0.255 ns, port skew 0.110 ns | release attempt 15 |
| clock pin slew | 150 ps | 76.3 ps | release attempt 15 |
| slew, capacitance, fanout | Liberty's limits | no pin over any limit at any corner (sign-off counts antenna diodes as capacitance, not as fanout) | release attempt 15 |
| routing, LVS, parasitics | connected and clean | pass (0 router violations, 315,806 vias) | release attempt 15 |
| antennas | none | pass | release attempt 15 |
| DRC | clean, no waiver | main rule groups: no marker (extra groups left out, see above); every group incl. the extra ones clean on closure-trunk-30's GDS (5 h 43 min) | release attempt 15; closure-trunk-30 |
| static IR drop | 3% per rail | 0.30% (3.56 mV), fed only at the TopMetal2 crossings | release attempt 15 |
| fabric clock, port-register skew | 50 MHz; 0.5 ns | met | release attempt 15 |
| throughput | one operation per 16 cycles | 16 cycles per operation (`bench_cycles_per_op`) | release attempt 15 |
| testbench | every run passes | 16 of 16 bench items (12 runs); gate level 24 of 24 | release attempt 15 |
| coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 caught | 100% lines, 99.6% branches; every mutant of the draw caught | release attempt 15 |
| equivalence | routed netlist equal to the RTL | pass (with `scan_en` = 0) | release attempt 15 |
| size | about 31,000 cells, `LANES` 4 or 3 | 29,741 cells at synthesis with the 15 macros, 46,396 placed; `LANES` = 4 | release attempt 15 |
| die area | 2892 x 1928 um, fixed at RTL freeze | 5,575,776 um2 (`die_area_um2`) | release attempt 15 |
| starting utilization | 52% | 52.0% over the 4,005,179 um2 core L | `scripts/check_floorplan.tcl`, CI |
| scan | chains by location in each clock domain | 8 chains, 5,236 scan flops, traced and flushed in mode `shift` | `scripts/scan_flush.sh`, release attempt 15 |
| reset | no control output unknown after reset | none X or Z after reset, on the synthesized and on the routed netlist | `scripts/four_state.sh`, release attempt 15 |
| global routing | no overflow | 0 tiles; the repair at global routing ended at setup -0.196 ns on its own parasitics with the flow's 4.0 ns load/store budgets (`u_lsu/check_two[2]`), 0.5 ns inside the 3.3 ns that sign-off times | release attempt 15 |
| revision B load/store budget | 4.0 ns in mode `func` | missed: setup -0.400 ns at slow, 33 endpoints, all at the load check-bit registers `u_lsu/check_one` (18) and `check_two` (15) (`ld_data[101]` to `u_lsu/check_two[25]` worst); the store outputs meet with 1.47 ns to spare on the flow's extraction | release attempt 15 (`make eco-timing`, sign-off) |
| revision B ECO size | at most 3% of revision A's instances | 902 of 46,411 cells (1.94%, bound 1,392): 421 added, 121 resized, 360 moved, no frozen cell touched, no clock net's connections changed | release attempt 15 (`make eco-count`) |
| run time | one `make signoff` within about five hours | revision A: 1 h 18 min from synthesis to GDS at 12 threads, its sign-off 10 min at 6 threads without the extra DRC groups, its checks 1 min (release attempt 15) | `build/signoff_times.log` of release attempt 15 |

## Status

The RTL is frozen at tag `rtl-freeze` (commit 4ee4981). Later RTL
changes need a reason from a report, a review or a failing test, and each is
listed in `runs/`. The last one (ccfebe0) keeps a new ARM request from
being cleared by the count of a flip that an earlier arming matched
(`runs/injection-rearm.rst`). No commit carries tag `v1.0` yet.

Closed:

- specification, interface note, design review table, verification plan
  and replay model note (`doc/`)
- Murphi models of the replay rules (`make model`) and 30 cases that each
  remove one rule (`make model-cases`, all fail as required)
- the full RTL at four lanes, the testbench with its reference model, the
  bench runs, coverage, mutants and equivalence; the run `inject_squash`
  holds injections next to slots that a failure squashes and arms a
  one-shot injection again while the first one's flip is on its way to
  being counted (its squash cases failed on the injector before b3c8452,
  its rearm sweep before ccfebe0)
- the flow on the L floorplan with scan, clock gates, the power grid and
  pins by edge, the floorplan and scan check, the scan flush and the
  four-state simulation
- the outline at 52% starting utilization, fixed at RTL freeze
- the second floorplan, designed from the data flow and reviewed
  (`doc/design_review.rst`); antennas repaired at global routing; the core
  reset released through one register per region
- the clock trunk through the channels, routed with a double-width rule;
  the post-route repair routes it again in the guides of its first route,
  which keeps the skew within 0.6 ns (0.414 ns in release attempt 15)
- the post-route repair (`flow/post_route.tcl`, `flow/eco_route.tcl`):
  setup and hold on the extraction, macro read-data buffers, a buffer
  beside each weak driver of a failing path and beside each driver that
  the electrical repair leaves over a limit, detoured nets and antenna nets
  routed again
- the routed repairs and the ECO read the constraints again over their
  parasitics, so that their port budgets count from sign-off's reference
  register
- revision A: SIGNOFF PASS in release attempt 15 (f1a9e46), one `make
  signoff` from synthesis in a clean clone, with the project's own checks
  passing and `--release` passing on the same database
- the flow closes the load/store ports at revision B's 4.0 ns as well as
  at the specification's 3.3 ns (f1a9e46), which took revision A's slack
  on the load inputs from +0.170 ns (release attempt 14) to +0.621 ns
- the ECO runs from revision A to a routed and filled revision B without a
  crash: the diode names stay a gapless count (ffeb932) and the antenna
  rounds run in the second pass, where the router keeps the clock trunk's
  wires (ac1bff7)
- revision B's ECO scripts, cell count, pin order and SDC checks, and the
  hand-off scripts of both revisions (`make eco`, `make handoff`)
- the cause of the ECO's DRT-1231: the antenna repair at global routing
  wrote the global routes of the nets to route into the routed database as
  wires, which the detailed router read as drawn; the ECO takes them off
  (34b22d4), and its detailed route now ends with no violation

Open:

- revision B is not signed off (release attempt 15, `runs/eco-revision-b.rst`).
  Its setup misses by 0.400 ns at slow on 33 load check-bit endpoints:
  the path from a south-edge pin through the head multiplexer, four XOR
  levels and five select levels ends at a register up to 750 um away,
  which the ECO may not move, and whose clock comes 0.25 ns before the
  budgets' reference. Three ECO runs on three revisions A missed there
  (eco-trial5 -0.139 ns, eco-attempt-14 -0.575 ns, eco-attempt-15). The
  flow's 4.0 ns load/store budgets (f1a9e46) gained 0.175 ns; what is left
  needs the check-bit registers nearer the south-west corner in revision
  A's placement or fewer logic levels on the path. The ECO's antenna round
  also took a diode off the trunk net `clk_trunk_gate_10_net` and routed it
  again without its rule, which left four Metal2 spacing faults that the
  router's own check passed and sign-off's routing and DRC checks did not.
  The three misses stand in `signoff/pending`. Revision B's cell count,
  pin order, SDC patch and hand-off views pass or are written
  (`make handoff-rev-b` on release attempt 15's revision B, 1 min 30 s)
- no tag `v1.0`, since revision B is not signed off
- the extra DRC rule groups were not run on the release database
- revision A's worst setup slack at slow is 71 ps and its worst hold slack
  at fast 90 ps, so little margin is left for the chip's own variation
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
clone of commit 8ca7913, with an empty HOME, passed in 8 min 54 s under
`nice`; later commits change only documents and records.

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
(the ECO's `6_final.odb` and `6_final.gds` under `build/eco/results`, and
`build/eco/constraints/`).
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
and `make handoff-rev-b` wrote the views of release attempt 15's two
revisions, with its databases given by path, in 1 min 35 s and 1 min 30 s
at two threads. Revision B's views are of a revision that has not passed
sign-off.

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
