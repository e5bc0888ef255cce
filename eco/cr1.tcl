# ============================================================================
# cr1.tcl
# Grid saturation flag by metal only
# ============================================================================

# Sourced by flow/metal_eco.tcl on a copy of the second stepping's routed
# database. Every net is found by tracing from registers that keep their RTL
# names, and the script stops before any wire changes if one is missing.
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]

proc stop {message} {
  utl::error FLW 9320 "CR-1 cannot be made by metal alone: $message"
}

# ---------------------------------------------------------------- netlist helpers
proc plain {name} { return [string map {\\ {}} $name] }

proc master_of {inst} { return [[$inst getMaster] getName] }

# The one flop named as the register, followed by Yosys's cell suffix
proc register {name} {
  set found {}
  set prefix "$name\$"
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string equal -length [string length $prefix] $prefix [plain [$inst getName]]]
        && [$inst findITerm SCD] ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} { stop "register $name matches [llength $found] flops" }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { stop "[$inst getName]/$pin is on no net" }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc is_buffer {inst} { return [regexp {^sg13g2_(buf|dlygate)} [master_of $inst]] }

# The net at the root of a buffer tree, and every net of the tree
proc buffer_root {net} {
  set inst [driver $net]
  while {$inst ne "NULL" && [is_buffer $inst]} {
    set net [pin_net $inst A]
    set inst [driver $net]
  }
  return $net
}

proc buffer_tree {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [is_buffer $inst]} { lappend nets [pin_net $inst X] }
    }
  }
  return $nets
}

# Loads of a net that are not buffers, as {instance pin} pairs
proc logic_loads {root} {
  set found {}
  foreach net [buffer_tree $root] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [is_buffer $inst]} continue
      lappend found [list $inst [[$iterm getMTerm] getName]]
    }
  }
  return $found
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr count }
  }
  return $count
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc um {value} { return [format %.0f [expr {$value / double($::dbu)}]] }

# The net of a list with a free load (the kit's fanout limit is 8) whose
# nearest pin lies closest to a point
proc nearest_free {nets point what} {
  set best NULL
  set best_distance ""
  foreach net $nets {
    if {[load_count $net] >= 8} continue
    foreach iterm [$net getITerms] {
      set here [distance [centre [$iterm getInst]] $point]
      if {$best_distance eq "" || $here < $best_distance} {
        set best $net
        set best_distance $here
      }
    }
  }
  if {$best eq "NULL"} { stop "no $what net with a free load" }
  utl::info FLW 9321 "$what: [$best getName], [load_count $best] loads, [um $best_distance] um away"
  return $best
}

# Spare gates and their tie nets are dont_touch, which forbids rewiring, so
# the mark is lifted for the edit and set again at the end.
set ::untouched_insts [dict create]
set ::untouched_nets [dict create]
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { stop "[$inst getName] has no pin $pin" }
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    dict set ::untouched_insts [$inst getName] 1
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
      dict set ::untouched_nets [$old getName] 1
    }
    $iterm disconnect
  }
  $iterm connect $net
}

proc touch_again {} {
  set block [ord::get_db_block]
  foreach name [dict keys $::untouched_insts] { [$block findInst $name] setDoNotTouch 1 }
  foreach name [dict keys $::untouched_nets] { [$block findNet $name] setDoNotTouch 1 }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

# An unused full cluster still has its flop on its own tie cells.
proc nearest_cluster {point {skip {}}} {
  set best ""
  set best_distance ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(spare_f[0-9]+)_flop0$} [$inst getName] -> prefix] || $prefix in $skip} continue
    if {![string match ${prefix}_* [[driver [pin_net $inst D]] getName]]} continue
    set here [distance [centre $inst] $point]
    if {$best_distance eq "" || $here < $best_distance} {
      set best $prefix
      set best_distance $here
    }
  }
  if {$best eq ""} { stop "no unused full cluster" }
  utl::info FLW 9322 "cluster $best, [um $best_distance] um from the logic it joins"
  return $best
}

