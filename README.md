# acq_engine

`acq_engine` is the double-FFT GNSS acquisition engine of an assisted receiver
chip, implemented as a flat hard block in IHP SG13G2. Each 1 ms code period of
2,048 two-bit complex samples is wiped off by a carrier NCO, correlated with
the satellite's code by a 2,048-point FFT, a code-spectrum multiply and an
inverse FFT, and 128 half-chip delay bins are kept as one row of a
correlation matrix. Every 32 periods the matrix is read across periods with
the code-Doppler slip, transformed by a 32-point Doppler FFT and added as
power into a 128 x 32 noncoherent grid, whose eight strongest cells are
reported. The block holds 15 SRAM macros and was planned at about 32,000
logic cells. The synthesized netlist has 48,018 cells (38,209 logic cells and
6,011 registers). The routed base of release 1.3 has 55,239 placed
instances, 1,387 of them spare cells, and 844,630 um2 of cell area, against
57,438 and 924,074 um2 in release 1.2 (sign-off of the run of record,
figures `synth_cells`, `logic_cells`, `registers`, `placed_cells` and
`cell_area_um2`).

![routed layout](runs/routed.png)

The picture is the routed GDS of the CR-1 layout of release 1.3 (twenty-third run, commit 7e29537).

## Status

The RTL in `rtl/` was frozen at commit 7af651a and changed once since, in
commit fc22763 (fill lanes reset; design description, section 2). CR-1 is a
patch on a copy of it (`eco/cr1_function.patch`).

- **Release 1.3, register clock tree rebuilt for power.** The locked limits
  bound workload power to 70 mW on every layout. Every level of the
  register clock tree below the domain heads is now built by the flow's own
  scripts, with leaf buffers of drive 4 holding up to 7 registers and at
  most one delay cell at each domain, branch and tap in place of 909 pad
  buffers (design description, section 6.1). RTL, outline, pins, macro
  placement, power grid and spare clusters are those of release 1.2.
- **First stepping, 7.405 ns (135.036 MHz): SIGNOFF PASS** with
  `signoff/acq_engine.toml` (28 checks), at 59.96 mW against 79.66 mW.
- **Second stepping, 7.187 ns (139.128 MHz): SIGNOFF PASS** with
  `signoff/acq_engine_s2.toml` (29 checks) after two timing ECO rounds
  redone on the new base. Round 1 failed sign-off on one endpoint by
  0.052 ns; round 2 passed. Together they resized 5 cells and moved 2,
  5 of 55,239 instances touched (0.01%), no flop added. Power is 61.73 mW
  against 82.0 mW.
- **CR-1, grid saturation flag, by metal only at 7.187 ns: SIGNOFF PASS**
  with `signoff/acq_engine_m1.toml` (29 checks) at 61.73 mW, made again by
  the same script on the new second stepping: 9 spare cells used, no cell
  added, removed, moved or resized, 25 nets rerouted and 9 added. The flag
  flop joined leaf `clkleaf_473_clk`, which now holds 8 sinks.
- **Release 1.3 is recorded by the twenty-third run** (base, both
  steppings and CR-1 signed off in one `make signoff`, 150 minutes). That
  run was `make signoff NUM_CORES=8
  SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record` of commit 7e29537 in a fresh
  clone, whose build folder was given the stage outputs from synthesis to
  detailed routing of the twenty-second run, a clean `make signoff` of
  commit 69de431 stopped at its first sign-off. Those stages have equal
  inputs by content hash in both commits, and make rebuilt everything from
  the post-route hold stage on. A fully clean `make signoff` of the
  release commit has not been run (What is open). The run's `make signoff`
  exits non-zero because the own register skew check fails, and because
  the own clock report of the second stepping and CR-1 could not read a
  `6_final.sdc` that their flow variants do not write (fixed since, and run
  by hand on the run's databases: leaf margins pass, smallest 0.067 ns
  setup and 0.051 ns hold on the second stepping). `signoff run --release`
  with the lock compared passed on all three layouts (30, 31 and 31
  checks, `runs/release_1.3.txt`). The hand-off views of
  release 1.3 have not been made (What is open).
- Release 1.2 (commit fef5b02, tag v1.2) signed off all three layouts at
  79.7, 82.0 and 82.0 mW on the seventeenth run. It stays buildable from
  its tag and is superseded. Release 1.1 (commit 76fd6a8, tag v1.1) and
  release 1.0 (commit 432ac47, tag v1.0) are superseded too.

Workload power at the typical corner, from sign-off's power report and
`make clock-power` (run record "clock power"):

| layout | release 1.2 | release 1.3 | clock tree, 1.2 to 1.3 |
|---|---|---|---|
| first stepping, 7.405 ns | 79.7 mW | 60.0 mW | 31.0 to 11.5 mW |
| second stepping, 7.187 ns | 82.0 mW | 61.7 mW | 31.7 to 11.9 mW |
| CR-1, 7.187 ns | 82.0 mW | 61.7 mW | 31.7 to 11.9 mW |

The first stepping's power by part:

