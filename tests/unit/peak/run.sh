#!/usr/bin/env bash
# ============================================================================
# run.sh
# Builds and runs the peak list unit testbench
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/back/peak
lib=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
cd "$root"

python3 tests/unit/peak/ref_peak.py "$out"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_peak --Mdir "$out/obj" -o tb_peak \
  tests/unit/peak/tb_peak.sv \
  rtl/acq_peak.sv rtl/acq_clock_gate.sv \
  "$lib/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$lib/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }

"$out/obj/tb_peak" | tee "$out/run.log"
grep -qx "BENCH PASS" "$out/run.log" && ! grep -q "BENCH FAIL" "$out/run.log"