proc spare {prefix role} {
  set inst [[ord::get_db_block] findInst ${prefix}_$role]
  if {$inst eq "NULL"} { stop "spare ${prefix}_$role missing" }
  return $inst
}

# The one logic load of a net on a cell of a kind, at a pin (a pattern of
# pin names). With several allowed, the first by name is taken.
proc load_on {root pattern pin what {several 0}} {
  set found [dict create]
  foreach load [logic_loads $root] {
    lassign $load inst name
    if {[regexp "^($pin)\$" $name] && [regexp $pattern [master_of $inst]]} { dict set found [$inst getName] $inst }
  }
  if {[dict size $found] == 0 || ([dict size $found] > 1 && !$several)} {
    stop "$what: [dict size $found] loads of [$root getName] match"
  }
  return [dict get $found [lindex [lsort [dict keys $found]] 0]]
}

# Whether a net's fan-in cone, within some gates, reaches another net
proc reaches {net target depth} {
  set net [buffer_root $net]
  if {$net eq $target} { return 1 }
  set inst [driver $net]
  if {$depth == 0 || $inst eq "NULL" || [$inst findITerm SCD] ne "NULL"} { return 0 }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[reaches [$iterm getNet] $target [expr {$depth - 1}]]} { return 1 }
  }
  return 0
}

proc expect_driver {net pattern what} {
  set inst [driver [buffer_root $net]]
  if {$inst eq "NULL" || ![regexp $pattern [master_of $inst]]} {
    stop "$what: [$net getName] is not driven by $pattern"
  }
  return $inst
}

# ---------------------------------------------------------------- clamp by function
# The standard cells' output functions from the typical Liberty, as Tcl
# expressions over masks held in the array v
proc cell_functions {} {
  set path ""
  foreach file $::env(LIB_FILES) {
    if {[string match *sg13g2_stdcell_typ* [file tail $file]]} { set path $file }
  }
  if {$path eq ""} { stop "no typical standard-cell Liberty in LIB_FILES" }
  set functions [dict create]
  set cell ""
  set pin ""
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} continue
    if {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin]} continue
    if {[regexp {^\s*function\s*:\s*"([^"]+)"} $line -> text]} {
      set text [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {$v(&)}]
      dict set functions $cell $pin [string map {! ~ * & + |} $text]
    }
  }
  close $handle
  return $functions
}

proc random_word {width} {
  set word 0
  for {set bit 0} {$bit < $width} {incr bit 30} { set word [expr {($word << 30) | int(rand() * (1 << 30))}] }
  return [expr {$word & ((1 << $width) - 1)}]
}

