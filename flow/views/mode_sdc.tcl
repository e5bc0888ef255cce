# ============================================================================
# mode_sdc.tcl
# Resolved constraints of one mode at one corner
# ============================================================================

set view_dir $::env(VIEW_DIR)
set mode     $::env(VIEW_MODE)
set corner   $::env(VIEW_CORNER)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ---------------------------------------------------------------- design
# One corner a session, because with several corners loaded the mean clock
# arrival mixes their delays.
set cell_corner [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$cell_corner.lib
foreach master {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram_dir/lib/${master}_$sram_corner.lib
}
read_db $::env(VIEW_ODB)
read_spef $view_dir/spef/acq_engine_$corner.spef

# ---------------------------------------------------------------- constraints
# Port delays count from the register nearest this corner's mean clock
# arrival. write_sdc gives that pin by name, so the file stands without the
# Tcl procedure it was sourced with. Six digits keep the rounding of the delays
# well below the 0.1 ps to which the SDC check compares.
set ::env(CLK_ACQ_PERIOD) $::env(VIEW_PERIOD)
set ::clock_tree_built 1
source $::env(VIEW_SDC)

file mkdir $view_dir/sdc
write_sdc -no_timestamp -digits 6 $view_dir/sdc/acq_engine_${mode}_$corner.sdc
