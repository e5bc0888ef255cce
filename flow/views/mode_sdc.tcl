# ============================================================================
# mode_sdc.tcl
# Resolved constraints of one mode
# ============================================================================

set view_dir $::env(VIEW_DIR)
set mode     $::env(VIEW_MODE)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ---------------------------------------------------------------- design
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
read_db $::env(VIEW_ODB)
read_spef $view_dir/spef/acq_engine_typical.spef

# ---------------------------------------------------------------- constraints
# Port delays count from the register nearest the mean clock arrival, which
# the typical corner's parasitics pick. write_sdc gives that pin by name, so
# the file stands without the helper it was sourced with.
set ::env(CLK_ACQ_PERIOD) $::env(VIEW_PERIOD)
set ::clock_tree_built 1
source $::env(VIEW_SDC)

file mkdir $view_dir/sdc
write_sdc -no_timestamp $view_dir/sdc/acq_engine_$mode.sdc
