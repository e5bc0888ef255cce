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
6,011 registers). The routed base of release 1.4 has 55,467 placed
instances, 1,387 of them spare cells, and 847,784 um2 of cell area
(sign-off of the run of record, figures `synth_cells`, `logic_cells`,
`registers`, `placed_cells` and `cell_area_um2`).

![routed layout](runs/routed.png)

The picture is the routed GDS of the CR-1 layout of release 1.4 (twenty-fourth run, commit 01296ae).

## Status

The RTL in `rtl/` was frozen at commit 7af651a and changed twice since,
in commit fc22763 (fill lanes reset; design description, section 2) and
in commit 8de3c37 (a sample reset no longer aborts a hypothesis whose last
result is pending; interface description, section 5.2). CR-1 is a patch on
a copy of it (`eco/cr1_function.patch`).

- **Release 1.4, laid out again for the RTL of commit 8de3c37.** Every
  layout of release 1.3 could answer a finished hypothesis with its last
  RESULT and a SAMPLE_RESET error. The link and control unit bench now
  holds that boundary (run record "release 1.4", section 1). Outline,
  pins, macro placement, power grid, spare clusters, clock tree rules and
  flow settings are those of release 1.3.
- **First stepping, 7.405 ns (135.036 MHz): SIGNOFF PASS** with
  `signoff/acq_engine.toml` (28 checks), at 59.70 mW.
- **Second stepping, 7.187 ns (139.128 MHz): SIGNOFF PASS** with
  `signoff/acq_engine_s2.toml` (29 checks) after one timing ECO round,
  which took out one buffer and resized 5 cells, 6 of 55,467 instances
  touched (0.01%), no flop added. Power is 61.46 mW.
- **CR-1, grid saturation flag, by metal only at 7.187 ns: SIGNOFF PASS**
  with `signoff/acq_engine_m1.toml` (29 checks) at 61.46 mW: 10
  spare cells used, no cell added, removed, moved or resized, 24 nets
  rerouted and 10 added. The flag flop joined leaf `clkleaf_460_clk`, which
  now holds 8 sinks.
- **Release 1.4 is recorded by the twenty-fourth run**, `make signoff
  NUM_CORES=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record` of commit 8de3c37 in
  a fresh clone with an empty build folder. It built the base and signed
  off the first stepping in 89 minutes. The new netlist then showed three
  faults of the project's own scripts: the ECO round's reconnection at a
  protected flop, the spare report's choice of registers and the CR-1
  script's trace of the grid clamp. Each was mended (commits e8dbe4b,
  3460f7f and 01296ae), the CR-1 configuration's frozen exception was
  given the new flag flop (commit 6fff3d5), and the second stepping and
  CR-1 were made and signed off in the same build by `make signoff-second`
  and `make signoff-m1` (run record "release 1.4", section 2). `signoff run
  --release` with the lock compared passed on all three layouts
  (30, 31 and 31 checks, `runs/release_1.4.txt`). `make views` wrote
  and checked the hand-off views of all three layouts from the run's
  databases (integration notes, section 7.4).
- Release 1.3 (commit 635d7aa), release 1.2 (commit fef5b02), release 1.1
  (commit 76fd6a8) and release 1.0 (commit 432ac47) are superseded. Their
  metal change and ECO scripts run at those commits.

Workload power at the typical corner, from sign-off's power report and
`make clock-power` (run record "clock power" for release 1.2):

| layout | release 1.2 | release 1.4 | clock tree, 1.2 to 1.4 |
|---|---|---|---|
| first stepping, 7.405 ns | 79.7 mW | 59.7 mW | 31.0 to 11.0 mW |
| second stepping, 7.187 ns | 82.0 mW | 61.5 mW | 31.7 to 11.3 mW |
| CR-1, 7.187 ns | 82.0 mW | 61.5 mW | 31.7 to 11.3 mW |

The first stepping's power by part:

| part | release 1.2 | release 1.4 |
|---|---|---|
| leaf buffers | 16.06 mW (1,347 `sg13g2_buf_16`) | 5.34 mW (1,002 `sg13g2_buf_4`) |
| levels inside the taps | 5.47 mW | none |
| balance pads | 4.19 mW (909 `sg13g2_buf_4`) | none |
| tap buffers and balance cells | 1.36 mW | 2.24 mW |
| trunk and domain levels | 1.78 mW | 2.04 mW |
| gates, SRAM branch, `clk_smp`, dummy loads | 2.11 mW | 1.35 mW |
| clock tree | 30.96 mW | 10.97 mW |
| registers | 18.57 mW | 18.43 mW |
| macros | 22.10 mW | 22.10 mW |
| other logic | 8.03 mW | 8.21 mW |
| total | 79.66 mW | 59.70 mW |

The outline was fixed at RTL freeze and is held by the locked limits.

| outline at RTL freeze | width x height (um) | area |
|---|---|---|
| die | 2478.72 x 1558.62 | 3.863 mm2 |
| core | 2458.56 x 1538.46 (1.598:1) | 3.782 mm2 |

Targets against measured figures of the run of record (twenty-fourth run).
Slack is the worst over both modes, setup at the slow corner and hold at
the fast corner.