# Nets of the grid adder's fan-out equal to clamp = addend_over | carry out
# of addend + old_value, or to its complement, found by simulating 512
# random words: a dict of net name -> 1 for clamp, 0 for its complement
proc clamp_nets {} {
  set functions [cell_functions]
  set width 512
  set mask [expr {(1 << $width) - 1}]
  expr {srand(1)}

  # Inputs: addend_over mostly low, so that the carry decides
  set value [dict create]
  set over_net [pin_net [register u_grid.addend_over] Q]
  set over [expr {[random_word $width] & [random_word $width] & [random_word $width]}]
  dict set value [$over_net getName] $over
  set inputs [list $over_net]
  set carry 0
  for {set bit 0} {$bit < 16} {incr bit} {
    set a_net [pin_net [register "u_grid.addend\[$bit\]"] Q]
    set b_net [pin_net [register "u_grid.old_value\[$bit\]"] Q]
    set a [random_word $width]
    set b [random_word $width]
    dict set value [$a_net getName] $a
    dict set value [$b_net getName] $b
    lappend inputs $a_net $b_net
    set carry [expr {($a & $b) | ($carry & ($a ^ $b))}]
  }
  set clamp [expr {$over | $carry}]

  # Fan-out cone through combinational cells
  set cone [dict create]
  set todo $inputs
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isOutputSignal] || [$master isBlock] || [$master isSequential]} continue
      if {[dict exists $cone [$inst getName]]} continue
      if {![dict exists $functions [$master getName]]} continue
      dict set cone [$inst getName] $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend todo [$output getNet] }
      }
    }
    if {[dict size $cone] > 5000} { stop "clamp search: cone over 5000 cells" }
  }

  # Evaluation in topological order; nets from outside the cone are random
  # or, on tie cells, constant
  set found [dict create]
  set pending [dict keys $cone]
  while {[llength $pending]} {
    set waiting {}
    foreach name $pending {
      set inst [dict get $cone $name]
      set ready 1
      array unset v
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL"} { set v($pin) 0; continue }
        if {![dict exists $value [$net getName]]} {
          set source [driver $net]
          if {$source ne "NULL" && [dict exists $cone [$source getName]]} { set ready 0; break }
          set constant ""
          if {$source ne "NULL" && [dict exists $functions [master_of $source]]} {
            set text [lindex [dict values [dict get $functions [master_of $source]]] 0]
            if {$text in {0 1}} { set constant [expr {$text ? $mask : 0}] }
          }
          dict set value [$net getName] [expr {$constant eq "" ? [random_word $width] : $constant}]
        }
        set v($pin) [dict get $value [$net getName]]
      }
      if {!$ready} { lappend waiting $name; continue }
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        set result [expr {[expr [dict get $functions [master_of $inst] $pin]] & $mask}]
        set net [$iterm getNet]
        dict set value [$net getName] $result
        if {$result == $clamp} { dict set found [$net getName] 1 }
        if {$result == ($clamp ^ $mask)} { dict set found [$net getName] 0 }
      }
    }
    if {[llength $waiting] == [llength $pending]} { stop "clamp search: the cone has a loop" }
    set pending $waiting
  }
  return $found
}

# ============================================================================
# Trace
# ============================================================================
# Grid unit: the clamp of the adder, the first-update strobe and the update
# strobe. The clamp is found by its function, since synthesis shapes it
# differently from one netlist to the next: up to release 1.3 it was an
# AOI221 that gave it inverted, in release 1.4 a NAND4 that gives it as it
# is. The complement is taken where both exist. Sign-off's equivalence
# check of the patched RTL judges the result.
set value_first  [register u_grid.value_first]
set stage_valid  [register {u_grid.stage_valid[4]}]

set clamp_found [clamp_nets]
if {![dict size $clamp_found]} { stop "no net of the grid adder's fan-out equals the clamp" }
set clamp_sense [expr {0 in [dict values $clamp_found] ? 0 : 1}]
set clamp_root ""
foreach name [lsort [dict keys $clamp_found]] {
  set net [buffer_root [$block findNet $name]]
  if {[dict get $clamp_found $name] == $clamp_sense && [dict exists $clamp_found [$net getName]]} {
    set clamp_root $net
    break
  }
}
if {$clamp_root eq ""} { stop "the clamp nets have no root among them" }
set clamp_gate [driver $clamp_root]

set first_load [expect_driver [pin_net $value_first D] {^sg13g2_o21ai} "value_first load"]
set first_gate [expect_driver [pin_net $first_load B1] {^sg13g2_nand3} "first-update strobe"]
set first_n    [pin_net $first_gate Y]
set strobe [buffer_root [pin_net $stage_valid Q]]
if {![reaches $first_n $strobe 3]} {
  stop "first-update strobe [$first_n getName] does not depend on stage_valid\[4\]"
}

set strobe_inverter [load_on $strobe {^sg13g2_inv} A "stage_valid\[4\] inverted" 1]
set strobe_n [pin_net $strobe_inverter Y]

