# ============================================================================
# place_check.tcl
# Constraint, macro and supply checks of the placed block
# ============================================================================

set mode    $::env(CHECK_MODE)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $results/3_place.odb

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }

# Each mode reads its own SDC as signed off.
read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures {}

# ---------------------------------------------------------------- constraints
# Spare flops have their clock pin tied low, so check_setup lists them as
# unclocked. Those pins are left out by name, and any other finding fails.
check_setup -verbose > $reports/check_setup_$mode.rpt
set stream [open $reports/check_setup_$mode.rpt]
set found {}
set spare_clocks 0
set heading ""
set listed {}
foreach line [split [string trim [read $stream]] "\n"] {
  if {[regexp {^\s+spare_\S+/CLK$} $line] && [string match "*unclocked*" $heading]} {
    incr spare_clocks
    continue
  }
  if {![string match " *" $line]} {
    if {$heading ne "" && ([llength $listed] || ![string match "*unclocked*" $heading])} {
      lappend found $heading {*}$listed
    }
    set heading $line
    set listed {}
  } else {
    lappend listed $line
  }
}
if {$heading ne "" && ([llength $listed] || ![string match "*unclocked*" $heading])} {
  lappend found $heading {*}$listed
}
close $stream
utl::info FLW 9043 "$spare_clocks spare flop clock pins left out of check_setup"
if {[llength $found]} {
  lappend failures "check_setup in $mode:\n[join $found \n]"
}

# ---------------------------------------------------------------- macros
set grid  [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core  [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box  [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name reaches beyond the core"
  }
  foreach {other ox1 oy1 ox2 oy2} $boxes {
    if {[$box xMin] < $ox2 && $ox1 < [$box xMax] && [$box yMin] < $oy2 && $oy1 < [$box yMax]} {
      lappend failures "macro $name overlaps $other"
    }
  }
  lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

if {[catch {check_placement -verbose -report_file_name $reports/check_placement.rpt} message]} {
  lappend failures "check_placement: $message"
}

# ---------------------------------------------------------------- supply pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/grid_placed_$net.rpt} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

# ---------------------------------------------------------------- figures
set wns [sta::worst_slack -max -corner slow]
set tns [sta::total_negative_slack -max -corner slow]
set whs [sta::worst_slack -min -corner fast]
utl::info FLW 9040 [format "%s slow setup WNS %.3f ns TNS %.3f ns, fast hold WNS %.3f ns" $mode $wns $tns $whs]

set out [open $reports/place_check_$mode.json w]
puts $out [format "{\"mode\": \"%s\", \"setup_wns_ns\": %.4f, \"setup_tns_ns\": %.4f, \"hold_wns_ns\": %.4f, \"failures\": %d}" \
  $mode $wns $tns $whs [llength $failures]]
close $out

if {$mode eq "func"} {
  write_def $results/3_place.def
}

foreach failure $failures {
  utl::warn FLW 9041 $failure
}
if {[llength $failures]} {
  utl::error FLW 9042 "[llength $failures] placement checks failed in $mode"
}
