# ============================================================================
# timing_model.tcl
# Parasitics and Liberty model of one corner
# ============================================================================

set corner   $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ---------------------------------------------------------------- corner
# The rules file holds one nominal model. The slow and fast corners scale
# the capacitance by 12 percent each way and keep the resistance.
set cell_corner [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set cap_factor  [dict get {slow 1.12 typical 1.00 fast 0.88} $corner]

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$cell_corner.lib
foreach master {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram_dir/lib/${master}_$sram_corner.lib
}
read_db $::env(VIEW_ODB)

# ---------------------------------------------------------------- extraction
file mkdir $view_dir/spef
set spef $view_dir/spef/acq_engine_$corner.spef

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor 1.0 -cc_factor $cap_factor -gndc_factor $cap_factor
write_spef $spef
read_spef $spef

# ---------------------------------------------------------------- constraints
# The model is written without set_driving_cell, because write_timing_model
# adds the clock port's driver to every arc.
set ::env(CLK_ACQ_PERIOD) $::env(VIEW_PERIOD)
set ::clock_tree_built 1
rename ::set_driving_cell {}
proc set_driving_cell {args} {}
source $::env(VIEW_SDC)
rename ::set_driving_cell {}
namespace import ::sta::set_driving_cell

# ---------------------------------------------------------------- block timing
puts "corner $corner, clk_acq at $::env(VIEW_PERIOD) ns, func mode without driving cells"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ---------------------------------------------------------------- late model
file mkdir $view_dir/lib
set late_lib  $view_dir/lib/acq_engine_$corner.lib
set early_lib $view_dir/lib/acq_engine_${corner}_min.lib
write_timing_model -library_name acq_engine_$corner -cell_name acq_engine $late_lib

# ---------------------------------------------------------------- early model
# write_timing_model gives each output one clock-to-output table, that of the
# latest path, so a top would time hold against the late arrival. The early
# model is a copy of the late one whose clock-to-output tables hold the
# block's earliest arrival. A load on the axis is the model pin's capacitance
# plus the port's external load, which is what OpenSTA sums at the model's
# output.

# clock-to-output tables of the late model
set file [open $late_lib]
set late_text [read $file]
close $file

set outputs [dict create]
set timing_type ""
foreach line [split $late_text \n] {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
    set timing_type ""
  }
  regexp {^\s*capacitance : ([0-9.]+);} $line -> pin_cap
  regexp {^\s*related_pin : "([^"]+)";} $line -> related
  regexp {^\s*timing_type : (\S+);} $line -> timing_type
  if {$timing_type eq "rising_edge" && [regexp {^\s*index_1\("([^"]+)"\);} $line -> axis]} {
    dict set outputs $pin [dict create cap $pin_cap clock $related axis [split [string map {" " ""} $axis] ,]]
  }
}
if {![dict size $outputs]} {
  utl::error FLW 9140 "early model: no clock-to-output table in $late_lib"
}

# earliest arrival against load
# The earliest arrival is flat up to the capacitance of the port's own net,
# and at larger loads it can step down before it rises. A chord between two
# loads of the late model's axis then lies above the curve, which is
# optimistic for hold, so the early tables get an axis of their own. Each
# segment of the late axis is cut into 16, and every interval that holds a
# bend or a step is halved four times more. The writer times with the
# derates and port loads of the SDC set aside.
unset_timing_derate
set tables {cell_rise cell_fall rise_transition fall_transition}

proc measure_loads {requests} {
  set ranks [tcl::mathfunc::max {*}[lmap loads [dict values $requests] {llength $loads}]]
  for {set rank 0} {$rank < $ranks} {incr rank} {
    set pins {}
    dict for {pin loads} $requests {
      if {$rank >= [llength $loads]} continue
      set load [lindex $loads $rank]
      set_load [expr {max($load - [dict get $::outputs $pin cap], 0.0)}] [get_ports $pin]
      lappend pins $pin $load
    }
    sta::worst_slack_cmd min

    foreach {pin load} $pins {
      set port [get_ports $pin]
      set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
      set point {}
      foreach rf {rise fall} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $rf min]
        if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) \^} [$path tag] -> clock]
            || $clock ne [dict get $::outputs $pin clock]} {
          utl::error FLW 9141 "early model: the earliest $rf arrival at $pin is not from [dict get $::outputs $pin clock]"
        }
        dict set point cell_$rf [expr {[$path arrival] * 1e9}]
        dict set point ${rf}_transition [get_property $port slew_min_$rf]
      }
      dict set ::curve $pin $load $point
    }
  }
}

# Intervals whose slope agrees with neither neighbour's, to within 0.02 ps
# of chord error, hold a bend or a step.
proc bent_intervals {loads values} {
  set last [expr {[llength $loads] - 1}]
  for {set index 0} {$index < $last} {incr index} {
    set span [expr {[lindex $loads $index+1] - [lindex $loads $index]}]
    lappend spans $span
    lappend slopes [expr {([lindex $values $index+1] - [lindex $values $index]) / $span}]
  }
  set bent {}
  for {set index 0} {$index < $last} {incr index} {
    set slope [lindex $slopes $index]
    set left  [expr {$index > 0 ? [lindex $slopes $index-1] : ""}]
    set right [expr {$index < $last - 1 ? [lindex $slopes $index+1] : ""}]
    set change [tcl::mathfunc::min {*}[lmap other [list $left $right] {
      if {$other eq ""} continue
      expr {abs($slope - $other)}
    }]]
    if {$change * [lindex $spans $index] / 8.0 > 0.00002} {
      lappend bent $index $left $right
    }
  }
  return $bent
}

