# ============================================================================
# power_sources.tcl
# Static drop feed points under the chip's TopMetal2 rails
# ============================================================================

# The chip's TopMetal2 rails run horizontally at a 100 um pitch for each net,
# VDD and VSS alternating 50 um apart. Each crossing with a block TopMetal1
# strap of the same net is a feed point. Writes the [power] sources as TOML.
read_db $::env(POWER_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set pitch  100.0
set first  [dict create VDD 25.0 VSS 75.0]
set out    [open $::env(POWER_SOURCES_OUT) w]

foreach name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      if {[$box getDir] ne 1 && [$box getDY] <= [$box getDX]} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                           [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  set points {}
  for {set y [dict get $first $name]} {$y < [$die yMax] / double($dbu)} {set y [expr {$y + $pitch}]} {
    foreach strap [lsort -real -index 0 $straps] {
      lassign $strap x low high
      if {$y >= $low && $y <= $high} { lappend points [format {["TopMetal1", %.3f, %.3f]} $x $y] }
    }
  }
  utl::info FLW 9060 "$name: [llength $straps] TopMetal1 straps, [llength $points] feed points"
  puts $out "sources.$name = \[\n  [join $points ",\n  "]\n\]"
}
close $out
