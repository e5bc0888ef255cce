# ============================================================================
# floorplan.tcl
# Scan flop swap and pin placement after the floorplan
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- scan flops
# scan_replace crashes on IHP once the power grid exists, so it runs here.
scan_replace

set scan_en_net [[$block findBTerm scan_en] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  $enable connect $scan_en_net
  incr scan_flops
}
if {$scan_flops == 0} {
  utl::error FLW 9001 "scan_replace left no scan flop"
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} {
    utl::error FLW 9002 "[$inst getName] has no scan twin"
  }
}
utl::info FLW 9003 "$scan_flops flops swapped to their scan twins"

# ---------------------------------------------------------------- zones
# Zone widths from west to east. The two macro columns are fixed, and the
# logic zones share what is left of the core width in the planned ratio.
set core   [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_w [expr {[$core dx] / double($dbu)}]
set core_h [expr {[$core dy] / double($dbu)}]
set die    [$block getDieArea]
set die_w  [expr {[$die dx] / double($dbu)}]
set die_h  [expr {[$die dy] / double($dbu)}]

set column_w 805.0
set scale    [expr {($core_w - 2 * $column_w) / (110.0 + 350.0 + 345.0)}]
set ingress_w  [expr {110.0 * $scale}]
set datapath_w [expr {350.0 * $scale}]

# ---------------------------------------------------------------- pins
# Pins sit on the tracks (0.48 across on Metal2, 0.42 upward on Metal3),
# six tracks apart along the west and east edges and ten along the south.
proc ports {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return [lsort -dictionary $names]
}

set west  [concat clk_smp rst_smp_n [ports $block s_axis_*]]
set east  [concat rst_acq_n [ports $block seq_*]]
set south [concat scan_en scan_mode [ports $block scan_in*] [ports $block scan_out*]]

set pitch [expr {6 * 0.42}]
set y [expr {$core_y + $core_h / 2 - $pitch * ([llength $west] - 1) / 2}]
foreach name $west {
  set y [expr {round($y / 0.42) * 0.42}]
  place_pin -pin_name $name -layer Metal3 -location [list 0 $y] -pin_size {1.0 0.2} -force_to_die_boundary
  set y [expr {$y + $pitch}]
}

set y [expr {$core_y + $core_h / 2 - $pitch * ([llength $east] - 1) / 2}]
foreach name $east {
  set y [expr {round($y / 0.42) * 0.42}]
  place_pin -pin_name $name -layer Metal3 -location [list $die_w $y] -pin_size {1.0 0.2} -force_to_die_boundary
  set y [expr {$y + $pitch}]
}

set pitch [expr {10 * 0.48}]
set x [expr {$core_x + $ingress_w + $column_w + $datapath_w / 2 - $pitch * ([llength $south] - 1) / 2}]
foreach name $south {
  set x [expr {round($x / 0.48) * 0.48}]
  place_pin -pin_name $name -layer Metal2 -location [list $x 0] -pin_size {0.2 1.0} -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

set x [expr {round(($core_x + $core_w / 2) / 0.48) * 0.48}]
place_pin -pin_name clk_acq -layer Metal2 -location [list $x $die_h] -pin_size {0.2 1.0} -force_to_die_boundary

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 9004 "port [$bterm getName] has no place on an edge"
  }
}
