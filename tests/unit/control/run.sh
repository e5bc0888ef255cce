#!/usr/bin/env bash
# ============================================================================
# run.sh
# Builds and runs the link and control unit testbench
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
bench=$root/tests/unit/control
out=$root/build/control/bench
mkdir -p "$out"

verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --top-module control_tb -Mdir "$out/obj" -o control_tb \
  "$root/rtl/acq_pkg.sv" "$root/rtl/acq_reset_sync.sv" "$root/rtl/acq_clock_gate.sv" \
  "$root/rtl/acq_link.sv" "$root/rtl/acq_control.sv" \
  "$bench/sg13g2_slgcp_1.sv" "$bench/control_unit_model.sv" "$bench/control_tb.sv" \
  > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

status=0
for seed in 1 2 3; do
  log=$out/seed_$seed.log
  "$out/obj/control_tb" +seed=$seed > "$log" 2>&1 || true
  if grep -qx "BENCH PASS" "$log" && ! grep -q -E "BENCH FAIL|ERROR" "$log"; then
    echo "seed $seed: pass"
  else
    echo "seed $seed: FAIL"
    grep -m 20 -E "ERROR|FAIL|Assert" "$log" || tail -n 20 "$log"
    status=1
  fi
done
exit $status
