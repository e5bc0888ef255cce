# ============================================================================
# clock_trim_procs.tcl
# Taps of the clk_acq register tree and the cell at each tap's input
# ============================================================================

proc trim_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Tap -> clock pins of the clk_acq registers below it, SRAMs left out; the
# registers below no tap under "-".
proc trim_groups {} {
  set groups [dict create]
  foreach pin [all_registers -clock clk_acq -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm CLK] getNet]
    set tap -
    while {1} {
      set driver [trim_driver $net]
      if {$driver eq "" || [string match *slgcp* [[$driver getMaster] getName]]} break
      if {[string match clktap_* [$driver getName]]} {
        set tap [$driver getName]
        break
      }
      set input [$driver findITerm A]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
    dict lappend groups $tap [get_full_name $pin]
  }
  return $groups
}

# The balance cell at a tap's input (clkdly_* from the tree, clktrim_* from
# a trim), or ""
proc trim_cell_of {tap} {
  set inst [[ord::get_db_block] findInst $tap]
  set driver [trim_driver [[$inst findITerm A] getNet]]
  if {$driver ne "" && [regexp {^clk(dly|trim)_} [$driver getName]]} { return $driver }
  return ""
}

# A cell of master $cell ahead of the tap's input A, on the tap's place or
# at $location with $orient. The orientation goes first: setting it moves
# the location.
proc trim_insert {tap name cell {location {}} {orient R0}} {
  set block [ord::get_db_block]
  set inst [$block findInst $tap]
  set input [$inst findITerm A]
  set feed [$input getNet]
  set new [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $new setOrient $orient
  $new setLocation {*}[expr {[llength $location] ? $location : [$inst getLocation]}]
  $new setPlacementStatus PLACED
  $new setSourceType NETLIST
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  $input disconnect
  $input connect $net
  [$new findITerm X] connect $net
  [$new findITerm A] connect $feed
  return $new
}

# The cell's loads go back onto its input net; cell and output net are deleted
proc trim_remove {cell} {
  set feed [[$cell findITerm A] getNet]
  set net [[$cell findITerm X] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $feed
    }
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
}

# Sets a tap's input cell ("none" or a master) and its own cell as given,
# naming a new input cell $name. Returns the names of the cells changed,
# added or removed, or nothing where the tap is as given already.
proc trim_apply {tap cell tap_cell name} {
  set block [ord::get_db_block]
  set tap_inst [$block findInst $tap]
  if {$tap_inst eq "NULL"} { utl::error FLW 9221 "clock trim: no tap $tap" }
  set present [trim_cell_of $tap]
  set was [expr {$present eq "" ? "none" : [[$present getMaster] getName]}]
  set was_tap [[$tap_inst getMaster] getName]
  set edits {}
  set touch [$tap_inst isDoNotTouch]
  $tap_inst setDoNotTouch 0
  if {$cell ne $was} {
    if {$present ne ""} {
      set present_touch [$present isDoNotTouch]
      $present setDoNotTouch 0
      lappend edits [$present getName]
    }
    if {$cell eq "none"} {
      trim_remove $present
    } elseif {$present eq ""} {
      set new [trim_insert $tap $name $cell]
      $new setDoNotTouch $touch
      lappend edits $name
    } else {
      $present swapMaster [[ord::get_db] findMaster $cell]
      $present setDoNotTouch $present_touch
    }
  }
  if {$tap_cell ne $was_tap} {
    $tap_inst swapMaster [[ord::get_db] findMaster $tap_cell]
    lappend edits $tap
  }
  $tap_inst setDoNotTouch $touch
  if {[llength $edits]} {
    utl::info FLW 9222 "clock trim: $tap input $was -> $cell, tap $was_tap -> $tap_cell"
  }
  return $edits
}

# The lines of a choice file of flow/clock_trim.py: tap, input cell, tap cell
proc trim_choices {path} {
  set handle [open $path]
  set lines [lsearch -all -inline -not -regexp [split [read $handle] \n] {^(#|$)}]
  close $handle
  return [lmap line $lines { split $line \t }]
}
