# Moshiro-VXU

Moshiro-VXU is the temporal-redundant vector execution unit of a
radiation-tolerant space DSP, built for IHP SG13G2 at 137 MHz. Four 32-bit
lanes run every vector operation twice, the second time with each element
moved to the next lane, and commit only the elements on which both passes
agree. Register file and result buffer words are SEC-DED coded in fifteen
two-port 256x32 SRAMs. The block has an L-shaped outline whose north-east
quarter belongs to the scalar core.

![revision A, release attempt 18](doc/layout_rev_a.png)

The picture is revision A's routed and filled layout as release attempt 18
signed it off (built by release attempt 17's flow, commit 6166ac2): macros
in red, standard cells and fill in blue, the north-east quarter kept out.
It is drawn from the final DEF by `scripts/layout_picture.py`. Revision B's
picture, in `doc/layout_rev_b.png`, is release attempt 18's; at this scale
it differs only in the pins, which the picture leaves out.

## Sign-off status

`signoff` (version 1.6d) is the project's sign-off, and only its SIGNOFF
PASS signs a revision off. Every SRAM input that no tie cell drives now
has an antenna diode beside its pin (`flow/macro_diodes.tcl`,
`runs/macro-diodes.rst`), since sign-off's antenna check (OpenROAD's
`check_antennas`) leaves out the SRAM's own pin metal and passed release
attempt 16's databases (tag `v1.0`), whose GDS break the rule at lane 0's
`rf_b` input `B_ADDR[7]` (a cumulative ratio of 222 on Metal2 against 200,
read by a stricter copy of the kit's antenna deck). That stricter copy is
the project's own check, `scripts/antenna_strict.sh`, which stands in where
sign-off's check cannot see; `make signoff` runs it on both revisions. It
was not run here on release attempt 16's databases.

Release attempt 18 (`runs/release-run.rst`) is one `make signoff` run of
c79eec6 (21:12 to 22:50) in the clone and build of release attempt 17,
whose flow built revision A on 6166ac2 from a fresh build of the stages
through the clock tree. Every stage of the flow was current, and revision
B's ECO ran in full within the run:

| level | verdict | run |
|---|---|---|
| `vxu` (revision A) | SIGNOFF PASS (28 checks pass; lock, frozen, rebuilt, levels, faults and record not applicable: no lock folder beside the clone, no frozen table, rebuilt view, hardened macro or fault, figures written with `--record`); strict antenna check ANTENNA STRICT PASS (two gates of one cell at 202.0 from Metal4 stand, within the allowance of 220; no SRAM input marked); `signoff run --release`: SIGNOFF PASS vxu: 29 passed | release attempt 18 (c79eec6) |
| `vxu_eco` (revision B) | SIGNOFF PASS (29 checks pass; lock, rebuilt, levels, faults and record not applicable, as for revision A); setup +0.039 ns at slow (`ld_data[122]` to `u_lsu/check_two[23]`), hold +0.053 ns at fast; strict antenna check ANTENNA STRICT PASS (the same two gates at 202.0 stand, no SRAM input marked); `signoff run --release`: SIGNOFF PASS vxu_eco: 30 passed | release attempt 18 (c79eec6) |

Both revisions' own checks passed in release attempt 18 (`make signoff`
ended with exit 0). Revision A's: clock insertion and skew, scan
structure, shift and flush, the four-state reset simulation on both
netlists with its bad input, and the strict antenna check. Revision B's:
the ECO cell count (746 of 46,261 cells, 1.61%, no frozen cell touched),
the pin order, the SDC patch, each with its bad inputs, the port paths
(`make eco-timing`) and the strict antenna check. Sign-off's figures of
both revisions equal release attempt 17's (`--record` left
`runs/signoff.csv` unchanged). The tag `v1.1` marks c79eec6, on which
both `--release` runs passed (23:27 to 23:46, side by side at 4 threads each).

The DRC check runs the kit's main rule groups. The kit's extra groups are
left out (`[decks] extra_rules = false`), as a release leaves them out
above 10,000 cells, since the latch-up group alone takes 5 h 37 min on one
thread on this die. They ran in full on closure-trunk-30's GDS (an earlier
closed database of the same floorplan and trunk) with no marker, but not
on the release database.

