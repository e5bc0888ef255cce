# ============================================================================
# write_netlist.tcl
# Gate netlist of a stage's database for simulation
# ============================================================================

read_db $::env(NETLIST_ODB)
write_verilog $::env(NETLIST_OUT)
