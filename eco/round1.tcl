# ============================================================================
# round1.tcl
# First timing ECO round at 7.187 ns
# ============================================================================

# Sourced by flow/eco_round.tcl with the function SDC at 7.187 ns and
# extracted parasitics at both corners. Flops, macros and clock-tree cells
# are dont_touch here, so the repair commands leave them alone.

# ---------------------------------------------------------------- sizing
# Most gates of the kit have one drive, so sizing reaches only the buffers,
# inverters and the few two-drive gates on the failing cones. It changes no
# connection and keeps every wire, which makes it the cheapest move.
repair_timing -setup -setup_margin 0.02 -sequence "sizeup,swap" -skip_buffer_removal \
  -skip_last_gasp -max_passes 50 -verbose

# ---------------------------------------------------------------- buffering and cloning
# Long nets on one-drive cells and drivers of high fanout remain. A buffer
# splits the load of a long net, and a clone halves a driver's fanout
# without a deeper path. Both add cells, so the repair is capped at 2% of
# the instances, half of the stepping's budget.
repair_timing -setup -setup_margin 0.02 -sequence "buffer,clone" -max_buffer_percent 2 \
  -max_passes 20 -verbose
