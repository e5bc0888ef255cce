# ============================================================================
# port_buffers.tcl
# Port buffers once the scan chains own their ports
# ============================================================================

# Global placement runs with DONT_BUFFER_PORTS, because the scan ports are
# tied or unread until the chains are stitched after it.
#
# The function SDC holds scan_en and scan_mode at 0, and both buffer_ports
# and repair_design skip a net under case analysis: scan_en then reached its
# 6,076 pins unbuffered. The case is lifted while both ports get a buffer
# and a tree within the fanout, slew and capacitance limits, and set again
# for the rest of the flow.
set scan_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_ports
buffer_ports
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
repair_design
set_case_analysis 0 $scan_ports
