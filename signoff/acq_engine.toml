# ============================================================================
# acq_engine.toml
# Sign-off configuration of the first stepping
# ============================================================================

include = "signoff/acq_engine.limits.toml"
design  = "design.json"

[files]
synth = "build/orfs/results/ihp-sg13g2/acq_engine/base/1_2_yosys.v"
odb   = "build/orfs/results/ihp-sg13g2/acq_engine/base/6_final.odb"
gds   = "build/orfs/results/ihp-sg13g2/acq_engine/base/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
