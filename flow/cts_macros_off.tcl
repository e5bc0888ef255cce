# ============================================================================
# cts_macros_off.tcl
# SRAM clock pins taken off the tree builder
# ============================================================================

# The tree builder would balance the SRAMs with the registers. They get an
# earlier branch of their own after the tree (cts_post.tcl).
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm A_CLK]
  if {[$clock_pin getNet] ne "NULL"} { $clock_pin disconnect }
}

# ---------------------------------------------------------------- taps
source $::env(CTS_TAPS_TCL)