| part | release 1.2 | release 1.3 |
|---|---|---|
| leaf buffers | 16.06 mW (1,347 `sg13g2_buf_16`) | 5.33 mW (1,005 `sg13g2_buf_4`) |
| levels inside the taps | 5.47 mW | none |
| balance pads | 4.19 mW (909 `sg13g2_buf_4`) | none |
| tap buffers and balance cells | 1.36 mW | 2.53 mW |
| trunk and domain levels | 1.78 mW | 2.26 mW |
| gates, SRAM branch, `clk_smp`, dummy loads | 2.11 mW | 1.40 mW |
| clock tree | 30.96 mW | 11.51 mW |
| registers | 18.57 mW | 18.47 mW |
| macros | 22.10 mW | 22.11 mW |
| other logic | 8.03 mW | 7.87 mW |
| total | 79.66 mW | 59.96 mW |

The outline was fixed at RTL freeze and is held by the locked limits.

| outline at RTL freeze | width x height (um) | area |
|---|---|---|
| die | 2478.72 x 1558.62 | 3.863 mm2 |
| core | 2458.56 x 1538.46 (1.598:1) | 3.782 mm2 |

Targets against measured figures of the run of record (twenty-third run).
Slack is the worst over both modes, setup at the slow corner and hold at
the fast corner.

| target | limit | first stepping (7.405 ns) | second stepping (7.187 ns) | CR-1 (7.187 ns) |
|---|---|---|---|---|
| `clk_acq` period, setup slack | 7.405 ns, then 7.187 ns | +0.080 ns | +0.085 ns | +0.086 ns |
| hold slack, both modes | 0 | +0.067 ns | +0.067 ns | +0.067 ns |
| power at the workload | at most 70 mW | 59.96 mW | 61.73 mW | 61.73 mW |
| `clk_smp` period | 15.273 ns | met | met | met |
| sequencer link and snapshot budgets | 65% and 45% of the period outside | met (sdc, constrained) | met | met |
| signal layers, grid | Metal2 to Metal5, grid on Metal5 and TopMetal1 | routing passes | routing passes | met |
| outline | die 3,863,300 to 3,863,400 um2 | 3,863,383 um2 | frozen | frozen |
| cycles per period x butterflies | at most 25,000 | 22,272 x 1 | same RTL | same |
| cycles added per block | at most 4,500 | 4,162 | same RTL | same |
| coverage, mutants, RTL against netlist | as locked | pass | pass | pass against the patched RTL |
| DRC, LVS, antennas, routing | clean | clean | clean | clean |
| static IR drop | 2% per rail | 0.10% | passes | passes |
| clock-pin slew, typical | 150 ps | 73.5 ps | frozen tree | frozen tree |
| ECO change budget | at most 4% of instances, no new flop | -- | 5 instances (0.01%), 2 rounds | metal only: 9 spares used, 0 cells changed, 25 nets rerouted and 9 added |
| register clock skew (plan) | 150 ps, not above 280 and 267 ps | 201 ps slow, 166 ps fast, missed | frozen tree | frozen tree |
| SRAM clock ahead of registers (plan) | 0.7 to 1.2 ns slow, 0.35 ns fast | 1.06 to 1.13 ns slow, 0.53 to 0.62 ns fast | frozen tree | frozen tree |
| leaf margin for one more clock pin and 150 um | slack at least the shift | shift 0.057 ns slow, 0.025 ns fast; smallest margin 0.037 ns setup, 0.045 ns hold | smallest margin 0.067 ns setup, 0.051 ns hold (run by hand) | smallest margin 0.067 ns setup, 0.051 ns hold (run by hand) |
| leaf nets of `clk_acq` | at most 7 sinks | 1,005 nets, 5.70 sinks mean | frozen tree | one leaf of 8 with the flag flop |
| scan shift through every chain | 8 chains | 6,011 flops pass | 6,011 flops pass | 6,012 flops pass, the flag flop on its chain |
| no unknown control output after reset | four-state | passes | passes | passes |
| spares (own report) | kinds complete, reach 150 and 250 um | pass | pass | pass, one leaf of 8 with the flag flop |
| hand-off views | LEF, Liberty at 3 corners, netlist, SPEF, SDC | not made for release 1.3 | not made for release 1.3 | not made for release 1.3 |

Spares of the base by kind, and what CR-1 used of them in release 1.2:

| kind | per full cluster | in the base | used by CR-1 |
|---|---|---|---|
| `sg13g2_sdfrbpq_1` | 2 | 150 | 1 |
| `sg13g2_nand2_1`, `sg13g2_nor2_1`, `sg13g2_inv_1` | 2 each | 166 each | 0, 1, 2 |
| `sg13g2_a21oi_1`, `sg13g2_o21ai_1` | 1 each | 83 each | 2, 0 |
| `sg13g2_mux2_1`, `sg13g2_xor2_1`, `sg13g2_buf_4` | 1 each | 83 each | 0, 1, 2 |
| `sg13g2_tielo`, `sg13g2_tiehi` | 3 and 1 | 241 and 83 | -- |

## Repeatability

