# ============================================================================
# clock_report.tcl
# Clock insertion, skew, macro offset and leaf margin
# ============================================================================

set corner $::env(CORNER)
set odb $::env(CLOCK_ODB)
set sdc [expr {[info exists ::env(CLOCK_SDC)] && $::env(CLOCK_SDC) ne "" ? $::env(CLOCK_SDC) : "[file rootname $odb].sdc"}]
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set skew_limit 0.150
set macro_early_min [dict get {slow 0.70 fast 0.35} $corner]
set macro_early_max [dict get {slow 1.20 fast inf} $corner]
set macro_target [expr {$corner eq "slow" ? "$macro_early_min to $macro_early_max" : "at least $macro_early_min"}]

# ---------------------------------------------------------------- design and views
read_db $odb

set macros {}
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}

read_liberty $platform_dir/lib/[dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner].lib
foreach master [dict keys $macro_masters] {
  read_liberty $sram_dir/lib/${master}_[dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner].lib
}

read_sdc $sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Arrivals are nominal: the SDC's derates are removed so that early and late
# agree, and the offsets compare like with like.
unset_timing_derate
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- arrivals
# Latest rising arrival at each pin in ns, with the pins that have none.
proc rising_arrivals {pins} {
  set times {}
  set missing 0
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {[string is double -strict $time] && abs($time) < 1e6} {
      lappend times $time
    } else {
      incr missing
    }
  }
  return [list $times $missing]
}

set failures 0
puts "corner $corner, $odb"

foreach clock {clk_acq clk_smp} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_full_name [get_cells -of_objects $pin]] ni $macros} {
      lappend pins $pin
    }
  }
  lassign [rising_arrivals $pins] times missing
  if {![llength $times]} {
    puts "FAIL $clock: no register clock pin has an arrival"
    incr failures
    continue
  }

  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean($clock) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set skew [expr {$high - $low}]
  set verdict [expr {$skew <= $skew_limit && !$missing ? "PASS" : "FAIL"}]
  puts [format "%s %s: %d registers, insertion min %.3f mean %.3f max %.3f ns, skew %.3f ns (limit %.3f)" \
          $verdict $clock [llength $times] $low $mean($clock) $high $skew $skew_limit]
  if {$missing} {
    puts "FAIL $clock: $missing register clock pins without an arrival"
  }
  if {$verdict eq "FAIL"} {
    incr failures
  }
}

# ---------------------------------------------------------------- domains
# Insertion and skew of each clock domain of clk_acq: the registers below one
# clock gate, or below one head buffer or the port where no gate is passed.
# Informative only; the limit applies to the clock as a whole.
proc domain_of {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "port [[lindex [$net getBTerms] 0] getName]" }
    set master [[$driver getMaster] getName]
    if {[string match *slgcp* $master] || [string match clkhead_* [$driver getName]]} { return [$driver getName] }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { return [$driver getName] }
    set net [$input getNet]
  }
}

set domain_times [dict create]
foreach pin [all_registers -clock clk_acq -clock_pins] {
  if {[get_full_name [get_cells -of_objects $pin]] in $macros} continue
  lassign [rising_arrivals $pin] times missing
  if {$missing} continue
  dict lappend domain_times [domain_of $pin] [lindex $times 0]
}
puts "clk_acq domains: [dict size $domain_times]"
puts [format "  %-48s %9s %7s %7s %7s %7s" domain registers min mean max skew]
foreach domain [lsort [dict keys $domain_times]] {
  set times [dict get $domain_times $domain]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "  %-48s %9d %7.3f %7.3f %7.3f %7.3f" $domain [llength $times] $low \
          [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high [expr {$high - $low}]]
}

# ---------------------------------------------------------------- macro clock pins
# An offset is how much earlier than the mean clk_acq register the macro's clock arrives.
foreach macro [lsort $macros] {
  set pin [get_pins $macro/A_CLK]
  lassign [rising_arrivals $pin] times missing
  if {$missing || ![info exists mean(clk_acq)]} {
    puts "FAIL $macro/A_CLK: no arrival"
    incr failures
    continue
  }
  set early [expr {$mean(clk_acq) - [lindex $times 0]}]
  set verdict [expr {$early >= $macro_early_min && $early <= $macro_early_max ? "PASS" : "FAIL"}]
  puts [format "%s %s/A_CLK: arrival %.3f ns, %.3f ns before the registers (target %s)" \
          $verdict $macro [lindex $times 0] $early $macro_target]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}

