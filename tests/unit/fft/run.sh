#!/bin/sh
# ============================================================================
# run.sh
# Builds and runs the acq_fft unit testbench for both lane counts
# ============================================================================
set -e
cd "$(dirname "$0")/../../.."

BUILD=build/fft
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RTL="rtl/acq_pkg.sv rtl/acq_clock_gate.sv rtl/acq_sram_256x32.sv rtl/acq_sram_256x48.sv
     rtl/acq_sram_256x64.sv rtl/acq_fft_address.sv rtl/acq_fft_twiddle.sv
     rtl/acq_fft_multiplier.sv rtl/acq_fft_lane.sv rtl/acq_fft.sv"
MODELS="tests/unit/fft/sg13g2_slgcp_1.sv $KIT/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $KIT/RM_IHPSG13_1P_256x32_c2_bm_bist.v $KIT/RM_IHPSG13_1P_256x48_c2_bm_bist.v
        $KIT/RM_IHPSG13_1P_256x64_c2_bm_bist.v"

mkdir -p $BUILD
python3 tests/unit/fft/reference.py --out $BUILD/vectors

# ---------------------------------------------------------------- build
for lanes in 1 2; do
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
    +define+FUNCTIONAL --timescale 1ns/1ps --top-module acq_fft_tb -GBUTTERFLIES=$lanes \
    -Mdir $BUILD/obj_$lanes -o acq_fft_tb \
    $MODELS $RTL tests/unit/fft/acq_fft_tb.sv > $BUILD/build_$lanes.log 2>&1 \
    || { tail -20 $BUILD/build_$lanes.log; exit 1; }
done

# ---------------------------------------------------------------- runs
failed=0
for lanes in 1 2; do
  for case in full small period code abort; do
    log=$BUILD/run_${lanes}_$case.log
    $BUILD/obj_$lanes/acq_fft_tb +vectors=$BUILD/vectors/$case $(cat $BUILD/vectors/$case.args) > $log 2>&1 || true
    if grep -q "^BENCH PASS" $log && ! grep -q "BENCH FAIL\|Assertion failed\|%Error" $log; then
      echo "PASS butterflies $lanes $case $(grep FIGURE $log | tr '\n' ' ')"
    else
      echo "FAIL butterflies $lanes $case (see $log)"
      failed=1
    fi
  done
done
exit $failed
