#!/usr/bin/env bash
# ============================================================================
# xprop_reset.sh
# Four-state reset simulation of the engine in Icarus
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
design=$(realpath -s "${1:-$root/rtl}")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
out=${CHECKS_DIR:-$root/build/checks}/xprop
mkdir -p "$out"
[ -e "$design" ] || { echo "FAIL xprop: no design at $design"; exit 1; }

# ---------------------------------------------------------------- cell models
# Flop outputs get 0.1 ns in a scratch copy of the kit models. With zero
# delay, a flop behind a clock buffer or gate can sample D after the flops on
# the ungated clock have already moved.
sed -E 's/^(\s*)(ihp_dff_\w+) \(int_fwire_IQ,/\1\2 #0.1 (int_fwire_IQ,/' \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$out/sg13g2_stdcell_delayed.v"

cells="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $out/sg13g2_stdcell_delayed.v
  $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# ---------------------------------------------------------------- design
# Icarus 13 cannot elaborate three constructs of the RTL. A scratch copy
# takes an equivalent form of each, and every rewrite is reported.
rewrite() {
  local file=$1 from=$2 to=$3 construct=$4 line
  if line=$(grep -m 1 -nE "$from" "$file"); then
    sed -i -E "s/$from/$to/" "$file"
    echo "note: $(basename "$file"):${line%%:*} rewritten for Icarus: $construct"
  fi
}

if [ -d "$design" ]; then
  mode=rtl
  rm -rf "$out/rtl"
  mkdir -p "$out/rtl"
  cp "$design"/*.sv "$out/rtl/"

  rewrite "$out/rtl/acq_control.sv" '(\bstate\s*<= )(abort_now \? S_IDLE : state_next);' \
    "\1state_t'(\2);" "enum result of ?: assigned without a cast"
  rewrite "$out/rtl/acq_fft.sv" 'track_addr\[s\] <= track_addr\[s-1\];' \
    'for (int b = 0; b < 4; b++) track_addr[s][b] <= track_addr[s-1][b];' "assignment to an unpacked array slice"
  rewrite "$out/rtl/acq_window.sv" '\bpoint <= pick;' \
    'for (int k = 0; k < 4; k++) point[k] <= pick[k];' "whole unpacked array in a nonblocking assignment"

  sources="$out/rtl/acq_pkg.sv $(ls "$out"/rtl/*.sv | grep -v '/acq_pkg.sv$')"
else
  mode=netlist
  sources=$design
fi

# ---------------------------------------------------------------- build
# The kit's specify blocks draw one "sorry" per edge path with ifnone: dropped from the report.
if ! iverilog -g2012 -s acq_engine_xprop_tb -o "$out/$mode.vvp" \
       "$root/tests/xprop/acq_engine_xprop_tb.sv" $sources $cells > "$out/$mode.build.log" 2>&1; then
  echo "FAIL xprop $mode: Icarus cannot build $design"
  grep -E ": error|sorry: .*not (yet )?supported" "$out/$mode.build.log" | grep -v "ifnone with an edge-sensitive" | sed -n 1,20p
  exit 1
fi

# ---------------------------------------------------------------- run
vvp -n "$out/$mode.vvp" > "$out/$mode.log" 2>&1 || true

# An RTL assertion that fires counts as a failure too.
if grep -q "^BENCH PASS" "$out/$mode.log" && ! grep -qE "^(FAIL|ERROR)" "$out/$mode.log"; then
  echo "PASS xprop $mode: $(grep "^BENCH PASS" "$out/$mode.log" | cut -d' ' -f3-)"
else
  echo "FAIL xprop $mode: $design (log $out/$mode.log)"
  grep -E "^FAIL|ERROR|FATAL" "$out/$mode.log" | sed -n 1,5p
  grep "^FAIL" "$out/$mode.log" | sed -E 's/^FAIL at [0-9.]+ ns: ([a-z_]+).*/\1/' | sort | uniq -c |
    awk '{ print "  " $2 ": " $1 " failed checks" }'
  exit 1
fi
