# ============================================================================
# clock_balance.tcl
# Register skew of clk_acq evened at the taps
# ============================================================================

# Each tap of clock_taps.tcl, and each clock gate whose domain needed no tap,
# heads a compact subtree whose registers arrive within about 0.1 ns of one
# another. The heads themselves differ by up to 1 ns: a gated domain passes
# the gate and a second tree before its taps. Every early head gets pads
# ahead of its clock input, placed beside it, until it arrives near the
# latest head. Derates are left out; the SDC sets them again afterwards.
set pad       $::env(CLOCK_BALANCE_PAD)
set tolerance $::env(CLOCK_BALANCE_TOLERANCE)

proc head_input {name} {
  set inst [[ord::get_db_block] findInst $name]
  return [expr {[string match *slgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

# Head instance -> {register clock pins} of clk_acq, SRAMs left out. The
# registers on a copy of clock_reach.tcl are left out too: they arrive later
# than the rest of their tap (by a long wire one level up, or by a whole
# buffer where the copy hangs a level down), and a tap judged by them would
# get too few pads. On the tenth run's placement such a register left the
# rest of its tap (u_grid, tap 171) the block's earliest, 40 ps ahead of the
# earliest register without it.
proc register_groups {} {
  set groups [dict create]
  foreach pin [all_registers -clock clk_acq -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm CLK] getNet]
    set copied 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match clkreach_* [[$iterm getInst] getName]]} { set copied 1 }
    }
    if {$copied} continue
    set head ""
    while {$head eq ""} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} break
      set name [$driver getName]
      if {[string match clktap_* $name] || [string match *slgcp* [[$driver getMaster] getName]]} {
        set head $name
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$head eq ""} continue
    dict lappend groups $head [get_full_name $pin]
  }
  return $groups
}

# Latest arrival of each group at the slow corner (max) and at the fast
# corner (min): a clock pin has one path, so the early arrival over both
# corners is the fast one.
proc group_arrivals {groups kind} {
  set found [dict create]
  dict for {head pins} $groups {
    set latest 0.0
    foreach pin $pins {
      set latest [expr {max($latest, [get_property [get_pins $pin] arrival_${kind}_rise])}]
    }
    dict set found $head $latest
  }
  return $found
}

proc spot_of {name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set spot [[[ord::get_db_block] findInst $name] getLocation]
  return [list [expr {[lindex $spot 0] / double($dbu)}] [expr {[lindex $spot 1] / double($dbu)}]]
}

# The latest head that is not an outlier: within 0.1 ns of the 98th
# percentile of the register arrivals.
proc balance_target {groups arrivals} {
  set times {}
  dict for {head arrival} $arrivals {
    foreach pin [dict get $groups $head] { lappend times $arrival }
  }
  set times [lsort -real $times]
  set bound [expr {[lindex $times [expr {int(0.98 * [llength $times])}]] + 0.1}]
  set target 0.0
  dict for {head arrival} $arrivals {
    if {$arrival <= $bound} { set target [expr {max($target, $arrival)}] }
  }
  return $target
}

unset_timing_derate
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set groups [register_groups]
set slow   [group_arrivals $groups max]
set fast   [group_arrivals $groups min]
utl::info FLW 9070 [format "clk_acq: %d heads, %.3f to %.3f ns slow, %.3f to %.3f ns fast" \
  [dict size $slow] [tcl::mathfunc::min {*}[dict values $slow]] [tcl::mathfunc::max {*}[dict values $slow]] \
  [tcl::mathfunc::min {*}[dict values $fast]] [tcl::mathfunc::max {*}[dict values $fast]]]

# ---------------------------------------------------------------- pads
# The target is set once. Each round pads every head that is early against
# it by more than the tolerance, measured again each round. The first round
# rounds down with a long pad delay, since a head that needs eight pads
# overshot by 0.1 ns with the nominal one. The delay of one pad is then
# taken from the heads padded in the round before.
set count  0
set step   0.13
set target [balance_target $groups $slow]
for {set round 0} {$round < 5} {incr round} {
  set added 0
  set padded {}
  dict for {head arrival} $slow {
    set add [expr {int(floor(($target - $arrival - $tolerance) / $step + ($round ? 0.5 : 0.0)))}]
    if {$add <= 0} continue
    set input $head/[head_input $head]
    for {set n 0} {$n < $add} {incr n} {
      set net [get_full_name [get_nets -of_objects [get_pins $input]]]
      clock_buffer $net $input $pad clkpad_$count [spot_of $head]
      incr count
      incr added
    }
    lappend padded $head $add $arrival
  }
  if {!$added} break
  estimate_parasitics -placement
  set slow [group_arrivals $groups max]
  set gained 0.0
  set pads 0
  foreach {head add before} $padded {
    set gained [expr {$gained + [dict get $slow $head] - $before}]
    incr pads $add
  }
  set step [expr {max(0.04, $gained / $pads)}]
  set fast [group_arrivals $groups min]
  utl::info FLW 9072 [format "round %d: %d pads, %.3f ns a pad, heads %.3f to %.3f slow, %.3f to %.3f fast" \
    $round $added $step \
    [tcl::mathfunc::min {*}[dict values $slow]] [tcl::mathfunc::max {*}[dict values $slow]] \
    [tcl::mathfunc::min {*}[dict values $fast]] [tcl::mathfunc::max {*}[dict values $fast]]]
}
utl::info FLW 9071 [format "clk_acq heads %.3f to %.3f ns slow, %.3f to %.3f ns fast, %d pad buffers" \
  [tcl::mathfunc::min {*}[dict values $slow]] [tcl::mathfunc::max {*}[dict values $slow]] \
  [tcl::mathfunc::min {*}[dict values $fast]] [tcl::mathfunc::max {*}[dict values $fast]] $count]
