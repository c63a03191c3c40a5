# Moshiro-VXU

Moshiro-VXU is the temporal-redundant vector execution unit of a
radiation-tolerant space DSP, built for IHP SG13G2 at 137 MHz. Four 32-bit
lanes run every vector operation twice, the second time with each element
moved to the next lane, and commit only the elements on which both passes
agree. Register file and result buffer words are SEC-DED coded in fifteen
two-port 256x32 SRAMs. The block has an L-shaped outline whose north-east
quarter belongs to the scalar core.

![revision A, release attempt 5](doc/layout_rev_a.png)

The picture is revision A's routed and filled layout from the release run
(release attempt 5, commit 83876ac): macros in red, standard cells and fill
in blue, the north-east quarter kept out. Revision B's picture follows once
its sign-off run has ended.

![revision A, closure-trunk-30](doc/layout_trunk_30.png)

The second picture is the channel trunk's routed and closed design
(closure-trunk-30, the flow of ed30dfc; not a release run), which sign-off
judged in signoff-trunk-30. Both pictures are drawn from the final DEF by
`scripts/layout_picture.py`.

## Sign-off status

The block is not signed off, and no release has been made. `signoff`
(version 1.6d) is the project's sign-off, and only its SIGNOFF PASS signs a
revision off. The last release run with sign-off verdicts is release
attempt 5, one `make signoff` from a clean clone of 83876ac
(`runs/release-run.rst`):