Three clean runs at 8 threads on one machine (fourteenth, fifteenth and
seventeenth runs) wrote identical base databases of release 1.2 at every
stage, from synthesis to `6_final.odb`, and the nineteenth run, one clean
`make signoff` of release 1.2 (commit fef5b02) on another machine, signed
off all three layouts with every figure of `runs/signoff.csv` equal and the
same register skew (run record "repeatability of clean runs", sections 5
and 6). For release 1.3, the twenty-second run's placement and clock tree
are byte-equal to the nineteenth run's placement and to the trial build's
tree, which ran at 6 threads, while its global route differs from the
trial's. Up to release 1.1 the SRAM tie cells were removed in the order of
their odb handles, so the layouts of two clean runs differed from detailed
placement on.

## What is open

The first item is listed in `signoff/pending`. The others are weaknesses
recorded in the documents that they name.

- **Register clock skew** (the plan's target, an own check): 201 ps at the
  slow corner and 166 ps at the fast corner on the run of record, against
  150 ps, within release 1.2's 280 and 267 ps. The domains differ in wire,
  and delay cells scale between the corners more than wire does, so one
  cell at each domain, branch and tap evens the taps to about 0.14 ns at
  both corners (run record "clock power", section 2). Earlier trees gave
  280/267 ps and at best 205/237 ps. Sign-off's clock checks (port skew,
  clock-pin slew) pass.
- **The run of record is not a fully clean run.** Its build folder was
  given the twenty-second run's stages from synthesis to detailed routing,
  whose inputs are equal by content hash. A clean `make signoff` of the
  release commit takes about three hours and has not been run.
- The second stepping and the CR-1 layout of release 1.3 are being signed
  off; until they pass, release 1.2 (tag v1.2) is the release that signs
  off all three layouts.
- The longer clock insertion of the new tree costs setup: the first
  stepping keeps +0.080 ns at 7.405 ns against +0.207 ns in release 1.2.
- The CR-1 bench's twelve runs take about 52 s together, over the 40 s that
  the sign-off guide asks for all runs, because the run that shows the flag
  set and then cleared needs three blocks (run record "CR-1 grid saturation
  by metal").
- The early Liberty models are pessimistic by up to 54 ps close to the
  steps of some `scan_out` delays, and their transition tables are not
  checked (integration notes, section 7.5). Until commit b41839d they were
  exact only at the seven loads of the table axis and optimistic between
  them, by up to 77.3 ps at the slow corner (`scan_out[1]` at 257 fF).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `acq_engine` |
| `tb/` | self-checking top-level testbench `acq_engine_tb` |
| `model/` | bit-exact Python reference model, its tests and the case generator |
| `tests/cases/` | testbench vectors written by `model/gen_cases.py`, the CR-1 cases in `tests/cases/cr1/`, and the bad inputs of the own checks |
| `tests/unit/` | unit benches with their reference scripts |
| `constraints/` | SDC of the function and shift modes |
| `eco/` | timing ECO rounds of the second stepping, the CR-1 patch and its metal change script |
| `flow/` | OpenROAD-flow-scripts settings and the project's hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, unit interfaces, plan, review, integration notes |
| `runs/` | run table and run records |

## Tools

The project needs the installed sign-off command `signoff`, which is the
project's sign-off (only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts
in `$FLOW_HOME`, OpenROAD, Yosys with its SystemVerilog frontend, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT`.

## Commands

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model tests, the link and control unit bench, the bad cases of the spare report and of the
metal change count, `signoff run --only lock,design,bench,coverage,mutants`,
the flow through placement with its checks, `signoff run --early` on the
placed database and the floorplan and scan check. `make place`, `make cts`,
`make route` and `make final` run the flow stage by stage into `build/`, and
a stage reruns only when the content of its inputs changes.

    make signoff

rebuilds from a clean checkout and signs off all three layouts. The first
stepping is built to GDS, the post-route hold stage included, and signed off
with `signoff/acq_engine.toml` and the own checks (`make signoff-first`).
The second stepping follows (`make signoff-second`): each ECO round of
`eco/` edits on the sign-off parasitics of its start database, is routed
incrementally and is signed off with `signoff/acq_engine_s2.toml`, and the
next round runs only if it did not pass. Then `make signoff-m1` applies the
CR-1 patch to a copy (`make cr1-source`), synthesises the patched RTL as its
own flow variant (`make cr1-synth`), makes the metal change on a copy of the
second stepping's database (`make cr1-eco`), signs it off with
`signoff/acq_engine_m1.toml` and runs its own checks: scan shift, four-state
reset, the spare report and the metal change count. In the seventeenth run the first stepping took 90 minutes to its
verdict on 8 cores with a 4-thread job beside it, the second stepping
53 minutes more, and the CR-1 synthesis, change and sign-off 36 minutes,
3 hours 2 minutes in all.
`make cr1-tests` and `make cr1-mutants` run the patched copy's own bench
runs and mutants. `make views` writes the hand-off views of all three
layouts (integration notes, section "Views"), and `make routed-picture`
draws the routed layout. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.

`signoff`'s figures, with the commit and run of each, are in
`runs/runs.rst` and the run records under `runs/`.
