#!/usr/bin/env bash
# ============================================================================
# run.sh
# Builds and runs the ingress unit testbench
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/ingress"
out="$root/build/ingress"
cd "$root"

# ---------------------------------------------------------------- vectors
python3 "$here/reference.py" --out "$out/plain"   --case plain   --seed 1
python3 "$here/reference.py" --out "$out/stall"   --case plain   --seed 2
python3 "$here/reference.py" --out "$out/restart" --case restart --seed 3
python3 "$here/reference.py" --out "$out/later"   --case later   --seed 4
python3 "$here/reference.py" --out "$out/chip"    --case chip    --seed 5

# ---------------------------------------------------------------- build
verilator --binary --timing --timescale 1ns/1ps --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module acq_ingress_tb -Mdir "$out/obj" -o acq_ingress_tb \
  "$here/sg13g2_slgcp_1.sv" \
  rtl/acq_sync.sv rtl/acq_reset_sync.sv rtl/acq_clock_gate.sv \
  rtl/acq_async_fifo.sv rtl/acq_ingress.sv \
  "$here/acq_ingress_tb.sv" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

# ---------------------------------------------------------------- runs
failed=0
run() {
  local name=$1
  shift
  "$out/obj/acq_ingress_tb" +verilator+quiet "$@" > "$out/$name.log" 2>&1 || true
  if [ "$(grep "^BENCH" "$out/$name.log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$out/$name.log"; then
    echo "PASS $name: $(grep -E 'FIGURE|chip fill|reset iterations' "$out/$name.log" | tail -n 1)"
  else
    echo "FAIL $name"
    grep -E "BENCH FAIL|point" "$out/$name.log" | head -n 10
    failed=1
  fi
}

run fill       +test=fill       +data="$out/plain"   +stall=0
run stall      +test=stall      +data="$out/stall"   +stall=50 +seed=7
run restart    +test=restart    +data="$out/restart" +stall=20 +seed=3
run later      +test=later      +data="$out/later"   +stall=10 +seed=4
run chip       +test=chip       +data="$out/chip"
run reset_smp  +test=reset_smp  +data="$out/plain"   +stall=30 +seed=11
run reset_acq  +test=reset_acq  +data="$out/plain"   +stall=30 +seed=12
run reset_both +test=reset_both +data="$out/plain"   +stall=30 +seed=13

exit $failed
