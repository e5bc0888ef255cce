# ============================================================================
# clock_balance.tcl
# Register skew of clk_acq evened at the tree's leaves
# ============================================================================

# The tree builder balances gated against free branches, and branches across
# the SRAM columns, only coarsely (0.48 ns of register skew at the slow corner).
# Each early leaf buffer gets short-wired buffers ahead of it, beside it,
# until its registers arrive near the latest leaf's. Derates are left out;
# the SDC sets them again after this script.
set pad      $::env(CLOCK_BALANCE_PAD)
set tolerance $::env(CLOCK_BALANCE_TOLERANCE)

proc leaf_arrivals {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_leaf_* $name] || [string match *clk_smp $name]} continue
    # Leaves that feed clock gates set the gated branches' start: left alone.
    set latest 0.0
    set loads [[[$inst findITerm X] getNet] getITerms]
    set gates [lsearch -all -inline -glob [lmap iterm $loads {[[$iterm getInst] getMaster] getName}] sg13g2_slgcp*]
    if {[llength $gates]} continue
    foreach iterm $loads {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    lappend found $name $latest
  }
  return $found
}

unset_timing_derate
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals [leaf_arrivals]
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
utl::info FLW 9070 [format "clk_acq leaves %.3f to %.3f ns before balancing" \
  [tcl::mathfunc::min {*}[dict values $arrivals]] $target]

set count 0
set step 0.10
for {set round 0} {$round < 3} {incr round} {
  set added 0
  dict for {leaf arrival} $arrivals {
    set add [expr {int(floor(($target - $arrival - $tolerance) / $step + 0.5))}]
    if {$add <= 0} continue
    set spot [[[ord::get_db_block] findInst $leaf] getLocation]
    set location [list [expr {[lindex $spot 0] / double($dbu)}] [expr {[lindex $spot 1] / double($dbu)}]]
    for {set n 0} {$n < $add} {incr n} {
      set input [get_full_name [get_nets -of_objects [get_pins $leaf/A]]]
      clock_buffer $input $leaf/A $pad clkpad_$count $location
      incr count
      incr added
    }
  }
  if {!$added} break
  estimate_parasitics -placement
  set arrivals [leaf_arrivals]
  set step [expr {$step * 1.0}]
}
utl::info FLW 9071 [format "clk_acq leaves %.3f to %.3f ns after %d pad buffers" \
  [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] $count]
