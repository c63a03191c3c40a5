# Moshiro-VXU

Moshiro-VXU is the temporal-redundant vector execution unit of a
radiation-tolerant space DSP, built for IHP SG13G2 at 137 MHz. Four 32-bit
lanes run every vector operation twice, the second time with each element
moved to the next lane, and commit only the elements on which both passes
agree. Register file and result buffer words are SEC-DED coded in fifteen
two-port 256x32 SRAMs. The block has an L-shaped outline whose north-east
quarter belongs to the scalar core.

![placed layout](doc/layout.png)

The picture shows the placed design of run placement-hier-speed (commit
1f40407): macros in red, standard cells in blue, the north-east quarter
kept out.

## Targets and results

Figures are from commit 7c17f65 unless a row says otherwise; the run names
refer to `runs/runs.rst`. Nothing is signed off:
the design has not yet been routed and no full `signoff` run has been made.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 137 MHz (7.299 ns) at slow, 1.08 V, 125 C | placed WNS -0.59 ns, TNS -8.67 ns (trial bound -0.37 ns) | run placement-registered-ctrl, `scripts/report_placement.tcl` |
| fabric clock | 50 MHz, asynchronous | placed, met (worst hclk slack 6.5 ns) | run placement-hier-speed, commit 1f40407 |
| throughput | one operation per 16 cycles | 16 cycles per operation | `signoff --only design,bench`, run workload, commit 7c17f65 |
| testbench | every run passes | 9 of 9 runs pass | commit 7c17f65 |
| mutants | 26 of 30 and 14 of 20 caught | passed, 5 survivors listed below | `signoff --only mutants`, commit 7c17f65 |
| size | about 31,000 cells, `LANES` 4 or 3 | 28,715 cells at synthesis with the 15 macros, buffers included; 39,421 after placement and repair; `LANES` = 4 | run placement-registered-ctrl |
| starting utilization | 52% | 56.2% over the L core on the floorplan database (trial outline of 2772 x 1848 um) | `scripts/check_floorplan.tcl` |
| clock insertion and skew | 3.0 ns and 0.6 ns | not built yet | - |
| static IR drop | 3% per rail | not run yet | - |
| load/store budget after the ECO | 4.0 ns | not started | - |

## Status

Closed so far:

- specification (`doc/specification.rst`), interface (`doc/interface.rst`),
  design review table (`doc/design_review.rst`), verification plan
  (`doc/verification.rst`) and the replay model note (`doc/replay_model.rst`)
- Murphi models of the replay rules, run by `make model`: 4,986,535 and
  9,350,626 states, no error
- the full RTL at four lanes, the testbench and its reference model; all
  nine bench runs pass under `signoff`
- the flow through placement on the L floorplan with scan, clock gates, the
  power grid and pins by edge, and the floorplan and scan check

Open:

- placed timing: worst slack -0.59 ns against the trial bound of -0.37 ns;
  the injection word reaches the result buffer inputs across the die and
  the load-operand select sits in front of the EC decoder
  (`runs/registered-controls.rst`)
- the outline is still the plan's estimate; at 56.2% starting utilization
  it grows at RTL freeze to give 52%
- the pipeline model still has the first three-beat store queue; the RTL
  now has six beats, with which sixteen stores in a row completed 16
  cycles apart in a smoke run
- five mutants survive the bench (commit 7c17f65): `vxu_lsu.sv` lines 127
  and 143 (load encoder injection), `vxu_seq.sv` line 556 (beat write
  enable), `vxu_secded_decode.sv` line 35 (one syndrome bit of lane 1's
  result buffer decoder) and `vxu_seq_completion.sv` line 204 (retry count
  on allocation); each needs a better test
- clock tree, routing, GDS, the full sign-off run, the ECO and hand-off;
  the project's own scan flush simulation and four-state simulation
- the bench needs its clocks and inputs driven from the bench module:
  written from a class through an interface, Verilator clocked registers
  behind clock gates late and kept combinational decode stale

## Use

The test command, as CI runs it:

    make ci

It runs `signoff run signoff/vxu.toml --only lock,design,bench,mutants`,
the flow through detailed placement and its timing repair, the placement
report (`scripts/report_placement.tcl`, written to
`build/flow/placement.rpt`), `signoff run --early` on the placed database,
and the floorplan and scan check (`scripts/check_floorplan.tcl`). The flow
stops on a constraint that matches nothing, an unconstrained endpoint, an
illegal macro placement or an unconnected supply. A run of `.ci/run` from a
clean clone of commit a9af0f0, with an empty HOME and eight threads, took
19 minutes and passed; the placement report it wrote matched run
placement-registered-ctrl to the picosecond. Other targets:

| target | what it does |
|---|---|
| `make bench` | testbench runs on the RTL through `signoff` |
| `make model` | the Murphi models of the replay rules (outside CI) |
| `make synth`, `make floorplan`, `make place` | the flow by stage, under `build/flow` |

Required tools, as installed on the build machine: the `signoff` command
(the project's sign-off), OpenROAD-flow-scripts with the ihp-sg13g2
platform, OpenROAD, Yosys with `read_slang`, Verilator, and the IHP SG13G2
PDK with its SRAM views. `make model` also needs Debian's `rumur` and a C
compiler.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | testbench and its reference model; Murphi models in `model/murphi` |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, verification plan |
| `runs/` | table of runs and a record of each run that decided something |
