# ============================================================================
# clock_repeat.tcl
# Repeaters on long clock hops above the taps
# ============================================================================

# The trunk that the tree builder made for 24 domain heads had 7 buffers and
# hops of up to 1.8 mm, and a branch of a domain that spans the die drives
# taps 1 mm away. Such a hop is slow in its wire, whose delay hardly changes
# between the corners, while the delay cells that balance the taps scale
# with the cells: balanced at the slow corner, the taps then spread over
# 0.25 ns at the fast corner. Every load of a trunk, head, domain or branch
# net that lies more than CLOCK_REPEAT_UM from its driver is reached over
# repeaters evenly spaced along an L from the driver.
set repeat   [expr {$::env(CLOCK_REPEAT_UM) * [[ord::get_db_block] getDbUnitsPerMicron]}]
set repeater $::env(CLOCK_REPEATER)

proc repeat_spot {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

# Point at a distance along the L from one spot to another, x first
proc along {from to distance} {
  lassign $from x0 y0
  lassign $to x1 y1
  set run [expr {abs($x1 - $x0)}]
  if {$distance <= $run} {
    return [list [expr {$x0 + ($x1 > $x0 ? $distance : -$distance)}] $y0]
  }
  set rest [expr {$distance - $run}]
  return [list $x1 [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]]
}

set block [ord::get_db_block]
set nets {}
foreach net [$block getNets] {
  set from ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "clk_acq"} {
      set box [$bterm getBBox]
      set from [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set name [[$iterm getInst] getName]
    if {[string match clkbuf_* $name] || [string match clkhead_* $name] || [string match clkdomain_* $name]
        || [string match clkbranch_* $name]} { set from [repeat_spot $iterm] }
  }
  if {$from ne ""} { lappend nets [list $net $from] }
}

set added 0
set repeated 0
foreach entry $nets {
  lassign $entry net from
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set to [repeat_spot $iterm]
    set distance [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    set count [expr {int(ceil($distance / $repeat)) - 1}]
    if {$count < 1} continue
    set input $iterm
    for {set index $count} {$index >= 1} {incr index -1} {
      set name clkrep_$added
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $repeater] $name]
      $inst setLocation {*}[lmap value [along $from $to [expr {$distance * $index / ($count + 1)}]] {expr {int($value)}}]
      $inst setPlacementStatus PLACED
      $inst setSourceType NETLIST
      set hop [odb::dbNet_create $block ${name}_clk]
      $hop setSigType CLOCK
      $input disconnect
      $input connect $hop
      [$inst findITerm X] connect $hop
      set input [$inst findITerm A]
      incr added
    }
    $input connect $net
    incr repeated
  }
}
global_connect
estimate_parasitics -placement
utl::info FLW 9065 "clock repeat: $repeated loads over [format %.0f $::env(CLOCK_REPEAT_UM)] um away, $added repeaters"
