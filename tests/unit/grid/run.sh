#!/usr/bin/env bash
# ============================================================================
# run.sh
# Builds and runs the noncoherent grid unit testbench
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/back/grid
lib=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
cd "$root"

python3 tests/unit/grid/ref_grid.py "$out"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_grid --Mdir "$out/obj" -o tb_grid \
  tests/unit/grid/tb_grid.sv \
  rtl/acq_grid.sv rtl/acq_grid_power.sv \
  rtl/acq_sram_256x64.sv rtl/acq_clock_gate.sv \
  "$lib/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$lib/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }

"$out/obj/tb_grid" | tee "$out/run.log"
grep -qx "BENCH PASS" "$out/run.log" && ! grep -q "BENCH FAIL" "$out/run.log"
