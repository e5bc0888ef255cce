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

![placed layout](runs/placed.png)

## Status

The RTL, the reference model and the testbench are complete, the testbench
passes on the RTL and on the synthesized netlist, and the design is placed
at 7.405 ns within 5% of the period. The designed clock tree and global
route are built (setup WNS -0.14 ns after the tree in the latest run, no
global-route overflow), but the register skew target is missed and timing
is not yet met, so detailed routing, the GDS and the whole
sign-off run have not been made. The design is **not signed off**, and the
RTL is not frozen yet. Open items stand in `signoff/pending`.

| target | limit | measured | run |
|---|---|---|---|
| `clk_acq` period, first stepping | 7.405 ns | placed setup WNS -0.115 ns (ideal clocks); after the tree -1.21 ns in the run before | runs/place_second.rst, runs/cts_grt_first.rst |
| `clk_acq` period, second stepping | 7.188 ns | not run (ECO after freeze) | |
| cycles per period x butterflies | at most 25,000 | 22,272 x 1 | bench `test=workload` |
| cycles added per block | at most 4,500 | 4,162 | bench `test=workload` |
| testbench on RTL | 10 runs pass | 10 of 10 pass | `signoff --only lock,design,bench` |
| coverage, lines and branches | 90% | passes | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | `signoff --only mutants` |
| starting utilization | 53% | 52.9% | runs/place_first.rst |
| register clock skew | 150 ps | 780 ps (slow), missed | runs/cts_grt_first.rst |
| SRAM clock ahead of registers | about 0.9 ns slow, 0.35 ns fast | 0.87 to 0.98 ns, 0.57 to 0.61 ns | runs/cts_grt_first.rst |
| outline aspect ratio | 1.6:1 | 1.598:1 (2458.56 x 1538.46 um core) | runs/place_first.rst |
| static IR drop | 2% per rail | not run | |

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

It runs the model tests, `signoff run --only lock,design,bench,mutants`, the
flow through placement with its checks, `signoff run --early` on the placed
database and the floorplan and scan check. `make place`, `make cts`, `make
route` and `make final` run the flow stage by stage into `build/`, and a
stage reruns only when the content of its inputs changes.
