# ============================================================================
# clock_balance.tcl
# Register skew of clk_acq evened by delay cells
# ============================================================================

# The levels are equal everywhere (clock_taps.tcl), but the domains differ in
# wire: the trunk reaches the clock gates over 0.25 ns, and a domain that
# spans the die reaches its taps up to 0.5 ns later than a compact one. Each
# domain buffer, then each branch, then each tap gets at most one cell of
# CLOCK_BALANCE_CELLS at its input. Every choice is measured: each cell of
# the list is tried at every place at once, since one place hardly moves
# another. Derates are left out; the SDC sets them again afterwards.
set block     [ord::get_db_block]
set ::fast_weight $::env(CLOCK_BALANCE_FAST_WEIGHT)

# Tap -> register clock pins of clk_acq below it, SRAMs left out.
proc tap_groups {} {
  set groups [dict create]
  foreach pin [all_registers -clock clk_acq -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm CLK] getNet]
    set tap ""
    while {$tap eq ""} {
      set driver [balance_driver $net]
      if {$driver eq "" || [string match *slgcp* [[$driver getMaster] getName]]} break
      if {[string match clktap_* [$driver getName]]} { set tap [$driver getName] }
      set net [[$driver findITerm A] getNet]
    }
    if {$tap ne ""} { dict lappend groups $tap [get_full_name $pin] }
  }
  return $groups
}

proc balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Buffer of a level (clkdomain, clkbranch) above a tap, past balance cells
# and repeaters
proc tap_level {tap level} {
  set inst [[ord::get_db_block] findInst $tap]
  while {![string match ${level}_* [$inst getName]]} {
    set inst [balance_driver [[$inst findITerm A] getNet]]
  }
  return [$inst getName]
}