| level | verdict | cause |
|---|---|---|
| `vxu` (revision A) | SIGNOFF FAIL | antenna: one net (`is_imm` at lane 1's `rd_imm`, ratio 215.1 on Metal3 against 200) that the closure's three antenna rounds left; clocks: the stale pending row `vxu:clocks`, since removed; slack and electrical on pending rows; DRC group `extra4` never reported (`extra0` ended clean after 3 h 8 min); routing, LVS, parasitics, IR drop and 18 other checks pass |
| `vxu_eco` (revision B) | SIGNOFF FAIL | routing, LVS and parasitics: 88 trunk and gate feed nets left open by the ECO's incremental detailed route; the stale row `vxu_eco:clocks`, since removed; slack and electrical on pending rows; DRC markers at the same open nets. The ECO now routes from the guides: on the same revision A it passes routing, LVS, parasitics, antenna and frozen (run eco-full-route, `runs/eco-revision-b.rst`) |

Since then the clock trunk runs through the channels between the macro
columns with a full reroute at global routing (0d49159) and the closure
repairs at 30% margins (ed30dfc). Sign-off on that design's routed and
closed database, outside a release run (signoff-trunk-30,
`runs/post-route-repair.rst`), passed slack at every corner and mode
(setup +0.015 ns at slow, hold +0.042 ns at fast), clocks (skew 0.449 ns,
pin slew 72.6 ps), routing, LVS, parasitics, placement, grid and macros,
and every DRC group that ended (front-end, back-end, wells, five of the
six extra groups). It failed on two macro read-data pins over their
capacitance limit, one antenna net and three scan inputs without a
buffer. The post-route repair stage (`flow/post_route.tcl`) and the scan
input buffers answer these. Release attempt 8 (`make signoff` from a clean
clone of ed06549, fast-forwarded to 95bbba0 before the stages the new
commits touch had run, and restarted from its post-route stage with
93050df) holds them. Its revision A sign-off run, read at 14:00 UTC
before its DRC groups ended, passed routing, LVS, antenna, parasitics,
IR drop, placement, grid, macros, clocks, corners, constraints, bench,
coverage, mutants, gate-level simulation, equivalence, RTL match,
structure, crossings, size, design and power, and the port buffers; it
failed slack
(setup -0.161 ns at slow on 7 endpoints, hold -0.071 ns at fast on 17)
and slew (8 pins at slow, worst 3.538 ns against 2.507), and the
project's clock report gave skew 0.723 ns: the post-route repair routes
the clock trunk a second time, and the trunk lost its balance there
(0.474 ns at global routing). Its verdict and revision B's were not in
when this was written (`runs/release-run.rst`).

The tag `v1.0` has not been set, since no release run has yet given a
sign-off verdict other than FAIL.

## Targets and results

Run names refer to `runs/runs.rst`. Revision A's figures are from the
release run with sign-off verdicts (release attempt 5, 83876ac) unless the
row names another run; release attempt 6 (ad6fae4) gives the flow's
figures up to its closure. signoff-trunk-30 is `signoff run --only` of
every layout and timing group on the channel trunk's closed database
(closure-trunk-30, flow of ed30dfc), outside a release run
(`runs/post-route-repair.rst`).

| target | specification | measured | source |
|---|---|---|---|
| core clock | 137 MHz (7.299 ns) at slow, 1.08 V, 125 C, with OCV | -1.251 ns on 16 endpoints (6.75 ns in all), from the load head through the encoders' agreement to lane 0's port A enable (release attempt 5). With the registered load check bits: flow report -0.06 ns at global routing, -0.943 ns on the routed database before the closure's repair (worst path from the sequencer's `squash` to every lane's `rb_a_write`) and +0.102 ns estimated after it. With the trunk through the channels and the closure at 30%: met at every corner and mode at sign-off, +0.015 ns at slow (lane 2's `cm_code[26]` to `rb_a_enable`, signoff-trunk-30). Release attempt 8, with the post-route repair: -0.161 ns on 7 endpoints (lane 2's rb `B_DOUT[8]` to `wb_rb_word[8]`) | release attempts 5, 6 and 8; signoff-trunk-30 |
| hold | met at slow and fast | met; +0.042 ns at fast with the channel trunk; -0.071 ns at fast on 17 endpoints in release attempt 8 | release attempts 5 and 8; signoff-trunk-30 |
| recovery, removal | met | met | release attempt 5 |
| clock insertion and skew | 3.0 ns and 0.6 ns over registers and macros | 2.710 ns and 0.840 ns with the flow's extraction (was 3.119 and 1.461 ns on release attempt 4); at global routing 2.881 and 1.019 ns in release attempt 6, and 2.230 and 0.416 ns with the trunk through the channels and the full reroute (grt-trunk-reroute); that trunk routed, before a closure: 2.260 and 0.585 ns (route-trunk-reroute), and after the closure 2.251 and 0.576 ns, within both limits (closure-trunk-30); sign-off's own clock figures there: latency 1.987 ns, skew 0.449 ns, port skew 0.098 ns (signoff-trunk-30). Release attempt 8: 2.244 and 0.474 ns at global routing, 2.383 and 0.723 ns after the post-route repair's second route of the trunk | `scripts/clock_report.tcl` with the flow's SPEF on release attempt 5's database; the flow's `clock_grt.rpt` |
| clock pin slew | 150 ps | pass at every corner and mode; 72.6 ps with the channel trunk | release attempt 5; signoff-trunk-30 |
| slew, capacitance, fanout | Liberty's limits | 8 pins over the slew limit and 3 over the capacitance limit at slow (worst 3.058 ns at an antenna diode's net, 462.8 fF at `fanout15796`); 2 clock buffers over the fanout limit (16 against 8: the roots of the band trees `clk_band_6_3` and `clk_tap_reg_2_2_channel` drive their 16 leaf buffers directly). Release attempt 6's tree copies such buffers (2 copies, no clock net over 8). After the closure at 30% on the channel trunk, at sign-off: no slew or fanout miss (sign-off does not count antenna diodes as fanout; the flow's report, which does, gives 15), 2 macro read-data pins over their 64 fF (lane 2's rb `B_DOUT[4]` 202.8 fF, `B_DOUT[12]` 84.0 fF) and 3 scan inputs with no buffer (signoff-trunk-30). The post-route repair buffers every macro output at 90% of the limit (8 pins there, none left over in its trials) and the scan stitch buffers every scan input | release attempts 5 and 6; signoff-trunk-30; post-route-pr3 |
| routing, LVS, parasitics | connected and clean | pass (release attempt 5, signoff-trunk-30); the post-route repair's third trial broke 31 clock trunk nets (routed without their rule), which the stage now routes again with it | release attempt 5; signoff-trunk-30; post-route-pr3 |
| antennas | none | one net left after the closure's three rounds (`is_imm`, 215.1 on Metal3, 302.9 on Metal4 in the flow's check, against 200) in release attempt 5; release attempt 6's closure puts diodes in at its global route (162 on 69 nets, none left) before its detailed route; closure-trunk-30 left one net (`rb_a_select_next`, 238 on Metal2 at sign-off) after three rounds; the post-route repair routed it again and its rounds left none (post-route-pr3, antenna check passed at sign-off) | release attempts 5 and 6; signoff-trunk-30; post-route-pr3 |
| DRC | clean, no waiver | no marker in the eight groups that ended (front-end, back-end, wells with NW.b1, and five of the six extra groups; `extra0` took 3 h 8 min on one thread); `extra4` (latch-up ties) had not reported when the run was stopped, so no DRC verdict was given. On closure-trunk-30's GDS (`signoff run --only drc`, from 07:23): no marker in the eight groups that ended (front-end, back-end, wells, `extra0` after 3 h 35 min, `extra1`, `extra2`, `extra3`, `extra5`); `extra4` still ran after 6 h 20 min | release attempt 5; closure-trunk-30 |
| static IR drop | 3% per rail | sign-off's `ir` passes, fed only at the TopMetal2 crossings | release attempt 5 |
| fabric clock, port-register skew | 50 MHz; 0.5 ns | met | release attempt 5 |
| throughput | one operation per 16 cycles | 16 cycles per operation (`bench_cycles_per_op`) | release attempt 5, bench |
| testbench | every run passes | 15 of 15 bench items; gate level 22 of 22 | release attempt 5 |
| coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 caught | pass | release attempt 5 |
| equivalence | routed netlist equal to the RTL | pass (with `scan_en` = 0) | release attempt 5 |
| size | about 31,000 cells, `LANES` 4 or 3 | 28,771 cells at synthesis with the 15 macros since the registered load check bits (28,229 in release attempt 5); `LANES` = 4 | ci-lsu-check-register |
| die area | 2892 x 1928 um, fixed at RTL freeze | 5,575,776 um2 (`die_area_um2`) | release attempt 5 |
| starting utilization | 52% | 52.0% over the 4,005,179 um2 core L | `scripts/check_floorplan.tcl`, CI |
| scan | chains by location in each clock domain | 8 chains, 5,228 scan flops since the registered load check bits, traced and flushed in mode `shift` | `scripts/scan_flush.sh`, ci-lsu-check-register |
| reset | no control output unknown after reset | no control output X or Z after reset, on the synthesized netlist (CI) and on the routed netlist | `scripts/four_state.sh`; routed: release attempt 4 |
| global routing | no overflow | 0 tiles after the first route (21 congestion iterations) in release attempt 5; with the registered load check bits one tile over (total overflow 2) after 30 iterations, passed to the detailed router (release attempt 6); 0 with the trunk through the channels (grt-trunk-reroute) | release attempts 5 and 6; grt-trunk-reroute |
| revision B load/store budget | 4.0 ns in mode `func` | inputs -0.080 ns (3 of 304 paths), outputs +0.791 ns at slow with the flow's extraction; not yet measured on release attempt 5's revision B | eco-dev, eco-dev2 on acbdc24's database |
| revision B ECO size | at most 3% of revision A's instances | 484 of 44,608 cells changed (218 added, 3 resized, 263 moved; bound 1,338), of which 13 antenna diodes on clock nets break the frozen tree, in release attempt 5; with the ECO's full route 492 (226 added), of which one antenna diode on a clock net (eco-full-route); pin order kept (260 load/store pins on the south edge) | `scripts/eco_count.sh`, `scripts/pin_order.sh` on release attempt 5's databases, by hand |
| run time | one `make signoff` within about five hours | release attempt 5: flow 3 h 33 min from a clean clone at 14 threads beside trial builds (global routing 23 min, detailed routing 88, closure 74); revision A's sign-off run over 3 h 10 min (DRC group `extra4` unfinished); the ECO 92 min. Release attempt 6 at 11 threads beside trials: synthesis 2.5 min, floorplan 1.1, placement 7.6, tree 6.0, global routing 40.6, detailed routing 82.4 (three antenna rounds), closure from 02:24 UTC, stopped at 04:34 in its detailed route, which did not converge. Release attempt 8 at 11 threads beside trials: synthesis to the tree 18 min, global routing 24.9, detailed routing 100.3, closure 92.1, post-route repair 58.7, finishing 7 (flow 5 h 25 min with one restart of the post-route stage); its DRC groups `extra0` and `extra4` take over 3.5 h each on one thread (closure-trunk-30's GDS), so the whole run does not fit in five hours | `build/signoff_times.log` and the flow's logs of release attempts 5, 6 and 8 |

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
- `make signoff` from a clean clone through revision A's full sign-off run
  and revision B's ECO, with each stage's time recorded (release attempt 5)
