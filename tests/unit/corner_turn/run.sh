#!/usr/bin/env bash
# ============================================================================
# run.sh
# Build and run the corner-turn unit testbench
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=build/window/corner_turn_tb
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

cd "$root"
mkdir -p "$out"
python3 tests/unit/corner_turn/reference.py --out build/window

# The SRAM models need FUNCTIONAL, because Verilator cannot run their
# specify-delayed pins.
verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  +define+FUNCTIONAL --Mdir "$out" --top corner_turn_tb -o corner_turn_tb \
  rtl/acq_pkg.sv rtl/acq_clock_gate.sv rtl/acq_sram_256x64.sv rtl/acq_corner_turn.sv \
  tests/unit/corner_turn/corner_turn_tb.sv \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; exit 1; }

"$out/corner_turn_tb" | tee "$out/run.log"
grep -q "^BENCH PASS" "$out/run.log" && ! grep -q "BENCH FAIL" "$out/run.log"
