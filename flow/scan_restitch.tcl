# ============================================================================
# scan_restitch.tcl
# Scan chains reordered along the built clock tree
# ============================================================================

# Sourced by shift_hold.tcl once the shift SDC and placement parasitics are
# loaded. Every chain keeps its flops, its ports and its length. A hop between
# two gated clock trees shares nothing but the clock port, so the routed
# wires and the derates can open hundreds of ps of skew that the placement
# estimate does not show. The chains therefore cross from one clock gate to
# the next as seldom as possible, and always from the later tree into the
# earlier one.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

# ---------------------------------------------------------------- netlist walks
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# The SCD pins and the scan_out port that a net reaches through buffers
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $iterm
      } elseif {[is_buffer $inst] && [[$iterm getMTerm] getName] eq "A"} {
        set output [$inst findITerm X]
        if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $found
}

# The scan_out port that a flop output reaches through buffers
proc chain_port {net} {
  foreach load [scan_loads $net] {
    if {[string match *dbBTerm $load]} { return $load }
  }
  return NULL
}

# Clock driver, nearest clock gate and clock port of a flop. An ungated flop
# takes the port as its gate.
proc clock_source {inst} {
  set net  [[$inst findITerm CLK] getNet]
  set leaf [[net_driver $net] getName]
  set gate {}
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      set port [[lindex [$net getBTerms] 0] getName]
      if {$gate eq {}} { set gate $port }
      return [list $leaf $gate $port]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set input [$driver findITerm A]
    if {[$driver findITerm GCLK] ne "NULL"} {
      if {$gate eq {}} { set gate [$driver getName] }
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  utl::error FLW 9030 "scan flop [$inst getName] has no clock port upstream"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc hop_length {flops} {
  set total 0
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    incr total [distance [centre $from] [centre $to]]
  }
  return $total
}

# ---------------------------------------------------------------- chain ends
# As in scan_stitch.tcl: a chain ends on a reset flop outside the first stage
# of a synchronizer.
proc first_stage {inst} {
  return [regexp {(^|\.)stage1(\$|_reg|\[|$)} [$inst getName]]
}

proc has_reset {inst} {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} { return 0 }
  set net [$reset getNet]
  if {[$net getSigType] in {POWER GROUND}} { return 0 }
  if {[llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 0 }
    return 1
  }
  return 0
}

# ---------------------------------------------------------------- trace
set traced {}
set seen   [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  set net   [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set head  NULL
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      utl::error FLW 9031 "scan chain $chain forks or stops after [llength $flops] flops"
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm $load]} {
      if {[$load getName] ne "scan_out\[$chain\]"} {
        utl::error FLW 9032 "scan chain $chain ends on [$load getName]"
      }
      break
    }
    if {$head eq "NULL"} { set head [$load getNet] }
    if {[dict exists $seen [[$load getInst] getName]]} {
      utl::error FLW 9033 "scan chain $chain loops at [[$load getInst] getName]"
    }
    dict set seen [[$load getInst] getName] 1
    lappend flops [$load getInst]
    set net [[[$load getInst] findITerm Q] getNet]
  }
  lappend traced [list $head $flops]
}

# ---------------------------------------------------------------- clock groups
set arrival [dict create]
set leaf    [dict create]
set gate    [dict create]
set port    [dict create]
foreach entry $traced {
  foreach inst [lindex $entry 1] {
    set name [$inst getName]
    lassign [clock_source $inst] leaf_name gate_name port_name
    dict set leaf $name $leaf_name
    dict set gate $name $gate_name
    dict set port $name $port_name
    set pin [get_pins -of_objects [get_cells $name] -filter "name == CLK"]
    dict set arrival $name [get_property $pin arrival_min_rise]
  }
}

proc mean_arrival {names} {
  upvar arrival arrival
  set sum 0.0
  foreach name $names { set sum [expr {$sum + [dict get $arrival $name]}] }
  return [expr {$sum / [llength $names]}]
}

# ---------------------------------------------------------------- order
# Arrivals are taken at the fast corner, which has the least hold margin on
# a scan hop. Gate groups run from the latest to the earliest. Inside a group
# the chain starts on its earliest leaf, so that the hop into the group lands
# early, and walks on to the nearest unvisited leaf. A step to a later leaf
# costs 4 um of wire per ps, which keeps the climbs short. Flops of one leaf
# run from late to early.
set step_cost [expr {4.0 * $dbu * 1000.0}]
set block_insts [dict create]
foreach entry $traced {
  foreach inst [lindex $entry 1] { dict set block_insts [$inst getName] $inst }
}

