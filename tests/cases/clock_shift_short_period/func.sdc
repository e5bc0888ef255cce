# ============================================================================
# func.sdc
# Function constraints with clk_acq 1 ns short
# ============================================================================

# The committed function constraints at 6.405 ns instead of 7.405 ns
set ::env(CLK_ACQ_PERIOD) 6.405
source [file join [file dirname [info script]] .. .. .. constraints func.sdc]

# Propagated, as in the database's own SDC once the tree is built
set_propagated_clock [all_clocks]
