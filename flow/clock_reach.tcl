# ============================================================================
# clock_reach.tcl
# Registers cut off from their leaf clock buffer by an SRAM
# ============================================================================

# The tree builder runs without obstruction awareness (backend.mk), so a leaf
# cluster can hold a register on the far side of an SRAM. On the eighth and
# ninth routed databases u_fft.u_cs0.rdata[31] sat in the strip above u_cs0
# while its leaf buffer and the other four registers of the net sat below:
# the routed net went round the 785 um wide macro (180 fF of wire on five
# pins), and its clock pin reached 144.5 and 153.3 ps of slew at the typical
# corner against sign-off's 150 ps. Seven registers were cut off so on the
# ninth database (u_fft.u_cs0.rdata, u_grid.word), and they were the worst
# clock-pin slews of the block.
#
# A register is cut off when both L-shaped paths from its leaf buffer to its
# clock pin cross an SRAM. Each such register moves to the nearest leaf
# buffer of the same clock domain (the clock port or the same clock gate)
# that it reaches without crossing an SRAM, within CLOCK_REACH_UM and below
# CLOCK_FANOUT_MAX loads. The registers left, per leaf net, get a copy of
# their leaf buffer at their centre, fed by the net that feeds the leaf
# buffer: they keep the number of buffers to the root, and the long wire
# moves one level up, where it ends on one buffer input, which sign-off's
# clock-pin limit does not cover. Where the net above already has
# CLOCK_FANOUT_MAX loads, the copy hangs on the leaf net instead and adds a
# level. A first version always added that level: clock_balance.tcl, which
# evens the taps by their latest register, then took that level for the
# tap's arrival: the other registers of the u_fft.u_cs0 read-data tap became
# the block's earliest, 73 ps ahead of the eighth database's, and register
# skew at the slow corner rose from 0.267 to 0.341 ns (tenth run, commit
# 46f96cb). clock_fanout.tcl and clock_balance.tcl run afterwards.
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set reach     [expr {$::env(CLOCK_REACH_UM) * $dbu}]
set fanout    $::env(CLOCK_FANOUT_MAX)
set leaf_max  $::env(CLOCK_LEAF_MAX)

set ::reach_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::reach_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# An axis-parallel segment that passes through an SRAM from one side to the other
proc reach_segment_cut {x0 y0 x1 y1} {
  foreach macro $::reach_macros {
    lassign $macro left bottom right top
    if {$x0 == $x1} {
      if {$x0 > $left && $x0 < $right && min($y0, $y1) < $bottom && max($y0, $y1) > $top} { return 1 }
    } elseif {$y0 > $bottom && $y0 < $top && min($x0, $x1) < $left && max($x0, $x1) > $right} {
      return 1
    }
  }
  return 0
}

proc reach_cut {dx dy x y} {
  set first  [expr {[reach_segment_cut $dx $dy $x $dy] || [reach_segment_cut $x $dy $x $y]}]
  set second [expr {[reach_segment_cut $dx $dy $dx $y] || [reach_segment_cut $dx $y $x $y]}]
  return [expr {$first && $second}]
}

proc reach_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Clock domain of a clock buffer: the first cell up the tree that is not a
# buffer (a clock gate), or the port.
proc reach_domain {inst} {
  while {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm A] getNet]
    set driver [reach_driver $net]
    if {$driver eq ""} { return "port [[lindex [$net getBTerms] 0] getName]" }
    set inst [$driver getInst]
  }
  return [$inst getName]
}

proc reach_is_register {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {![$master isBlock] && [$master isSequential] && ![string match *slgcp* [$master getName]]}]
}

# ---------------------------------------------------------------- leaf buffers
# Leaf buffer: a clock buffer (clk*) that drives registers.
set leaves {}
set loads  [dict create]
foreach inst [$block getInsts] {
  if {![string match clk* [$inst getName]]} continue
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set out [$inst findITerm X]
  set net [$out getNet]
  if {$net eq "NULL"} continue
  set registers 0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr count
    if {[reach_is_register $iterm]} { incr registers }
  }
  if {$registers == 0} continue
  lassign [$out getAvgXY] found x y
  lappend leaves [list $inst $net $x $y [reach_domain $inst]]
  dict set loads [$inst getName] $count
}

# ---------------------------------------------------------------- cut-off registers
set cut {}
foreach leaf $leaves {
  lassign $leaf inst net dx dy domain
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![reach_is_register $iterm]} continue
    lassign [$iterm getAvgXY] found x y
    if {[reach_cut $dx $dy $x $y]} {
      lappend cut [list $iterm $leaf $x $y]
    }
  }
}

set moved 0
set left [dict create]
foreach entry $cut {
  lassign $entry iterm leaf x y
  lassign $leaf inst net dx dy domain
  set best ""
  set best_distance $reach
  foreach other $leaves {
    lassign $other other_inst other_net ox oy other_domain
    if {$other_inst eq $inst || $other_domain ne $domain} continue
    if {[dict get $loads [$other_inst getName]] >= $leaf_max} continue
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance > $best_distance || [reach_cut $ox $oy $x $y]} continue
    set best $other
    set best_distance $distance
  }
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {$best eq ""} {
    dict lappend left [$net getName] $entry
    continue
  }
  lassign $best other_inst other_net
  $iterm disconnect
  $iterm connect $other_net
  dict incr loads [$other_inst getName]
  dict incr loads [$inst getName] -1
  utl::info FLW 9076 [format "clock reach: %s from %s to %s (%.0f um)" $pin [$inst getName] \
                        [$other_inst getName] [expr {$best_distance / double($dbu)}]]
  incr moved
}

# The copies are made in the database: insert_buffer refuses a one-pin load
# list once the pins above have moved (EST-0104). The repair's legalisation
# places them later, and the parasitics are estimated again at the end.
set buffered 0
set stacked 0
dict for {name entries} $left {
  set net [$block findNet $name]
  set leaf_inst [lindex [lindex $entries 0] 1 0]
  set master [$leaf_inst getMaster]
  set feed [[$leaf_inst findITerm A] getNet]
  set feed_loads 0
  foreach iterm [$feed getITerms] {
    if {[$iterm isInputSignal]} { incr feed_loads }
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $entries {
    lassign $entry iterm leaf x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set buffer_name clkreach_$buffered
  set new [odb::dbInst_create $block $master $buffer_name]
  $new setLocation [expr {int($sum_x / [llength $entries])}] [expr {int($sum_y / [llength $entries])}]
  $new setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block ${buffer_name}_clk]
  $new_net setSigType [$net getSigType]
  if {[$net getNonDefaultRule] ne "NULL"} {
    $new_net setNonDefaultRule [$net getNonDefaultRule]
  }
  if {$feed_loads < $fanout} {
    [$new findITerm A] connect $feed
    set where "beside [$leaf_inst getName] on [$feed getName]"
  } else {
    [$new findITerm A] connect $net
    set where "behind [$leaf_inst getName], whose input net has $feed_loads loads"
    incr stacked
  }
  [$new findITerm X] connect $new_net
  foreach entry $entries {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $new_net
  }
  utl::info FLW 9076 "clock reach: [llength $entries] registers of $name on $buffer_name ([$master getName]) $where"
  incr buffered
}
global_connect
estimate_parasitics -placement
utl::info FLW 9077 "clock reach: [llength $cut] registers cut off by an SRAM, $moved moved to another leaf, $buffered leaf copies added ($stacked of them a level down)"
