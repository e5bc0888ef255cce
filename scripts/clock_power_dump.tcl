# ============================================================================
# clock_power_dump.tcl
# Role and unit of every instance for the power breakdown
# ============================================================================

foreach library $::env(CLOCK_POWER_LIBERTY) { read_liberty $library }
read_db $::env(CLOCK_POWER_ODB)
set block [ord::get_db_block]

# Names as the power report prints them, without the escapes of the database
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc unit_of {name} {
  set plain [plain $name]
  set dot [string first . $plain]
  return [expr {$dot < 0 ? "" : [string range $plain 0 [expr {$dot - 1}]]}]
}

# ---------------------------------------------------------------- cell kinds
# A repeater is a Liberty buffer or inverter (delay cells included). A clock
# gate is a cell with a clock pin that clocks no register of its own
# (is_clock without is_register_clock), which holds for the integrated gates.
proc master_kind {master} {
  set name [$master getName]
  if {[dict exists $::kinds $name]} { return [dict get $::kinds $name] }
  set type [$master getType]
  if {[$master isBlock]} {
    set kind macro
  } elseif {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* $type]} {
    set kind physical
  } else {
    set cell [get_lib_cells -quiet */$name]
    if {$cell eq ""} {
      set kind [expr {[$master isSequential] ? "register" : "logic"}]
      dict set ::unread $name 1
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set kind repeater
    } else {
      set kind [expr {[$master isSequential] ? "register" : "logic"}]
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT"} continue
        set pin [get_lib_pins -quiet */$name/[$mterm getName]]
        if {$pin ne "" && [get_property $pin is_clock] && ![get_property $pin is_register_clock]} {
          set kind gate
        }
      }
    }
  }
  dict set ::kinds $name $kind
  return $kind
}

# Clock pin of a register (register) or of a clock gate (gate), else ""
proc clock_pin_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]]
  if {$pin eq "" || ![get_property $pin is_clock]} { return "" }
  return [expr {[get_property $pin is_register_clock] ? "register" : "gate"}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

# Every master is classified before the walk, so that a cell missing from
# the Liberty stops the dump rather than passing for logic.
set ::kinds  [dict create]
set ::unread [dict create]
foreach inst [$block getInsts] { master_kind [$inst getMaster] }
if {[dict size $::unread]} {
  set missing [lsort [dict keys $::unread]]
  error "no Liberty cell for [llength $missing] masters ([join [lrange $missing 0 4] {, }])"
}

# ---------------------------------------------------------------- clock networks
# Breadth first from each clock port through repeaters and clock gates. Per
# network cell: clock, parent cell (or the port), register clock pins and
# macro clock pins on its output, and the cells that it drives.
set network [dict create]
set leaf_nets {}
set stops 0
foreach port {clk_acq clk_smp} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock port $port not found or not connected"
  }
  set todo [list [list [$bterm getNet] $port]]
  while {[llength $todo]} {
    lassign [lindex $todo 0] net driver
    set todo [lrange $todo 1 end]
    set registers {}
    set macros 0
    set loads 0
    set children {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set kind [master_kind [$inst getMaster]]
      if {$kind eq "physical"} continue
      incr loads
      if {$kind eq "macro"} {
        incr macros
      } elseif {$kind eq "repeater" || ($kind eq "gate" && [clock_pin_kind $iterm] eq "gate")} {
        set name [$inst getName]
        if {[dict exists $network $name]} {
          error "[plain $name] is reached twice, from [dict get $network $name clock] and $port"
        }
        dict set network $name [dict create clock $port parent $driver kind $kind \
                                  registers {} macros 0 children {} loads 0]
        lappend children $name
        set out [output_net $inst]
        if {$out ne "NULL"} { lappend todo [list $out $name] }
      } elseif {$kind eq "register" && [clock_pin_kind $iterm] eq "register"} {
        set unit [unit_of [$inst getName]]
        lappend registers [expr {$unit eq "" ? "top" : $unit}]
      } else {
        incr stops
        puts "clock_power_dump: $port reaches [plain [$inst getName]]/[[$iterm getMTerm] getName], not followed"
      }
    }
    if {$driver ne $port} {
      dict set network $driver registers $registers
      dict set network $driver macros $macros
      dict set network $driver children $children
      dict set network $driver loads $loads
    }
    if {[llength $registers]} {
      lappend leaf_nets [list $net $driver $port $registers $loads]
    }
  }
}

# ---------------------------------------------------------------- heads
# Tap roots and clock gates head the compact subtrees. Every repeater above a
# head is trunk, whatever else it drives.
proc is_tap {name} {
  return [expr {[string match clktap_* $name] || [string match clkdly_* $name]
                || [string match clktrim_* $name]}]
}

set upper [dict create]
dict for {name cell} $network {
  if {[dict get $cell clock] ne "clk_acq"} continue
  if {![is_tap $name] && [dict get $cell kind] ne "gate"} continue
  set parent [dict get $cell parent]
  while {[dict exists $network $parent] && ![dict exists $upper $parent]} {
    dict set upper $parent 1
    set parent [dict get $network $parent parent]
  }
}

# Register and macro clock pins below a repeater, through repeaters only
proc cone {name} {
  set registers 0
  set macros 0
  set todo [list $name]
  while {[llength $todo]} {
    set cell [dict get $::network [lindex $todo 0]]
    set todo [lrange $todo 1 end]
    incr registers [llength [dict get $cell registers]]
    incr macros [dict get $cell macros]
    foreach child [dict get $cell children] {
      if {[dict get $::network $child kind] eq "repeater"} { lappend todo $child }
    }
  }
  return [list $registers $macros]
}