# Link: the loaded bit 18 of next_data, inverted, on the data side of the
# result data register's load enable, and the word-9 select, found as the
# select of word 9 bit 17 (result_restart).
set result_bit   [register {u_link.seq_res_data[18]}]
set enable_gate  [expect_driver [pin_net $result_bit D] {^sg13g2_a21oi} "seq_res_data\[18\] load enable"]
set hold_gate    [expect_driver [pin_net $enable_gate B1] {^sg13g2_nor2} "seq_res_data\[18\] hold term"]
set hold_pins    [list [buffer_root [pin_net $hold_gate A]] [buffer_root [pin_net $hold_gate B]]]
if {[buffer_root [pin_net $result_bit Q]] ni $hold_pins} {
  stop "the hold term of seq_res_data\[18\] does not take its own output"
}
set next_data_n  [pin_net $enable_gate A1]

set restart   [register u_link.result_restart]
set restart_q [buffer_root [pin_net $restart Q]]
set word9_use [load_on $restart_q {^sg13g2_a22oi} {A1|A2|B1|B2} "word 9 bit 17 select"]
set partner   [dict create A1 A2 A2 A1 B1 B2 B2 B1]
set word9 ""
foreach iterm [$word9_use getITerms] {
  set pin [[$iterm getMTerm] getName]
  if {[dict exists $partner $pin] && [$iterm getNet] ne "NULL" && [buffer_root [$iterm getNet]] eq $restart_q} {
    set word9 [buffer_root [pin_net $word9_use [dict get $partner $pin]]]
  }
}
if {$word9 eq ""} { stop "word 9 bit 17 select: no pin of [$word9_use getName] on result_restart" }
expect_driver $word9 {^sg13g2_inv} "word-9 select"

foreach {name net} [list [expr {$clamp_sense ? "clamp" : "clamp_n"}] $clamp_root first_update_n $first_n stage_valid_n $strobe_n \
                      next_data_18_n $next_data_n word_9 $word9] {
  utl::info FLW 9323 "traced $name: [$net getName]"
}

# ============================================================================
# Spares
# ============================================================================
# The flag flop shares value_first's clock leaf and chain hop, so its
# cluster is the one nearest value_first.
set grid_cluster [nearest_cluster [centre $value_first]]
set link_cluster [nearest_cluster [centre $result_bit] [list $grid_cluster]]

# The clamp gate ends the grid adder's carry chain, the slowest path of the
# unit. The first metal change took the clamp at that gate's output to the
# flag cluster 258 um away, and the extra wire (65 fF on an a221oi_1)
# failed setup by 0.499 ns at 7.187 ns on 11 grid word registers. The clamp
# is therefore taken from a buffered copy, into a gate of the cluster
# nearest the clamp gate.
set clamp_cluster [nearest_cluster [centre $clamp_gate] [list $grid_cluster $link_cluster]]
set load_gate  [spare $clamp_cluster nor0]
set clamp_copies [lrange [buffer_tree $clamp_root] 1 end]
if {![llength $clamp_copies]} { stop "the clamp [$clamp_root getName] has no buffered copy" }
set clamp_tap [nearest_free $clamp_copies [centre $load_gate] "buffered clamp"]
set flag       [spare $grid_cluster flop0]
set keep_gate  [spare $grid_cluster aoi]
set next_gate  [spare $grid_cluster inv0]
set flag_drive [spare $grid_cluster buf]
set data_copy  [spare $link_cluster xor]
lassign [centre $flag_drive] grid_x grid_y
lassign [centre $data_copy] link_x link_y
set middle_cluster [nearest_cluster [list [expr {($grid_x + $link_x) / 2}] [expr {($grid_y + $link_y) / 2}]] \
                      [list $grid_cluster $link_cluster $clamp_cluster]]
set repeater   [spare $middle_cluster buf]
set data_inv   [spare $link_cluster inv0]
set data_gate  [spare $link_cluster aoi]
set here [centre $flag]

# Clock, reset and scan enable: a leaf of the grid unit's gated clock, the
# reset tree of clk_acq and the scan_en tree, each with a free load.
set leaf [pin_net $value_first CLK]
if {[load_count $leaf] >= 8} { stop "leaf clock net [$leaf getName] has no free load" }
utl::info FLW 9321 "grid leaf clock: [$leaf getName], [load_count $leaf] loads, [um [distance [centre $value_first] $here]] um away"

