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
logic cells. The synthesized netlist has 48,029 cells (38,290 logic cells and
6,011 registers). The first stepping of release 1.5 has 55,449 placed
instances, 1,387 of them spare cells, and 847,711 um2 of cell area
(sign-off of the run of record, figures `synth_cells`, `logic_cells`,
`registers`, `placed_cells` and `cell_area_um2`).

![routed layout](runs/routed.png)

The picture is the routed GDS of the CR-1 layout of release 1.5 (twenty-fifth run, commit cf81485).

## Status

The RTL in `rtl/` was frozen at commit 7af651a and changed twice since,
in commit fc22763 (fill lanes reset; design description, section 2) and
in commit 8de3c37 (a sample reset no longer aborts a hypothesis whose last
result is pending; interface description, section 5.2). CR-1 is a patch on
a copy of it (`eco/cr1_function.patch`).

- **Release 1.5: the routed base of release 1.4 with a closure round.**
  The RTL is that of commit 8de3c37. The first stepping is the routed
  base after one closure round on its database (`make close`, design
  description, section 7.1), which trims the register clock tree at its
  taps and sizes up the paths within 0.125 ns of failing, on sign-off's
  extraction. It brings the register skew within the plan's 150 ps and
  gives every leaf next to a full spare cluster the setup and hold slack
  of a metal change's shift (run record "release 1.5"). The second
  stepping and CR-1 are made again from it.
- **First stepping, 7.405 ns (135.036 MHz): SIGNOFF PASS** with
  `signoff/acq_engine.toml` (28 checks), at 59.72 mW. The closure round
  changed 34 taps and 3 logic cells, 42 of 55,467 instances touched.
- **Second stepping, 7.187 ns (139.128 MHz): SIGNOFF PASS** with
  `signoff/acq_engine_s2.toml` (29 checks) after one timing ECO round,
  which took out one buffer and resized one cell, 2 of 55,449 instances
  touched (0.00%), no flop added. Power is 61.47 mW.
- **CR-1, grid saturation flag, by metal only at 7.187 ns: SIGNOFF PASS**
  with `signoff/acq_engine_m1.toml` (29 checks) at 61.47 mW: 10
  spare cells used, no cell added, removed, moved or resized, 24 nets
  rerouted and 10 added. The flag flop joined leaf `clkleaf_460_clk`, which
  now holds 8 sinks.
