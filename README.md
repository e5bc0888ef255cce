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
logic cells. The synthesized netlist of the frozen RTL has 47,627 cells
(sixth routed run, `runs/signoff.csv`, figure `synth_cells`), and 45,560
cells with 727,495 um2 of logic after scan insertion (`make size`, run
record "register pairing of the RTL check").

![routed layout](runs/routed.png)

The picture is the sixth routed database (commit a8eda1e).

## Status

The RTL is **frozen at commit 7af651a**. The block is **not signed off** at
either stepping.

- First stepping (7.405 ns). The latest whole run, `make signoff` from a
  clean clone of commit a8eda1e, reached a routed, filled GDS and ended
  SIGNOFF FAIL with 20 checks passed. Its final netlist was broken by the
  scan restitch, which moved a buffer that also drove functional loads, so
  equiv, gatesim, power and ir failed. The fault is fixed in commit fb22535
  and shown fixed on the clock tree database, but the routed database has
  not been rebuilt. Slack, clocks, electrical and rtl are still open, each
  with its figure in `signoff/pending`.
- Second stepping (7.187 ns). The ECO rounds, their change count and the
  sign-off configuration `signoff/acq_engine_s2.toml` exist and were
  rehearsed on the fifth database (run record "trial timing ECO round at 7.187 ns"), but the
  stepping has not been built or signed off.

The outline was fixed at RTL freeze and is held by the locked limits.

| outline at RTL freeze | width x height (um) | area |
|---|---|---|
| die | 2478.72 x 1558.62 | 3.863 mm2 |
| core | 2458.56 x 1538.46 (1.598:1) | 3.782 mm2 |

The targets and the measured figures are given below. Figures of the first
stepping come from the sixth routed database (commit a8eda1e, run record
"closure of the first stepping", section 5) unless another run is named.

| target | limit | first stepping | second stepping |
|---|---|---|---|
| `clk_acq` period | 7.405 ns, then 7.187 ns | setup WNS +0.033 ns at 7.405 ns; hold -0.072 ns on 1 scan input (fast) | not built; the fifth database timed at 7.187 ns had WNS -0.255 ns on 9 endpoints |
| `clk_smp` period | 15.273 ns | met | not built |
| shift mode, both tester clocks | 40 ns | setup met, hold as above | not built |
| sequencer link budget | 65% of the period outside | met (sdc, constrained) | not built |
| snapshot stream budget | 45% of the period outside | met (sdc, constrained) | not built |
| signal layers, grid | Metal2 to Metal5, grid on Metal5 and TopMetal1 | routing passes | not built |
| outline | die 3,863,300 to 3,863,400 um2 | 3,863,383 um2 (goals pass) | frozen |
| cycles per period x butterflies | at most 25,000 | 22,272 x 1 | same RTL |
| cycles added per block | at most 4,500 | 4,162 | same RTL |
| testbench on RTL and both netlists | 10 runs pass | RTL passes, final netlist fails (restitch fault) | not built |
| coverage, lines and branches | 90% | passes | same RTL |
| mutants | 26 of 30, 14 of 20 | passes | same RTL |
| DRC, LVS, antennas, routing | clean | clean | not built |
| static IR drop | 2% per rail | not run (activity run failed) | not built |
| power at the workload | about 100 mW | not run (activity run failed) | not built |
| starting utilization | 53% | 52.67% | frozen |
| register clock skew | 150 ps | 205 ps slow, 237 ps fast, missed | frozen tree |
| SRAM clock ahead of registers | about 0.9 ns slow, 0.35 ns fast | 1.04 to 1.13 ns slow, 0.56 to 0.66 ns fast | frozen tree |
| scan shift through every chain | 8 chains | passes on the rebuilt clock tree database | not built |
| no unknown control output after reset | four-state | passes on the sixth final netlist | not built |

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
(`make signoff-first`), then the ECO rounds of `eco/` on its sign-off
parasitics and `signoff run` on `signoff/acq_engine_s2.toml` with the own
checks of the second stepping (`make signoff-second`). The first stepping
alone took about 100 minutes to sign-off on 8 cores. `make views` writes the
hand-off views of both steppings (integration notes, section "Views"), and
`make routed-picture` draws the routed layout. `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`.
