# ============================================================================
# route.mk
# Global route, detailed route, fill and final stage settings
# ============================================================================

# ---------------------------------------------------------------- global route
export PRE_GLOBAL_ROUTE_TCL          = $(FLOW_DIR)/global_route.tcl
# Repair with global-route parasitics: the first routed database, repaired
# only on placement parasitics, missed setup by 1.97 ns behind nets of over
# 200 fF on one-drive cells (runs/route_first.rst).
export SKIP_INCREMENTAL_REPAIR       = 0
# Antenna repair at global route took 119 minutes of a 5_1_grt step at this
# size (runs/cts_grt_first.rst, second run), mostly in the repeated global
# routing around the inserted jumpers. The repair is left to the detailed
# route, which inserts diodes on the routed wires and routes again: global
# route then took 3 minutes, detailed route 11 and the first antenna round
# 10 (162 violations, 390 diodes).
export SKIP_ANTENNA_REPAIR           = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT  = 3

# ---------------------------------------------------------------- post-route SRAM pins
# Thresholds of macro_pin_eco.tcl on the flow's extraction, which reads 1.11
# times lower than sign-off's on these nets (derivation in the script). One
# net read 1.30 times lower: A_DIN[17] of u_tw, driven straight from a
# register 190 um away, stayed unbuffered at 0.445 ns on the eleventh run
# and sign-off read 0.575 ns against the SRAM's 0.595. The input threshold is
# therefore 0.40 ns, which covers a ratio of 1.49.
export MACRO_ECO_SLEW   = 0.40
export MACRO_ECO_CAP    = 50
export MACRO_ECO_BUFFER = sg13g2_buf_4
export MACRO_ECO_SETUP  = 0.30

# ---------------------------------------------------------------- detailed route and fill
# Decap cells break M1.b on IHP, so the rows get plain fill.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
