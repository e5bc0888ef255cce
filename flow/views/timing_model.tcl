# ============================================================================
# timing_model.tcl
# Parasitics and Liberty model of one corner
# ============================================================================

set corner   $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ---------------------------------------------------------------- corner
# The rules file holds one nominal model. The slow and fast corners scale
# the capacitance by 12 percent each way and keep the resistance.
set cell_corner [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set cap_factor  [dict get {slow 1.12 typical 1.00 fast 0.88} $corner]

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$cell_corner.lib
foreach master {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram_dir/lib/${master}_$sram_corner.lib
}
read_db $::env(VIEW_ODB)

# ---------------------------------------------------------------- extraction
file mkdir $view_dir/spef
set spef $view_dir/spef/acq_engine_$corner.spef

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor 1.0 -cc_factor $cap_factor -gndc_factor $cap_factor
write_spef $spef
read_spef $spef

# ---------------------------------------------------------------- constraints
# The model is written without set_driving_cell, because write_timing_model
# adds the clock port's driver to every arc.
set ::env(CLK_ACQ_PERIOD) $::env(VIEW_PERIOD)
set ::clock_tree_built 1
rename ::set_driving_cell {}
proc set_driving_cell {args} {}
source $::env(VIEW_SDC)
rename ::set_driving_cell {}
namespace import ::sta::set_driving_cell

# ---------------------------------------------------------------- block timing
puts "corner $corner, clk_acq at $::env(VIEW_PERIOD) ns, func mode without driving cells"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ---------------------------------------------------------------- model
file mkdir $view_dir/lib
write_timing_model -library_name acq_engine_$corner -cell_name acq_engine $view_dir/lib/acq_engine_$corner.lib
