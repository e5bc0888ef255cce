# ============================================================================
# round2.tcl
# Second timing ECO round at 7.187 ns
# ============================================================================

# Sourced by flow/eco_round.tcl on the first round's database, with the
# sign-off parasitics of that round. Flops, macros and clock-tree cells are
# dont_touch here.
source $::env(PROJECT_ROOT)/eco/common.tcl
set eco_margin 0.10
set hold_before [hold_slacks 0.3]

# ---------------------------------------------------------------- moves
# The first round took out the buffers that were pure delay and sized the
# rest up. On the sixth database the path left worst after it (u_fft.inverse
# to u_twiddle_multiplier.ir_low[15] of lane 0) is a string of xor2_1 and
# xnor2_1 stages, which come in one drive only, placed up to 114 um apart:
# _55225_ drove 27 fF over 114 um to its load at 0.44 ns, against 0.2 to
# 0.28 ns for the same cell on 10 fF. What is left on such a path is wire,
# so every logic cell on a path within the margin of failing is moved to
# the median of the other pins on its nets where that saves at least 20 um
# of its nets' half-perimeter and lengthens none of them by more than 5 um.
# Buffers stay (eco/common.tcl gives the trial that showed why).
lassign [move_toward_pins $eco_margin 20.0] moved saved
utl::info FLW 9215 [format "round 2: %d cells moved towards their pins, %.0f um of half-perimeter saved" $moved $saved]

# ---------------------------------------------------------------- sizing
# The moved cells keep their old parasitics in this session; sizing works on
# the stages that the first round left, with its margin.
repair_timing -setup -setup_margin $eco_margin -sequence "sizeup" -skip_buffer_removal \
  -skip_last_gasp -max_passes 50 -verbose

# ---------------------------------------------------------------- hold
lassign [mend_hold $hold_before 0.3 0.05 sg13g2_dlygate4sd1_1 0.3] mended left
utl::info FLW 9213 "round 2: $mended delay cells for hold, $left endpoints left"
