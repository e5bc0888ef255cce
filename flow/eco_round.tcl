# ============================================================================
# eco_round.tcl
# One timing ECO round on a routed database
# ============================================================================

# ECO_STEP=extract writes the parasitics of ECO_START. ECO_STEP=edit reads
# ECO_START with those parasitics (or ECO_SPEF_SLOW and ECO_SPEF_FAST, such
# as sign-off's), applies ECO_SCRIPT, routes the changed nets and writes
# 6_1_fill.odb and .sdc of the round's variant. ECO_STEP=report times the
# round's 6_final.odb at one corner (ECO_CORNER) in one mode (ECO_MODE), on
# its own extraction.
#
# extract_parasitics rewrites every wire of the block in place, and the
# detailed router cannot read those wires back (DRT-1010 on nets to SRAM
# pins and ports, then hundreds of thousands of violations). Extraction
# therefore runs only in sessions that write no database.
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set step $::env(ECO_STEP)

proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
}

proc corner_figures {label corner} {
  foreach kind {max min} name {setup hold} {
    set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 100000 \
                 -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack]
    set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0.0}]
    set total 0.0
    foreach path $paths { set total [expr {$total + [get_property $path slack]}] }
    utl::info FLW 9201 [format "%-7s %-6s %-5s %-5s WNS %7.3f ns, TNS %9.3f ns, %5d failing endpoints" \
      $label $::mode $corner $name $worst $total [llength $paths]]
  }
}

# ---------------------------------------------------------------- report
# One corner a session, as sign-off times it
if {$step eq "report"} {
  set mode $::env(ECO_MODE)
  set corner $::env(ECO_CORNER)
  read_db $results/6_final.odb
  define_corners $corner
  set libs [dict get [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner]
  foreach lib $libs { read_liberty -corner $corner $lib }
  set ::clock_tree_built 1
  read_sdc [dict get [list func $::env(ACQ_FUNC_SDC) shift $::env(ACQ_SHIFT_SDC)] $mode]
  set_propagated_clock [all_clocks]
  extract 6_final_${mode}_$corner
  read_spef -corner $corner $results/6_final_${mode}_$corner.spef
  corner_figures after $corner
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
  utl::info FLW 9209 "ECO report done"
  exit
}

# ---------------------------------------------------------------- extract
if {$step eq "extract"} {
  read_db $::env(ECO_START)
  extract 6_0_eco_before
  utl::info FLW 9209 "ECO extraction done"
  exit
}

# ---------------------------------------------------------------- design
set mode func
read_db $::env(ECO_START)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
set ::clock_tree_built 1
read_sdc $::env(ACQ_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach corner {slow fast} {
  set variable ECO_SPEF_[string toupper $corner]
  set spef [expr {[info exists ::env($variable)] && $::env($variable) ne "" ?
                  $::env($variable) : "$results/6_0_eco_before.spef"}]
  read_spef -corner $corner $spef
}
utl::info FLW 9202 "clk_acq period [get_property [get_clocks clk_acq] period] ns"
foreach corner {slow fast} { corner_figures before $corner }
set_dont_use $::env(DONT_USE_CELLS)

# ---------------------------------------------------------------- protected cells
# Flops, macros and every cell that drives a clock net stay as they are. The
# round's script sees them as dont_touch, and any change is an error below.
set protected [dict create]
set touched_before [dict create]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { dict set touched_before [$inst getName] 1 }
  set master [$inst getMaster]
  set reason ""
  if {[$master isBlock]} {
    set reason macro
  } elseif {[$master isSequential]} {
    set reason flop
  } else {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
        set reason clock_tree
      }
    }
  }
  if {$reason ne ""} {
    dict set protected [$inst getName] $reason
    set_dont_touch [get_cells [$inst getName]]
  }
}
utl::info FLW 9203 "[dict size $protected] flops, macros and clock-tree cells protected"

# ---------------------------------------------------------------- edits
remove_fillers
source $::env(PROJECT_ROOT)/flow/route_layers.tcl
global_route -start_incremental

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  return $nets
}

set before [dict create]
set nets_of [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName] \
                                     [$inst getLocation] [$inst getOrient]]
  dict set nets_of [$inst getName] [signal_nets $inst]
}

set start [clock seconds]
source $::env(ECO_SCRIPT)

# ---------------------------------------------------------------- changes
# Pin swaps keep master and place but move nets between pins: such cells
# stay locked, and their nets are routed again.
set added {}
set changed_cells {}
set rewired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $inst
    continue
  }
  lassign [dict get $before $name] status master location orient
  if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]
      || $orient ne [$inst getOrient]} {
    lappend changed_cells $inst
  } else {
    $inst setPlacementStatus LOCKED
    if {[signal_nets $inst] ne [dict get $nets_of $name]} { lappend rewired $inst }
  }
}
set removed {}
dict for {name record} $before {
  if {[$block findInst $name] eq "NULL"} { lappend removed $name }
}
# A round may change clock-tree cells only where its script names them in
# ::eco_clock_edits (the closure round's clock trim, eco/close.tcl).
set clock_edits [expr {[info exists ::eco_clock_edits] ? $::eco_clock_edits : {}}]
foreach inst $changed_cells {
  set name [$inst getName]
  if {[dict exists $protected $name] && !([dict get $protected $name] eq "clock_tree" && $name in $clock_edits)} {
    utl::error FLW 9204 "[dict get $protected $name] cell $name changed"
  }
}
foreach name $removed {
  if {[dict exists $protected $name] && !([dict get $protected $name] eq "clock_tree" && $name in $clock_edits)} {
    utl::error FLW 9204 "[dict get $protected $name] cell $name removed"
  }
}
if {[llength $clock_edits]} {
  utl::info FLW 9216 "[llength $clock_edits] clock-tree cells changed, added or removed by the round's script"
}

