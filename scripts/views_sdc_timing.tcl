# ============================================================================
# views_sdc_timing.tcl
# Port slacks of the block under one mode's SDC
# ============================================================================

# The two clocks are asynchronous, and their crossings are bounded by
# set_max_delay, so the warning of no common period is expected.
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1010
} else {
  suppress_msg 1010
}

set corner   $::env(VIEW_CORNER)
set side     $::env(VIEW_SIDE)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ---------------------------------------------------------------- libraries
set cell_corner [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$cell_corner.lib
foreach master {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram_dir/lib/${master}_$sram_corner.lib
}

# ---------------------------------------------------------------- block side
# The routed database and the project's own SDC, sourced as the views were
# written.
if {$side eq "block"} {
  read_db $::env(VIEW_ODB)
  read_spef $::env(VIEW_SPEF)
  set ::env(CLK_ACQ_PERIOD) $::env(VIEW_PERIOD)
  set ::clock_tree_built 1
  source $::env(VIEW_SDC)
}

# ---------------------------------------------------------------- view side
# The view netlist, SPEF and SDC in a fresh session, as a top reads them.
# The SDC is run one command at a time. A command that fails or prints a
# warning stops the session, because OpenSTA only warns on an object that
# it cannot find and then drops the constraint.
if {$side eq "view"} {
  read_verilog $::env(VIEW_NETLIST)
  link_design acq_engine
  read_spef $::env(VIEW_SPEF)

  set file [open $::env(VIEW_SDC)]
  set command ""
  set number 0
  set rejected 0
  while {[gets $file line] >= 0} {
    incr number
    if {$command eq ""} { set first $number }
    append command $line \n
    if {![info complete $command]} continue
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $command} message]
    set output [sta::redirect_string_end]
    if {$failed || [regexp -nocase {warning|error} $output]} {
      puts "FAIL $::env(VIEW_SDC) line $first: [string trim [expr {$failed ? $message : $output}]]"
      incr rejected
    }
    set command ""
  }
  close $file
  if {[string trim $command] ne ""} {
    puts "FAIL $::env(VIEW_SDC) line $first: command not complete at the end of the file"
    incr rejected
  }
  if {$rejected} {
    puts "FAIL $rejected of the SDC's commands not taken"
    exit 1
  }
  puts "read $number lines of $::env(VIEW_SDC)"
}

# ---------------------------------------------------------------- port slacks
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

set out [open $::env(VIEW_OUT) w]
puts $out "port\tcheck\tslack_ns"
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports || [get_property $port direction] ni {input output}} continue
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach {check delay} {setup max hold min} {
    set slack none
    foreach end [find_timing_paths $direction $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      set value [get_property $end slack]
      if {$slack eq "none" || $value < $slack} { set slack $value }
    }
    if {$slack ne "none"} { set slack [format %.6f $slack] }
    puts $out "$name\t$check\t$slack"
  }
}
close $out
