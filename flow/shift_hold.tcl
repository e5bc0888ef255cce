# ============================================================================
# shift_hold.tcl
# Shift-mode hold repair after the tree
# ============================================================================

# The flow's repair sees function mode only, where scan_en holds every scan
# input off and the resets come through their synchronizers. Shift mode is
# repaired here for hold at both corners from its own SDC, in a session of
# its own, since OpenSTA cannot drop a mode's constraints.
set results $::env(RESULTS_DIR)
read_db $results/4_cts.odb

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }

set ::clock_tree_built 1
read_sdc $::env(ACQ_SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)

proc report_hold {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set worst [sta::format_time [sta::worst_slack_scene $scene min] 3]
    set total [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 3]
    utl::info FLW 9040 [format "shift hold %-10s %-4s worst %7s ns, total negative %8s ns" $stage $corner $worst $total]
  }
}

# ---------------------------------------------------------------- restitch
report_hold "tree"
source $::env(PROJECT_ROOT)/flow/scan_restitch.tcl
estimate_parasitics -placement
report_hold "restitched"

# ---------------------------------------------------------------- repair
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -verbose

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_hold "repaired"
report_worst_slack -min
report_worst_slack -max

write_db $results/4_cts.odb