proc chain_order {flops} {
  upvar arrival arrival leaf leaf gate gate block_insts block_insts step_cost step_cost
  set groups [dict create]
  foreach inst $flops {
    set name [$inst getName]
    dict lappend groups [dict get $gate $name] $name
  }
  set ranked {}
  dict for {key names} $groups { lappend ranked [list $key [mean_arrival $names]] }

  set order {}
  foreach group [lsort -real -decreasing -index 1 $ranked] {
    set leaves [dict create]
    foreach name [dict get $groups [lindex $group 0]] {
      dict lappend leaves [dict get $leaf $name] $name
    }
    set places [dict create]
    set times  [dict create]
    dict for {key names} $leaves {
      set x 0
      set y 0
      foreach name $names {
        lassign [centre [dict get $block_insts $name]] px py
        incr x $px
        incr y $py
      }
      dict set places $key [list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]]
      dict set times  $key [mean_arrival $names]
    }

    set current {}
    set earliest Inf
    foreach key [dict keys $leaves] {
      if {[dict get $times $key] < $earliest} {
        set earliest [dict get $times $key]
        set current $key
      }
    }
    set left [dict remove $leaves $current]
    set walk [list $current]
    while {[dict size $left]} {
      set best {}
      set nearest Inf
      foreach key [dict keys $left] {
        set climb [expr {max(0.0, [dict get $times $key] - [dict get $times $current])}]
        set gap [expr {[distance [dict get $places $current] [dict get $places $key]] + $step_cost * $climb}]
        if {$gap < $nearest} {
          set nearest $gap
          set best $key
        }
      }
      set current $best
      set left [dict remove $left $best]
      lappend walk $best
    }

    foreach key $walk {
      set timed {}
      foreach name [dict get $leaves $key] { lappend timed [list $name [dict get $arrival $name]] }
      foreach item [lsort -real -decreasing -index 1 $timed] {
        lappend order [dict get $block_insts [lindex $item 0]]
      }
    }
  }
  return $order
}

# ---------------------------------------------------------------- stitching
proc prune {net} {
  upvar removed removed
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads} return
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer $driver]} return
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $upstream
  }
}

# A hop longer than 100 um is driven through a buffer at the launch flop, so
# that its wire does not load a functional Q net. Without it a 165 um hop on
# u_fft.inverse slowed twelve twiddle multiplier paths by up to 0.17 ns at
# the slow corner.
set isolate_length [expr {100 * $dbu}]
set isolate_master [[ord::get_db] findMaster sg13g2_buf_1]
set port_master    [[ord::get_db] findMaster sg13g2_buf_2]
set isolated       0

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set length_before 0
set length_after  0
set removed       0
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [lindex $traced $chain] head flops
  set old_last [lindex $flops end]
  set port_out [chain_port [[$old_last findITerm Q] getNet]]
  if {$port_out eq "NULL"} {
    utl::error FLW 9034 "scan chain $chain: no path from [$old_last getName] to scan_out"
  }

  set order [chain_order $flops]
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $order $index]
    if {![first_stage $inst] && [has_reset $inst]} break
  }
  if {$index < 0} {
    utl::error FLW 9035 "scan chain $chain has no reset flop outside a synchronizer first stage"
  }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

  incr length_before [hop_length $flops]
  incr length_after  [hop_length $order]

  set dropped {}
  foreach inst $flops {
    set scd [$inst findITerm SCD]
    lappend dropped [$scd getNet]
    $scd disconnect
  }
  set net $head
  set from {}
  foreach inst $order {
    if {$from ne {} && [distance [centre $from] [centre $inst]] > $isolate_length} {
      set buffer [odb::dbInst_create $block $isolate_master "scan_hop_buffer_$isolated"]
      $buffer setLocation [[$from getBBox] xMin] [[$from getBBox] yMin]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block "scan_hop_$isolated"]
      [$buffer findITerm X] connect $net
      incr isolated
    }
    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm Q] getNet]
    set from $inst
  }
  # The port moves to the new last flop through a buffer of its own. The old
  # port path can share a buffer with functional loads of the old last flop,
  # so only the port is rewired, and the old path is pruned where it is left
  # without loads.
  if {[lindex $order end] ne $old_last} {
    set last [lindex $order end]
    set port_net [$port_out getNet]
    $port_out disconnect
    set buffer [odb::dbInst_create $block $port_master "scan_out_buffer_$chain"]
    $buffer setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
    [$buffer findITerm X] connect $out_net
    $port_out connect $out_net
    lappend dropped $port_net
  }
  foreach old $dropped {
    if {$old ne $head} { prune $old }
  }

  set leaf_hops 0
  set gate_hops 0
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    if {[dict get $leaf [$from getName]] eq [dict get $leaf [$to getName]]} {
      incr leaf_hops
    } elseif {[dict get $gate [$from getName]] ne [dict get $gate [$to getName]]} {
      incr gate_hops
    }
  }
  set domain [dict get $port [[lindex $order 0] getName]]
  puts $report "chain $chain $domain [llength $order] flops, ends on [[lindex $order end] getName]"
  utl::info FLW 9036 "scan chain $chain: [llength $order] flops, [expr {[llength $order] - 1 - $leaf_hops}] hops between clock drivers, $gate_hops between clock gates"
}
close $report
utl::info FLW 9038 "$removed buffers of the former scan hops removed, $isolated hop buffers inserted"
utl::info FLW 9037 [format "scan hop length %.0f um before the restitch, %.0f um after" \
  [expr {double($length_before) / $dbu}] [expr {double($length_after) / $dbu}]]
