# ============================================================================
# port_buffers.tcl
# Port buffers once the scan chains own their ports
# ============================================================================

# Global placement runs with DONT_BUFFER_PORTS, because the scan ports are
# tied or unread until the chains are stitched after it.
buffer_ports
