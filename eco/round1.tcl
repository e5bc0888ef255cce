# ============================================================================
# round1.tcl
# First timing ECO round at 7.187 ns
# ============================================================================

# Sourced by flow/eco_round.tcl with the function SDC at 7.187 ns and
# sign-off's parasitics at both corners. Flops, macros and clock-tree cells
# are dont_touch here, so the repair leaves them alone.

# ---------------------------------------------------------------- sizing
# The failing paths end in lane 0 of the FFT (a2_im, a2_re and the twiddle
# multiplier's partial products) behind buf_1 and buf_2 stages that drive
# long wires. Sizing those stages up and swapping the late input onto the
# fast pin changes no connection, so every other wire stays. The margin of
# 0.02 ns covers the gap between the repair's view and sign-off's.
repair_timing -setup -setup_margin 0.02 -sequence "sizeup,swap" -skip_buffer_removal \
  -skip_last_gasp -max_passes 50 -verbose

# Buffering long nets and cloning drivers of high fanout are left out. Both
# build Steiner trees from global routes, which a session that starts from a
# routed database does not hold (RSZ-0074 on the first buffered net).
# Moving cells towards their loads is left to the legaliser, which places
# only the cells of the round.
