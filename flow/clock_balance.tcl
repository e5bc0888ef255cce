# ============================================================================
# clock_balance.tcl
# Register skew of clk_acq evened at the tree's last stage
# ============================================================================

# The tree builder balances gated against free branches, and branches across
# the SRAM columns, only coarsely: after it, the clk_acq registers spread
# over 0.9 ns at the slow corner, the early ones on branch buffers of the
# gated subtrees that drive registers directly (runs/cts_grt_first.rst).
# Every register clock pin is grouped by the cell that drives its clock net,
# and each early group gets short-wired buffers ahead of it until it arrives
# near the latest group:
# - a buffer that drives only registers gets the pads ahead of its input;
# - a buffer or gate that also drives other clock cells gets a pad that takes
#   over its register pins, and further pads ahead of that one.
# Derates are left out; the SDC sets them again after this script.
set pad       $::env(CLOCK_BALANCE_PAD)
set tolerance $::env(CLOCK_BALANCE_TOLERANCE)

# Driver instance -> {register clock pins} of clk_acq, SRAMs left out.
proc register_groups {} {
  set groups [dict create]
  foreach pin [all_registers -clock clk_acq -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} continue
    set cell [get_cells -of_objects $driver]
    set name [[sta::sta_to_db_inst $cell] getName]
    set ::sta_names($name) [get_full_name $cell]
    dict lappend groups $name [get_full_name $pin]
  }
  return $groups
}

proc group_arrivals {groups} {
  set found [dict create]
  dict for {driver pins} $groups {
    set latest 0.0
    foreach pin $pins {
      set latest [expr {max($latest, [get_property [get_pins $pin] arrival_max_rise])}]
    }
    dict set found $driver $latest
  }
  return $found
}

# True when the driver's output net reaches only the given pins.
proc drives_only {driver pins} {
  set inst [[ord::get_db_block] findInst $driver]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
  }
  return [expr {[llength [$net getITerms]] - 1 == [llength $pins]}]
}

proc spot_of {name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set spot [[[ord::get_db_block] findInst $name] getLocation]
  return [list [expr {[lindex $spot 0] / double($dbu)}] [expr {[lindex $spot 1] / double($dbu)}]]
}

# The latest group that is not an outlier. After the legaliser, a gated
# subtree whose branch buffers stood over an SRAM column and were moved off
# it by up to 150 um comes up to 0.4 ns later than the rest (64 registers of
# the corner turn's write data): padding 5,700 registers up to it would take
# thousands of buffers, so the target is the latest group within 0.1 ns of
# the 98th percentile of the register arrivals, and the outliers stay late.
proc balance_target {groups arrivals} {
  set times {}
  dict for {driver arrival} $arrivals {
    foreach pin [dict get $groups $driver] { lappend times $arrival }
  }
  set times [lsort -real $times]
  set bound [expr {[lindex $times [expr {int(0.98 * [llength $times])}]] + 0.1}]
  set target 0.0
  dict for {driver arrival} $arrivals {
    if {$arrival <= $bound} { set target [expr {max($target, $arrival)}] }
  }
  return $target
}

proc centre_of {pins} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    set spot [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]] getLocation]
    set sum_x [expr {$sum_x + [lindex $spot 0]}]
    set sum_y [expr {$sum_y + [lindex $spot 1]}]
  }
  set count [llength $pins]
  return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}

set takeover $::env(CLOCK_BALANCE_TAKEOVER)
unset_timing_derate
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set groups   [register_groups]
set arrivals [group_arrivals $groups]
utl::info FLW 9070 [format "clk_acq: %d register groups, %.3f to %.3f ns before balancing" \
  [dict size $arrivals] [tcl::mathfunc::min {*}[dict values $arrivals]] \
  [tcl::mathfunc::max {*}[dict values $arrivals]]]

# The target is set once. Each round pads every group that is early against
# it by more than the tolerance and half a pad, measured again each round,
# since pads change the loads of the branches above. The delay of one pad
# is measured on the groups padded in the round before.
set count 0
set step 0.11
set target [balance_target $groups $arrivals]
for {set round 0} {$round < 4} {incr round} {
  set added 0
  set padded {}
  set regrouped [dict create]
  dict for {driver arrival} $arrivals {
    set pins [dict get $groups $driver]
    set add [expr {int(floor(($target - $arrival - $tolerance) / $step + 0.5))}]
    if {$add <= 0} {
      dict set regrouped $driver $pins
      continue
    }
    set master [[[[ord::get_db_block] findInst $driver] getMaster] getName]
    set head $driver
    if {[string match *slgcp* $master] || ![drives_only $driver $pins]} {
      # A pad of its own takes over the register pins, amid them and one size
      # up: placed at the driver, a buf_4 gave 367 ps of slew at its pins.
      set net [get_full_name [get_nets -of_objects [lindex $pins 0]]]
      set head [clock_buffer $net $pins $takeover clkpad_$count [centre_of $pins]]
      set ::sta_names($head) $head
      incr count
      incr added
      incr add -1
    }
    for {set n 0} {$n < $add} {incr n} {
      set input [get_full_name [get_nets -of_objects [get_pins $::sta_names($head)/A]]]
      clock_buffer $input $::sta_names($head)/A $pad clkpad_$count [spot_of $head]
      incr count
      incr added
    }
    # The group keeps its driver, or the pad that took its pins over.
    dict set regrouped $head $pins
    lappend padded $head [expr {$add + ($head ne $driver)}] $arrival
  }
  if {!$added} break
  set groups $regrouped
  estimate_parasitics -placement
  set arrivals [group_arrivals $groups]
  set gained 0.0
  set pads 0
  foreach {driver add before} $padded {
    set gained [expr {$gained + [dict get $arrivals $driver] - $before}]
    incr pads $add
  }
  set step [expr {max(0.04, $gained / $pads)}]
  utl::info FLW 9072 [format "round %d: %d pads, %.3f ns a pad, groups %.3f to %.3f ns" $round $added $step \
    [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]
}
utl::info FLW 9071 [format "clk_acq groups %.3f to %.3f ns after %d pad buffers" \
  [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] $count]