# Only the round's own cells may move in legalisation
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
dict for {name record} $before {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setPlacementStatus [lindex $record 0] }
}
check_placement -verbose

# ---------------------------------------------------------------- change count
# The terms of scripts/eco_changes.py, counted the same way on the placed
# round: macros, spacers, well taps and fill, decap and tap cells are left
# out; a cell is resized when its master changes and moved when its
# location or orientation does, and one both resized and moved is touched
# once. A pin swap keeps master and place, so it is counted apart and not
# as touched.
proc counted {master} {
  set type [$master getType]
  return [expr {$type ni {BLOCK CORE_SPACER} && ![string match CORE_WELLTAP* $type]
                && ![regexp {^sg13g2_(fill|decap|tap)} [$master getName]]}]
}
set start_cells [dict create]
dict for {name record} $before {
  lassign $record status master location orient
  if {[counted [[ord::get_db] findMaster $master]]} { dict set start_cells $name [list $master $location $orient] }
}
set final_cells [dict create]
foreach inst [$block getInsts] {
  if {[counted [$inst getMaster]]} {
    dict set final_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
set touched [dict create]
set counts [dict create added 0 removed 0 resized 0 moved 0]
dict for {name record} $final_cells {
  if {![dict exists $start_cells $name]} {
    dict incr counts added
    dict set touched $name 1
    continue
  }
  lassign [dict get $start_cells $name] master location orient
  if {$master ne [lindex $record 0]} {
    dict incr counts resized
    dict set touched $name 1
  }
  if {$location ne [lindex $record 1] || $orient ne [lindex $record 2]} {
    dict incr counts moved
    dict set touched $name 1
  }
}
dict for {name record} $start_cells {
  if {![dict exists $final_cells $name]} {
    dict incr counts removed
    dict set touched $name 1
  }
}
utl::info FLW 9205 [format "%d added, %d removed, %d resized, %d moved, %d touched of %d (%.2f%%);\
  %d more with a pin on another net" [dict get $counts added] [dict get $counts removed] \
  [dict get $counts resized] [dict get $counts moved] [dict size $touched] [dict size $start_cells] \
  [expr {100.0 * [dict size $touched] / max(1, [dict size $start_cells])}] [llength $rewired]]

# Wires of every net on a changed, new or removed cell are dropped and
# routed again from new guides.
set changed_nets [dict create]
foreach inst [concat $added $changed_cells $rewired] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set changed_nets [[$iterm getNet] getName] 1
    }
  }
}
foreach name $removed {
  foreach net [dict get $nets_of $name] { dict set changed_nets $net 1 }
}

proc drop_wires {names} {
  set count 0
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}
utl::info FLW 9206 "[drop_wires [dict keys $changed_nets]] of [dict size $changed_nets] changed nets unrouted"
global_route -end_incremental -congestion_report_file $reports/6_0_eco_congestion.rpt

# The tree's double-spacing rule, read back from the database, fails at
# pin shapes of clock nets that the router cannot mend (308 on the fifth
# database with no change at all). The rule is dropped for the route; the
# existing clock wires keep their wider spacing.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 9210 "non-default rule dropped on $ndr_nets nets"

# ---------------------------------------------------------------- detailed route
# An ECO route can stop with DRT-1231 (a pin without an access point) on
# nets that were not touched. The nets on the cells that the message names
# then lose their wires too, and the route runs once more.
set end_iteration [expr {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] ?
                          $::env(DETAILED_ROUTE_END_ITERATION) : 64}]
set drt_args [list -output_drc $reports/6_0_eco_drc.rpt -or_seed $::env(OR_SEED) \
                -droute_end_iter $end_iteration -verbose 1]
if {[catch {detailed_route {*}$drt_args} message]} {
  if {![string match *DRT-1231* $message]} { error $message }
  set names {}
  foreach word [regexp -all -inline {[^\s/]+} $message] {
    set inst [$block findInst $word]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { lappend names [[$iterm getNet] getName] }
    }
  }
  utl::warn FLW 9207 "DRT-1231: [drop_wires $names] more nets unrouted, routing again"
  detailed_route {*}$drt_args
}

# Rerouted long nets can break antenna rules again
set rounds 0
while {$rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [repair_antennas]} {
  detailed_route {*}$drt_args
  incr rounds
}
check_antennas -report_file $reports/6_0_eco_antennas.log
utl::info FLW 9208 "round routed with $rounds antenna rounds in [expr {[clock seconds] - $start}] s"

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The protection is the round's own: cells leave it as they came, so that
# spare flops stay free for a later change.
foreach name [concat [dict keys $protected] $clock_edits] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && ![dict exists $touched_before $name]} { $inst setDoNotTouch 0 }
}
write_db $results/6_1_fill.odb
write_sdc $results/6_1_fill.sdc
utl::info FLW 9209 "ECO round done"
