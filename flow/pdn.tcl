# ============================================================================
# pdn.tcl
# Power grid of the block and its SRAMs
# ============================================================================

# ---------------------------------------------------------------- global connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# TopMetal1 straps are the block's supply pins. TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0  -pitch 75.6 -offset 13.6

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The Metal5 straps run parallel to the rails, so pdngen finds no via between
# them and stops on unrepaired channels. A grid of their own drops them from
# TopMetal1 instead. The two grids are not checked against each other: with
# each strap centred on a rail, the rail's via stack to a TopMetal1 strap of
# the other net shorted through it on Metal5. The straps sit mid-row.
define_pdn_grid -name straps -voltage_domains CORE

add_pdn_stripe -grid straps -layer Metal5 -width 2.2 -pitch 45.36 -offset 13.23

add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# ---------------------------------------------------------------- SRAM grid
# The core grid stops at the SRAMs. Their VDD!, VDDARRAY! and VSS! pins run
# upright on Metal4, so Metal5 stripes cross them and reach TopMetal1.
define_pdn_grid -name sram -macro -voltage_domains CORE -halo 2.0 \
  -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 10.0 -offset 3.0

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
