# ============================================================================
# round3.tcl
# Third and last timing ECO round at 7.187 ns
# ============================================================================

# Sourced by flow/eco_round.tcl on the second round's database, with the
# sign-off parasitics of that round. Flops, macros and clock-tree cells are
# dont_touch here.
#
# The two rounds before each left paths that the session read better than
# sign-off did afterwards, since a changed net keeps its old parasitics until
# it is routed and extracted again. The last round therefore applies every
# class of the two rounds once more, on the paths that sign-off now reads
# within a wider margin of 0.15 ns: rebuffer chains and single-load buffers
# on short nets taken out, logic cells moved towards their pins, sizing up,
# and hold mended where the round made it worse.
source $::env(PROJECT_ROOT)/eco/common.tcl
set eco_margin 0.15
set hold_before [hold_slacks 0.3]

set bypassed 0
set chain [chain_cells $eco_margin]
foreach name $chain { incr bypassed [bypass_buffer $name] }
set surplus [short_buffers $eco_margin 15.0]
foreach name $surplus { incr bypassed [bypass_buffer $name] }
utl::info FLW 9211 "round 3: $bypassed of [expr {[llength $chain] + [llength $surplus]}] buffers taken out"

lassign [move_toward_pins $eco_margin 20.0] moved saved
utl::info FLW 9215 [format "round 3: %d cells moved towards their pins, %.0f um of half-perimeter saved" $moved $saved]

repair_timing -setup -setup_margin $eco_margin -sequence "sizeup" -skip_buffer_removal \
  -skip_last_gasp -max_passes 50 -verbose

lassign [mend_hold $hold_before 0.3 0.05 sg13g2_dlygate4sd1_1 0.3] mended left
utl::info FLW 9213 "round 3: $mended delay cells for hold, $left endpoints left"
