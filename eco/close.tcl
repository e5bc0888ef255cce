# ============================================================================
# close.tcl
# Closure round of the first stepping at 7.405 ns
# ============================================================================

# Sourced by flow/eco_round.tcl on the routed base (the flow's 6_final.odb),
# with the function SDC at 7.405 ns and sign-off's parasitics of that
# database at both corners. Flops, macros and clock-tree cells are
# dont_touch, as in the timing rounds; this round alone changes the taps
# and the cells at their inputs that CLOSE_TRIM_CHOICE names, and lists
# them in ::eco_clock_edits so that the engine lets them through.
#
# Two figures of the clock report are set here (design description,
# section 6.1):
# - Register skew. The tree's balance picks one input cell for each domain
#   buffer, branch and tap, by the middle of each tap's arrivals, in steps
#   of 0.1 to 0.3 ns. Here every tap's input cell and its own drive
#   (sg13g2_buf_4, _8 or _16, a step of 0.01 to 0.05 ns) are chosen again by
#   flow/clock_trim.tcl and flow/clock_trim.py, so that the earliest and
#   the latest register lie within the least window at both corners.
# - Leaf margin. A metal change that joins a flop to a leaf makes that
#   leaf's registers later by up to 0.054 ns at the slow corner and
#   0.024 ns at the fast corner (one clock pin and 150 um of wire), and the
#   first stepping keeps that much setup and hold slack. The flow's own
#   repairs read the slow corner up to 0.14 ns optimistic against sign-off's
#   extraction, so the stages of every path within the margin are sized up
#   here on sign-off's parasitics.
source $::env(PROJECT_ROOT)/eco/common.tcl
source $::env(PROJECT_ROOT)/flow/clock_trim_procs.tcl
set block [ord::get_db_block]

# The repair's view keeps the old parasitics of every net that it changes,
# and sign-off read the worst path of a sized round up to 0.14 ns worse than
# the session had (eco/round1.tcl): the setup margin is the slow corner's
# largest shift and 0.07 ns more. The hold margin is the fast corner's
# largest shift and 0.026 ns more, the flow's HOLD_SLACK_MARGIN.
set setup_margin 0.125
set hold_margin  0.05

set hold_before [hold_slacks 0.3]

# ---------------------------------------------------------------- clock trim
set ::eco_clock_edits {}
set index 0
foreach choice [trim_choices $::env(CLOSE_TRIM_CHOICE)] {
  lassign $choice tap cell tap_cell
  if {$cell eq "" || $tap_cell eq ""} { utl::error FLW 9221 "clock trim: no cell for $tap" }
  lappend ::eco_clock_edits {*}[trim_apply $tap $cell $tap_cell clktrim_$index]
  incr index
}
utl::info FLW 9223 "clock trim: [llength $::eco_clock_edits] cells changed, added or removed"

# ---------------------------------------------------------------- setup
repair_timing -setup -setup_margin $setup_margin -sequence "sizeup" -skip_buffer_removal \
  -skip_last_gasp -max_passes 50 -verbose

# ---------------------------------------------------------------- hold
# The trim moves whole taps, so hold is mended where it got worse, with one
# sg13g2_dlygate4sd1_1 ahead of each such endpoint (eco/common.tcl).
lassign [mend_hold $hold_before 0.3 $hold_margin sg13g2_dlygate4sd1_1 0.3] mended left
utl::info FLW 9213 "closure: $mended delay cells for hold, $left endpoints left"
