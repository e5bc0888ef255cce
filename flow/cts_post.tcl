# ============================================================================
# cts_post.tcl
# SRAM clock branch, port budgets and repair after the tree
# ============================================================================

# ---------------------------------------------------------------- clock buffers
# insert_buffer appends a number to the names that it is given: the buffer
# is renamed to the plain name and its output net to the name with _clk.
# A net and a cell of one name break the Verilog netlist.
proc clock_buffer {net pins cell name location} {
  set buffer [insert_buffer -net $net -load_pins [get_pins $pins] -buffer_cell $cell \
                -buffer_name $name -net_name $name -location $location]
  set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
  $inst rename $name
  [[$inst findITerm X] getNet] rename ${name}_clk
  return $name
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# The SRAM pins are still off the tree here; their branch follows the
# registers' balanced arrival. Wide clock buffers are split first, so that
# the balance sees the final number of levels. Registers that an SRAM cuts
# off from their leaf buffer are moved or buffered ahead of both.
source $::env(CLOCK_REPEAT_TCL)
source $::env(CLOCK_REACH_TCL)
source $::env(CLOCK_FANOUT_TCL)
source $::env(CLOCK_BALANCE_TCL)
source $::env(MACRO_CLOCK_TCL)

# ---------------------------------------------------------------- port budgets
# The SDC counts port budgets from the mean register arrival once the tree
# exists. SDC_FILE is unset at this stage, hence a variable of the flow's own.
set ::clock_tree_built 1
source $::env(ACQ_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------- repair
# Slew and capacitance first, with SLEW_MARGIN and CAP_MARGIN, then setup and
# hold at both corners (CORNERS) with HOLD_SLACK_MARGIN. Liberty allows 2.5 ns
# of slew, and most gates of the kit come in one drive only, so a one-drive
# gate at the end of a long wire stayed legal and slow (an o21ai_1 at 1.73 ns
# on the worst twiddle-multiplier path). The flow repairs to 0.75 ns; the
# limit goes with the SDC written for the later stages, not with sign-off's.
#
# The function SDC holds scan_en and scan_mode at 0, and repair_design skips
# a net under case analysis, so their trees kept the placement stage's
# repair to Liberty's 2.5 ns: a buf_1 of the scan_en tree drove 1.2 mm of
# wire, and sign-off read 2.443 and 2.511 ns on its loads at the slow corner
# on the eighth and ninth routed databases, against 2.507. The case is lifted
# for the slew and capacitance repair and set again for the timing repair.
set_max_transition 0.75 [current_design]
set scan_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_ports
repair_design_helper
set_case_analysis 0 $scan_ports
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
