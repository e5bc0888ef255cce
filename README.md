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
6,011 registers). The routed base of release 1.2 has 57,438 placed
instances, 1,387 of them spare cells, and 924,074 um2 of cell area
(sign-off of the run of record, figures `synth_cells`, `logic_cells`,
`registers`, `placed_cells` and `cell_area_um2`).

![routed layout](runs/routed.png)

The picture is the routed GDS of the CR-1 layout of the run of record (seventeenth run, commit 1622560).

## Status

The RTL in `rtl/` was frozen at commit 7af651a and changed once since, in
commit fc22763 (fill lanes reset; design description, section 2). CR-1 is a
patch on a copy of it (`eco/cr1_function.patch`).

- **Release 1.3, clock tree rebuilt for power: in progress.** The locked
  limits now bound workload power to 70 mW on every layout. Every level of
  the register clock tree below the domain heads is built by the flow's own
  scripts, with leaf buffers of drive 4 holding up to 7 registers and at
  most one delay cell at each domain, branch and tap in place of 909 pad
  buffers (design description, section 6.1). A trial build of that tree on
  the nineteenth run's placement drew 59.96 mW on the first stepping
  against 79.66 mW, with register skew 0.201 ns slow and 0.166 ns fast
  against 0.280 and 0.267 ns, and passed every sign-off check but two,
  both mended since in the flow (run record "clock power", section 3).
  The run of record of release 1.3, one clean `make signoff` of the mended
  flow, has not finished, so release 1.2 below stays the signed-off one.
- **First stepping, 7.405 ns (135.036 MHz), function of release 1.1:
  SIGNOFF PASS** with `signoff/acq_engine.toml`, on a base that carries
  75 full and 8 gate-only spare clusters.
- **Second stepping, 7.187 ns (139.128 MHz): SIGNOFF PASS** with
  `signoff/acq_engine_s2.toml` after one timing ECO round that touched
  5 of 57,438 instances (0.01%, spares not counted and none touched).
- **CR-1, grid saturation flag, by metal only at 7.187 ns: SIGNOFF PASS**
  with `signoff/acq_engine_m1.toml`: 9 spare cells used, no cell added,
  removed, moved or resized, base layers, pins and clock tree frozen from
  the second stepping (the flag flop listed), `equiv` and `rtl` against the
  patched RTL.
- **Release 1.2: tag v1.2, on the commit that records it.** The base, both steppings, the CR-1 change and
  their sign-off come from the seventeenth run, one clean `make signoff
  NUM_CORES=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record` of commit 1622560
  (SIGNOFF PASS with 28, 29 and 29 checks, the lock not compared in the
  clone). `signoff run --release` then passed on all three with the locked
  limits compared (SIGNOFF PASS with 30, 31 and 31 checks, `runs/release_1.2.txt`).
  The run's `make signoff` exits with status 2 only because the own register
  skew check fails (What is open). Its databases and figures equal those of
  the fifteenth run, from which release 1.2 was first recorded with a CR-1
  layout made again on that run's build by `make cr1-eco` (run record "repeatability
  of clean runs", section 5). The hand-off views of all three layouts were
  written and checked from the seventeenth run's databases by `make views`
  with the scripts of commit b41839d (integration notes, section 7.4). The
  commits after 1622560 change only the views, the documents and the run
  records, none of the inputs of `make signoff`.
- Release 1.1 (commit 76fd6a8, tag v1.1) signed off both steppings of the
  base without spares on the thirteenth run, and release 1.0 (commit
  432ac47, tag v1.0) on the eighth build. Both are superseded. Release 1.1
  is rebuilt from its tag with `git checkout v1.1` and `make signoff` in a
  clean clone. Its flow still removed the SRAM tie cells in address order,
  so its figures vary a little between rebuilds (run record
  "repeatability of clean runs").

The outline was fixed at RTL freeze and is held by the locked limits.

| outline at RTL freeze | width x height (um) | area |
|---|---|---|
| die | 2478.72 x 1558.62 | 3.863 mm2 |
| core | 2458.56 x 1538.46 (1.598:1) | 3.782 mm2 |

Targets against measured figures of the run of record. Slack is the worst
over both modes, setup at the slow corner and hold at the fast corner.

