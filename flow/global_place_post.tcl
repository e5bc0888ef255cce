# ============================================================================
# global_place_post.tcl
# Scan stitching and spare cells after global placement
# ============================================================================

source $::env(PROJECT_ROOT)/flow/scan_stitch.tcl
source $::env(PROJECT_ROOT)/flow/spare_cells.tcl
