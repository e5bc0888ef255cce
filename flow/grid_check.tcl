# ============================================================================
# grid_check.tcl
# Supply pin check after the power grid
# ============================================================================

set block [ord::get_db_block]

# ---------------------------------------------------------------- supply pins
set missing 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isSpecial] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      utl::warn FLW 9030 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      incr missing
    }
  }
}
if {$missing} {
  utl::error FLW 9031 "$missing supply pins are on no net"
}

# Cells are not placed yet, so only the SRAMs and the straps are judged here.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}

write_def $::env(RESULTS_DIR)/2_floorplan.def
