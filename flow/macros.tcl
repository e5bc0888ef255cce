# ============================================================================
# macros.tcl
# SRAM columns, halos and channel blockages
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set masters [dict create \
  wide    RM_IHPSG13_1P_256x64_c2_bm_bist \
  work    RM_IHPSG13_1P_256x48_c2_bm_bist \
  twiddle RM_IHPSG13_1P_256x32_c2_bm_bist]

# ---------------------------------------------------------------- columns
# Each column is a stack of facing pairs, listed from the top. The upper macro
# keeps its pins down (R0) and the lower one is mirrored to face it (MX).
set fft_column {
  {u_fft.u_cs0 wide}    {u_fft.u_cs1 wide}
  {u_fft.u_tw  twiddle} {u_fft.u_wb0 work}
  {u_fft.u_wb1 work}    {u_fft.u_wb2 work}
  {u_fft.u_wb3 work}    {}
}
set matrix_column {
  {u_corner_turn.u_cm0 wide} {u_corner_turn.u_cm1 wide}
  {u_corner_turn.u_cm2 wide} {u_corner_turn.u_cm3 wide}
  {u_grid.u_ng0 wide}        {u_grid.u_ng1 wide}
  {u_grid.u_ng2 wide}        {u_grid.u_ng3 wide}
}

set column_w  805.0
set halo      $::env(MACRO_HALO_UM)
set channel   80.0
set back_gap  20.0
set macro_h   118.78
set pair_h    [expr {2 * $macro_h + $channel}]
set column_h  [expr {4 * $pair_h + 3 * $back_gap}]
set site_x    0.48
set row_y     3.78

# ---------------------------------------------------------------- zones
set core   [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_w [expr {[$core dx] / double($dbu)}]
set core_h [expr {[$core dy] / double($dbu)}]

set scale      [expr {($core_w - 2 * $column_w) / (110.0 + 350.0 + 345.0)}]
set fft_x      [expr {$core_x + 110.0 * $scale}]
set matrix_x   [expr {$fft_x + $column_w + 350.0 * $scale}]
set column_top [expr {$core_y + ($core_h + $column_h) / 2}]
set column_top [expr {$core_y + round(($column_top - $core_y) / $row_y) * $row_y}]

if {$column_h + 2 * $halo > $core_h || $scale <= 0} {
  utl::error FLW 9010 "the macro columns do not fit a core of $core_w x $core_h um"
}

# ---------------------------------------------------------------- placement
# Found by instance and master name. Narrower macros keep to the column's
# east side, towards the FFT datapath. The column's top edge is on a row and
# every macro's west edge on a site, so with the exact channel and pair gaps
# each corner lies on the manufacturing grid.
proc find_macro {block wrapper master} {
  set name "${wrapper}.u_macro"
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 9011 "no macro $name"
  }
  if {[[$inst getMaster] getName] ne $master} {
    utl::error FLW 9012 "$name is a [[$inst getMaster] getName], not a $master"
  }
  return $inst
}

set placed {}
set pairs  {}
foreach column [list $fft_column $matrix_column] column_x [list $fft_x $matrix_x] {
  set slot 0
  foreach entry $column {
    set pair  [expr {$slot / 2}]
    set upper [expr {$slot % 2 == 0}]
    incr slot
    if {$entry eq ""} continue

    lassign $entry wrapper kind
    set inst   [find_macro $block $wrapper [dict get $masters $kind]]
    set width  [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set pair_top [expr {$column_top - $pair * ($pair_h + $back_gap)}]
    if {$upper} {
      set y [expr {$pair_top - $macro_h}]
      set orient R0
    } else {
      set y [expr {$pair_top - $pair_h}]
      set orient MX
    }
    set x [expr {$column_x + $column_w - $halo - $width}]
    set x [expr {$core_x + floor(($x - $core_x) / $site_x) * $site_x}]

    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend placed $inst
    dict lappend pairs "$column_x $pair" $inst
    utl::info FLW 9013 [format "%-28s %-32s %s at (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] $orient $x $y]
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch $placed $inst] < 0} {
    utl::error FLW 9014 "macro [$inst getName] has no slot in the columns"
  }
}

# ---------------------------------------------------------------- halos
# No rows within the halo, so nothing is placed against an SRAM edge.
cut_rows -halo_width_x $halo -halo_width_y $halo

# ---------------------------------------------------------------- channels
# The placer floods the channels between facing macros with unrelated logic,
# which then overflows at the channel mouths. A soft blockage caps the density
# there (the detailed placer ignores it), leaving room for the macro registers.
set channel_density 40.0
dict for {key pair} $pairs {
  if {[llength $pair] < 2} continue
  set top    [[lindex $pair 0] getBBox]
  set bottom [[lindex $pair 1] getBBox]
  set blockage [odb::dbBlockage_create $block \
    [expr {min([$top xMin], [$bottom xMin])}] [$bottom yMax] \
    [expr {max([$top xMax], [$bottom xMax])}] [$top yMin]]
  $blockage setSoft
  $blockage setMaxDensity $channel_density
}
