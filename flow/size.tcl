# ============================================================================
# size.tcl
# Derives the core size from the synthesized area
# ============================================================================

set utilization  0.53
set aspect_ratio 1.6
set margin       10.08
set site_x       0.48
set row_y        3.78

read_db $::env(RESULTS_DIR)/1_synth.odb
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# ---------------------------------------------------------------- scan-inserted cell area
# As at the floorplan: one tie cell for each tied pin, the synthesis buffers
# removed, and every flop swapped to its scan twin.
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells [file dirname $tie]] 0] library]]
  repair_tie_fanout -separation 0 $library/$tie
}
remove_buffers
scan_replace

set block   [ord::get_db_block]
set dbu     [[ord::get_db_tech] getDbUnitsPerMicron]
set cells   0
set flops   0
set cell_um2  0.0
set macro_um2 0.0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_um2 [expr {$macro_um2 + $area}]
  } else {
    set cell_um2 [expr {$cell_um2 + $area}]
    incr cells
    if {[string match sg13g2_sdf* [$master getName]]} { incr flops }
  }
}

# ---------------------------------------------------------------- core and die
set core_um2 [expr {($cell_um2 + $macro_um2) / $utilization}]
set width    [expr {ceil(sqrt($core_um2 * $aspect_ratio) / $site_x) * $site_x}]
set height   [expr {ceil($width / $aspect_ratio / $row_y) * $row_y}]
set die_x    [expr {$width + 2 * $margin}]
set die_y    [expr {$height + 2 * $margin}]

set out [open $::env(FLOW_DIR)/floorplan.mk w]
puts $out "# ============================================================================"
puts $out "# floorplan.mk"
puts $out "# Core size derived from the measured cell area"
puts $out "# ============================================================================"
puts $out ""
puts $out "# Written by 'make size' from the synthesized netlist with its tie cells split,"
puts $out "# buffers removed and flops swapped: [format %d $cells] cells ([format %d $flops] flops), [format %.0f $cell_um2] um2"
puts $out "# of cells and [format %.0f $macro_um2] um2 of macros at [expr {round($utilization * 100)}]% of the core."
puts $out ""
puts $out [format "export CELL_AREA_UM2  = %.0f" $cell_um2]
puts $out [format "export MACRO_AREA_UM2 = %.0f" $macro_um2]
puts $out [format "export CORE_UTIL_PCT  = %.0f" [expr {$utilization * 100}]]
puts $out [format "export CORE_WIDTH_UM  = %.2f" $width]
puts $out [format "export CORE_HEIGHT_UM = %.2f" $height]
puts $out [format "export CORE_MARGIN_UM = %.2f" $margin]
puts $out [format "export DIE_AREA       = 0 0 %.2f %.2f" $die_x $die_y]
puts $out [format "export CORE_AREA      = %.2f %.2f %.2f %.2f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
close $out

puts [format "core %.2f x %.2f um, cells %.0f um2, macros %.0f um2" $width $height $cell_um2 $macro_um2]
