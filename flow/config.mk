# ============================================================================
# config.mk
# OpenROAD flow settings of the acquisition engine
# ============================================================================

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
SRAM_DIR      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME     = acq_engine
export DESIGN_NICKNAME = acq_engine
export PLATFORM        = ihp-sg13g2

# ---------------------------------------------------------------- macros
SRAM_WORK    = RM_IHPSG13_1P_256x48_c2_bm_bist
SRAM_TWIDDLE = RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_WIDE    = RM_IHPSG13_1P_256x64_c2_bm_bist
SRAMS        = $(SRAM_WORK) $(SRAM_TWIDDLE) $(SRAM_WIDE)

export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS  = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS     = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)

# ---------------------------------------------------------------- corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# ---------------------------------------------------------------- synthesis
export VERILOG_FILES     ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_ROOT)/constraints/func.sdc

# Register arrays are mapped to flops at elaboration and state machines keep
# their RTL encoding, so that every flop of the netlist has its RTL name.
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_canonicalize.tcl
export SYNTH_ARGS             = -nofsm

# The SDC's periods are variables, which the platform's period search cannot read.
export ABC_CLOCK_PERIOD_IN_PS = 7405
export ABC_AREA               = 1


# ---------------------------------------------------------------- floorplan
include $(FLOW_DIR)/floorplan.mk

export REMOVE_ABC_BUFFERS  = 1
export MAKE_TRACKS         = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL       = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/grid_check.tcl
export MACRO_HALO_UM       = 10
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5

# ---------------------------------------------------------------- placement
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS      = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/global_place_post.tcl
export PRE_RESIZE_TCL         = $(FLOW_DIR)/port_buffers.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/supply_connect.tcl
export SCAN_CHAINS            = 8
export TNS_END_PERCENT        = 100

# ---------------------------------------------------------------- clock tree, routing, final
include $(FLOW_DIR)/backend.mk

# ---------------------------------------------------------------- run
export OR_SEED             = 1
export SKIP_REPORT_METRICS = 1