The tag `v1.0` marks db61693, the commit on which both of release attempt
16's release runs passed; its GDS break the antenna rule as above, and
`v1.1` replaces it.


## Targets and results

Figures are from release attempt 18's sign-off of c79eec6 (`runs/release-run.rst`,
figures in `runs/signoff.csv`), unless the row names another run; revision
A's database is the one that release attempt 17's flow built on 6166ac2,
with the same sign-off figures in both runs. Run names refer to `runs/runs.rst`.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 137 MHz (7.299 ns) at slow, 1.08 V, 125 C, with OCV | met in both modes at every corner; worst setup +0.060 ns at slow (lane 0's `ec_rf_b_word[7]` to `ec_b_corrected`) | release attempt 18 |
| hold | met at slow and fast | met; worst +0.053 ns at fast (`u_seq/rfc_write_address[6]` to `u_rfc_b`'s `B_ADDR[6]`), +0.082 ns in mode `shift` | release attempt 18 |
| recovery, removal | met | met (slack check, every corner and mode) | release attempt 18 |
| clock insertion and skew | 3.0 ns and 0.6 ns over registers and macros | 2.217 ns and 0.509 ns with the flow's extraction (`scripts/clock_report.tcl`); sign-off's own: latency 1.992 ns, skew 0.356 ns, port skew 0.133 ns | release attempt 18 |
| clock pin slew | 150 ps | 59.3 ps | release attempt 18 |
| slew, capacitance, fanout | Liberty's limits | no pin over any limit at any corner (sign-off counts antenna diodes as capacitance, not as fanout) | release attempt 18 |
| routing, LVS, parasitics | connected and clean | pass (0 router violations, 310,904 vias) | release attempt 18 |
| antennas | none | sign-off's check (`check_antennas`): pass; strict check on the GDS (`scripts/antenna_strict.sh`): pass, two gates of `u_seq/u_injector/_223_` at 202.0 from Metal4 within the allowance of 220, no SRAM input marked; release attempt 16's GDS (tag `v1.0`): `B_ADDR[7]` of lane 0's `rf_b` at 222 on Metal2 | release attempt 18 |
| DRC | clean, no waiver | main rule groups: no marker (extra groups left out, see above); every group incl. the extra ones clean on closure-trunk-30's GDS (5 h 43 min) | release attempt 18; closure-trunk-30 |
| static IR drop | 3% per rail | 0.29% (3.48 mV), fed only at the TopMetal2 crossings | release attempt 18 |
| fabric clock, port-register skew | 50 MHz; 0.5 ns | met | release attempt 18 |
| throughput | one operation per 16 cycles | 16 cycles per operation (`bench_cycles_per_op`) | release attempt 18 |
| testbench | every run passes | 16 of 16 bench items (12 runs); gate level 24 of 24 | release attempt 18 |
| coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 caught | 100% lines, 99.6% branches; every mutant of the draw caught | release attempt 18 |
| equivalence | routed netlist equal to the RTL | pass (with `scan_en` = 0) | release attempt 18 |
| size | about 31,000 cells, `LANES` 4 or 3 | 28,959 cells at synthesis with the 15 macros, 46,246 placed (887 of them macro input diodes); `LANES` = 4 | release attempt 18 |
| die area | 2892 x 1928 um, fixed at RTL freeze | 5,575,776 um2 (`die_area_um2`) | release attempt 18 |
| starting utilization | 52% | 52.0% over the 4,005,179 um2 core L | `scripts/check_floorplan.tcl`, CI |
| scan | chains by location in each clock domain | 8 chains, 5,236 scan flops, traced and flushed in mode `shift` | `scripts/scan_flush.sh`, release attempt 18 |
| reset | no control output unknown after reset | none X or Z after reset, on the synthesized and on the routed netlist | `scripts/four_state.sh`, release attempt 18 |
| global routing | no overflow | 0 tiles on the first route and on the reroute after the repairs; the repair at global routing ended at worst setup +0.03 ns on its own parasitics (`5_global_route.rpt`) | release attempt 17 (the flow's stages of release attempt 18) |
| revision B load/store budget | 4.0 ns in mode `func` | met: setup +0.039 ns at slow at sign-off (`ld_data[122]` to `u_lsu/check_two[23]`); on the flow's extraction the load inputs keep +0.171 ns and the store outputs +1.502 ns, hold +0.138 ns on the inputs at fast | release attempt 18 (`make eco-timing`, sign-off) |
| revision B ECO size | at most 3% of revision A's instances | 746 of 46,261 cells (1.61%, bound 1,387): 342 added, 145 resized, 259 moved, no frozen cell touched, no clock net's connections changed | release attempt 18 (`make eco-count`) |
| run time | one `make signoff` within about five hours | revision A from synthesis to GDS: 3 h 1 min of stage time in release attempt 17 (11 min through the clock tree at 14 threads, 2 h 50 min from global routing at 8 threads, leaving out a crashed second post-route pass and the restart after it); in release attempt 18 (stages current): revision A's sign-off 18 min and its checks 21 min at 7 threads, revision B's ECO 1 h 10 min (three passes), its sign-off 12 min and its checks 15 min at 7 threads; about 4 h 40 min in all | `build/signoff_times.log` and the flow's logs of release attempts 17 and 18 |

## Status

The RTL is frozen at tag `rtl-freeze` (commit 4ee4981). Later RTL
changes need a reason from a report, a review or a failing test, and each is
listed in `runs/`. The last one (bf11922) puts the select of the load
check registers in a module of its own, so that synthesis keeps one
multiplexer level behind the encoders (`runs/check-select.rst`).
Tag `v1.1` marks c79eec6, on which both revisions signed off in release
attempt 18; tag `v1.0` (db61693) marks release attempt 16, whose GDS break
the antenna rule at one SRAM input.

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
- the clock trunk through the channels, routed with a double-width rule
  and a diode beside every load; the post-route repair routes it again in
  the guides of its first route, which keeps the skew within 0.6 ns
  (0.509 ns in release attempt 18)
- the post-route repair (`flow/post_route.tcl`, `flow/eco_route.tcl`) in
  two passes, the second on the first's extraction and only where that
  extraction misses setup or hold (`flow/post_route_gate.tcl`): setup and hold on the
  extraction, macro read-data buffers, a buffer beside each weak driver of
  a failing path and beside each driver that the electrical repair leaves
  over a limit, detoured nets and antenna nets routed again
- the routed repairs and the ECO read the constraints again over their
  parasitics, so that their port budgets count from sign-off's reference
  register
- both revisions: SIGNOFF PASS in release attempt 18 (c79eec6), in one
  `make signoff` run with the project's own checks of both passing, the
  strict antenna check among them, and both `signoff run --release` runs
  passing (tag `v1.1`)
- a finished build stays finished: a later make of a target that follows
  the flow runs neither the final report nor the ECO again (e1fe7d9)
- a diode beside every SRAM input that no tie cell drives, kept beside its
  pin through every repair and checked in the final report of both
  revisions (`flow/macro_diodes.tcl`), and the strict antenna check on
  both revisions' GDS (`scripts/antenna_strict.sh`), with cases for both
  checks in `make ci`
- the flow closes the load/store ports at revision B's 4.0 ns as well as
  at the specification's 3.3 ns (f1a9e46)
- the load check bits: one select level behind the encoders (bf11922),
  which took revision A's load inputs from +0.621 to +0.944 ns at 3.3 ns
  and revision B's from -0.280 to +0.201 ns at 4.0 ns
- the ECO runs from revision A to a routed and filled revision B in three
  passes without a crash; the diode names stay a gapless count (ffeb932),
  the antenna rounds run where the router keeps the clock trunk's wires
  (ac1bff7), and no round of release attempt 16 put a diode on a clock net
- revision B's ECO scripts, cell count, pin order and SDC checks, and the
  hand-off scripts of both revisions (`make eco`, `make handoff`)
- the cause of the ECO's DRT-1231: the antenna repair at global routing
  wrote the global routes of the nets to route into the routed database as
  wires, which the detailed router read as drawn; the ECO takes them off
  (34b22d4), and its detailed route now ends with no violation
- revision B: the load and store pins on the west half of the south edge
  in revision A's order, 746 cells changed (release attempt 18); the ECO's
  third pass (c861708) repairs what the second pass's route took back

Open:

- the databases of tag `v1.0` break the antenna rule at one SRAM input
- the flow's GDS merge runs again on every make that makes the flow, since
  its target has a phony prerequisite in OpenROAD-flow-scripts; the layout
  stays the same (a KLayout layout comparison found the GDS equal), but
  the file's bytes change
- revision B's setup margin is 39 ps at slow (release attempt 18)
- SRAM inputs driven by a tie cell, and the gates that the SRAMs' outputs
  drive, get no diode of their own; only the strict check judges them
- the extra DRC rule groups were not run on the release database
- revision A's worst setup slack at slow is 60 ps and its worst hold slack
  at fast 53 ps (release attempt 18), so little margin is left for the
  chip's own variation
- the second post-route pass crashed OpenROAD in release attempt 17
  (signal 11 in `grt::GlobalRouter::addDirtyNet` under the resizer's first
  setup move), and may crash again where it runs
- a routed repair pass judges the nets it changes on placement estimates,
  and its route can take back what it gained: the first post-route pass
  of release attempt 16 ended at +0.103 ns on its view and -0.061 ns at
  sign-off, and a third ECO pass on that run's revision B took the flow's
  extraction from -0.058 to -0.080 ns; each later pass has so far ended
  above zero, but nothing bounds that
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
and the four-state simulation with their bad inputs, the cases of the macro
diode check on the placed database (`scripts/macro_diodes_case.tcl`) and
the two layouts of the strict antenna check (`make antenna-strict-cases`). The flow stops on a
constraint that matches nothing, an unconstrained endpoint, an illegal macro
placement or an unconnected supply. A run of `.ci/run`'s command from a clean
clone of commit c79eec6, with an empty HOME, passed in 13 min 16 s under
`nice` beside the release runs; later commits change only documents and
records.

| target | what it does |
|---|---|
| `make bench` | testbench runs on the RTL through `signoff` |
| `make model`, `make model-cases` | the Murphi models of the replay rules, and the cases that remove one rule each (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` | the flow by stage, under `build/flow` |
| `make clock-report` | clock insertion and skew over every register and macro clock pin of the routed design |
| `make antenna-strict`, `antenna-strict-rev-b` | the strict antenna check (`scripts/antenna_strict.sh`) on revision A's or revision B's GDS, under `build/checks` |
| `make eco` | revision B under `build/eco`: the ECO on revision A's database, its final report and GDS (`doc/eco.rst`) |
| `make handoff` | GDS, netlist, LEF, pin order, SPEF, Liberty by corner and the SDC by mode, under `build/handoff` |
| `make signoff` | everything from this checkout to GDS, the full `signoff run`, and the project's own checks |

A stage of the flow reruns when the content of what it reads changes, not
its date (`flow/stages.tcl`), so a fresh checkout rebuilds every stage and an
edit reruns the stages from the first one that reads the edited file.

Required tools, as installed on the build machine: the `signoff` command
(the project's sign-off), OpenROAD-flow-scripts with the ihp-sg13g2
platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout
with its Python module (for `tests/cases/antenna_strict_layout.py`, run by
`$PYTHON_EXE` or `python3`) and the IHP SG13G2 PDK with its SRAM views and
KLayout rule decks. `make model` also needs Debian's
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
and `make handoff-rev-b` of c79eec6 wrote the views of release attempt
18's two revisions, the databases, GDS and revision B's SDC folder given
by path, at two threads, in 1 min 59 s and 2 min 3 s (23:27 to 23:31);
each corner's Liberty view has that corner's delays (for `st_valid` the
first clock-to-output entry reads 2.579, 1.660 and 1.150 ns at slow,
typical and fast in revision A's views).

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
