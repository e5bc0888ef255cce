# ============================================================================
# macro_clock.tcl
# SRAM clock branch from the root of clk_acq
# ============================================================================

# The SRAMs take clk_acq from the root through a branch of their own, so that
# they are clocked about 0.9 ns before the registers (A_DIN hold and read
# path); cts_macros_off.tcl kept them off the register tree. Each facing pair
# gets a chain of equal length from the pin, so that its delay is mostly
# buffers and scales between corners as the register tree does.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set root  [[$block findBTerm clk_acq] getNet]

# ---------------------------------------------------------------- pairs
set pairs [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm A_CLK]
  if {[$clock_pin getNet] eq "NULL"} { $clock_pin connect $root }
  set box   [$inst getBBox]
  set pin_x [expr {([[$clock_pin getBBox] xMin] + [[$clock_pin getBBox] xMax]) / 2.0 / $dbu}]
  # A pair's channel lies below its upper (R0) macro and above its lower one.
  if {[$inst getOrient] eq "R0"} {
    set channel_y [expr {[$box yMin] / double($dbu) - 40.0}]
  } else {
    set channel_y [expr {[$box yMax] / double($dbu) + 40.0}]
  }
  set column [expr {[$box xMax] < [[$block getDieArea] xMax] / 2 ? "west" : "east"}]
  dict lappend pairs "$column [expr {round($channel_y)}]" [list [$inst getName]/A_CLK $pin_x $channel_y]
}
# The pins were joined in odb: the estimate is made again before the resizer
# edits the net (else EST-0104).
estimate_parasitics -placement

# ---------------------------------------------------------------- branch root
set stages   $::env(MACRO_CLOCK_STAGES)
set trunk    $::env(MACRO_CLOCK_TRUNK)
set repeater $::env(MACRO_CLOCK_REPEATER)
set leaf     $::env(MACRO_CLOCK_BUFFER)
set port_box [[$block findBTerm clk_acq] getBBox]
set root_x   [expr {[$port_box xMin] / double($dbu)}]
set root_y   [expr {[[$block getCoreArea] yMax] / double($dbu) - 10.0}]

set all_pins {}
dict for {key sinks} $pairs {
  foreach sink $sinks { lappend all_pins [lindex $sink 0] }
}
clock_buffer clk_acq $all_pins $trunk clkmacro_root [list $root_x $root_y]

foreach column {west east} offset {-20.0 20.0} {
  set pins {}
  dict for {key sinks} $pairs {
    if {[lindex $key 0] ne $column} continue
    foreach sink $sinks { lappend pins [lindex $sink 0] }
  }
  clock_buffer clkmacro_root_clk $pins $trunk clkmacro_$column \
    [list [expr {$root_x + $offset}] [expr {$root_y - 10.0}]]
}

# ---------------------------------------------------------------- pair chains
# Built from the pair back towards the column buffer, evenly spaced along an
# L from the root down the column's inner edge to the channel.
set index 0
dict for {key sinks} $pairs {
  lassign $key column
  set pins {}
  set pair_x 0.0
  foreach sink $sinks {
    lappend pins [lindex $sink 0]
    set pair_x [expr {$pair_x + [lindex $sink 1]}]
  }
  set pair_x [expr {$pair_x / [llength $sinks]}]
  set pair_y [lindex [lindex $sinks 0] 2]
  set name clkmacro_p${index}
  clock_buffer clkmacro_${column}_clk $pins $leaf ${name}_0 [list $pair_x $pair_y]
  dict set pair_spot $name [list $pair_x $pair_y]
  set horizontal [expr {abs($pair_x - $root_x)}]
  set length [expr {$horizontal + abs($root_y - $pair_y)}]
  for {set stage 1} {$stage < $stages} {incr stage} {
    set along [expr {$length * $stage / double($stages)}]
    if {$along < abs($root_y - $pair_y)} {
      set x $pair_x
      set y [expr {$pair_y + $along}]
    } else {
      set x [expr {$pair_x + ($root_x - $pair_x) * ($along - abs($root_y - $pair_y)) / $horizontal}]
      set y $root_y
    }
    clock_buffer clkmacro_${column}_clk ${name}_[expr {$stage - 1}]/A $repeater ${name}_$stage [list $x $y]
  }
  incr index
}

# ---------------------------------------------------------------- pair padding
# Near pairs have shorter wires. Each chain gets short-wired buffers beside
# its pair until its clock pins arrive MACRO_CLOCK_LEAD before the mean
# register at the slow corner, the latest of the loaded corners. Derates are
# left out here; the SDC sets them again after this script.
proc latest_arrival {pins} {
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [get_property [get_pins $pin] arrival_max_rise])}]
  }
  return $latest
}

unset_timing_derate
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_times {}
foreach pin [all_registers -clock clk_acq -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} continue
  lappend register_times [get_property $pin arrival_max_rise]
}
set register_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
set target [expr {$register_mean - $::env(MACRO_CLOCK_LEAD)}]
utl::info FLW 9050 [format "clk_acq register mean %.3f ns, SRAM clock target %.3f ns" $register_mean $target]

set pad $::env(MACRO_CLOCK_PAD)
set index 0
dict for {key sinks} $pairs {
  set pins {}
  foreach sink $sinks { lappend pins [lindex $sink 0] }
  set name clkmacro_p${index}
  set location [dict get $pair_spot $name]
  set count 0
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set arrival [latest_arrival $pins]
    set missing [expr {$target - $arrival}]
    set step [expr {$round == 0 ? 0.09 : max(0.05, $step_seen)}]
    set add [expr {int(floor($missing / $step + 0.3))}]
    if {$add <= 0} break
    set before $arrival
    for {set n 0} {$n < $add} {incr n} {
      clock_buffer [get_full_name [get_nets -of_objects [get_pins ${name}_0/A]]] ${name}_0/A $pad \
        ${name}_pad$count $location
      incr count
    }
    estimate_parasitics -placement
    set step_seen [expr {([latest_arrival $pins] - $before) / $add}]
  }
  estimate_parasitics -placement
  utl::info FLW 9051 [format "%s: %d pad buffers, SRAM clock at %.3f ns" $name $count [latest_arrival $pins]]
  incr index
}
