# ============================================================================
# post_route_hold.tcl
# Hold repair on extracted parasitics after routing
# ============================================================================

# The flow repairs hold on estimated wires before routing, and sign-off of
# the fifth database still missed hold on scan inputs in both modes.
# HOLD_STEP=extract writes the parasitics of the routed database. Each mode
# is repaired in a session of its own (HOLD_STEP=repair, HOLD_MODE=func or
# shift), since OpenSTA cannot drop a mode's constraints. HOLD_STEP=route
# then routes the new cells and writes 5_route.odb; HOLD_STEP=report times
# one mode on the result.
#
# extract_parasitics rewrites every wire of the block in place (it orders
# them from the driver), and the detailed router cannot read those wires
# back: 89 nets to SRAM pins and ports stopped it with DRT-1010, and the
# rest gave 365,000 violations. Extraction therefore runs only in sessions
# that write no database.
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set step $::env(HOLD_STEP)
set mode [expr {[info exists ::env(HOLD_MODE)] ? $::env(HOLD_MODE) : "func"}]
set sdc [dict get [list func $::env(ACQ_FUNC_SDC) shift $::env(ACQ_SHIFT_SDC)] $mode]
set input [dict get {
  extract      5_3_fillcell.odb
  repair,func  5_3_fillcell.odb
  repair,shift 5_4_hold_func.odb
  route        5_4_hold_shift.odb
  opens        5_route.odb
  reroute      5_route.odb
  report       5_route.odb
} [expr {$step eq "repair" ? "$step,$mode" : $step}]]

# Setup slack that a hold buffer may leave on its path. On the fifth
# database this extraction read setup 0.22 ns better than sign-off's
# parasitics (0.181 against -0.037 ns at the slow corner). With the clock
# tree of release 1.3 a margin of 0.25 let a sg13g2_dlygate4sd3_1 onto the
# path from seq_cfg_valid to u_link.rx_ready, which this extraction then
# read at +0.226 ns and sign-off at -0.011 ns (a gap of 0.237 ns), so the
# margin is 0.35.
set setup_margin 0.35

# ---------------------------------------------------------------- procedures
proc corner_slack {corner kind} {
  set path [lindex [find_timing_paths -path_delay $kind -corner $corner \
                      -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} { return "none" }
  return [format "%.3f" [get_property $path slack]]
}

proc report_slack {label} {
  foreach corner {slow fast} {
    utl::info FLW 9101 [format "%-8s %-6s %-5s hold WNS %7s ns, setup WNS %7s ns" \
      $label $::mode $corner [corner_slack $corner min] [corner_slack $corner max]]
  }
}

proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
}

proc annotate {name} {
  read_spef -corner slow $::env(RESULTS_DIR)/$name.spef
  read_spef -corner fast $::env(RESULTS_DIR)/$name.spef
}

# ---------------------------------------------------------------- design
read_db $results/$input
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
set ::clock_tree_built 1
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ---------------------------------------------------------------- extract
if {$step eq "extract"} {
  extract 5_4_hold_before
  utl::info FLW 9109 "post-route hold extraction done"
  exit
}

set drt_args [list -output_drc $reports/5_4_hold_drc.rpt -or_seed $::env(OR_SEED) \
                -droute_end_iter [expr {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] ? $::env(DETAILED_ROUTE_END_ITERATION) : 64}] -verbose 1]
source $::env(PROJECT_ROOT)/flow/spef_open.tcl

# ---------------------------------------------------------------- extraction opens
# With the clock tree of release 1.3 the extraction left pin A2 of
# spare_g6_aoi apart from the rest of spare_g6_hi0_net, although the router,
# LVS and sign-off's trace found its wires joined, and sign-off's parasitics
# check failed on that net. Routed again as it was, the net came out the
# same, also with another seed or with its tie cell one site over. The
# routed database is extracted in a session of its own, because the
# extraction drops the router's patches, and a second session mirrors the
# cell of each stray pin in place and routes its nets again from new guides.
if {$step eq "opens"} {
  extract 5_4_hold_open
  set open [spef_open_pins $results/5_4_hold_open.spef]
  set handle [open $results/5_4_hold_open.txt w]
  dict for {name pins} $open { puts $handle [join [concat $name $pins] " "] }
  close $handle
  if {[dict size $open]} {
    utl::warn FLW 9106 "extraction leaves pins apart on [dict size $open] nets: $open"
  } else {
    utl::info FLW 9107 "extraction joins every pin"
  }
  exit
}

