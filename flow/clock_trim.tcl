# ============================================================================
# clock_trim.tcl
# Arrivals of every clk_acq tap under each choice of its input cell and drive
# ============================================================================

# One corner a session (CORNER), as the own clock report times it: with
# both corners loaded, the fast corner reads the gated domains late. The
# database (TRIM_ODB) is read and never written. Each tap is given every
# choice of its input cell (none or one of CLOCK_BALANCE_CELLS) and of its
# own cell (TRIM_TAP_CELLS), and for each choice the earliest and latest
# arrival of the registers below it is written to TRIM_TABLE as
# "INPUT:TAP". Arrivals are nominal (derates removed) on the placement
# estimate, the terms of the register skew of the clock report.
set corner $::env(CORNER)
set odb $::env(TRIM_ODB)
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cells $::env(CLOCK_BALANCE_CELLS)
set tap_cells $::env(TRIM_TAP_CELLS)

read_db $odb
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set masters [[$inst getMaster] getName] 1 }
}
read_liberty $platform_dir/lib/[dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner].lib
foreach master [dict keys $masters] {
  read_liberty $sram_dir/lib/${master}_[dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner].lib
}
set ::clock_tree_built 1
read_sdc $::env(TRIM_SDC)
source $platform_dir/setRC.tcl
unset_timing_derate
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(PROJECT_ROOT)/flow/clock_trim_procs.tcl

# A choice made before (TRIM_APPLY) is set first, so that the table is
# measured again around it.
if {[info exists ::env(TRIM_APPLY)] && $::env(TRIM_APPLY) ne ""} {
  set index 0
  foreach choice [trim_choices $::env(TRIM_APPLY)] {
    trim_apply {*}$choice clktrim_a[incr index]
  }
  estimate_parasitics -placement
}

set groups [trim_groups]
set taps [lsort [dict keys [dict remove $groups -]]]

proc measure {groups choice} {
  set lines {}
  dict for {tap pins} $groups {
    set times [lmap pin $pins { get_property [get_pins $pin] arrival_max_rise }]
    lappend lines [format "%s\t%s\t%d\t%.4f\t%.4f" $tap $choice [llength $times] \
                     [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  return $lines
}

set table [list [join {tap choice registers min_ns max_ns} "\t"]]
set present [dict create]
foreach tap $taps {
  set cell [trim_cell_of $tap]
  set input [expr {$cell eq "" ? "none" : [[$cell getMaster] getName]}]
  dict set present $tap [list $input [[[$block findInst $tap] getMaster] getName]]
  lappend table [format "%s\tpresent\t0\t%s\t0" $tap [join [dict get $present $tap] :]]
}
lappend table {*}[measure $groups current]

# A tap's cells load the net above it, and through the repeaters on the
# branch's long hops the other taps of its branch move with it. Each pass
# changes at most one tap of each branch, so that every tap is measured
# against the others as they are.
set siblings [dict create]
foreach tap $taps {
  set inst [$block findInst $tap]
  while {$inst ne "" && ![string match clkbranch_* [$inst getName]]} {
    set input [$inst findITerm A]
    set inst [expr {$input eq "NULL" ? "" : [trim_driver [$input getNet]]}]
  }
  dict lappend siblings [expr {$inst eq "" ? $tap : [$inst getName]}] $tap
}
set passes 0
dict for {net list} $siblings { set passes [expr {max($passes, [llength $list])}] }

proc master {name} { return [[ord::get_db] findMaster $name] }

set index 0
for {set pass 0} {$pass < $passes} {incr pass} {
  set batch {}
  dict for {net list} $siblings {
    if {$pass < [llength $list]} { lappend batch [lindex $list $pass] }
  }
  set batch_groups [dict filter $groups script {tap pins} { expr {$tap in $batch} }]
  foreach size $tap_cells {
    foreach choice [concat none $cells] {
      set undo {}
      foreach tap $batch {
        lassign [dict get $present $tap] was was_size
        set tap_inst [$block findInst $tap]
        if {$size ne $was_size} {
          $tap_inst swapMaster [master $size]
          lappend undo [list swap $tap_inst $was_size]
        }
        if {$choice eq $was} continue
        set cell [trim_cell_of $tap]
        if {$choice eq "none"} {
          lappend undo [list insert $tap $was [$cell getLocation] [$cell getOrient]]
          trim_remove $cell
        } elseif {$cell eq ""} {
          lappend undo [list remove [trim_insert $tap clktrim_m[incr index] $choice]]
        } else {
          $cell swapMaster [master $choice]
          lappend undo [list swap $cell $was]
        }
      }
      estimate_parasitics -placement
      lappend table {*}[measure $batch_groups $choice:$size]
      foreach step [lreverse $undo] {
        switch [lindex $step 0] {
          insert {
            lassign $step - tap was location orient
            trim_insert $tap clktrim_m[incr index] $was $location $orient
          }
          remove { trim_remove [lindex $step 1] }
          swap   { [lindex $step 1] swapMaster [master [lindex $step 2]] }
        }
      }
    }
  }
}

set handle [open $::env(TRIM_TABLE) w]
puts $handle [join $table \n]
close $handle
utl::info FLW 9301 "clock trim table, $corner corner: [llength $taps] taps in $passes passes,\
  [llength $tap_cells] tap cells with none and [llength $cells] input cells"