proc curve_values {pin table} {
  set loads [lsort -real [dict keys [dict get $::curve $pin]]]
  return [list $loads [lmap load $loads {dict get $::curve $pin $load $table}]]
}

set curve [dict create]
set requests [dict create]
dict for {pin values} $outputs {
  set axis [dict get $values axis]
  set loads {}
  foreach low [lrange $axis 0 end-1] high [lrange $axis 1 end] {
    for {set step 0} {$step < 16} {incr step} {
      lappend loads [format %.6f [expr {$low + ($high - $low) * $step / 16.0}]]
    }
  }
  lappend loads [lindex $axis end]
  dict set requests $pin $loads
}
measure_loads $requests

for {set round 0} {$round < 4} {incr round} {
  set requests [dict create]
  dict for {pin values} $outputs {
    set middles {}
    foreach table $tables {
      lassign [curve_values $pin $table] loads values
      foreach {index left right} [bent_intervals $loads $values] {
        lappend middles [format %.6f [expr {([lindex $loads $index] + [lindex $loads $index+1]) / 2.0}]]
      }
    }
    if {[llength $middles]} {
      dict set requests $pin [lsort -real -unique $middles]
    }
  }
  if {![dict size $requests]} break
  measure_loads $requests
}

# table values
# Inside an interval with a bend or a step the curve can follow the line of
# either neighbour, so each end of it is lowered to the line of the far
# neighbour. Every value is then set 0.05 ps low for rounding.
set lowest 0.0
set samples 0
dict for {pin values} $outputs {
  foreach table $tables {
    lassign [curve_values $pin $table] loads values
    set floor $values
    foreach {index left right} [bent_intervals $loads $values] {
      set span [expr {[lindex $loads $index+1] - [lindex $loads $index]}]
      if {$right ne ""} {
        lset floor $index [expr {min([lindex $floor $index], [lindex $values $index+1] - $right * $span)}]
      }
      if {$left ne ""} {
        lset floor $index+1 [expr {min([lindex $floor $index+1], [lindex $values $index] + $left * $span)}]
      }
    }
    set early($pin,$table) [lmap value $floor {format %.5f [expr {max($value - 0.00005, 0.0)}]}]
    if {[string match cell_* $table]} {
      foreach value $values lowered $early($pin,$table) {
        set lowest [expr {max($lowest, $value - $lowered)}]
      }
    }
  }
  dict set outputs $pin loads [lmap load $loads {format %.6f $load}]
  set samples [expr {max($samples, [llength $loads])}]
}
puts [format "early model: clock-to-output up to %.1f ps below the block at the table loads" [expr {$lowest * 1000}]]

# early copy of the late model
# Each distinct early axis gets a table template of its own, placed after
# those of the late model.
set templates [dict create]
dict for {pin values} $outputs {
  set axis [join [dict get $values loads] ", "]
  if {![dict exists $templates $axis]} {
    dict set templates $axis early_[expr {[dict size $templates] + 1}]
  }
  dict set outputs $pin template [dict get $templates $axis]
}

set pin ""
set timing_type ""
set table ""
set in_template 0
set written 0
set early_text {}
foreach line [split $late_text \n] {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
    set timing_type ""
  }
  regexp {^\s*timing_type : (\S+);} $line -> timing_type
  regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table
  set early_table [expr {$timing_type eq "rising_edge" && [dict exists $outputs $pin]}]

  if {[regexp {^library \(} $line]} {
    set line "library (acq_engine_${corner}_min) \{"
  } elseif {$early_table && [regexp {^(\s*\S+)\(template_1\) \{} $line -> head]} {
    set line "$head\([dict get $outputs $pin template]\) \{"
  } elseif {$early_table && [regexp {^(\s*)index_1\(} $line -> indent]} {
    set line "${indent}index_1(\"[join [dict get $outputs $pin loads] {, }]\");"
  } elseif {$early_table && [regexp {^(\s*)values\(} $line -> indent]} {
    set line "${indent}values(\"[join $early($pin,$table) ,]\");"
  }
  lappend early_text $line

  if {[regexp {^\s*lu_table_template\(} $line]} {
    set in_template 1
  } elseif {$in_template && [regexp {^\s*\}} $line]} {
    set in_template 0
    if {!$written} {
      dict for {axis name} $templates {
        lappend early_text "  lu_table_template($name) \{" \
          "    variable_1 : total_output_net_capacitance;" \
          "    index_1(\"$axis\");" "  \}"
      }
      set written 1
    }
  }
}
if {!$written} {
  utl::error FLW 9142 "early model: no table template in $late_lib"
}
set file [open $early_lib w]
puts -nonewline $file [join $early_text \n]
close $file
puts "early model: [dict size $outputs] clock-to-output tables at up to $samples loads"