# ============================================================================
# Leaf arrival shift and slack margin
# ============================================================================
# A metal change joins one flop to a clk_acq leaf net: one more clock pin
# and up to CLOCK_SHIFT_WIRE_UM of wire. Every leaf gets such a load at
# once, which is safe because a leaf buffer's input load does not change,
# so no leaf sees another's load.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Slack and arrivals from here on carry the SDC's derates, as in sign-off.
# The estimate leaves out the nets of ideal clocks, so it is made again
# once the clocks are propagated, whatever the SDC says.
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$found} { return [list $x $y] }
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---------------------------------------------------------------- leaves
set leaf_names {}
foreach pin [all_registers -clock clk_acq -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL"} continue
  set name [[$iterm getNet] getName]
  if {![info exists leaf_pins($name)]} {
    lappend leaf_names $name
    set leaf_net($name) [$iterm getNet]
  }
  lappend leaf_pins($name) $pin
}

set drivers [dict create]
set unbuffered 0
foreach name $leaf_names {
  set leaf_driver($name) NULL
  set leaf_sinks($name) 0
  set points {}
  foreach iterm [$leaf_net($name) getITerms] {
    lappend points [iterm_xy $iterm]
    if {[$iterm isOutputSignal]} {
      set leaf_driver($name) [$iterm getInst]
    } else {
      incr leaf_sinks($name)
    }
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set leaf_box($name) [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                         [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  set leaf_points($name) $points
  set cell [expr {$leaf_driver($name) eq "NULL" ? "port" : [[$leaf_driver($name) getMaster] getName]}]
  set leaf_cell($name) $cell
  dict incr drivers $cell
  if {![string match sg13g2_buf* $cell]} { incr unbuffered }
}

puts ""
puts [format "leaf nets of clk_acq: %d, %d registers, drivers %s" [llength $leaf_names] \
        [tcl::mathop::+ {*}[lmap name $leaf_names { llength $leaf_pins($name) }]] \
        [join [lmap {cell count} $drivers { format "%s %d" $cell $count }] ", "]]
if {![llength $leaf_names]} {
  puts "FAIL leaf shift: no clk_acq leaf net found"
  incr failures
}
if {$unbuffered} {
  puts "note: $unbuffered leaf nets are driven by a cell other than a buffer; they are checked alike"
}

# ---------------------------------------------------------------- spare zones
# Zones as the spare report takes them, the columns being the FFT and the
# matrix macros widened by their halo. Reach to the nearest full cluster by
# zone in um (design description, section 4.5).
set macro_halo_um 10.0
set reach_um {ingress 150.0 column 250.0 datapath 250.0 link 150.0}
set core [$block getCoreArea]
set fft_left ""; set fft_right ""; set matrix_left ""; set matrix_right ""
set keepouts {}
set halo [expr {round($macro_halo_um * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $halo}]
  set right [expr {[$box xMax] + $halo}]
  lappend keepouts [list $left [expr {[$box yMin] - $halo}] $right [expr {[$box yMax] + $halo}]]
  if {[string match u_fft.* [$inst getName]]} {
    set fft_left [expr {$fft_left eq "" ? $left : min($fft_left, $left)}]
    set fft_right [expr {$fft_right eq "" ? $right : max($fft_right, $right)}]
  } else {
    set matrix_left [expr {$matrix_left eq "" ? $left : min($matrix_left, $left)}]
    set matrix_right [expr {$matrix_right eq "" ? $right : max($matrix_right, $right)}]
  }
}

proc zone_of {x} {
  foreach {zone right} [list ingress $::fft_left column $::fft_right datapath $::matrix_left \
                          column $::matrix_right link inf] {
    if {$x < $right} { return $zone }
  }
}

set spare_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_f[0-9]+_flop[0-9]+$} [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend spare_flops [list $x $y [expr {[dict get $reach_um [zone_of $x]] * $dbu}]]
}
if {$fft_left eq "" || $matrix_left eq "" || ![llength $spare_flops]} {
  puts "FAIL leaf margin: no FFT or matrix macro, or no full spare cluster, to take the zones from"
  incr failures
}

# Leaves with a sink within reach of a full cluster's flop
set near_leaves {}
foreach name $leaf_names {
  set near 0
  foreach point $leaf_points($name) {
    lassign $point px py
    foreach flop $spare_flops {
      lassign $flop fx fy reach
      if {abs($px - $fx) + abs($py - $fy) <= $reach} {
        set near 1
        break
      }
    }
    if {$near} break
  }
  if {$near} { lappend near_leaves $name }
}

# ---------------------------------------------------------------- slack
set spef_dir [expr {[info exists ::env(CLOCK_SPEF_DIR)] ? $::env(CLOCK_SPEF_DIR) : ""}]
set spef_file [dict get {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef} $corner]
if {$spef_dir ne ""} {
  if {![file isfile $spef_dir/$spef_file]} {
    puts "FAIL leaf margin: no $spef_file in $spef_dir"
    puts "FAIL clock-report $corner: sign-off parasitics missing"
    exit 1
  }
  read_spef $spef_dir/$spef_file
  set slack_source "sign-off parasitics $spef_dir/$spef_file"

  # The placement estimate stays on any net that the file leaves out, so
  # every loaded net of the layout must be named in it.
  set named [dict create]
  set names [dict create]
  set handle [open $spef_dir/$spef_file]
  while {[gets $handle line] >= 0} {
    if {[string index $line 0] ne "*"} continue
    if {[regexp {^\*(\d+)\s+(\S+)} $line -> key name]} {
      dict set names *$key $name
    } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> name]} {
      if {[dict exists $names $name]} { set name [dict get $names $name] }
      dict set named [string map {\\ {}} $name] 1
    }
  }
  close $handle
  set missing {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}
        || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {![dict exists $named [string map {\\ {}} [$net getName]]]} { lappend missing [$net getName] }
  }
  if {[llength $missing]} {
    puts "FAIL leaf margin: [llength $missing] loaded nets without parasitics in $spef_file,\
      such as [join [lrange $missing 0 4] {, }]"
    incr failures
  }
} else {
  set slack_source "placement estimate, no sign-off parasitics given (CLOCK_SPEF_DIR)"
}

