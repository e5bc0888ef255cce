# ============================================================================
# spef_open.tcl
# Nets whose extracted resistors leave a pin apart
# ============================================================================

# SPEF file -> dict of the nets whose resistor network leaves pins of
# *CONN apart from the driver, each with those pins (instance/pin)
proc spef_open_pins {file} {
  set names [dict create]
  set open [dict create]
  set channel [open $file r]
  set section ""
  set net ""
  while {[gets $channel line] >= 0} {
    set first [lindex [split $line " "] 0]
    switch -- $first {
      "*NAME_MAP" { set section map; continue }
      "*D_NET" {
        set section conn
        set net [lindex [split $line " "] 1]
        array unset parent
        set pins {}
        set driver ""
        continue
      }
      "*CONN" { set section conn; continue }
      "*CAP" { set section cap; continue }
      "*RES" { set section res; continue }
      "*END" {
        if {$net ne ""} {
          set driver_root [spef_find parent [expr {$driver ne "" ? $driver : [lindex $pins 0]}]]
          set stray {}
          foreach pin $pins {
            if {[spef_find parent $pin] ne $driver_root} { lappend stray [spef_pin_name $names $pin] }
          }
          if {[llength $stray]} {
            dict set open [expr {[dict exists $names $net] ? [dict get $names $net] : $net}] $stray
          }
        }
        set section ""
        set net ""
        continue
      }
    }
    if {$section eq "map"} {
      if {[string index $line 0] eq "*"} {
        lassign [split $line " "] id name
        dict set names $id $name
      } elseif {[string trim $line] ne ""} {
        set section ""
      }
    } elseif {$section eq "conn"} {
      if {$first in {"*I" "*P"}} {
        set fields [split $line " "]
        lappend pins [lindex $fields 1]
        if {[lindex $fields 2] eq "O"} { set driver [lindex $fields 1] }
      }
    } elseif {$section eq "res"} {
      set fields [split $line " "]
      if {[llength $fields] >= 4} {
        set a [spef_find parent [lindex $fields 1]]
        set b [spef_find parent [lindex $fields 2]]
        if {$a ne $b} { set parent($a) $b }
      }
    }
  }
  close $channel
  return $open
}

proc spef_find {array_name node} {
  upvar $array_name parent
  while {[info exists parent($node)]} { set node $parent($node) }
  return $node
}

proc spef_pin_name {names pin} {
  lassign [split $pin ":"] instance term
  if {[dict exists $names $instance]} { set instance [dict get $names $instance] }
  return $instance/$term
}

proc spef_open_nets {file} {
  return [dict keys [spef_open_pins $file]]
}