- the ECO routes from every net's guides, as the closure does; on release
  attempt 5's revision A that passes sign-off's routing, LVS, parasitics,
  antenna and frozen checks (run eco-full-route)
- the tree builder's wide roots: every tree buffer over the fanout limit
  gets copies on its input net (release attempt 6's tree: no clock net over
  8)
- revision B's ECO scripts, cell count, pin order and SDC checks, and the
  hand-off scripts of both revisions (`make eco`, `make handoff`), run on
  acbdc24's database (`runs/eco-revision-b.rst`)
- the clock skew after routing: the trunk through the channels with the
  full reroute at global routing gives 0.576 ns with the flow's
  extraction and 0.449 ns at sign-off after the closure (limit 0.6 ns)
- setup and hold at every corner and mode on a routed, closed database at
  sign-off (signoff-trunk-30)
- scan inputs buffered at their ports by the scan stitch

Open:

- no SIGNOFF PASS. Release attempt 5 failed both revisions; release
  attempts 6 and 7 were stopped before sign-off; release attempt 8's
  revision A fails slack and slew at sign-off, and its DRC groups and
  revision B were still running when this was written
  (`runs/release-run.rst`)
- the post-route repair routes the 153 clock trunk nets a second time
  (their double-width rule cannot be routed round in a later session),
  which took the routed skew to 0.723 ns in release attempt 8 (limit
  0.6 ns); its timing repair on estimates reached +0.109 ns and the
  routed result read -0.161 ns