| target | limit | first stepping (7.405 ns) | second stepping (7.187 ns) | CR-1 (7.187 ns) |
|---|---|---|---|---|
| `clk_acq` period, setup slack | 7.405 ns, then 7.187 ns | +0.207 ns | +0.104 ns | +0.104 ns |
| hold slack, both modes | 0 | +0.074 ns | +0.074 ns | +0.074 ns |
| `clk_smp` period | 15.273 ns | met | met | met |
| shift mode, both tester clocks | 40 ns | setup +4.802 ns | met | met |
| sequencer link and snapshot budgets | 65% and 45% of the period outside | met (sdc, constrained) | met | met |
| signal layers, grid | Metal2 to Metal5, grid on Metal5 and TopMetal1 | routing passes | routing passes | routing passes |
| outline | die 3,863,300 to 3,863,400 um2 | 3,863,383 um2 | frozen | frozen |
| cycles per period x butterflies | at most 25,000 | 22,272 x 1 | same RTL | same |
| cycles added per block | at most 4,500 | 4,162 | same RTL | same |
| testbench on RTL and both netlists | 10 runs (12 for CR-1) pass | pass | pass | pass (bench 16 items, gatesim 24 of 24) |
| coverage, lines and branches | 90% | 98.8%, 97.3% | same RTL | 98.8%, 97.3% |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | same RTL | 28 of 30, 17 of 20 |
| RTL against netlist | every register paired | pass (rtl, equiv) | pass | pass against the patched RTL |
| DRC, LVS, antennas, routing | clean | clean | clean | clean (drc 0, lvs, antenna, routing pass) |
| static IR drop | 2% per rail | 0.19% | 0.20% | 0.20% |
| power at the workload | about 100 mW | 79.7 mW | 82.0 mW | 82.0 mW |
| clock-pin slew, typical | 150 ps | 45.9 ps | 45.9 ps | 45.9 ps |
| ECO change budget | at most 4% of instances, no new flop | -- | 5 instances (0.01%) | metal only: 0 cells changed, 30 nets rerouted |
| utilization, placed with spares | 53% at the start | 52.68% at the floorplan, 58.0% placed | frozen | frozen |
| register clock skew (plan) | 150 ps | 280 ps slow, 267 ps fast, missed | frozen tree | frozen tree |
| SRAM clock ahead of registers (plan) | about 0.9 ns slow, 0.35 ns fast | 1.02 to 1.13 ns slow, 0.58 to 0.67 ns fast | frozen tree | frozen tree |
| scan shift through every chain | 8 chains | 6,011 flops pass | 6,011 flops pass | 6,012 flops pass, the flag flop on chain 6 |
| no unknown control output after reset | four-state | passes | passes | passes |
| spares (own report) | kinds complete, reach 150 and 250 um | pass: 75 + 8 clusters, worst 134.7, 137.8 and 243.8 um | pass | pass, 9 used |
| hand-off views | LEF, early and late Liberty at 3 corners, netlist, SPEF, SDC at 3 corners | made; LEF, model (setup, hold, load sweep) and SDC checks pass at 3 corners | made; LEF, model (setup, hold, load sweep) and SDC checks pass at 3 corners | made; LEF, model (setup, hold, load sweep) and SDC checks pass at 3 corners |

Spares of the base by kind, and what CR-1 used of them:

| kind | per full cluster | in the base | used by CR-1 |
|---|---|---|---|
| `sg13g2_sdfrbpq_1` | 2 | 150 | 1 |
| `sg13g2_nand2_1`, `sg13g2_nor2_1`, `sg13g2_inv_1` | 2 each | 166 each | 0, 1, 2 |
| `sg13g2_a21oi_1`, `sg13g2_o21ai_1` | 1 each | 83 each | 2, 0 |
| `sg13g2_mux2_1`, `sg13g2_xor2_1`, `sg13g2_buf_4` | 1 each | 83 each | 0, 1, 2 |
| `sg13g2_tielo`, `sg13g2_tiehi` | 3 and 1 | 241 and 83 | -- |

## Repeatability

Three clean runs at 8 threads on this machine (fourteenth, fifteenth and
seventeenth runs) wrote identical base databases at every stage, from
synthesis to `6_final.odb`. Only the dates in the GDS and SPEF headers
differ. The seventeenth run's second stepping and CR-1 layout have the same
DEF as the fifteenth run's, and all three layouts the same sign-off figures
(run record "repeatability of clean runs"). No figure of the fixed flow has
varied between clean rebuilds on this machine. Up to release
1.1 the SRAM tie cells were removed in the order of their odb handles,
which follow the memory addresses of a run, so the layouts of two clean
runs differed from detailed placement on. Clean rebuilds of release 1.1 on
this and another machine gave setup slacks between +0.198 and +0.224 ns for
the first stepping and +0.133 and +0.177 ns for the second, hold slacks
between +0.054 and +0.058 ns, and cell areas 0.24% apart. The nineteenth
run, one clean `make signoff` of release 1.2 (commit fef5b02) on another
machine, signed off all three layouts with every figure of
`runs/signoff.csv` equal, and the same register skew (run record
"repeatability of clean runs", section 6).

## What is open

The first item is listed in `signoff/pending`. The others are weaknesses
recorded in the documents that they name.

- **Register clock skew** (the plan's target, an own check): 280 ps at the
  slow corner and 267 ps at the fast corner on the run of record, against
  150 ps. Three tree structures were tried and recorded; the best reached
  205 and 237 ps (sixth database, run record "clk_acq tree built on compact
  taps"). The spread is between taps, which the tap balance evens only to
  about 0.12 ns at the slow corner before repair and legalisation. Sign-off's
  clock checks (port skew, clock-pin slew) pass.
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

It runs the model tests, the bad cases of the spare report and of the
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