- **Release 1.5 is recorded by the twenty-fifth run.** In a fresh clone
  with an empty build folder, `make final NUM_CORES=8` of commit abb1f30
  built the routed base, byte for byte the twenty-fourth run's. `make
  signoff NUM_CORES=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record` of commit
  836c712 then ran in the same build, with the base stages up to date by
  content: it made the closure round and signed off the first stepping,
  and stopped at the second stepping on the Makefile's include order. With
  that mended (commit cf81485), `make signoff-second` and `make signoff-m1`
  made and signed off the second stepping and CR-1 in the same build. The
  own clock report of the second stepping then failed on the SDC that it
  read, not on the layout; with each corner's SDC resolved as the views'
  (commit d1a11de) it passed on all three layouts (run record "release
  1.5", section 3). `signoff run --release` with the lock compared passed
  on all three layouts (30, 31 and 31 checks, `runs/release_1.5.txt`).
  `make views-stepping1`, `views-stepping2` and `views-patched` wrote and
  checked the hand-off views of all three layouts from the run's databases
  (integration notes, section 7.4).
- Release 1.4 (commit abb1f30), release 1.3 (commit 635d7aa), release 1.2
  (commit fef5b02), release 1.1 (commit 76fd6a8) and release 1.0 (commit
  432ac47) are superseded. Their metal change and ECO scripts run at those
  commits.

Workload power at the typical corner, from sign-off's power report and
`make clock-power` (run record "clock power" for release 1.2):

| layout | release 1.2 | release 1.5 | clock tree, 1.2 to 1.5 |
|---|---|---|---|
| first stepping, 7.405 ns | 79.7 mW | 59.7 mW | 31.0 to 11.0 mW |
| second stepping, 7.187 ns | 82.0 mW | 61.5 mW | 31.7 to 11.3 mW |
| CR-1, 7.187 ns | 82.0 mW | 61.5 mW | 31.7 to 11.3 mW |

The first stepping's power by part:

| part | release 1.2 | release 1.5 |
|---|---|---|
| leaf buffers | 16.06 mW (1,347 `sg13g2_buf_16`) | 5.34 mW (1,002 `sg13g2_buf_4`) |
| levels inside the taps | 5.47 mW | none |
| balance pads | 4.19 mW (909 `sg13g2_buf_4`) | none |
| tap buffers and balance cells | 1.36 mW | 2.20 mW |
| trunk and domain levels | 1.78 mW | 2.08 mW |
| gates, SRAM branch, `clk_smp`, dummy loads | 2.11 mW | 1.36 mW |
| clock tree | 30.96 mW | 10.98 mW |
| registers | 18.57 mW | 18.43 mW |
| macros | 22.10 mW | 22.10 mW |
| other logic | 8.03 mW | 8.21 mW |
| total | 79.66 mW | 59.72 mW |

The outline was fixed at RTL freeze and is held by the locked limits.

| outline at RTL freeze | width x height (um) | area |
|---|---|---|
| die | 2478.72 x 1558.62 | 3.863 mm2 |
| core | 2458.56 x 1538.46 (1.598:1) | 3.782 mm2 |

Targets against measured figures of the run of record (twenty-fifth run).
Slack is the worst over both modes, setup at the slow corner and hold at
the fast corner. Clock figures are the own clock report's (design
description, section 6.1).

| target | limit | first stepping (7.405 ns) | second stepping (7.187 ns) | CR-1 (7.187 ns) |
|---|---|---|---|---|
| `clk_acq` period, setup slack | 7.405 ns, then 7.187 ns | +0.177 ns | +0.112 ns | +0.112 ns |
| hold slack, both modes | 0 | +0.064 ns | +0.064 ns | +0.064 ns |
| power at the workload | at most 70 mW | 59.72 mW | 61.47 mW | 61.47 mW |
| `clk_smp` period | 15.273 ns | met | met | met |
| sequencer link and snapshot budgets | 65% and 45% of the period outside | met (sdc, constrained) | met | met |
| signal layers, grid | Metal2 to Metal5, grid on Metal5 and TopMetal1 | routing passes | routing passes | met |
| outline | die 3,863,300 to 3,863,400 um2 | 3,863,383 um2 | frozen | frozen |
| cycles per period x butterflies | at most 25,000 | 22,272 x 1 | same RTL | same |
| cycles added per block | at most 4,500 | 4,162 | same RTL | same |
| coverage, mutants, RTL against netlist | as locked | pass | pass | pass against the patched RTL |
| DRC, LVS, antennas, routing | clean | clean | clean | clean |
| static IR drop | 2% per rail | 0.15% | 0.15% | 0.15% |
| clock-pin slew, typical | 150 ps | 75.6 ps | frozen tree | frozen tree |
| ECO change budget | at most 4% of instances, no new flop | closure round: 42 of 55,467 instances (0.08%), no flop | 2 instances (0.00%), 1 round | metal only: 10 spares used, 0 cells changed, 24 nets rerouted and 10 added |
| register clock skew (plan) | 150 ps, not above 280 and 267 ps | 143 ps slow, 140 ps fast | 143 ps, 140 ps (frozen tree) | 150 ps slow, 140 ps fast, with the flag flop |
| SRAM clock ahead of registers (plan) | 0.7 to 1.2 ns slow, 0.35 ns fast | 1.05 to 1.14 ns slow, 0.50 to 0.59 ns fast | frozen tree | frozen tree |
| leaf margin for one more clock pin and 150 um | slack at least the shift | shift 0.054 ns slow, 0.024 ns fast; smallest margin 0.137 ns setup, 0.046 ns hold | smallest margin 0.073 ns setup, 0.046 ns hold | smallest margin 0.073 ns setup, 0.046 ns hold |
| leaf nets of `clk_acq` | at most 7 sinks | 1,002 nets, 5.72 sinks mean | frozen tree | one leaf of 8 with the flag flop |
| scan shift through every chain | 8 chains | 6,011 flops pass | 6,011 flops pass | 6,012 flops pass, the flag flop on its chain |
| no unknown control output after reset | four-state | passes | passes | passes |
| spares (own report) | kinds complete, reach 150 and 250 um | pass | pass | pass, one leaf of 8 with the flag flop |
| hand-off views | LEF, Liberty at 3 corners, netlist, SPEF, SDC | made, checks pass | made, checks pass | made, checks pass |

Spares of the base by kind, and what CR-1 uses of them in release 1.5:

| kind | per full cluster | in the base | used by CR-1 |
|---|---|---|---|
| `sg13g2_sdfrbpq_1` | 2 | 150 | 1 |
| `sg13g2_nand2_1`, `sg13g2_nor2_1`, `sg13g2_inv_1` | 2 each | 166 each | 0, 1, 3 |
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
and 6). The routed base of release 1.5 was built twice from an empty
build, by the twenty-fourth run (commit 8de3c37) and the twenty-fifth
(commit abb1f30, equal base inputs), and the two wrote identical databases
from synthesis to `6_final.odb` but for `5_1_grt.odb`, with equal netlist
and DEF (run record "release 1.5", section 3). The closure round and the
layouts made from it were built once. Up to release 1.1 the SRAM tie cells were removed in the
order of their odb handles, so the layouts of two clean runs differed from
detailed placement on.

## What is open

`signoff/pending` lists nothing: every check of the sign-off command and
every own target of the clock report is met on the three layouts. The
items below are weaknesses recorded in the documents that they name.

- **The run of record is not one uninterrupted `make signoff`.** The
  routed base came from `make final` of commit abb1f30, equal by content to
  the base stages of the release, and `make signoff` of commit 836c712
  stopped after the first stepping's sign-off on the Makefile's include
  order. The second stepping and CR-1 were made in the same build by `make
  signoff-second` and `make signoff-m1` of commit cf81485, and the own
  clock report of all three layouts was run again on their databases after
  commit d1a11de (run record "release 1.5", section 3).
- The clock trim is made on the routed base by the closure round. The
  tree stage's own balance still leaves about 0.2 ns of register skew, so
  global and detailed routing and the post-route hold stage are made on
  that tree, and the trim is judged on the placement estimate, as the
  clock report is; sign-off's clock checks (port skew, clock-pin slew)
  pass on the trimmed tree.
- The CR-1 layout's register skew at the slow corner is 0.150 ns, the
  target itself: the flag flop makes its leaf (`clkleaf_460_clk`, 8 sinks)
  arrive 7 ps later than the latest register of the second stepping.
- The free loads of the `clk_smp` clock and reset nets are not judged by
  the spare report (design description, section 4.5).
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
| `eco/` | closure round of the first stepping, timing ECO rounds of the second stepping, the CR-1 patch and its metal change script |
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
`make route`, `make final` and `make close` run the flow stage by stage into `build/`, and
a stage reruns only when the content of its inputs changes.

    make signoff

rebuilds from a clean checkout and signs off all three layouts. The base
is built to GDS, the post-route hold stage included (`make final`), and
`make close` makes the closure round on it: sign-off's extraction of the
routed base (`signoff run --only parasitics`), the clock trim tables and
choice, and the round in the ECO engine (design description, section 7.1).
Its database, the first stepping, is signed off with
`signoff/acq_engine.toml` and the own checks (`make signoff-first`).
The second stepping follows (`make signoff-second`): each ECO round of
`eco/` edits on the sign-off parasitics of its start database, is routed
incrementally and is signed off with `signoff/acq_engine_s2.toml`, and the
next round runs only if it did not pass. Then `make signoff-m1` applies the
CR-1 patch to a copy (`make cr1-source`), synthesises the patched RTL as its
own flow variant (`make cr1-synth`), makes the metal change on a copy of the
second stepping's database (`make cr1-eco`), signs it off with
`signoff/acq_engine_m1.toml` and runs its own checks: scan shift, four-state
reset, the spare report and the metal change count. In the twenty-fifth
run on 8 cores the base took 53 minutes to GDS, the closure round 33
minutes and the first stepping's sign-off 37 minutes, the second stepping
52 minutes with one ECO round, and the CR-1 synthesis, metal change,
sign-off and checks 43 minutes.
`make cr1-tests` and `make cr1-mutants` run the patched copy's own bench
runs and mutants. `make views` writes the hand-off views of all three
layouts (integration notes, section "Views"), and `make routed-picture`
draws the routed layout. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.

`signoff`'s figures, with the commit and run of each, are in
`runs/runs.rst` and the run records under `runs/`.
