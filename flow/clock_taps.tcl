# ============================================================================
# clock_taps.tcl
# Tap buffers that split wide clk_acq domains
# ============================================================================

# A domain is the root net of clk_acq or the output of one clock gate. The
# tree builder spreads a domain that spans the die over 0.3 to 0.45 ns, while
# a compact one of up to 300 registers stays within 0.08 ns. Every domain
# wider than CTS_TAP_SPAN or larger than CTS_TAP_SIZE is cut by median
# bisection into compact groups, and each group gets a tap buffer at its
# centre. The tree builder then sees only compact nets. Small groups are
# split by span too: on the sixth routed database a group of 14 registers of
# u_ingress spread over 670 um hung on one tap, and its leaf nets reached
# 348 ps of clock-pin slew at the typical corner.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set tap_size   $::env(CTS_TAP_SIZE)
set tap_span   [expr {$::env(CTS_TAP_SPAN) * $dbu}]
set tap_buffer $::env(CTS_TAP_BUFFER)

proc pin_spot {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# {iterm x y} triples -> list of groups
proc bisect {sinks size span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $size && max($width, $height) <= $span} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
                 [bisect [lrange $sorted $half end] $size $span]]
}

# The tree builder skips a net whose driver is one of its own buffers or was
# inserted for timing (CTS-0105), hence the netlist source type.
proc tap_buffer {net pins cell name spot} {
  set buffer [insert_buffer -net [get_nets $net] -load_pins $pins -buffer_cell $cell \
                -buffer_name $name -net_name $name -location $spot]
  set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
  $inst rename $name
  $inst setSourceType NETLIST
  [[$inst findITerm X] getNet] rename ${name}_clk
  return $inst
}

# ---------------------------------------------------------------- domains
set root [[$block findBTerm clk_acq] getNet]
set domains [list $root]
foreach inst [$block getInsts] {
  if {[string match *slgcp* [[$inst getMaster] getName]]} {
    lappend domains [[$inst findITerm GCLK] getNet]
  }
}

# ---------------------------------------------------------------- taps
set count 0
set tree_nets [list [[[$block findBTerm clk_smp] getNet] getName]]
foreach net $domains {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match *slgcp* [$master getName]]} continue
    lappend sinks [list $iterm {*}[pin_spot $iterm]]
  }
  set groups [bisect $sinks $tap_size $tap_span]
  lappend tree_nets [$net getName]
  if {[llength $groups] < 2} continue
  foreach group $groups {
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $group {
      lassign $sink iterm x y
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set spot [list [expr {$sum_x / [llength $group] / $dbu}] [expr {$sum_y / [llength $group] / $dbu}]]
    set name clktap_$count
    tap_buffer [$net getName] $pins $tap_buffer $name $spot
    lappend tree_nets ${name}_clk
    incr count
  }
  utl::info FLW 9060 "[$net getName]: [llength $sinks] registers on [llength $groups] taps"
}

# The tree builder would buffer the taps again as sinks of the root and
# chain delay buffers ahead of them (up to 7 ns of insertion in a trial), so it
# gets every net to build by name. It no longer balances one net against
# another; clock_balance.tcl evens the taps after the tree.
append ::env(CTS_ARGS) " -clk_nets {[join $tree_nets " "]}"
