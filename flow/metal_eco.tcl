# ============================================================================
# metal_eco.tcl
# Metal-only change on a routed database
# ============================================================================

# Reads ECO_START with the sign-off parasitics of that database (or the
# flow's own extraction), applies ECO_SCRIPT, which may only connect and
# disconnect pins, routes the nets that changed and writes 6_1_fill.odb and
# .sdc of the variant. Cells, places and fill stay as they are, so the base
# layers stay too. ECO_STEP=extract writes the parasitics of ECO_START in a
# session that writes no database.
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

if {$::env(ECO_STEP) eq "extract"} {
  read_db $::env(ECO_START)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $results/6_0_eco_before.spef
  utl::info FLW 9309 "metal change extraction done"
  exit
}

# ---------------------------------------------------------------- design
read_db $::env(ECO_START)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
set ::clock_tree_built 1
read_sdc $::env(ACQ_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  set variable ECO_SPEF_[string toupper $corner]
  set spef [expr {[info exists ::env($variable)] && $::env($variable) ne "" ?
                  $::env($variable) : "$results/6_0_eco_before.spef"}]
  read_spef -corner $corner $spef
}
set block [ord::get_db_block]
utl::info FLW 9302 "clk_acq period [get_property [get_clocks clk_acq] period] ns"

# ---------------------------------------------------------------- state before
proc pin_nets {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]
  }
  return $pins
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
                                     [$inst getOrient] [$inst getPlacementStatus] [pin_nets $inst]]
}
set nets_before [dict create]
foreach net [$block getNets] { dict set nets_before [$net getName] 1 }

# ---------------------------------------------------------------- edits
source $::env(PROJECT_ROOT)/flow/route_layers.tcl
global_route -start_incremental
set start [clock seconds]
source $::env(ECO_SCRIPT)

# ---------------------------------------------------------------- metal only
# Any cell added, removed, resized, moved or flipped stops the change.
set changed_nets [dict create]
set rewired 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    utl::error FLW 9303 "cell $name ([[$inst getMaster] getName]) added: a metal change adds none"
  }
  lassign [dict get $before $name] master location orient status pins
  if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] ||
      $orient ne [$inst getOrient] || $status ne [$inst getPlacementStatus]} {
    utl::error FLW 9303 "cell $name resized, moved or flipped: a metal change keeps every cell"
  }
  set now [pin_nets $inst]
  if {$now eq $pins} continue
  incr rewired
  foreach {pin net} [concat $pins $now] {
    if {$net ne "-"} { dict set changed_nets $net 1 }
  }
}
if {[dict size $before] != [llength [$block getInsts]]} {
  utl::error FLW 9303 "[expr {[dict size $before] - [llength [$block getInsts]]}] cells removed"
}
utl::info FLW 9304 "$rewired cells with a pin on another net, [dict size $changed_nets] nets changed"

# ---------------------------------------------------------------- route
set dropped 0
foreach name [lsort [dict keys $changed_nets]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
}
utl::info FLW 9305 "$dropped changed nets unrouted"
global_route -end_incremental -congestion_report_file $reports/6_0_metal_congestion.rpt

# The tree's double-spacing rule read back from the database fails at clock
# pin shapes that the router cannot mend; the existing clock wires keep
# their wider spacing.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}

set end_iteration [expr {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] ?
                          $::env(DETAILED_ROUTE_END_ITERATION) : 64}]
detailed_route -output_drc $reports/6_0_metal_drc.rpt -or_seed $::env(OR_SEED) \
  -droute_end_iter $end_iteration -verbose 1

# Antenna diodes would add cells, so violations are mended by layer jumpers
# alone, and any left stop the change.
set cells [llength [$block getInsts]]
set rounds 0
while {[check_antennas -report_file $reports/6_0_metal_antennas_$rounds.log] && $rounds < 3} {
  repair_antennas -jumper_only
  detailed_route -output_drc $reports/6_0_metal_drc.rpt -or_seed $::env(OR_SEED) \
    -droute_end_iter $end_iteration -verbose 1
  incr rounds
}
if {[llength [$block getInsts]] != $cells} {
  utl::error FLW 9303 "antenna repair changed the cell count from $cells to [llength [$block getInsts]]"
}
set violations [check_antennas -report_file $reports/6_0_metal_antennas.log]
if {$violations} {
  utl::error FLW 9306 "$violations antenna violations after $rounds rounds of jumpers"
}
utl::info FLW 9310 "antennas clean after $rounds rounds of jumpers"
utl::info FLW 9307 "metal change routed in [expr {[clock seconds] - $start}] s"

global_connect
write_db $results/6_1_fill.odb
write_sdc $results/6_1_fill.sdc
utl::info FLW 9308 "metal change done"
