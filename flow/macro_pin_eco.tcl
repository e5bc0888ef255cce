# ============================================================================
# macro_pin_eco.tcl
# SRAM pin slew and load mended on extracted parasitics after routing
# ============================================================================

# Sourced by post_route_hold.tcl in the function-mode repair session, after
# the snapshot of the cells, so that its buffers are legalized and routed
# with the hold buffers.
#
# macro_pins.tcl buffers SRAM pins at placement from the placement estimate,
# and a few nets still came out over the SRAM's limits once routed: on the
# sixth routed database, seven inputs over 0.595 ns of slew (buf_1 drivers
# 230 to 280 um from the pin) and one A_DOUT at 69 fF against 64. On the same
# routed database this session's extraction read those slews and loads 1.10
# to 1.11 times lower than sign-off's (A_DIN[21] of u_wb2: 0.602 against
# 0.668 ns; A_DOUT[5] of u_cs0: 62.0 against 69.1 fF). The thresholds below
# therefore stay under the limits after that factor, and the input threshold
# further still, since one net of a later run read 1.30 times lower (route.mk):
#   MACRO_ECO_SLEW  input slew at the slow corner, in ns (0.40 x 1.30 = 0.52)
#   MACRO_ECO_CAP   output load at the slow corner, in fF (50 x 1.11 = 55.5)
# An input over the slew threshold gets a buffer beside the macro that drives
# only that macro's pins of the net. An output over the load threshold gets a
# buffer beside the pin that drives every load of the net. A buffer costs its
# path about 0.15 ns at the slow corner, so a pin whose setup slack is below
# MACRO_ECO_SETUP (ns) keeps its net and is reported (FLW-9107) instead.
set eco_slew   $::env(MACRO_ECO_SLEW)
set eco_cap    $::env(MACRO_ECO_CAP)
set eco_buffer $::env(MACRO_ECO_BUFFER)
set ::eco_halo $::env(MACRO_HALO_UM)
set eco_dbu    [$block getDbUnitsPerMicron]
set eco_scene  [sta::find_scene slow]
set eco_setup  $::env(MACRO_ECO_SETUP)

# Spot in the first row of the channel at the pin edge (every SRAM pin lies
# on one horizontal edge; rows are 3.78 um high), in microns.
proc eco_channel_spot {macro x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$macro getBBox]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set top    [expr {[$box yMax] / double($dbu)}]
  if {$y - $bottom < $top - $y} {
    return [list $x [expr {$bottom - $::eco_halo - 3.78}]]
  }
  return [list $x [expr {$top + $::eco_halo}]]
}

set eco_plans {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set inputs [dict create]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin [get_pins [$iterm getName]]
    if {[$iterm isOutputSignal]} {
      set load [expr {[[get_nets -of_objects $pin] capacitance $eco_scene max] * 1e15}]
      if {$load > $eco_cap} {
        lappend eco_plans [list output $macro $net [list $iterm] [format "%.1f fF" $load]]
      }
    } else {
      set slew [get_property $pin slew_max]
      if {$slew > $eco_slew} {
        dict lappend inputs [$net getName] [list $iterm [format "%.3f ns" $slew]]
      }
    }
  }
  dict for {name entries} $inputs {
    set iterms {}
    set figures {}
    foreach entry $entries {
      lappend iterms [lindex $entry 0]
      lappend figures [lindex $entry 1]
    }
    # Every pin of this macro on the net goes behind the buffer.
    set net [$block findNet $name]
    set iterms {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $macro && [$iterm isInputSignal]} { lappend iterms $iterm }
    }
    lappend eco_plans [list input $macro $net $iterms [join $figures ", "]]
  }
}

set eco_count 0
set eco_kept  0
foreach plan $eco_plans {
  lassign $plan direction macro net iterms figure
  set slack [get_property [get_pins [[lindex $iterms 0] getName]] slack_max]
  if {$slack < $eco_setup} {
    utl::warn FLW 9107 "SRAM pin $direction [[lindex $iterms 0] getName] at $figure kept: setup slack [format %.3f $slack] ns"
    incr eco_kept
    continue
  }
  set pins {}
  set sum_x 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x / double($eco_dbu)}]
    set y [expr {$y / double($eco_dbu)}]
  }
  set x [expr {$sum_x / [llength $iterms]}]
  if {$direction eq "output"} {
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} { lappend pins [get_pins [$load getName]] }
    }
  } else {
    foreach iterm $iterms { lappend pins [get_pins [$iterm getName]] }
  }
  set touch [$net isDoNotTouch]
  $net setDoNotTouch 0
  set name "[$macro getName]_eco$eco_count"
  set buffer [insert_buffer -net [get_nets [$net getName]] -load_pins $pins -buffer_cell $eco_buffer \
                -buffer_name $name -net_name ${name}_net -location [eco_channel_spot $macro $x $y]]
  $net setDoNotTouch $touch
  # insert_buffer appends a number to the name that it is given.
  [$block findInst [get_full_name $buffer]] rename $name
  utl::info FLW 9103 "SRAM pin $direction [[lindex $iterms 0] getName] ([llength $iterms] pins) at $figure: $name"
  incr eco_count
}
utl::info FLW 9103 "SRAM pins: $eco_count buffers on extracted parasitics, $eco_kept pins kept for setup"
