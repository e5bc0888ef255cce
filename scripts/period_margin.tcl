# ============================================================================
# period_margin.tcl
# Setup and hold of a routed database at a given clk_acq period, one corner a
# session, on sign-off's extracted parasitics: worst and total slack, the
# failing endpoints and the size of their fan-in cones.
#   CORNER=slow|fast MARGIN_ODB=... MARGIN_SPEF=... CLK_ACQ_PERIOD=7.187
#   MARGIN_SDC=constraints/func.sdc PLATFORM_DIR=... PDK_ROOT=...
# ============================================================================

set corner $::env(CORNER)
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set lib_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

read_db $::env(MARGIN_ODB)
read_liberty $platform_dir/lib/sg13g2_stdcell_${lib_corner}.lib
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set masters [[$inst getMaster] getName] 1 }
}
foreach master [dict keys $masters] {
  read_liberty $sram_dir/lib/${master}_${sram_corner}.lib
}
set ::clock_tree_built 1
read_sdc $::env(MARGIN_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(MARGIN_SPEF)

puts "corner $corner, clk_acq period [get_property [get_clocks clk_acq] period] ns"
foreach kind {max min} name {setup hold} {
  set wns [expr {[sta::worst_slack_cmd $kind] * 1e9}]
  set tns [expr {[sta::total_negative_slack_cmd $kind] * 1e9}]
  puts [format "%s: WNS %.3f ns, TNS %.3f ns" $name $wns $tns]
}

# Failing setup endpoints and the union of their fan-in cones (cells only,
# up to the launching registers and ports).
set failing {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0.0] {
  lappend failing [get_full_name [get_property $path endpoint]]
}
set failing [lsort -unique $failing]
puts "setup failing endpoints: [llength $failing]"
# Cone walked on the database: back from the endpoint's cell through every
# driving cell, stopping at registers, macros and ports.
set block [ord::get_db_block]
set cone {}
foreach pin $failing {
  set endpoint [get_pins -quiet $pin]
  if {![llength $endpoint]} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
  set stack [list $inst]
  while {[llength $stack]} {
    set inst [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach driver [[$iterm getNet] getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        set master [$source getMaster]
        if {[$master isBlock] || [$master isSequential] || [dict exists $cone [$source getName]]} continue
        dict set cone [$source getName] 1
        lappend stack $source
      }
    }
  }
}
puts "fan-in cone of the failing endpoints: [dict size $cone] instances"

set hold_failing [find_timing_paths -path_delay min -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 0.0]
puts "hold failing endpoints: [llength $hold_failing]"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
