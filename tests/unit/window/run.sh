#!/usr/bin/env bash
# ============================================================================
# run.sh
# Build and run the window unit testbench
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=build/window/window_tb
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

cd "$root"
mkdir -p "$out"
python3 tests/unit/window/reference.py --out build/window

verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$out" --top window_tb -o window_tb \
  rtl/acq_pkg.sv rtl/acq_clock_gate.sv rtl/acq_window.sv \
  tests/unit/window/window_tb.sv \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; exit 1; }

"$out/window_tb" | tee "$out/run.log"
grep -q "^BENCH PASS" "$out/run.log" && ! grep -q "BENCH FAIL" "$out/run.log"
