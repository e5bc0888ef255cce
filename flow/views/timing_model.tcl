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
# block's earliest arrival, measured here at every load of the table axis.
# A load on the axis is the model pin's capacitance plus the port's external
# load, which is what OpenSTA sums at the model's output.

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

# earliest arrival at each load point
# The writer times with the derates and port loads of the SDC set aside.
# The slack report brings the arrivals up to date for each point.
unset_timing_derate
set points [llength [dict get [lindex [dict values $outputs] 0] axis]]
for {set point 0} {$point < $points} {incr point} {
  dict for {pin values} $outputs {
    set load [expr {[lindex [dict get $values axis] $point] - [dict get $values cap]}]
    set_load [expr {max($load, 0.0)}] [get_ports $pin]
  }
  report_worst_slack -min -digits 3

  dict for {pin values} $outputs {
    set port [get_ports $pin]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach rf {rise fall} {
      set path [sta::vertex_worst_arrival_path_rf $vertex $rf min]
      if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) \^} [$path tag] -> clock]
          || $clock ne [dict get $values clock]} {
        utl::error FLW 9141 "early model: the earliest $rf arrival at $pin is not from [dict get $values clock]"
      }
      set earliest [expr {[$path arrival] * 1e9}]
      dict lappend early($pin) cell_$rf [format %.5f $earliest]
      dict lappend early($pin) ${rf}_transition [format %.5f [get_property $port slew_min_$rf]]
    }
  }
}

# early copy of the late model
set pin ""
set timing_type ""
set table ""
set early_text {}
foreach line [split $late_text \n] {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
    set timing_type ""
  }
  regexp {^\s*timing_type : (\S+);} $line -> timing_type
  regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table
  if {[regexp {^library \(} $line]} {
    set line "library (acq_engine_${corner}_min) \{"
  } elseif {$timing_type eq "rising_edge" && [dict exists $outputs $pin] && [regexp {^(\s*)values\(} $line -> indent]} {
    set line "${indent}values(\"[join [dict get $early($pin) $table] ,]\");"
  }
  lappend early_text $line
}
set file [open $early_lib w]
puts -nonewline $file [join $early_text \n]
close $file
puts "early model: [dict size $outputs] clock-to-output tables at $points loads"
