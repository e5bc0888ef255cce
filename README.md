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
6,011 registers), and the routed block 55,936 placed instances with
901,846 um2 of cell area (sign-off of the run of record, figures `synth_cells`,
`logic_cells`, `registers`, `placed_cells` and `cell_area_um2`).

![routed layout](runs/routed.png)

The picture is the second stepping's routed GDS of the run of record (thirteenth run).

## Status

The RTL was frozen at commit 7af651a and changed once since, in commit
fc22763 (fill lanes reset; design description, section 2).

- **First stepping, 7.405 ns (135.036 MHz): SIGNOFF PASS.** `signoff run
  signoff/acq_engine.toml` on the thirteenth routed database.
- **Second stepping, 7.187 ns (139.128 MHz): SIGNOFF PASS** after one timing ECO
  round that touched 3 of 55,936 instances (0.01%). `signoff run
  signoff/acq_engine_s2.toml` on the round's database.
- **Release 1.1: commit 76fd6a8, tag v1.1.** The run of record is one
  `make signoff NUM_CORES=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record` in a clean
  clone of commit 70a1acb (the thirteenth run), which built both steppings
  from the RTL, the ECO included, and signed both off. `signoff run --release`
  then passed on both configurations on that build, with the locked limits
  compared: SIGNOFF PASS, 30 checks for `acq_engine` and 31 for `acq_engine_s2`
  (`runs/release_1.1.txt`). Commits after 70a1acb
  change only documents, run records, `runs/signoff.csv` and
  `signoff/pending`. `make signoff` itself ended with status 2, because the
  own clock report misses the register skew, the one open item below.
- Release 1.0 (commit 432ac47, tag v1.0) was signed off on the eighth build,
  which was not one clean `make signoff`; it is superseded.

A rebuild of the eighth database's flow (ninth run) had missed clock-pin
slew and cell slew by under 3%. Both causes were found and given margin in
the flow (run record "closure of the first stepping", section 8): a register
cut off from its leaf clock buffer by an SRAM, and the scan-enable tree left
out of the slew repair by its case analysis. Three clean runs with these
fixes (tenth and eleventh of commit 46f96cb, thirteenth of 70a1acb) signed
off the first stepping, and the tenth and thirteenth both steppings.

The outline was fixed at RTL freeze and is held by the locked limits.

| outline at RTL freeze | width x height (um) | area |
|---|---|---|
| die | 2478.72 x 1558.62 | 3.863 mm2 |
| core | 2458.56 x 1538.46 (1.598:1) | 3.782 mm2 |

Targets against measured figures, from the run of record unless another run
is named. Slack is the worst over both modes, setup at the slow corner and
hold at the fast corner.

| target | limit | first stepping (7.405 ns) | second stepping (7.187 ns) |
|---|---|---|---|
| `clk_acq` period, setup slack | 7.405 ns, then 7.187 ns | +0.224 ns | +0.133 ns |
| hold slack, both modes | 0 | +0.054 ns | +0.054 ns |
| `clk_smp` period | 15.273 ns | met | met |
| shift mode, both tester clocks | 40 ns | setup +4.743 ns, hold +0.054 ns | setup +4.740 ns, hold +0.054 ns |
| sequencer link budget | 65% of the period outside | met (sdc, constrained) | met at 7.187 ns |
| snapshot stream budget | 45% of the period outside | met (sdc, constrained) | met |
| signal layers, grid | Metal2 to Metal5, grid on Metal5 and TopMetal1 | routing passes | routing passes |
| outline | die 3,863,300 to 3,863,400 um2 | 3,863,383 um2 | unchanged (frozen) |
| cycles per period x butterflies | at most 25,000 | 22,272 x 1 | same RTL |
| cycles added per block | at most 4,500 | 4,162 | same RTL |
| testbench on RTL and both netlists | 10 runs pass | pass (gatesim 20 of 20 items) | pass |
| coverage, lines and branches | 90% | 98.8%, 97.3% | same RTL |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | same RTL |
| RTL against netlist | every register paired | pass (rtl, equiv) | pass (equiv against the first stepping) |
| DRC, LVS, antennas, routing | clean | clean | clean |
| static IR drop | 2% per rail | 0.19% | 0.20% |
| power at the workload | about 100 mW | 80.0 mW | 82.3 mW |
| SRAM pin slew and load, fanout | kit limits | pass (electrical; worst 0.427 of 0.595 ns, 55.0 of 64 fF) | pass |
| clock-pin slew, typical | 150 ps | 56.8 ps (clocks) | 56.8 ps |
| ECO change budget | at most 4% of instances, no new flop | -- | 3 instances (0.01%), 6,011 flops |
| starting utilization | 53% | 52.68% | frozen |
| register clock skew (plan) | 150 ps | 260 ps slow, 277 ps fast, missed | frozen tree |
| SRAM clock ahead of registers (plan) | about 0.9 ns slow, 0.35 ns fast | 1.01 to 1.10 ns slow, 0.60 to 0.69 ns fast | frozen tree |
| scan shift through every chain | 8 chains | 6,011 flops on 8 chains pass | 6,011 flops on 8 chains pass |
| no unknown control output after reset | four-state | passes | passes |
| hand-off views | LEF with antenna values, Liberty at 3 corners, netlists, SPEF, SDC | made, LEF and model checks pass | made, checks pass |

## What is open

The first item is listed in `signoff/pending`; the second is a weakness
recorded in the documents that it names.

- **Register clock skew** (the plan's target, an own check): 260 ps at the
  slow corner and 277 ps at the fast corner on the run of record, against
  150 ps. Three tree structures were tried and recorded; the best reached
  205 and 237 ps (sixth database, run record "clk_acq tree built on compact
  taps"). The spread is between taps, which the tap balance evens only to
  about 0.12 ns at the slow corner before repair and legalisation. Sign-off's
  clock checks (port skew, clock-pin slew) pass.
- The models' output hold is optimistic by up to 0.39 ns (integration
  notes, section 7.5), and the surviving mutants are listed in the
  verification plan.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `acq_engine` |
| `tb/` | self-checking top-level testbench `acq_engine_tb` |
| `model/` | bit-exact Python reference model, its tests and the case generator |
| `tests/cases/` | testbench vectors written by `model/gen_cases.py` |
| `tests/unit/` | unit benches with their reference scripts |
| `constraints/` | SDC of the function and shift modes |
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

It runs the model tests, `signoff run --only lock,design,bench,coverage,mutants`,
the flow through placement with its checks, `signoff run --early` on the
placed database and the floorplan and scan check. `make place`, `make cts`,
`make route` and `make final` run the flow stage by stage into `build/`, and
a stage reruns only when the content of its inputs changes.

    make signoff

rebuilds from a clean checkout to the GDS of the first stepping, including
the post-route hold stage, runs `signoff run` whole on it and the own checks
(`make signoff-first`), then the second stepping (`make signoff-second`):
each ECO round of `eco/` edits on the sign-off parasitics of its start
database, is routed incrementally and is signed off whole with
`signoff/acq_engine_s2.toml`; the next round runs only if it did not pass,
and the own checks of the second stepping and the change count follow. The
first stepping took 93 minutes to its verdict on 8 cores in the run of
record, and the round with its sign-off about 40 minutes. `make views` writes the hand-off views of both
steppings (integration notes, section "Views"), and `make routed-picture`
draws the routed layout. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.

`signoff`'s figures, with the commit and run of each, are in
`runs/runs.rst` and the run records under `runs/`.