- the channel trunk and the closure at 30% passed slack, clocks, routing,
  LVS and parasitics at sign-off (signoff-trunk-30) but not in a release
  run; its setup margin at slow is 15 ps
- the closure's full route can undo its own repair: release attempt 8's
  closure reached +0.107 ns on estimates and read -0.737 ns extracted.
  The post-route repair now repairs setup and hold on the extraction
  (-0.737 to +0.109 ns in a session without the route); routed, release
  attempt 8 read -0.161 ns at sign-off
- the post-route repair (`flow/post_route.tcl`): its trials fixed the
  macro read-data capacitance and the antenna net, but routing the trunk
  without its rule broke 31 trunk nets (post-route-pr3), and routing them
  again with it (pr4) stayed at two or three Metal4 shorts from the 30th
  detailed-route iteration; in release attempt 8 the same route converged
  and passed routing, antenna and parasitics at sign-off
- the DRC groups `extra0` and `extra4` run on one thread for over 3 h
  each on this die (over 4 h 30 min beside the release run), so no
  release run has yet given revision A's DRC verdict within the time left
  after a flow of about four hours
- revision B: the ECO's full route passes routing, LVS, parasitics, antenna
  and frozen on release attempt 5's revision A (eco-full-route), but one
  antenna diode on the clock net `clk_trunk_gate_2_net` fails the
  project's ECO count; revision B's port budgets and hand-off views were
  not taken from a release run; the ECO has no post-route repair of its
  own
- the first global route keeps one Metal3 tile one track over at the west
  mouth of channel C2 in column 2 with the registered load check bits; the
  flow passes it to the detailed router (591f97c)
- the check-bit macros stand in the west arm, not central to the lanes,
  since every slot of the lane channels holds a lane's own macro; their
  traffic and the sequencer's pass through gap 1 and channel C2
- one mutant survived in the draws before the registered load check bits:
  `rtl/vxu_lsu.sv` line 145 then (the lane of the load encoder injection).
  The encoders' agreement is one AND over all lanes, so flipping another
  lane's check bits gives the same disagreement, retry and count; no port
  shows the difference. The draw of ci-lsu-check-register caught 30 of 30
  and 20 of 20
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
clone of commit e8099a9, with an empty HOME, passed in 45 minutes under
`nice` while release attempt 6 and two trial builds shared the machine.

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
in the clone of release attempt 5 (83876ac) wrote revision A's views from
that run's routed database in 4 min 15 s with two threads. Revision B's views follow its routed database.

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