# ---------------------------------------------------------------- roles
# Tap roots, balance pads and the SRAM branch are plain buffers by structure,
# so their name prefixes decide. A repeater that reaches SRAMs and no register
# also counts as SRAM branch, whatever its name, because the repair after the
# tree can add buffers there.
set roles [dict create]
dict for {name cell} $network {
  set kind [dict get $cell kind]
  set registers [dict get $cell registers]
  if {[dict get $cell clock] eq "clk_smp"} {
    set role smp
  } elseif {$kind eq "gate"} {
    set role gate
  } elseif {[string match clkpad_* $name]} {
    set role pad
  } elseif {[string match clkmacro_* $name]} {
    set role macro_branch
  } elseif {[is_tap $name]} {
    set role tap
  } elseif {[dict get $cell loads] == 0} {
    set role dummy_load
  } elseif {[llength $registers]} {
    set role leaf
  } elseif {[dict exists $upper $name]} {
    set role trunk
  } else {
    lassign [cone $name] below_registers below_macros
    set role [expr {$below_registers == 0 && $below_macros > 0 ? "macro_branch" : "tap_inner"}]
  }
  dict set roles $name $role
}

# Majority unit of the sinks, ties to the first name
proc majority {units} {
  set counts [dict create]
  foreach unit $units { dict incr counts $unit }
  set best ""
  set most 0
  foreach unit [lsort [dict keys $counts]] {
    if {[dict get $counts $unit] > $most} {
      set best $unit
      set most [dict get $counts $unit]
    }
  }
  return $best
}

# ---------------------------------------------------------------- units
# Synthesis names most gates _N_ at the top level, so only registers, macros
# and a few gates carry their unit in the name. A cell without one takes the
# majority unit of the pins that it drives, level by level back from the
# named cells, and one that drives none of them takes that of its drivers.
# The rest (spares, ties of spares) stays at top. Fill, decap and antenna
# cells belong to no unit.
set units  [dict create]
set basis  [dict create]
set named  {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $network $name]} {
    set role [dict get $roles $name]
    set registers [dict get $network $name registers]
    if {$role in {leaf smp} && [llength $registers]} {
      dict set units $name [majority $registers]
      dict set basis $name sinks
    } else {
      dict set units $name clock
      dict set basis $name clock
    }
  } else {
    set kind [master_kind [$inst getMaster]]
    set role [expr {$kind eq "repeater" ? "logic" : $kind}]
    if {$role eq "gate"} {
      dict set units $name clock
      dict set basis $name clock
    } elseif {$role eq "physical"} {
      dict set units $name physical
      dict set basis $name none
    } elseif {[unit_of $name] ne ""} {
      dict set units $name [unit_of $name]
      dict set basis $name name
      lappend named $inst
    }
    dict set roles $name $role
  }
}

proc spread {frontier units basis direction} {
  upvar $units found
  upvar $basis how
  while {[llength $frontier]} {
    set votes [dict create]
    foreach inst $frontier {
      set unit [dict get $found [$inst getName]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
        if {$direction eq "fanout" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        foreach other [$net getITerms] {
          if {$direction eq "fanout" ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
          set name [[$other getInst] getName]
          if {[dict exists $found $name]} continue
          dict lappend votes $name $unit
        }
      }
    }
    set frontier {}
    dict for {name list} $votes {
      dict set found $name [majority $list]
      dict set how $name $direction
      lappend frontier [[ord::get_db_block] findInst $name]
    }
  }
}

spread $named units basis fanout
set known {}
foreach inst [$block getInsts] {
  if {[dict exists $units [$inst getName]] && [dict get $basis [$inst getName]] ni {clock sinks}} {
    lappend known $inst
  }
}
spread $known units basis fanin

# ---------------------------------------------------------------- dump
set out [open $::env(CLOCK_POWER_DUMP) w]
puts $out "# generated by scripts/clock_power_dump.tcl from $::env(CLOCK_POWER_ODB)"
puts $out [join {record name master role unit basis clock driver sinks loads} \t]

foreach inst [$block getInsts] {
  set name [$inst getName]
  set clock [expr {[dict exists $network $name] ? [dict get $network $name clock] : "-"}]
  if {[dict exists $units $name]} {
    set unit [dict get $units $name]
    set how  [dict get $basis $name]
  } else {
    set unit top
    set how  none
  }
  puts $out [join [list instance [plain $name] [[$inst getMaster] getName] [dict get $roles $name] \
                     $unit $how $clock - - -] \t]
}

foreach leaf $leaf_nets {
  lassign $leaf net driver clock registers loads
  if {[dict exists $network $driver]} {
    set master [[[$block findInst $driver] getMaster] getName]
    set role   [dict get $roles $driver]
  } else {
    set master port
    set role   port
  }
  puts $out [join [list leaf_net [plain [$net getName]] $master $role [majority $registers] sinks $clock \
                     [plain $driver] [llength $registers] $loads] \t]
}
close $out

# ---------------------------------------------------------------- summary
set counts [dict create]
foreach name [dict keys $network] { dict incr counts [dict get $roles $name] }
puts "clock_power_dump: [dict size $network] clock cells ([join [lmap {role count} [lsort -stride 2 $counts] {list $role $count}] {, }]), [llength $leaf_nets] leaf nets"
if {$stops} {
  puts "clock_power_dump: $stops clock loads off the tree were not followed"
}