| target | limit | first stepping (7.405 ns) | second stepping (7.187 ns) | CR-1 (7.187 ns) |
|---|---|---|---|---|
| `clk_acq` period, setup slack | 7.405 ns, then 7.187 ns | +0.030 ns | +0.089 ns | +0.089 ns |
| hold slack, both modes | 0 | +0.054 ns | +0.054 ns | +0.054 ns |
| power at the workload | at most 70 mW | 59.70 mW | 61.46 mW | 61.46 mW |
| `clk_smp` period | 15.273 ns | met | met | met |
| sequencer link and snapshot budgets | 65% and 45% of the period outside | met (sdc, constrained) | met | met |
| signal layers, grid | Metal2 to Metal5, grid on Metal5 and TopMetal1 | routing passes | routing passes | met |
| outline | die 3,863,300 to 3,863,400 um2 | 3,863,383 um2 | frozen | frozen |
| cycles per period x butterflies | at most 25,000 | 22,272 x 1 | same RTL | same |
| cycles added per block | at most 4,500 | 4,162 | same RTL | same |
| coverage, mutants, RTL against netlist | as locked | pass | pass | pass against the patched RTL |
| DRC, LVS, antennas, routing | clean | clean | clean | clean |
| static IR drop | 2% per rail | 0.15% | passes | passes |
| clock-pin slew, typical | 150 ps | 75.6 ps | frozen tree | frozen tree |
| ECO change budget | at most 4% of instances, no new flop | -- | 6 instances (0.01%), 1 round | metal only: 10 spares used, 0 cells changed, 24 nets rerouted and 10 added |
| register clock skew (plan) | 150 ps, not above 280 and 267 ps | 204 ps slow, 183 ps fast, missed | frozen tree | frozen tree |
| SRAM clock ahead of registers (plan) | 0.7 to 1.2 ns slow, 0.35 ns fast | 1.06 to 1.14 ns slow, 0.50 to 0.59 ns fast | frozen tree | frozen tree |
| leaf margin for one more clock pin and 150 um | slack at least the shift | shift 0.054 ns slow, 0.024 ns fast; smallest margin -0.010 ns setup, missed; 0.019 ns hold | smallest margin 0.050 ns setup, 0.046 ns hold | smallest margin 0.050 ns setup, 0.046 ns hold |
| leaf nets of `clk_acq` | at most 7 sinks | 1,002 nets, 5.72 sinks mean | frozen tree | one leaf of 8 with the flag flop |
| scan shift through every chain | 8 chains | 6,011 flops pass | 6,011 flops pass | 6,012 flops pass, the flag flop on its chain |
| no unknown control output after reset | four-state | passes | passes | passes |
| spares (own report) | kinds complete, reach 150 and 250 um | pass | pass | pass, one leaf of 8 with the flag flop |
| hand-off views | LEF, Liberty at 3 corners, netlist, SPEF, SDC | made, checks pass | made, checks pass | made, checks pass |

Spares of the base by kind, and what CR-1 uses of them in release 1.4:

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
and 6). Release 1.4 was built once; no second clean run of commit 8de3c37
was compared. Up to release 1.1 the SRAM tie cells were removed in the
order of their odb handles, so the layouts of two clean runs differed from
detailed placement on.

## What is open

The first two items are listed in `signoff/pending`. The others are
weaknesses recorded in the documents that they name.

- **Register clock skew** (the plan's target, an own check): 204 ps at the
  slow corner and 183 ps at the fast corner on the run of record, against
  150 ps, within release 1.2's 280 and 267 ps. The domains differ in wire,
  and delay cells scale between the corners more than wire does, so one
  cell at each domain, branch and tap evens the taps to about 0.14 ns at
  both corners (run record "clock power", section 2). Earlier trees gave
  201/166 ps (release 1.3), 280/267 ps and at best 205/237 ps. Sign-off's
  clock checks (port skew, clock-pin slew) pass.
- **Leaf margin of the first stepping** (an own check): the paths launched
  on leaf `clkleaf_884_clk` (`u_control.unit_abort` to `u_fft.wb_addr`)
  keep 0.030 ns of setup slack at 7.405 ns against the 0.039 ns shift of
  one more clock pin and 150 um of wire, a margin of -0.010 ns. A metal
  change that adds a register to that leaf of the first stepping needs
  timing work. The second stepping keeps 0.050 ns.
- **The run of record is not one uninterrupted `make signoff`.** The
  second stepping and CR-1 were made in the same build after three mends
  to the project's own scripts, which touch neither the base stages nor
  any check of the sign-off command (run record "release 1.4", section 2).
- The first stepping's setup margin is small: +0.030 ns at 7.405 ns on a
  path from `u_control.unit_abort` across the block, against +0.080 ns in
  release 1.3 and +0.207 ns in release 1.2.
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
reset, the spare report and the metal change count. In the twenty-fourth
run the first stepping took 89 minutes to its verdict on 8 cores, the
second stepping 42 minutes with one ECO round, and the CR-1 synthesis and
metal change 15 minutes and its sign-off and checks 34 minutes.
`make cr1-tests` and `make cr1-mutants` run the patched copy's own bench
runs and mutants. `make views` writes the hand-off views of all three
layouts (integration notes, section "Views"), and `make routed-picture`
draws the routed layout. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.

`signoff`'s figures, with the commit and run of each, are in
`runs/runs.rst` and the run records under `runs/`.
