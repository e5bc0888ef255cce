# ============================================================================
# spare_cells.tcl
# Spare cell clusters for metal-only changes
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]
set work  $::env(RESULTS_DIR)

# ---------------------------------------------------------------- plan input
set plan_in [open $work/spare_plan.in w]
set core [$block getCoreArea]
puts $plan_in [format "core %.3f %.3f %.3f %.3f" [expr {[$core xMin] / double($dbu)}] \
                 [expr {[$core yMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}] \
                 [expr {[$core yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    puts $plan_in [format "macro %s %s %.3f %.3f %.3f %.3f" [$inst getName] [$inst getOrient] \
                     [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                     [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  } elseif {[$master getType] eq "CORE"} {
    puts $plan_in [format "cell %.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                     [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
close $plan_in

exec python3 $::env(PROJECT_ROOT)/flow/spare_plan.py $work/spare_plan.in $work/spare_plan.txt \
  --halo $::env(MACRO_HALO_UM) >@ stdout

# ---------------------------------------------------------------- cluster contents
# Each group of inputs shares one tie cell of at most eight loads (Liberty's
# fanout limit). Flops have D, SCD, SCE, CLK and RESET_B low, so they stay in
# reset and out of the clock tree; every gate's output is static.
set full_cells {
  flop0 sg13g2_sdfrbpq_1  flop1 sg13g2_sdfrbpq_1
  nand0 sg13g2_nand2_1    nand1 sg13g2_nand2_1
  nor0  sg13g2_nor2_1     nor1  sg13g2_nor2_1
  inv0  sg13g2_inv_1      inv1  sg13g2_inv_1
  aoi   sg13g2_a21oi_1    oai   sg13g2_o21ai_1
  mux   sg13g2_mux2_1     xor   sg13g2_xor2_1
  buf   sg13g2_buf_4
}
set full_ties {
  lo0 sg13g2_tielo {flop0/D flop0/SCD flop0/SCE flop0/CLK flop0/RESET_B flop1/D flop1/SCD flop1/SCE}
  lo1 sg13g2_tielo {flop1/CLK flop1/RESET_B mux/A0 mux/A1 mux/S xor/A xor/B buf/A}
  lo2 sg13g2_tielo {nand0/A nand0/B nand1/A nand1/B nor0/A nor0/B nor1/A nor1/B}
  hi0 sg13g2_tiehi {inv0/A inv1/A aoi/A1 aoi/A2 aoi/B1 oai/A1 oai/A2 oai/B1}
}
set gate_cells [lrange $full_cells 4 end]
set gate_ties {
  lo1 sg13g2_tielo {mux/A0 mux/A1 mux/S xor/A xor/B buf/A}
  lo2 sg13g2_tielo {nand0/A nand0/B nand1/A nand1/B nor0/A nor0/B nor1/A nor1/B}
  hi0 sg13g2_tiehi {inv0/A inv1/A aoi/A1 aoi/A2 aoi/B1 oai/A1 oai/A2 oai/B1}
}

# Cells of a cluster are set in two rows at the site, about 36 um each, and
# legalised with the rest of the design afterwards.
proc spare_cluster {prefix x y cells ties} {
  upvar block block dbu dbu db db
  set row_height [expr {round(3.78 * $dbu)}]
  set members {}
  foreach {role master_name} $cells { lappend members $role $master_name }
  foreach {role master_name pins} $ties { lappend members $role $master_name }
  set width 0
  foreach {role master_name} $members {
    incr width [[$db findMaster $master_name] getWidth]
  }
  set row_width [expr {$width / 2}]
  set left [expr {round($x * $dbu) - $row_width / 2}]
  set cursor $left
  set row_y [expr {round($y * $dbu) - $row_height}]
  foreach {role master_name} $members {
    set master [$db findMaster $master_name]
    if {$cursor - $left > $row_width} {
      set cursor $left
      incr row_y $row_height
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$role]
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus PLACED
    incr cursor [$master getWidth]
  }
  foreach {role master_name pins} $ties {
    set tie [$block findInst ${prefix}_$role]
    set net [odb::dbNet_create $block ${prefix}_${role}_net]
    $net setSigType SIGNAL
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    foreach pin $pins {
      lassign [split $pin /] role mterm
      [[$block findInst ${prefix}_$role] findITerm $mterm] connect $net
    }
    $net setDoNotTouch 1
  }

  # Global connection skips dont_touch cells, so the supplies are joined here.
  foreach {role master_name} $members {
    foreach iterm [[$block findInst ${prefix}_$role] getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type eq "POWER"} { $iterm connect [$block findNet VDD] }
      if {$type eq "GROUND"} { $iterm connect [$block findNet VSS] }
    }
  }

  # A dont_touch flop stops the tree builder (ODB-0370), so flops stay free.
  foreach {role master_name} $members {
    if {$master_name ne "sg13g2_sdfrbpq_1"} {
      [$block findInst ${prefix}_$role] setDoNotTouch 1
    }
  }
}

# ---------------------------------------------------------------- clusters
set plan [open $work/spare_plan.txt]
set full 0
set gates 0
while {[gets $plan line] >= 0} {
  lassign $line kind zone x y
  if {$kind eq "full"} {
    spare_cluster spare_f$full $x $y $full_cells $full_ties
    incr full
  } else {
    spare_cluster spare_g$gates $x $y $gate_cells $gate_ties
    incr gates
  }
}
close $plan
utl::info FLW 9110 "spare cells: $full full clusters, $gates gate-only clusters"
