# ============================================================================
# backend.mk
# Clock tree settings; routing and final settings are in route.mk
# ============================================================================

# ---------------------------------------------------------------- clock tree
# IHP's fanout limit of 8 binds the tree too; CTS_ARGS replaces
# CTS_CLUSTER_SIZE and CTS_BUF_DISTANCE, so both are repeated as flags.
# Obstruction-aware placement moved branch buffers off the SRAM columns by up
# to 1 mm, which gave 0.9 ns of register skew at the slow corner.
# clock_taps.tcl builds every level below the domain heads and appends
# -clk_nets to CTS_ARGS, so the tree builder makes only the trunk of clk_acq.
# Its default buffer list took sg13g2_buf_16 for every leaf, 39% of the
# power of release 1.2. Drive 16 is kept to the trunk and to the domain and
# branch buffers, whose nets cross up to 1 mm to eight loads.
export CTS_CLUSTER_SIZE        = 7
export CTS_BUF_DISTANCE        = 300
export CTS_ARGS                = -sink_clustering_enable -repair_clock_nets \
                                 -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                                 -distance_between_buffers $(CTS_BUF_DISTANCE) \
                                 -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
                                 -root_buf sg13g2_buf_16 \
                                 -sink_clustering_buffer sg13g2_buf_8 \
                                 -no_obstruction_aware
export CTS_TAPS_TCL            = $(FLOW_DIR)/clock_taps.tcl
# Leaves keep one free load each for a metal-only change (CLOCK_LEAF_MAX),
# and drive 4, so that the spare flop's pin and 150 um of wire move their
# registers' clock little.
export CLOCK_LEAF_MAX          = 7
export CLOCK_LEAF_SPAN         = 100
export CLOCK_LEAF_BUFFER       = sg13g2_buf_4
export CTS_TAP_BUFFER          = sg13g2_buf_8
export CTS_TAP_SPAN            = 300
export CLOCK_BRANCH_BUFFER     = sg13g2_buf_16
export CLOCK_DOMAIN_BUFFER     = sg13g2_buf_16
export CLOCK_HEAD_BUFFER       = sg13g2_buf_4
export CLOCK_HEAD_SIZE         = 512
export PRE_CTS_TCL             = $(FLOW_DIR)/cts_macros_off.tcl
export POST_CTS_TCL            = $(FLOW_DIR)/cts_post.tcl
export CLOCK_REPEAT_TCL        = $(FLOW_DIR)/clock_repeat.tcl
export CLOCK_REPEAT_UM         = 300
export CLOCK_REPEATER          = sg13g2_buf_8
export CLOCK_REACH_TCL         = $(FLOW_DIR)/clock_reach.tcl
export CLOCK_REACH_UM          = 250
export CLOCK_FANOUT_TCL        = $(FLOW_DIR)/clock_fanout.tcl
export CLOCK_FANOUT_MAX        = 8
# At most one of these cells at the input of each domain buffer, branch and
# tap. The fast corner's spread counts at half weight: with full weight the
# slow corner's register skew came out at 0.225 ns and the fast one's at
# 0.114, with half weight 0.179 and 0.149 (placement estimate, trial on the
# nineteenth run's placement).
export CLOCK_BALANCE_TCL       = $(FLOW_DIR)/clock_balance.tcl
export CLOCK_BALANCE_FAST_WEIGHT = 0.5
export CLOCK_BALANCE_CELLS     = sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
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
