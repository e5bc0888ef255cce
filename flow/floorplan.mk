# ============================================================================
# floorplan.mk
# Core size derived from the measured cell area
# ============================================================================

# Written by 'make size' from the synthesized netlist with its tie cells split,
# buffers removed and flops swapped: 46315 cells (6056 flops), 737091 um2
# of cells and 1264693 um2 of macros at 53% of the core.

export CELL_AREA_UM2  = 737091
export MACRO_AREA_UM2 = 1264693
export CORE_UTIL_PCT  = 53
export CORE_WIDTH_UM  = 2458.56
export CORE_HEIGHT_UM = 1538.46
export CORE_MARGIN_UM = 10.08
export DIE_AREA       = 0 0 2478.72 1558.62
export CORE_AREA      = 10.08 10.08 2468.64 1548.54
