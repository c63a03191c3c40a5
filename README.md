# Moshiro-VXU

Moshiro-VXU is the temporal-redundant vector execution unit of a
radiation-tolerant space DSP, built for IHP SG13G2 at 137 MHz. Four 32-bit
lanes run every vector operation twice, the second time with each element
moved to the next lane, and commit only the elements on which both passes
agree. Register file and result buffer words are SEC-DED coded in fifteen
two-port 256x32 SRAMs. The block has an L-shaped outline whose north-east
quarter belongs to the scalar core.

![placed layout](doc/layout.png)

The picture shows the design after the clock tree, run cts-trunk (commit
40fc995), on the 2892 x 1928 um outline: macros in red, standard cells in
blue, the north-east quarter kept out. Lane 1's logic sits between channel
N2 and the open core east of column 1, not in channel N3 under its own
macros.

## Targets and results

Run names refer to `runs/runs.rst`. Nothing is signed off. The design has
been routed once on the final outline (commit c0c4f9a) and the full
`signoff run` made on it; its misses stand in `signoff/pending`. Figures
are from the commit and run named in each row.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 137 MHz (7.299 ns) at slow, 1.08 V, 125 C, with OCV | routed: setup -7.27 ns (613 endpoints), hold -0.80 ns, not repaired after routing; placed -0.82 ns; after the tree -0.98 ns | full `signoff run`, c0c4f9a; CI run of a clean clone of 40fc995 on four threads; run cts-trunk |
| hold | met at slow and fast | routed: -0.80 ns at slow, -0.64 ns at fast (382 endpoints) | full `signoff run`, c0c4f9a |
| trial placement bound | WNS within 5% of the period (-0.37 ns) on the full-size design | -0.26 ns, TNS -4.10 ns on the trial outline | run placement-lane-injection, d199821 |
| fabric clock | 50 MHz, asynchronous | met at placement and after the tree (worst `hclk` path +4.9 ns) | run cts-trunk |
| clock insertion and skew | 3.0 ns and 0.6 ns over registers and macros | routed, extracted: 3.298 ns and 1.601 ns; after the tree with placement parasitics: 2.206 ns and 0.365 ns (macro pins 1.854 to 2.180 ns) | `scripts/clock_report.tcl` on c0c4f9a's routed database; run cts-trunk |
| throughput | one operation per 16 cycles | 16 cycles per operation | bench run workload, 40fc995 |
| testbench | every run passes | 11 of 11 runs pass | `signoff --only bench`, 40fc995 |
| coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | `signoff --only coverage`, 40fc995 |
| mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 20 of 20; one survivor, below | `signoff --only mutants`, 40fc995 |
| size | about 31,000 cells, `LANES` 4 or 3 | 28,460 cells at synthesis with the 15 macros and 2,217 buffers, 528,685 um2 of cells; `LANES` = 4 | run cts-trunk, 40fc995 |
| starting utilization | 52%, which fixes the outline | 52.0% over the 4,005,179 um2 core L of a 2892 x 1928 um die | CI run of 40fc995, `scripts/check_floorplan.tcl` |
| scan | chains by location in each clock domain | 8 chains (714 to 715 flops on `clk`, 164 on `hclk`) traced and flushed in mode `shift` | CI run of 40fc995, `make scan-flush` |
| reset | no control output unknown after reset | none in a four-state Icarus run of the synthesized netlist | CI run of 40fc995, `make four-state` |
| global routing | no overflow | 88 tiles over capacity, 71 on Metal5 over the macro rows, kept for the detailed router | run grt-trunk, 40fc995 |
| detailed routing | clean | no router violation, no antenna violation, 4,413,017 um of wire | route stage of c0c4f9a; `signoff` routing passes |
| slew, capacitance | Liberty's limits | 1,294 pins over the slew limit and 349 over the capacitance limit at slow | full `signoff run`, c0c4f9a |
| static IR drop | 3% per rail | within the limit (`signoff` ir passes), fed only at the TopMetal2 crossings every 200 um | full `signoff run`, c0c4f9a |
| LVS | clean | passes | full `signoff run`, c0c4f9a |
| DRC | clean, no waiver | 5,174 M2.b markers on the three seams where macro rows abut; front-end rules clean | full `signoff run`, c0c4f9a |
| load/store budget after the ECO | 4.0 ns | not started | - |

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
- the full RTL at four lanes, the testbench with its reference model, 11
  bench runs, coverage and mutants as in the table
- the flow through placement on the L floorplan with scan, clock gates, the
  power grid and pins by edge, the floorplan and scan check, the scan flush
  and the four-state simulation, all in CI
- placed timing within the trial bound on the full-size design (run
  placement-lane-injection)
- the outline at 52% starting utilization, fixed at RTL freeze
- the project's own clock trunk, within both clock limits at placement
  parasitics
- the first routed database and the full `signoff run` on it: routing,
  antennas, IR drop, LVS, equivalence, RTL match, the bench on the
  synthesized and the routed netlist (22 of 22), crossings, power,
  corners, parasitics, SDC and exceptions pass

Open:

- timing of the routed design (`runs/routed-first-pass.rst`): the repair
  after global routing had to be skipped on the overflow, so long routed
  nets are under-buffered (slew up to 9.8 ns) and setup misses by 7.27 ns,
  hold by 0.80 ns; a scripted repair on the routed database is next
- DRC: the two SRAMs of back-to-back macro rows put their edge Metal2
  0.06 um apart (M2.b, 5,174 markers on the seams at y 574, 945 and
  1363 um); the floorplan needs a gap between such rows
- the clock tree after routing: insertion 3.298 ns and skew 1.601 ns, its
  gated branches' leaves with up to 900 ps of slew
- the structure check wants the reserved `cpl_status` bits and the
  ignored AHB inputs listed with their reason
- setup after the tree: -0.98 ns (run cts-trunk). The worst path runs from
  the sequencer's issue register through the load/store unit's beat
  agreement back into the sequencer and on to lane 3's port A enable; its
  last gate drives the wire to the lane unbuffered (`runs/clock-trunk.rst`)
- global routing keeps 88 tiles of overflow, most on Metal5 over the macro
  rows where the grid's straps take most of the tracks
- lane 1's logic is placed outside channel N3 (under 4% density there)
- scan chains on the current placement end on reset flops, but the
  four-state run still reads the synthesized netlist
- one mutant survives: `rtl/vxu_lsu.sv` line 145 (the lane of the load
  encoder injection). The encoders' agreement is one AND over all lanes, so
  flipping another lane's check bits gives the same disagreement, retry
  and count; no port shows the difference
- the bench drives clocks and inputs from the bench module: written from a
  class through an interface, Verilator clocked registers behind clock
  gates late and kept combinational decode stale
- the clock trunk's balancing stops at its pass limit instead of
  converging, and doubles the hold buffers of the stock tree
- the ECO that moves the load and store ports, and the hand-off of both
  revisions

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
