# ============================================================================
# backend.mk
# Clock tree settings; routing and final settings are in route.mk
# ============================================================================

# ---------------------------------------------------------------- clock tree
# IHP's fanout limit of 8 binds the tree too; CTS_ARGS replaces
# CTS_CLUSTER_SIZE and CTS_BUF_DISTANCE, so both are repeated as flags.
# Obstruction-aware placement moved branch buffers off the SRAM columns by up
# to 1 mm, which gave 0.9 ns of register skew at the slow corner.
# clock_taps.tcl cuts wide domains into taps and appends -clk_nets to
# CTS_ARGS (run record "clk_acq tree built on compact taps", section 4).
# Leaves keep one free load each for a metal-only change (CLOCK_LEAF_MAX).
export CTS_CLUSTER_SIZE        = 7
export CTS_BUF_DISTANCE        = 300
export CTS_ARGS                = -sink_clustering_enable -repair_clock_nets \
                                 -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                                 -distance_between_buffers $(CTS_BUF_DISTANCE) \
                                 -no_obstruction_aware
export CTS_TAPS_TCL            = $(FLOW_DIR)/clock_taps.tcl
# Tap buffers outside the tree builder's buffer list, or it skips their nets.
export CTS_TAP_BUFFER          = sg13g2_buf_8
export CTS_TAP_SIZE            = 64
export CTS_TAP_SPAN            = 300
export PRE_CTS_TCL             = $(FLOW_DIR)/cts_macros_off.tcl
export POST_CTS_TCL            = $(FLOW_DIR)/cts_post.tcl
export CLOCK_REACH_TCL         = $(FLOW_DIR)/clock_reach.tcl
export CLOCK_REACH_UM          = 250
export CLOCK_FANOUT_TCL        = $(FLOW_DIR)/clock_fanout.tcl
export CLOCK_FANOUT_MAX        = 8
export CLOCK_LEAF_MAX          = 7
export CLOCK_BALANCE_TCL       = $(FLOW_DIR)/clock_balance.tcl
export CLOCK_BALANCE_PAD       = sg13g2_buf_4
export CLOCK_BALANCE_TOLERANCE = 0.02
export MACRO_CLOCK_TCL         = $(FLOW_DIR)/macro_clock.tcl
export MACRO_CLOCK_TRUNK       = sg13g2_buf_16
export MACRO_CLOCK_BUFFER      = sg13g2_buf_8
export MACRO_CLOCK_REPEATER    = sg13g2_buf_8
export MACRO_CLOCK_STAGES      = 4
export MACRO_CLOCK_PAD         = sg13g2_buf_2
# Lead of the SRAM clock over the mean register at the slow corner (0.7 to 1.2).
# The read path into the word registers missed setup by 0.55 ns at global
# route with 0.95; their inputs keep more than 5 ns, so the lead is 1.10.
export MACRO_CLOCK_LEAD        = 1.10
export SKIP_CTS_REPAIR_TIMING = 1
# SDC_FILE is unset after the tree; the repair sources this one again.
export ACQ_FUNC_SDC           = $(PROJECT_ROOT)/constraints/func.sdc
export HOLD_SLACK_MARGIN      = 0.05
# The second stepping (7.187 ns) is reached by ECO on this database. Timed at
# 7.187 ns, the fifth routed database failed on 9 endpoints whose fan-in
# cones hold 2,628 instances (runs/closure_first.rst), more than an ECO of 4%
# can rework, so the repairs keep the difference of the two periods in hand.
export SETUP_SLACK_MARGIN     = 0.22
# Routed wires came out longer than the placement estimate: the first routed
# database broke slew and capacitance on 356 pins (runs/route_first.rst).
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20
# Shift-mode hold after the tree, from its own SDC (shift_hold.tcl).
export ACQ_SHIFT_SDC          = $(PROJECT_ROOT)/constraints/shift.sdc

include $(FLOW_DIR)/route.mk
