# ============================================================================
# spare_dump.tcl
# Cells, spares and free clock and reset loads
# ============================================================================

read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set out   [open $::env(SPARE_DUMP) w]

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return "[um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]"
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { return [centre [$iterm getInst]] }
  return "[um $x] [um $y]"
}

# ---------------------------------------------------------------- floorplan
puts $out "# written by scripts/spare_dump.tcl from $::env(SPARE_ODB)"
set core [$block getCoreArea]
puts $out "core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"
puts $out "halo $::env(MACRO_HALO_UM)"

# ---------------------------------------------------------------- cells
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    puts $out "macro [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    continue
  }
  if {[$master getType] ne "CORE" || [string match sg13g2_fill* [$master getName]]
      || [string match sg13g2_decap* [$master getName]]} continue
  puts $out "cell [$inst getName] [$master getName] [centre $inst] [$inst isDoNotTouch]"
  if {![string match spare_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
    if {$net eq "NULL"} {
      puts $out "pin [$inst getName] [[$iterm getMTerm] getName] $direction - - 0"
      continue
    }
    set driver -
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [[$other getInst] getName]
      } else {
        incr loads
      }
    }
    incr loads [llength [$net getBTerms]]
    puts $out "pin [$inst getName] [[$iterm getMTerm] getName] $direction [$net getName] $driver $loads"
  }
}

# ---------------------------------------------------------------- clock leaves
# Nets of the clk_acq tree that clock a register, through buffers,
# inverters and clock gates.
proc is_register {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL"}]
}

set ::acq_registers [dict create]
set nets [list [[$block findBTerm clk_acq] getNet]]
set seen [dict create]
while {[llength $nets]} {
  set net  [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set loads 0
  set registers 0
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend pins [pin_xy $iterm]
      continue
    }
    incr loads
    lappend pins [pin_xy $iterm]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {[is_register $inst]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
        dict set ::acq_registers [$inst getName] 1
      }
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
    }
  }
  if {$registers} {
    puts $out "leaf [$net getName] $loads [join [lmap pin $pins { join $pin , }] " "]"
  }
}
foreach name [lsort [dict keys $::acq_registers]] {
  puts $out "acq_register $name"
}

# ---------------------------------------------------------------- reset nets
# Nets that clear clk_acq registers, and the buffers and inverters ahead of
# them. The synchroniser's output passes the scan-mode bypass gate first.
proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]
}

set reset_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "RESET_B" && [dict exists $::acq_registers [[$iterm getInst] getName]]} {
      dict set reset_nets [$net getName] 1
      break
    }
  }
}
set todo [dict keys $reset_nets]
while {[llength $todo]} {
  set net  [$block findNet [lindex $todo 0]]
  set todo [lrange $todo 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] || ![is_repeater [$iterm getInst]]} continue
    set input [[$iterm getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    set name [[$input getNet] getName]
    if {![dict exists $reset_nets $name]} {
      dict set reset_nets $name 1
      lappend todo $name
    }
  }
}
foreach name [lsort [dict keys $reset_nets]] {
  set net [$block findNet $name]
  set loads 0
  set resets 0
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [pin_xy $iterm]
    if {[$iterm isOutputSignal]} continue
    incr loads
    if {[[$iterm getMTerm] getName] eq "RESET_B"} { incr resets }
  }
  puts $out "reset $name $loads $resets [join [lmap pin $pins { join $pin , }] " "]"
}
close $out
