# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by placement after global placement
# ============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

# ---------------------------------------------------------------- clock domains
# Each scan flop takes the domain of the clock port that reaches its CLK pin,
# through clock gates and any buffer or inverter on the way.
set domain [dict create]
foreach port {clk_smp clk_acq} {
  set nets [list [[$block findBTerm $port] getNet]]
  set seen [dict create]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst findITerm SCD] ne "NULL"} {
        if {[[$iterm getMTerm] getName] eq "CLK"} { dict set domain [$inst getName] $port }
        continue
      }
      if {[[$inst getMaster] isBlock]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
}

set smp_flops {}
set acq_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set name [$inst getName]
  # Spare flops have a tied clock and join a chain only in a metal change.
  if {[string match spare_* $name]} continue
  if {![dict exists $domain $name]} {
    utl::error FLW 9020 "scan flop $name is clocked by neither clk_acq nor clk_smp"
  }
  set box [$inst getBBox]
  set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[dict get $domain $name] eq "clk_smp"} { lappend smp_flops $entry } else { lappend acq_flops $entry }
}

# ---------------------------------------------------------------- chain order
# A chain climbs the west half of its strip and comes back down the east half,
# so both of its ends lie near the south edge. Within a band of rows the order
# snakes across.
proc snake {flops band descending} {
  set order {}
  set bands [dict create]
  foreach flop $flops {
    dict lappend bands [expr {int([lindex $flop 2] / $band)}] $flop
  }
  set keys [lsort -integer [dict keys $bands]]
  if {$descending} { set keys [lreverse $keys] }
  set flip 0
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $bands $key]]
    if {$flip} { set row [lreverse $row] }
    set flip [expr {!$flip}]
    lappend order {*}$row
  }
  return $order
}

proc chain_order {flops band} {
  set flops [lsort -integer -index 1 $flops]
  set half  [expr {[llength $flops] / 2}]
  return [concat [snake [lrange $flops 0 [expr {$half - 1}]] $band 0] \
                 [snake [lrange $flops $half end] $band 1]]
}

set band [expr {4 * 3.78 * $dbu}]
set order [list [chain_order $smp_flops $band]]

set acq_flops [lsort -integer -index 1 $acq_flops]
set count [llength $acq_flops]
for {set chain 1} {$chain < $chains} {incr chain} {
  set first [expr {($chain - 1) * $count / ($chains - 1)}]
  set last  [expr {$chain * $count / ($chains - 1) - 1}]
  lappend order [chain_order [lrange $acq_flops $first $last] $band]
}

# ---------------------------------------------------------------- stitching
# A chain never ends on the first stage of a synchronizer, whose output would
# then leave the block unsynchronized.
proc first_stage {inst} {
  return [regexp {(^|\.)stage1(\$|_reg|\[|$)} [$inst getName]]
}

# A chain ends on a flop that the reset tree clears, so that scan_out is
# known after reset in function mode. A flop without a reset has RESET_B
# on a tie cell.
proc has_reset {inst} {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} { return 0 }
  set net [$reset getNet]
  if {[$net getSigType] in {POWER GROUND}} { return 0 }
  if {[llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 0 }
    return 1
  }
  return 0
}

proc chain_end {inst} {
  return [expr {![first_stage $inst] && [has_reset $inst]}]
}

proc output_net {block inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
  }
  return [$q getNet]
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops {}
  foreach entry [lindex $order $chain] { lappend flops [lindex $entry 0] }
  if {![llength $flops]} {
    utl::error FLW 9021 "scan chain $chain has no flops"
  }
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    if {[chain_end [lindex $flops $index]]} break
  }
  if {$index < 0} {
    utl::error FLW 9022 "scan chain $chain has no reset flop outside a synchronizer first stage"
  }
  set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {[$scan_in getNet] eq "NULL"} {
    $scan_in connect [odb::dbNet_create $block "scan_in\[$chain\]"]
  }
  set net [$scan_in getNet]
  foreach inst $flops {
    set scd [$inst findITerm SCD]
    if {[$scd getNet] ne "NULL"} { $scd disconnect }
    $scd connect $net
    set net [output_net $block $inst]
  }

  # The RTL ties scan_out low, so its tie cell goes once the port is taken over.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[string match sg13g2_tie* [$master getName]]} { odb::dbInst_destroy [$iterm getInst] }
    }
    if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
  }

  set domain_name [dict get $domain [[lindex $flops 0] getName]]
  puts $report "chain $chain $domain_name [llength $flops] flops, ends on [[lindex $flops end] getName]"
  utl::info FLW 9023 "scan chain $chain: $domain_name, [llength $flops] flops"
}
close $report
