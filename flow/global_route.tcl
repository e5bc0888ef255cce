# ============================================================================
# global_route.tcl
# Layer capacities for global and detailed routing
# ============================================================================

# Crowding Metal2 slows detailed routing most, so the lower layers keep more
# room than the stock flat adjustment. Set here, not in FASTROUTE_TCL, so
# that the placer's routability estimate does not inflate the cells.
set_global_routing_layer_adjustment Metal2 0.65
# With the repair to a 0.75 ns slew, 700 more buffers left one-track
# horizontal overflows along the SRAM column edges at 0.5. The tapped clock
# tree, the restitched scan chains and the repair's setup margin raised the
# demand by 4%, and the corners of the u_wb1 and u_wb2 channel then overflowed
# by one track on the horizontal layers at 0.4 and 0.10 (run record "closure
# of the first stepping", section 4).
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05

# ---------------------------------------------------------------- rebuffer chains
# The repair after the tree can string single-fanout rebuffer cells along a
# path and then stop on it (ten buf_1 in a row stood on a twiddle-multiplier
# path). Chains of three or more are removed ahead of the repair at global
# route. remove_buffers with an empty list would strip every buffer, the
# clock tree too, so it runs only on names found.
proc single_rebuffer_load {inst} {
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return "NULL" }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  if {[llength $loads] != 1} { return "NULL" }
  set load [lindex $loads 0]
  if {![string match rebuffer* [$load getName]]} { return "NULL" }
  return $load
}

set next [dict create]
set has_previous [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  set load [single_rebuffer_load $inst]
  if {$load eq "NULL"} continue
  dict set next [$inst getName] [$load getName]
  dict set has_previous [$load getName] 1
}
set chained {}
dict for {head load} $next {
  if {[dict exists $has_previous $head]} continue
  set chain [list $head]
  while {[dict exists $next [lindex $chain end]]} {
    lappend chain [dict get $next [lindex $chain end]]
  }
  if {[llength $chain] >= 3} { lappend chained {*}$chain }
}
utl::info FLW 9080 "[llength $chained] rebuffer cells in chains of three or more"
if {[llength $chained]} {
  remove_buffers {*}$chained
}
