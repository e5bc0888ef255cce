# ============================================================================
# clock_report.tcl
# Clock insertion, register skew and macro clock offset
# ============================================================================

set corner $::env(CORNER)
set odb $::env(CLOCK_ODB)
set sdc [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "[file rootname $odb].sdc"}]
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set skew_limit 0.150
set macro_early_min [dict get {slow 0.70 fast 0.35} $corner]
set macro_early_max [dict get {slow 1.20 fast inf} $corner]
set macro_target [expr {$corner eq "slow" ? "$macro_early_min to $macro_early_max" : "at least $macro_early_min"}]

# ---------------------------------------------------------------- design and views
read_db $odb

set macros {}
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}

read_liberty $platform_dir/lib/[dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner].lib
foreach master [dict keys $macro_masters] {
  read_liberty $sram_dir/lib/${master}_[dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner].lib
}

read_sdc $sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Arrivals are nominal: the SDC's derates are removed so that early and late
# agree, and the offsets compare like with like.
unset_timing_derate
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- arrivals
# Latest rising arrival at each pin in ns, with the pins that have none.
proc rising_arrivals {pins} {
  set times {}
  set missing 0
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {[string is double -strict $time] && abs($time) < 1e6} {
      lappend times $time
    } else {
      incr missing
    }
  }
  return [list $times $missing]
}

set failures 0
puts "corner $corner, $odb"

foreach clock {clk_acq clk_smp} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_full_name [get_cells -of_objects $pin]] ni $macros} {
      lappend pins $pin
    }
  }
  lassign [rising_arrivals $pins] times missing
  if {![llength $times]} {
    puts "FAIL $clock: no register clock pin has an arrival"
    incr failures
    continue
  }

  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean($clock) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set skew [expr {$high - $low}]
  set verdict [expr {$skew <= $skew_limit && !$missing ? "PASS" : "FAIL"}]
  puts [format "%s %s: %d registers, insertion min %.3f mean %.3f max %.3f ns, skew %.3f ns (limit %.3f)" \
          $verdict $clock [llength $times] $low $mean($clock) $high $skew $skew_limit]
  if {$missing} {
    puts "FAIL $clock: $missing register clock pins without an arrival"
  }
  if {$verdict eq "FAIL"} {
    incr failures
  }
}

# ---------------------------------------------------------------- macro clock pins
# An offset is how much earlier than the mean clk_acq register the macro's clock arrives.
foreach macro [lsort $macros] {
  set pin [get_pins $macro/A_CLK]
  lassign [rising_arrivals $pin] times missing
  if {$missing || ![info exists mean(clk_acq)]} {
    puts "FAIL $macro/A_CLK: no arrival"
    incr failures
    continue
  }
  set early [expr {$mean(clk_acq) - [lindex $times 0]}]
  set verdict [expr {$early >= $macro_early_min && $early <= $macro_early_max ? "PASS" : "FAIL"}]
  puts [format "%s %s/A_CLK: arrival %.3f ns, %.3f ns before the registers (target %s)" \
          $verdict $macro [lindex $times 0] $early $macro_target]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}

if {$failures} {
  puts "FAIL clock-report $corner: $failures checks failed"
  exit 1
}
puts "PASS clock-report $corner: skew and [llength $macros] macro offsets within target"