# Middle of each tap's register arrivals at the slow corner (max) or at the
# fast corner (min)
proc tap_arrivals {groups kind} {
  set found [dict create]
  dict for {tap pins} $groups {
    set times {}
    foreach pin $pins { lappend times [get_property [get_pins $pin] arrival_${kind}_rise] }
    dict set found $tap [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
  }
  return $found
}

proc spread {arrivals} {
  set values [dict values $arrivals]
  return [format "%.3f to %.3f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# A cell ahead of an instance's input A, beside it
proc balance_cell {name inst cell} {
  set block [ord::get_db_block]
  set input [$inst findITerm A]
  set feed [$input getNet]
  set new [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $new setLocation {*}[$inst getLocation]
  $new setPlacementStatus PLACED
  $new setSourceType NETLIST
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  $input disconnect
  $input connect $net
  [$new findITerm X] connect $net
  [$new findITerm A] connect $feed
  return $new
}

proc remove_balance_cell {cell} {
  set input [$cell findITerm A]
  set feed [$input getNet]
  set net [[$cell findITerm X] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $feed
    }
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
}

# For places (name -> list of taps), the latest arrival of each place's taps
# at both corners with no cell and with each cell of the list:
# place -> list over {none cells} of {slow fast}.
proc latest_of {places groups} {
  set slow [tap_arrivals $groups max]
  set fast [tap_arrivals $groups min]
  set found [dict create]
  dict for {place taps} $places {
    dict set found $place [list [tcl::mathfunc::max {*}[lmap tap $taps {dict get $slow $tap}]] \
                                [tcl::mathfunc::max {*}[lmap tap $taps {dict get $fast $tap}]]]
  }
  return $found
}

proc try_cells {places prefix groups} {
  set block [ord::get_db_block]
  set tried [dict create]
  dict for {place times} [latest_of $places $groups] { dict set tried $place [list $times] }
  set made [dict create]
  set index 0
  dict for {place taps} $places {
    dict set made $place [balance_cell ${prefix}_$index [$block findInst $place] [lindex $::env(CLOCK_BALANCE_CELLS) 0]]
    incr index
  }
  foreach cell $::env(CLOCK_BALANCE_CELLS) {
    dict for {place inst} $made { $inst swapMaster [[ord::get_db] findMaster $cell] }
    estimate_parasitics -placement
    dict for {place times} [latest_of $places $groups] { dict lappend tried $place $times }
  }
  return [list $tried $made]
}

# Choice at each place for a pair of targets: the one whose larger error
# over the two corners is least. A cell's delay scales between the corners
# more than a wire's does, so a compact domain padded to a long-wired one at
# the slow corner comes out early at the fast corner, and no one target
# suits both.
proc choose {tried slow_target fast_target} {
  set chosen [dict create]
  dict for {place choices} $tried {
    set best 0
    set error 1e9
    set choice 0
    foreach times $choices {
      lassign $times slow fast
      set worst [expr {max(abs($slow - $slow_target), $::fast_weight * abs($fast - $fast_target))}]
      if {$worst < $error} {
        set best $choice
        set error $worst
      }
      incr choice
    }
    dict set chosen $place $best
  }
  return $chosen
}

# Spread of the places' arrivals at both corners for a choice
proc spreads {tried chosen} {
  set slow {}
  set fast {}
  dict for {place best} $chosen {
    lassign [lindex [dict get $tried $place] $best] time_slow time_fast
    lappend slow $time_slow
    lappend fast $time_fast
  }
  return [list [expr {[tcl::mathfunc::max {*}$slow] - [tcl::mathfunc::min {*}$slow]}] \
               [expr {$::fast_weight * ([tcl::mathfunc::max {*}$fast] - [tcl::mathfunc::min {*}$fast])}]]
}

# The pair of targets, within 0.2 ns of the latest place without a cell,
# whose choice leaves the least of the larger spread.
proc keep_best {tried made} {
  set slow_latest 0.0
  set fast_latest 0.0
  dict for {place choices} $tried {
    lassign [lindex $choices 0] slow fast
    set slow_latest [expr {max($slow_latest, $slow)}]
    set fast_latest [expr {max($fast_latest, $fast)}]
  }
  set found {}
  set least 1e9
  for {set i -10} {$i <= 10} {incr i} {
    for {set j -10} {$j <= 10} {incr j} {
      set chosen [choose $tried [expr {$slow_latest + 0.02 * $i}] [expr {$fast_latest + 0.02 * $j}]]
      set worst [tcl::mathfunc::max {*}[spreads $tried $chosen]]
      if {$worst < $least} {
        set least $worst
        set found $chosen
      }
    }
  }
  set kept 0
  dict for {place best} $found {
    set inst [dict get $made $place]
    if {$best == 0} {
      remove_balance_cell $inst
    } else {
      $inst swapMaster [[ord::get_db] findMaster [lindex $::env(CLOCK_BALANCE_CELLS) [expr {$best - 1}]]]
      incr kept
    }
  }
  return $kept
}

unset_timing_derate
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set groups [tap_groups]
set slow   [tap_arrivals $groups max]
set fast   [tap_arrivals $groups min]
utl::info FLW 9070 "clk_acq: [dict size $slow] taps, [spread $slow] ns slow, [spread $fast] ns fast"

# ---------------------------------------------------------------- domains and branches
# The tap cells alone leave a gap between sg13g2_dlygate4sd2_1 and
# sg13g2_dlygate4sd3_1 (0.34 and 0.62 ns at the slow corner), and the taps
# of one domain lie up to 0.5 ns apart, so the domain and branch levels take
# a cell each too.
foreach level {clkdomain clkbranch} prefix {clkdlyd clkdlyb} {
  set places [dict create]
  dict for {tap pins} $groups { dict lappend places [tap_level $tap $level] $tap }
  lassign [try_cells $places $prefix $groups] tried made
  set kept [keep_best $tried $made]
  estimate_parasitics -placement
  utl::info FLW 9072 [format "%s: %d of %d delayed, taps %s ns slow, %s ns fast" $level \
    $kept [dict size $places] [spread [tap_arrivals $groups max]] [spread [tap_arrivals $groups min]]]
}

# ---------------------------------------------------------------- taps
set taps [dict create]
dict for {tap pins} $groups { dict set taps $tap [list $tap] }
lassign [try_cells $taps clkdly $groups] tried made
set kept [keep_best $tried $made]
estimate_parasitics -placement
set slow [tap_arrivals $groups max]
set fast [tap_arrivals $groups min]
utl::info FLW 9071 "clk_acq taps [spread $slow] ns slow, [spread $fast] ns fast, $kept of [dict size $taps] taps delayed"
