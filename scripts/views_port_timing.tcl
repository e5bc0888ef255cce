# ============================================================================
# views_port_timing.tcl
# Port slacks of the block or of its timing model
# ============================================================================

# The two clocks are asynchronous, and their crossings are bounded by
# set_max_delay, so the warning of no common period is expected.
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1010
} else {
  suppress_msg 1010
}

set corner $::env(VIEW_CORNER)
set side   $::env(VIEW_SIDE)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ---------------------------------------------------------------- design
if {$side eq "block"} {
  set cell_corner [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C} $corner]
  set sram_corner [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C} $corner]
  read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$cell_corner.lib
  foreach master {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $sram_dir/lib/${master}_$sram_corner.lib
  }
  read_db $::env(VIEW_ODB)
  read_spef $::env(VIEW_SPEF)
} else {
  # The late model is read with -max and the early one with -min. Without
  # VIEW_MIN_LIB the late model stands for both, as a single-table model is
  # read.
  if {[info exists ::env(VIEW_MIN_LIB)] && $::env(VIEW_MIN_LIB) ne ""} {
    read_liberty -max $::env(VIEW_LIB)
    read_liberty -min $::env(VIEW_MIN_LIB)
  } else {
    read_liberty $::env(VIEW_LIB)
  }
  set cell [sta::find_liberty_cell acq_engine]
  if {$cell eq "NULL" || $cell eq ""} {
    puts "FAIL $::env(VIEW_LIB) has no cell acq_engine"
    exit 1
  }

  # One instance of the model under a top with the netlist's ports.
  set declarations {}
  set names {}
  set netlist [open $::env(VIEW_NETLIST)]
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\S+);} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif {[llength $names] && ![regexp {^\s*$} $line]} {
      break
    }
  }
  close $netlist
  set wrapper $::env(VIEW_WORK)/model_top_$corner.v
  set file [open $wrapper w]
  puts $file "module model_top ([join $names {, }]);"
  puts $file [join $declarations \n]
  puts $file "  acq_engine block ([join [lmap name $names {format {.%s(%s)} $name $name}] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design model_top
}

# ---------------------------------------------------------------- constraints
# The mode's SDC as the model was written, without driving cells. Its port
# delays are replaced by zero delays from the ideal clock edge, because a
# -reference_pin inside the block means nothing to the model.
set ::env(CLK_ACQ_PERIOD) $::env(VIEW_PERIOD)
set ::clock_tree_built 1
set port_clock {}
set bounded {}

# write_timing_model sets the derates aside, so both sides are timed
# without them. The global names are imports of the ::sta commands. They are
# replaced for the SDC, and imported again after it.
set replaced {set_driving_cell set_input_delay set_output_delay set_timing_derate}
foreach command $replaced {
  rename ::$command {}
  proc ::$command {args} {}
}

proc record_port_clock {arguments} {
  set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
  foreach port [lindex $arguments end] {
    dict set ::port_clock [get_full_name $port] $clock
  }
}
proc set_input_delay {args}  { record_port_clock $args }
proc set_output_delay {args} { record_port_clock $args }
proc record_bounded {call operation} {
  set from [lsearch -exact $call -from]
  if {$from >= 0} {
    foreach object [lindex $call [expr {$from + 1}]] { lappend ::bounded [get_full_name $object] }
  }
}
trace add execution ::sta::set_max_delay enter record_bounded

source $::env(VIEW_SDC)

foreach command $replaced {
  rename ::$command {}
  namespace eval :: [list namespace import ::sta::$command]
}
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- port delays
# Ports held by case analysis or bounded by set_max_delay are left out.
set compared {}
dict for {name clock} $port_clock {
  set port [get_ports $name]
  if {$name in $bounded} continue
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} continue
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0.0 -clock [get_clocks $clock] $port
    lappend compared $name $clock -from
  } else {
    set_output_delay 0.0 -clock [get_clocks $clock] $port
    lappend compared $name $clock -to
  }
}

# ---------------------------------------------------------------- port slacks
set out [open $::env(VIEW_OUT) w]
puts $out "port\tcheck\tclock\tload_pf\tslack_ns"

proc port_slack {name direction delay} {
  set ends [find_timing_paths $direction [get_ports $name] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { return none }
  return [format %.6f [get_property [lindex $ends 0] slack]]
}

foreach {name clock direction} $compared {
  foreach {check delay} {setup max hold min} {
    puts $out "$name\t$check\t$clock\tsdc\t[port_slack $name $direction $delay]"
  }
}

# ---------------------------------------------------------------- load sweep
# The outputs are timed again at external loads that put the model's total
# at each fifth of every segment of its load axis, so the tables are also
# compared between their points. Both sides take the axes and pin
# capacitances from the late model's text.
set file [open $::env(VIEW_AXIS_LIB)]
set pin ""
set timing_type ""
set sweep [dict create]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
    set timing_type ""
  }
  regexp {^\s*capacitance : ([0-9.]+);} $line -> pin_cap
  regexp {^\s*timing_type : (\S+);} $line -> timing_type
  if {$timing_type eq "rising_edge" && ![dict exists $sweep $pin]
      && [regexp {^\s*index_1\("([^"]+)"\);} $line -> axis]} {
    set axis [split [string map {" " ""} $axis] ,]
    set loads {0.000000}
    foreach low [lrange $axis 0 end-1] high [lrange $axis 1 end] {
      for {set step 0} {$step < 5} {incr step} {
        set load [expr {$low + ($high - $low) * $step / 5.0 - $pin_cap}]
        if {$load > 0.0} { lappend loads [format %.6f $load] }
      }
    }
    lappend loads [format %.6f [expr {[lindex $axis end] - $pin_cap}]]
    dict set sweep $pin $loads
  }
}
close $file

set swept {}
foreach {name clock direction} $compared {
  if {$direction eq "-to" && [dict exists $sweep $name]} { lappend swept $name $clock }
}
if {![llength $swept]} {
  puts "FAIL $::env(VIEW_AXIS_LIB): no clock-to-output axis of a compared output"
  exit 1
}
set ranks [tcl::mathfunc::max {*}[lmap {name clock} $swept {llength [dict get $sweep $name]}]]
for {set rank 0} {$rank < $ranks} {incr rank} {
  set loaded {}
  foreach {name clock} $swept {
    set loads [dict get $sweep $name]
    if {$rank >= [llength $loads]} continue
    set_load [lindex $loads $rank] [get_ports $name]
    lappend loaded $name $clock [lindex $loads $rank]
  }
  foreach {name clock load} $loaded {
    foreach {check delay} {setup max hold min} {
      puts $out "$name\t$check\t$clock\t$load\t[port_slack $name -to $delay]"
    }
  }
}
close $out