if {$step eq "reroute"} {
  set open [dict create]
  set handle [open $results/5_4_hold_open.txt r]
  while {[gets $handle line] >= 0} {
    if {[string trim $line] ne ""} { dict set open [lindex $line 0] [lrange $line 1 end] }
  }
  close $handle
  if {![dict size $open]} {
    utl::info FLW 9109 "post-route hold reroute: nothing to route again"
    exit
  }
  set mirror {R0 MY MY R0 MX R180 R180 MX}
  global_route -start_incremental
  set nets [dict create]
  dict for {name pins} $open {
    dict set nets $name 1
    foreach pin $pins {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      set box [$inst getBBox]
      set left [$box xMin]
      set bottom [$box yMin]
      $inst setOrient [dict get $mirror [$inst getOrient]]
      set box [$inst getBBox]
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $left - [$box xMin]}] [expr {$y + $bottom - [$box yMin]}]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] 1 }
      }
      utl::info FLW 9106 "[$inst getName] mirrored to [$inst getOrient]"
    }
  }
  dict for {name flag} $nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route {*}$drt_args
  check_placement
  global_connect
  write_db $results/5_route.odb
  utl::info FLW 9109 "post-route hold reroute done, [dict size $nets] nets"
  exit
}

# ---------------------------------------------------------------- report
if {$step eq "report"} {
  extract 5_route_$mode
  if {$mode eq "func"} {
    set open [spef_open_pins $results/5_route_$mode.spef]
    if {[dict size $open]} {
      utl::warn FLW 9108 "extraction still leaves pins apart on [dict size $open] nets: $open"
    } else {
      utl::info FLW 9107 "extraction joins every pin"
    }
  }
  annotate 5_route_$mode
  report_slack after
  report_checks -path_delay min -group_path_count 10 -format end
  report_tns -min
  report_tns -max
  utl::info FLW 9109 "post-route hold report done"
  exit
}

# ---------------------------------------------------------------- route
if {$step eq "route"} {
  # The clock nets keep their double-spacing rule from the tree. Read back
  # from the database, 308 via and pin shapes of those nets at SRAM and cell
  # pins broke it against their neighbours and the supply rails, and the
  # router could mend none of them. The rule is dropped ahead of the route;
  # every existing clock wire already keeps the wider spacing.
  set ndr_nets 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr ndr_nets
    }
  }
  utl::info FLW 9104 "non-default rule dropped on $ndr_nets nets"

  set start [clock seconds]
  detailed_route {*}$drt_args
  set rounds 0
  while {$rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [repair_antennas]} {
    detailed_route {*}$drt_args
    incr rounds
  }
  utl::info FLW 9105 "detailed route with $rounds antenna rounds: [expr {[clock seconds] - $start}] s"

  check_antennas -report_file $reports/5_4_hold_antennas.log

  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  write_db $results/5_route.odb
  utl::info FLW 9109 "post-route hold route done"
  exit
}

# ---------------------------------------------------------------- repair
# The shift session reads the same parasitics, on which the nets split by
# the function-mode buffers keep their old values.
annotate 5_4_hold_before
report_slack before

set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
source $::env(PROJECT_ROOT)/flow/route_layers.tcl
global_route -start_incremental

# Placement status and master of every cell before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
}

# SRAM pins over slew or load on these parasitics get their buffers first,
# in the function-mode session only; the hold repair then sees them.
if {$mode eq "func"} {
  source $::env(PROJECT_ROOT)/flow/macro_pin_eco.tcl
}

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $setup_margin -verbose

# Only new and resized cells may move: every other cell is locked for the
# legaliser and gets its own status back afterwards.
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $inst
  } elseif {[lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  } else {
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 0]
  }
}
check_placement -verbose

# Wires of every net on a new or resized cell are dropped, so that the
# detailed router connects them afresh from the new guides.
set changed [dict create]
foreach inst [concat $added $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set changed [$net getName] $net
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $reports/5_4_hold_${mode}_congestion.rpt

# ---------------------------------------------------------------- buffer log
# Each new cell with its place and the pins that it delays, followed through
# chains of new cells
set new_names [dict create]
foreach inst $added { dict set new_names [$inst getName] 1 }

proc delayed_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set load_inst [$load getInst]
      if {[dict exists $::new_names [$load_inst getName]]} {
        lappend pins {*}[delayed_pins $load_inst]
      } else {
        lappend pins "[$load_inst getName]/[[$load getMTerm] getName]"
      }
    }
  }
  return $pins
}

set log [open $reports/5_4_hold_$mode.rpt w]
puts $log [format "%-36s %-22s %9s %9s  %s" cell master x_um y_um endpoints]
set dbu [$block getDbUnitsPerMicron]
foreach inst $added {
  set location [$inst getLocation]
  puts $log [format "%-36s %-22s %9.2f %9.2f  %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}] \
    [join [lsort -unique [delayed_pins $inst]] " "]]
}
close $log
utl::info FLW 9102 "$mode: [llength $added] cells added (hold buffers, and SRAM pin buffers in func), [llength $resized] cells resized, [dict size $changed] nets to route"

write_db $results/5_4_hold_$mode.odb
utl::info FLW 9109 "post-route hold $mode done"
