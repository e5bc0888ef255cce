# ============================================================================
# clock_fanout.tcl
# Clock buffers held to Liberty's fanout limit
# ============================================================================

# The tree builder leaves out the buffers of the inner levels of a short
# H-tree, so the root buffer of a tap drives every leaf buffer itself. On the
# sixth routed database 20 root buffers (clkbuf_0_clktap_*) drove 16 leaf
# buffers each, against the kit's fanout limit of 8. Every clock buffer that
# drives more than CLOCK_FANOUT_MAX pins gets its loads split by median
# bisection into groups of at most that many, each group behind a new buffer
# of the same cell at its centre. clock_balance.tcl runs afterwards and evens
# the extra level out across the taps.
set fanout_max $::env(CLOCK_FANOUT_MAX)
set leaf_max   $::env(CLOCK_LEAF_MAX)
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]

# {pin x y} triples -> list of groups of at most $size
proc split_loads {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [split_loads [lrange $sorted $half end] $size]]
}

# Clock buffers are the tree builder's (clkbuf_*), the taps (clktap_*) and the
# balance pads (clkpad_*).
set wide {}
foreach inst [$block getInsts] {
  if {![string match clk* [$inst getName]]} continue
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set out [$inst findITerm X]
  set net [$out getNet]
  if {$net eq "NULL"} continue
  set loads {}
  set limit $fanout_max
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set box [$load getBBox]
    lappend loads [list "[$load getName]/[[$iterm getMTerm] getName]" \
                     [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                     [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    # A net that clocks registers is a leaf and keeps one load free.
    if {[$load findITerm SCD] ne "NULL"} { set limit $leaf_max }
  }
  if {[llength $loads] > $limit} {
    lappend wide [list $inst $net $loads $limit]
  }
}

set added 0
foreach entry $wide {
  lassign $entry inst net loads limit
  set cell [[$inst getMaster] getName]
  foreach group [split_loads $loads $limit] {
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load $group {
      lassign $load pin x y
      lappend pins [get_pins $pin]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set name clksplit_$added
    set buffer [insert_buffer -net [get_nets [$net getName]] -load_pins $pins -buffer_cell $cell \
                  -buffer_name $name -net_name $name \
                  -location [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]]
    set new [$block findInst [get_full_name $buffer]]
    $new rename $name
    set new_net [[$new findITerm X] getNet]
    $new_net rename ${name}_clk
    $new_net setSigType [$net getSigType]
    if {[$net getNonDefaultRule] ne "NULL"} {
      $new_net setNonDefaultRule [$net getNonDefaultRule]
    }
    incr added
  }
}
utl::info FLW 9075 "clock fanout: [llength $wide] buffers over $fanout_max loads, $added buffers added"