set reset_nets [dict create]
set scan_nets [dict create]
foreach inst [$block getInsts] {
  if {![string match u_grid.* [$inst getName]] || [$inst findITerm SCD] eq "NULL"} continue
  set reset [pin_net $inst RESET_B]
  if {![string match sg13g2_tie* [master_of [driver $reset]]]} { dict set reset_nets [$reset getName] $reset }
  set scan [pin_net $inst SCE]
  dict set scan_nets [$scan getName] $scan
}
proc by_name {nets} {
  set sorted {}
  foreach name [lsort [dict keys $nets]] { lappend sorted [dict get $nets $name] }
  return $sorted
}
set reset [nearest_free [by_name $reset_nets] $here "clk_acq reset"]
set scan_enable [nearest_free [by_name $scan_nets] $here "scan enable"]

# Chain hop: the flag flop goes in ahead of value_first, on its leaf.
set scan_input [pin_net $value_first SCD]

# ============================================================================
# Wires
# ============================================================================
# The flag loads clamp & stage_valid[4] | flag & ~(stage_valid[4] & first).
set flag_q      [new_net u_grid.grid_saturated]
set load_clamp  [new_net cr1_load_clamp]
set flag_keep_n [new_net cr1_flag_next_n]
set flag_next   [new_net cr1_flag_next]
set flag_link   [new_net cr1_flag_link]

# A clamp found as it is passes the cluster's second inverter first.
set clamp_n_tap $clamp_tap
if {$clamp_sense} {
  set clamp_inverter [spare $clamp_cluster inv1]
  set clamp_n_tap [new_net cr1_clamp_n]
  connect $clamp_inverter A $clamp_tap
  connect $clamp_inverter Y $clamp_n_tap
}
connect $load_gate A $strobe_n
connect $load_gate B $clamp_n_tap
connect $load_gate Y $load_clamp
connect $keep_gate A1 $flag_q
connect $keep_gate A2 $first_n
connect $keep_gate B1 $load_clamp
connect $keep_gate Y $flag_keep_n
connect $next_gate A $flag_keep_n
connect $next_gate Y $flag_next

connect $flag D $flag_next
connect $flag CLK $leaf
connect $flag RESET_B $reset
connect $flag SCE $scan_enable
connect $flag SCD $scan_input
connect $flag Q $flag_q
connect $value_first SCD $flag_q

connect $flag_drive A $flag_q
connect $flag_drive X $flag_link

# Word 9 bit 18: the enable gate takes ~(next_data[18] | flag & word 9).
set next_data [new_net cr1_next_data_18]
set next_data_new_n [new_net cr1_next_data_18_n]
connect $data_inv A $next_data_n
connect $data_inv Y $next_data
# The flag crosses from the grid to the link on a long wire. Ended on an
# AOI21 input (0.24 um2 of gate) it broke the Metal4 antenna ratio (235
# against 200), and on an XOR2 input (0.44 um2) still reached 204, which
# layer jumpers did not mend. The wire is therefore cut in two by the
# buffer of a cluster half way, and ends on the XOR2, whose other input
# stays on its tie-low cell.
set flag_relay [new_net cr1_flag_relay]
set flag_word9 [new_net cr1_flag_word9]
connect $repeater A $flag_link
connect $repeater X $flag_relay
connect $data_copy A $flag_relay
connect $data_copy X $flag_word9
connect $data_gate A1 $flag_word9
connect $data_gate A2 $word9
connect $data_gate B1 $next_data
connect $data_gate Y $next_data_new_n
connect $enable_gate A1 $next_data_new_n

touch_again
utl::info FLW 9324 "CR-1: flag on [$flag getName], grid gates of $grid_cluster and $clamp_cluster, repeater of $middle_cluster, link gates of $link_cluster"
