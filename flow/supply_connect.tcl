# ============================================================================
# supply_connect.tcl
# SRAM pin cells and supply connections after placement
# ============================================================================

# ---------------------------------------------------------------- SRAM pins
source [file join [file dirname [info script]] macro_pins.tcl]

# ---------------------------------------------------------------- supplies
# Port, repair, tie and pin buffers come without supply nets until the stored
# global connections are applied again.
global_connect
