# ============================================================================
# supply_connect.tcl
# Supply connections of the cells added in placement
# ============================================================================

# Port, repair and tie buffers come without supply nets until the stored
# global connections are applied again.
global_connect