# A later clock on a leaf takes setup slack from the paths that its
# registers launch and hold slack from the checks at their data and reset
# pins; the other ends gain.
set check [dict get {slow setup fast hold} $corner]
foreach name $near_leaves {
  set worst inf
  foreach clock_pin $leaf_pins($name) {
    foreach pin [get_pins -of_objects [get_cells -of_objects $clock_pin]] {
      set direction [get_property $pin direction]
      if {$check eq "setup" && $direction eq "output"} {
        set slack [get_property $pin slack_max]
      } elseif {$check eq "hold" && $direction eq "input" && $pin ne $clock_pin} {
        set slack [get_property $pin slack_min]
      } else {
        continue
      }
      if {[finite $slack] && $slack < $worst} { set worst $slack }
    }
  }
  set leaf_slack($name) $worst
}

# The shift is the difference of two placement estimates, also where the
# slack is sign-off's.
if {$spef_dir ne ""} {
  estimate_parasitics -placement
}

# ---------------------------------------------------------------- shift
proc leaf_arrivals {names} {
  set arrivals {}
  foreach name $names {
    foreach pin $::leaf_pins($name) {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}
set before [leaf_arrivals $leaf_names]

# The extra load's clock pin sits CLOCK_SHIFT_WIRE_UM outside the box of
# the leaf's pins, so the estimated tree grows by at least that much
# wherever the sinks lie. The direction towards the core centre is tried
# first, then others in steps of 22.5 degrees and the four axes, until the
# cell lies in the core, off the macros and their halo, on the row and site
# grid. Where none fits (a wire longer than the core allows), the cell goes
# to the nearest free spot of the point towards the centre.
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set shift_wire_um [expr {[info exists ::env(CLOCK_SHIFT_WIRE_UM)] ? $::env(CLOCK_SHIFT_WIRE_UM) : 150}]
set wire [expr {$shift_wire_um * $dbu}]
set load_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set load_width [$load_master getWidth]
set pin_box [[$load_master findMTerm CLK] getBBox]
set pin_dx [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_dy [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

# Lower left corner on the grid for a clock pin near x y, rounded in the
# direction sx sy, or nothing where the cell would not fit
proc load_spot {x y sx sy} {
  set core $::core
  set x [expr {($x - $::pin_dx - [$core xMin]) / double($::site_width)}]
  set y [expr {($y - $::pin_dy - [$core yMin]) / double($::row_height)}]
  set x [expr {[$core xMin] + int($sx >= 0 ? ceil($x) : floor($x)) * $::site_width}]
  set y [expr {[$core yMin] + int($sy >= 0 ? ceil($y) : floor($y)) * $::row_height}]
  if {$x < [$core xMin] || $x + $::load_width > [$core xMax]
      || $y < [$core yMin] || $y + $::row_height > [$core yMax]} {
    return {}
  }
  foreach keepout $::keepouts {
    lassign $keepout left bottom right top
    if {$x + $::load_width > $left && $x < $right && $y + $::row_height > $bottom && $y < $top} {
      return {}
    }
  }
  return [list $x $y]
}

proc clamp {value low high} {
  return [expr {min(max($value, $low), $high)}]
}

set pi [expr {acos(-1)}]
set index 0
set distances {}
set crowded 0
foreach name $leaf_names {
  lassign $leaf_box($name) xmin ymin xmax ymax
  set heading [expr {atan2($centre_y - ($ymin + $ymax) / 2.0, $centre_x - ($xmin + $xmax) / 2.0)}]
  set spot {}
  set angles [lmap step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8} { expr {$heading + $step * $pi / 8} }]
  foreach angle [concat $angles [list 0 [expr {$pi / 2}] $pi [expr {-$pi / 2}]]] {
    set ux [expr {cos($angle) / (abs(cos($angle)) + abs(sin($angle)))}]
    set uy [expr {sin($angle) / (abs(cos($angle)) + abs(sin($angle)))}]
    set x [expr {($ux >= 0 ? $xmax : $xmin) + $wire * $ux}]
    set y [expr {($uy >= 0 ? $ymax : $ymin) + $wire * $uy}]
    set spot [load_spot $x $y $ux $uy]
    if {[llength $spot]} break
  }
  if {![llength $spot]} {
    incr crowded
    set ux [expr {cos($heading) / (abs(cos($heading)) + abs(sin($heading)))}]
    set uy [expr {sin($heading) / (abs(cos($heading)) + abs(sin($heading)))}]
    set x [clamp [expr {($ux >= 0 ? $xmax : $xmin) + $wire * $ux}] [$core xMin] [$core xMax]]
    set y [clamp [expr {($uy >= 0 ? $ymax : $ymin) + $wire * $uy}] [$core yMin] [$core yMax]]
    for {set reach 0} {![llength $spot] && $reach < [$core dx]} {incr reach $row_height} {
      foreach {sx sy} {0 0 -1 0 1 0 0 -1 0 1} {
        set spot [load_spot [expr {$x + $sx * $reach}] [expr {$y + $sy * $reach}] [expr {-$ux}] [expr {-$uy}]]
        if {[llength $spot]} break
      }
    }
  }
  if {![llength $spot]} {
    puts "FAIL leaf shift: no free spot for the extra load of $name"
    incr failures
    continue
  }

  set load [odb::dbInst_create $block $load_master clock_shift_load_$index]
  $load setLocation {*}$spot
  $load setPlacementStatus PLACED
  set clock [$load findITerm CLK]
  $clock connect $leaf_net($name)
  lassign [iterm_xy $clock] x y
  lappend distances [expr {(max($xmin - $x, 0, $x - $xmax) + max($ymin - $y, 0, $y - $ymax)) / double($dbu)}]
  incr index
}
estimate_parasitics -placement
set after [leaf_arrivals $leaf_names]

set position 0
set shifts {}
foreach name $leaf_names {
  set shift -inf
  foreach pin $leaf_pins($name) {
    set early [lindex $before $position]
    set late [lindex $after $position]
    incr position
    if {![finite $early] || ![finite $late]} {
      puts "FAIL leaf shift: no arrival at [get_full_name $pin] on $name"
      incr failures
      continue
    }
    set shift [expr {max($shift, $late - $early)}]
  }
  set leaf_shift($name) $shift
  if {[finite $shift]} { lappend shifts [list $name $shift] }
}

puts [format "leaf shift, %s corner: one sg13g2_sdfrbpq_1 clock pin and %.0f um of wire on every leaf, placement parasitics, SDC derates" \
        $corner $shift_wire_um]
if {[llength $shifts]} {
  set values [lmap entry $shifts { lindex $entry 1 }]
  puts [format "  load clock pin %.1f to %.1f um outside the leaf's pin box (mean %.1f), %d leaves without room at %.0f um" \
          [tcl::mathfunc::min {*}$distances] [tcl::mathfunc::max {*}$distances] \
          [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] $crowded $shift_wire_um]
  puts [format "  shift over %d leaves: max %.3f ns, mean %.3f ns" [llength $values] \
          [tcl::mathfunc::max {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  puts [format "  %-9s %-44s %-34s %-16s %5s" "shift(ns)" net driver cell sinks]
  foreach entry [lrange [lsort -real -decreasing -index 1 $shifts] 0 9] {
    lassign $entry name shift
    puts [format "  %9.3f %-44s %-34s %-16s %5d" $shift $name \
            [expr {$leaf_driver($name) eq "NULL" ? "-" : [$leaf_driver($name) getName]}] \
            $leaf_cell($name) $leaf_sinks($name)]
  }
}

# Every leaf's shift, for the record
if {[info exists ::env(CLOCK_SHIFT_FILE)] && $::env(CLOCK_SHIFT_FILE) ne ""} {
  set handle [open $::env(CLOCK_SHIFT_FILE) w]
  puts $handle [join {net driver cell sinks shift_ns} "\t"]
  foreach entry [lsort -index 0 $shifts] {
    lassign $entry name shift
    puts $handle [join [list $name [expr {$leaf_driver($name) eq "NULL" ? "-" : [$leaf_driver($name) getName]}] \
                        $leaf_cell($name) $leaf_sinks($name) [format %.4f $shift]] "\t"]
  }
  close $handle
}

# ---------------------------------------------------------------- margin
puts [format "leaf margin, %s corner: %s minus the leaf's shift, on %d leaves within reach of a full spare cluster" \
        $corner [dict get {setup "setup slack of the paths that its registers launch"
                           hold "hold slack at its registers' data and reset pins"} $check] [llength $near_leaves]]
puts "  slack from the $slack_source"
set margins {}
set unconstrained 0
foreach name $near_leaves {
  if {![finite $leaf_slack($name)]} {
    incr unconstrained
    continue
  }
  if {![finite $leaf_shift($name)]} continue
  lappend margins [list $name [expr {$leaf_slack($name) - $leaf_shift($name)}]]
}
set margins [lsort -real -index 1 $margins]
if {$unconstrained} {
  puts "  $unconstrained leaves without a constrained $check path"
}
set negative {}
foreach entry $margins {
  if {[lindex $entry 1] < 0} { lappend negative $entry }
}
if {![llength $margins]} {
  puts "FAIL leaf margin $corner: no leaf with a constrained $check path near a full spare cluster"
  incr failures
} else {
  lassign [lindex $margins 0] name margin
  set verdict [expr {[llength $negative] ? "FAIL" : "PASS"}]
  puts [format "%s leaf margin %s: smallest %.3f ns on %s (%s slack %.3f ns, shift %.3f ns, driver %s %s)" \
          $verdict $corner $margin $name $check $leaf_slack($name) $leaf_shift($name) \
          [expr {$leaf_driver($name) eq "NULL" ? "-" : [$leaf_driver($name) getName]}] $leaf_cell($name)]
  foreach entry [lrange $negative 0 9] {
    lassign $entry name margin
    puts [format "FAIL leaf margin %s: %s, %s slack %.3f ns less than its shift %.3f ns" \
            $corner $name $check $leaf_slack($name) $leaf_shift($name)]
  }
  if {[llength $negative] > 10} {
    puts "FAIL leaf margin $corner: [expr {[llength $negative] - 10}] more leaves with a negative margin"
  }
  if {[llength $negative]} { incr failures }
}

if {$failures} {
  puts "FAIL clock-report $corner: $failures checks failed"
  exit 1
}
puts "PASS clock-report $corner: skew, [llength $macros] macro offsets and [llength $margins] leaf margins within target"
