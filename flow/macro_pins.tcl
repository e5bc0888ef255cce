# ============================================================================
# macro_pins.tcl
# Tie cells and pin buffers at the SRAM pins
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  $::env(MACRO_HALO_UM)
set row_h 3.78

# ---------------------------------------------------------------- limits
# Routed wire on the SRAM pin nets of the fifth routed database came out at
# up to 1.8 times the placement estimate on outputs and 4 times on inputs
# (detours in the channels). The estimate must therefore stay well inside
# the SRAM's 64 fF output load and 0.595 ns input slew.
set tie_fanout     8
set tie_span       48.0
set output_cap_max 35.0
set input_cap_max  60.0
set pin_buffer     sg13g2_buf_2

# ---------------------------------------------------------------- helpers
# Spot in the channel facing the pin edge, in microns. Every pin lies on one
# horizontal edge; MX macros have it on top.
proc channel_spot {macro x y} {
  upvar dbu dbu halo halo row_h row_h
  set box [$macro getBBox]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set top    [expr {[$box yMax] / double($dbu)}]
  if {$y - $bottom < $top - $y} {
    return [list $x [expr {$bottom - $halo - $row_h}]]
  }
  return [list $x [expr {$top + $halo}]]
}

proc pin_xy {iterm} {
  upvar dbu dbu
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_load_ff {iterm} {
  upvar corner corner
  set net [get_nets -of_objects [get_pins [$iterm getName]]]
  return [expr {[$net capacitance $corner max] * 1e15}]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

estimate_parasitics -placement
set corner [sta::find_scene slow]

# ============================================================================
# Tie cells
# ============================================================================
# Synthesis and the resizer leave one tie cell a pin, legalized wherever the
# rows allowed, so a thousand tie wires cross the channels between facing
# macros. Each macro gets its own ties instead, one for each group of at most
# eight adjacent pins of one polarity (Liberty's fanout limit) placed in the
# channel under the group. The nets are dont_touch so that later repair
# neither buffers nor merges them.
set ties_before 0
set ties_after  0
set old_ties    {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    incr ties_before
  }
}

foreach macro $macros {
  set constants [dict create]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm isOutputSignal]} continue
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_tie* [$master getName]]} continue
    lassign [pin_xy $iterm] x y
    dict lappend constants [$master getName] [list $x $y $iterm]
    lappend old_ties [$driver getInst]
  }

  dict for {tie_master pins} $constants {
    set master [[ord::get_db] findMaster $tie_master]
    set width  [expr {[$master getWidth] / double($dbu)}]
    set groups {}
    set group  {}
    foreach pin [lsort -real -index 0 $pins] {
      if {[llength $group] == $tie_fanout ||
          ([llength $group] > 0 && [lindex $pin 0] - [lindex $group 0 0] > $tie_span)} {
        lappend groups $group
        set group {}
      }
      lappend group $pin
    }
    lappend groups $group

    set suffix [expr {$tie_master eq "sg13g2_tiehi" ? "hi" : "lo"}]
    set index 0
    foreach group $groups {
      set name "[$macro getName]_tie$suffix$index"
      set inst [odb::dbInst_create $block $master $name]
      set net  [odb::dbNet_create $block "[$macro getName]_const$suffix$index"]
      $net setSigType SIGNAL
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      set sum 0.0
      foreach pin $group {
        set iterm [lindex $pin 2]
        $iterm disconnect
        $iterm connect $net
        set sum [expr {$sum + [lindex $pin 0]}]
      }
      set x [expr {$sum / [llength $group] - $width / 2}]
      lassign [channel_spot $macro $x [lindex $group 0 1]] x y
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      $net setDoNotTouch 1
      incr index
      incr ties_after
    }
  }
}

# Old ties go once nothing else hangs on them. They are taken in the order
# of their names: a list of odb handles sorts by memory address, which
# changes from run to run, and the order of removal sets the ids that later
# cells reuse. Sorted by handle, two clean runs of one commit at 8 threads
# wrote the same cells and nets here but in another order, the tree builder
# then took its nets in another order, and from global route on the layouts
# differed (run record "repeatability of clean runs").
set old_tie_names [dict create]
foreach inst $old_ties {
  dict set old_tie_names [$inst getName] 1
}
set removed 0
foreach name [lsort [dict keys $old_tie_names]] {
  set inst [$block findInst $name]
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1} {
      set used 1
    }
  }
  if {$used} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}
set ties_after [expr {$ties_before - $removed + $ties_after}]
utl::info FLW 9090 "SRAM ties: $ties_before tie cells before, $ties_after after"

# ============================================================================
# Pin buffers
# ============================================================================
# Every A_DOUT net whose estimate exceeds output_cap_max gets a buffer in the
# channel at the pin. Where its only load is already a buffer (a repair
# buffer of the resizer), that buffer is moved to the pin instead, since a
# new one costs a stage on the read path, the most critical class. The SRAM
# side net is dont_touch, or repair_timing would remove the buffer again.
# Inputs with a long net get a buffer at each macro, which drives only that
# macro's pins of the net. Write data and masks have slack to spare. Their
# nets stay open to repair, because hold buffers for the SRAM inputs go
# there (with dont_touch the hold repair stopped at -0.43 ns).
estimate_parasitics -placement
set output_buffers 0
set moved_buffers  0
set input_buffers  0
set plans {}
foreach macro $macros {
  set nets [dict create]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    if {[$iterm isOutputSignal]} {
      if {[pin_load_ff $iterm] > $output_cap_max} {
        lappend plans [list output $macro $net $iterm]
      }
    } elseif {[pin_load_ff $iterm] > $input_cap_max} {
      dict lappend nets [$net getName] $iterm
    }
  }
  dict for {name iterms} $nets {
    lappend plans [list input $macro [$block findNet $name] $iterms]
  }
}

foreach plan $plans {
  lassign $plan direction macro net iterms
  set pins  {}
  set loads {}
  if {$direction eq "output"} {
    lassign [pin_xy $iterms] x y
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend pins [get_pins [$iterm getName]]
        lappend loads $iterm
      }
    }
    set load [[lindex $loads 0] getInst]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
      lassign [channel_spot $macro $x $y] x y
      $load setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $net setDoNotTouch 1
      incr moved_buffers
      continue
    }
    set name "[$macro getName]_dout"
  } else {
    set sum 0.0
    foreach iterm $iterms {
      lassign [pin_xy $iterm] x y
      set sum [expr {$sum + $x}]
      lappend pins [get_pins [$iterm getName]]
    }
    set x [expr {$sum / [llength $iterms]}]
    set name "[$macro getName]_din"
  }
  set buffer [insert_buffer -load_pins $pins -buffer_cell $pin_buffer -buffer_name $name \
                -net_name ${name}_net -location [channel_spot $macro $x $y]]
  set inst [$block findInst [get_full_name $buffer]]
  if {$direction eq "output"} {
    [[$inst findITerm A] getNet] setDoNotTouch 1
    incr output_buffers
  } else {
    incr input_buffers
  }
}
utl::info FLW 9091 "SRAM pin buffers: $output_buffers added and $moved_buffers moved on A_DOUT, $input_buffers added on inputs"

# ---------------------------------------------------------------- legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement
