# acq_engine

`acq_engine` is the double-FFT GNSS acquisition engine of an assisted receiver
chip, implemented as a flat hard block in IHP SG13G2. Each 1 ms code period of
2,048 two-bit complex samples is wiped off by a carrier NCO, correlated with
the satellite's code by a 2,048-point FFT, a code-spectrum multiply and an
inverse FFT, and 128 half-chip delay bins are kept as one row of a
correlation matrix. Every 32 periods the matrix is read across periods with
the code-Doppler slip, transformed by a 32-point Doppler FFT and added as
power into a 128 x 32 noncoherent grid, whose eight strongest cells are
reported. The block holds 15 SRAM macros and about 32,000 logic cells.

![routed layout](runs/routed.png)

## Status

The RTL, the reference model and the testbench are complete, and the RTL is
**frozen at commit 7af651a** with the outline below. The block has been taken
to a routed, filled GDS at the real clock of 7.405 ns and `signoff run` has
been made whole on it, in both modes (function and scan shift) at the slow,
typical and fast corners. The design is **not signed off**: setup, hold,
slew and capacitance, clock-pin slew, the rtl check's register pairing and
the register skew target are still missed, and each miss stands in
`signoff/pending` with its figure and cause. No ECO round has been made
yet; it is the next step for the remaining setup endpoint and the hold
misses on scan inputs. The second stepping (7.188 ns by timing ECO) has
not been started.

| outline at RTL freeze | width x height (um) | area |
|---|---|---|
| die | 2478.72 x 1558.62 | 3.863 mm2 |
| core | 2458.56 x 1538.46 (1.598:1) | 3.782 mm2 |

The outline comes from the scan-inserted cell area measured on the frozen
RTL (737,091 um2 of logic, 1,264,693 um2 of SRAMs) at 53% of the core
(`make size`, Acquisition Engine Design Plan, section 4.4).

The figures below come from the whole `signoff run` on the fifth routed
database (flow of commit f3a68d4, RTL 7af651a) and the project's own checks
on it, as the run record "first routed databases" gives them; the run
column names the record in `runs/`, and `runs/signoff.csv` holds the recorded
figures.

| target | limit | measured | run |
|---|---|---|---|
| `clk_acq` period, first stepping | 7.405 ns | routed: setup WNS -0.037 ns (1 endpoint), hold WNS -0.22 ns (scan inputs), missed | runs/route_first.rst |
| `clk_acq` period, second stepping | 7.188 ns | not started | |
| cycles per period x butterflies | at most 25,000 | 22,272 x 1 | bench `test=workload` |
| cycles added per block | at most 4,500 | 4,162 | bench `test=workload` |
| testbench on RTL and both netlists | 10 runs pass | pass (bench, gatesim) | runs/route_first.rst |
| coverage, lines and branches | 90% | 98.8% and 97.3% | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | `signoff --only mutants` |
| DRC, LVS, antennas, routing | clean | clean | runs/route_first.rst |
| static IR drop | 2% per rail | 0.18% VDD, 0.12% VSS | runs/route_first.rst |
| power at the workload | about 100 mW | 85.3 mW | runs/route_first.rst |
| starting utilization | 53% | 52.92% | `scripts/check_floorplan.py` |
| register clock skew | 150 ps | 262 ps slow, 334 ps fast, missed | `make clock-report` |
| SRAM clock ahead of registers | about 0.9 ns slow, 0.35 ns fast | 1.04 to 1.13 ns, 0.64 to 0.68 ns | `make clock-report` |
| scan shift through every chain | 8 chains | passes on the final netlist | `make scan-shift` |
| no unknown control output after reset | four-state | passes on the final netlist | `make xprop` |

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

rebuilds from a clean checkout to the GDS, runs `signoff run` whole and then
the project's own checks on the final database (`make own-checks`: scan
shift through every chain, four-state reset simulation of the final
netlist, clock skew, insertion and SRAM clock offset, and utilization). It
takes about 1.5 hours on 8 cores and is not part of CI, and it has not yet
been run end to end as one command (run record "first routed databases",
section 7). `make
routed-picture` draws the routed layout. `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`.
