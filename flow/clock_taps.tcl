# ============================================================================
# clock_taps.tcl
# Register clock trees below the trunk, built by structure
# ============================================================================

# Every register of clk_acq sits below the same levels: trunk, domain head
# (a clock gate, or a head buffer for the ungated registers), domain
# buffer, branch, tap and leaf. The tree builder builds only the trunk, from
# the port to the heads (-clk_nets). In release 1.2 its levels below a tap
# varied with the tap's size, its sg13g2_buf_16 leaves held 4.4 registers on
# average, and the balance took 909 pad buffers (run record "clock power").
# Repeaters on long hops (clock_repeat.tcl) and at most one delay cell at
# each domain, branch and tap (clock_balance.tcl) are added after the trunk.
#
# Leaves hold at most CLOCK_LEAF_MAX registers within CLOCK_LEAF_SPAN, so
# that one load stays free for a spare flop, taps at most CLOCK_FANOUT_MAX
# leaves within CTS_TAP_SPAN, and branches at most CLOCK_FANOUT_MAX taps. A
# domain has exactly one branch level, even where one branch serves all of
# its taps. The ungated registers are cut into head domains of at most
# CLOCK_HEAD_SIZE registers. clk_smp gets the levels from domain buffer
# down, fed by its port.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set ::fanout    $::env(CLOCK_FANOUT_MAX)
set ::leaf_max  $::env(CLOCK_LEAF_MAX)
set ::leaf_span [expr {$::env(CLOCK_LEAF_SPAN) * $dbu}]
set ::tap_span  [expr {$::env(CTS_TAP_SPAN) * $dbu}]
set head_size   $::env(CLOCK_HEAD_SIZE)

# ---------------------------------------------------------------- grouping
# {item x y} triples -> groups of at most $size within $span. A group over
# the size is cut where both halves come out as evenly filled as the size
# allows, so that n items make ceil(n / size) groups where they lie close.
proc cut_groups {items size span} {
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count  [llength $items]
  if {$count <= $size && max($width, $height) <= $span} {
    return [list $items]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set groups [expr {($count + $size - 1) / $size}]
  if {$groups < 2} {
    set left [expr {$count / 2}]
  } else {
    set left [expr {int(round($count * double($groups / 2) / $groups))}]
  }
  return [concat [cut_groups [lrange $sorted 0 [expr {$left - 1}]] $size $span] \
                 [cut_groups [lrange $sorted $left end] $size $span]]
}

proc centre {group} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $group {
    set sum_x [expr {$sum_x + [lindex $item 1]}]
    set sum_y [expr {$sum_y + [lindex $item 2]}]
  }
  return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

# A clock buffer made in the database at a spot in DBU, driving the given
# input terms; the detailed placement after the tree legalizes it. Its
# output net is the buffer's name with _clk.
proc tree_buffer {cell name spot loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $inst setLocation [expr {int([lindex $spot 0])}] [expr {int([lindex $spot 1])}]
  $inst setPlacementStatus PLACED
  $inst setSourceType NETLIST
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $inst
}

proc pin_spot {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set ::tree_count [dict create leaf 0 tap 0 branch 0 domain 0 head 0]
proc next_name {kind} {
  set name clk${kind}_[dict get $::tree_count $kind]
  dict incr ::tree_count $kind
  return $name
}

# Domain: registers -> leaves -> taps -> branches -> domain buffer, whose
# input is returned unconnected for the caller to join to the head.
proc build_domain {label registers} {
  set leaves {}
  foreach group [cut_groups $registers $::leaf_max $::leaf_span] {
    set pins {}
    foreach item $group { lappend pins [lindex $item 0] }
    set inst [tree_buffer $::env(CLOCK_LEAF_BUFFER) [next_name leaf] [centre $group] $pins]
    lappend leaves [list [$inst findITerm A] {*}[centre $group]]
  }
  set taps {}
  foreach group [cut_groups $leaves $::fanout $::tap_span] {
    set pins {}
    foreach item $group { lappend pins [lindex $item 0] }
    set inst [tree_buffer $::env(CTS_TAP_BUFFER) [next_name tap] [centre $group] $pins]
    lappend taps [list [$inst findITerm A] {*}[centre $group]]
  }
  if {[llength $taps] > $::fanout * $::fanout} {
    utl::error FLW 9061 "$label: [llength $taps] taps, more than one branch level can drive"
  }
  set branches {}
  foreach group [cut_groups $taps $::fanout 1e12] {
    set pins {}
    foreach item $group { lappend pins [lindex $item 0] }
    set inst [tree_buffer $::env(CLOCK_BRANCH_BUFFER) [next_name branch] [centre $group] $pins]
    lappend branches [list [$inst findITerm A] {*}[centre $group]]
  }
  set pins {}
  foreach item $branches { lappend pins [lindex $item 0] }
  utl::info FLW 9060 [format "%s: %d registers, %d leaves (%.2f a leaf), %d taps, %d branches" \
    $label [llength $registers] [llength $leaves] [expr {[llength $registers] / double([llength $leaves])}] \
    [llength $taps] [llength $branches]]
  return [list $pins [centre $branches]]
}

proc is_register_clock {iterm} {
  if {![$iterm isInputSignal]} { return 0 }
  set master [[$iterm getInst] getMaster]
  return [expr {![$master isBlock] && [$master isSequential] && ![string match *slgcp* [$master getName]]}]
}

proc domain_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {[is_register_clock $iterm]} { lappend registers [list $iterm {*}[pin_spot $iterm]] }
  }
  return $registers
}

# ---------------------------------------------------------------- gated domains
# Each clock gate moves to the middle of its registers' bounding box, so that
# its domain reaches its farthest register over the shortest wire; placed
# beside its enable logic, the gate of u_control.u_working_gate sat 1.2 mm
# from its farthest tap. The domain buffer sits beside the gate, whose drive
# of one carries only that short net.
foreach inst [$block getInsts] {
  if {![string match *slgcp* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  set registers [domain_registers $gated]
  set xs [lmap item $registers {lindex $item 1}]
  set ys [lmap item $registers {lindex $item 2}]
  $inst setLocation [expr {int(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2)}] \
                    [expr {int(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2)}]
  lassign [build_domain [$gated getName] $registers] pins spot
  set domain [tree_buffer $::env(CLOCK_DOMAIN_BUFFER) [next_name domain] [$inst getLocation] $pins]
  [$domain findITerm A] connect $gated
}

# ---------------------------------------------------------------- ungated domains
# A head buffer takes the place of the clock gate, at the head domain's
# centre with its domain buffer beside it.
set root [[$block findBTerm clk_acq] getNet]
set heads 0
foreach group [cut_groups [domain_registers $root] $head_size 1e12] {
  lassign [build_domain "clk_acq head $heads" $group] pins spot
  set domain [tree_buffer $::env(CLOCK_DOMAIN_BUFFER) [next_name domain] $spot $pins]
  set head [tree_buffer $::env(CLOCK_HEAD_BUFFER) [next_name head] $spot [list [$domain findITerm A]]]
  [$head findITerm A] connect $root
  incr heads
}

# ---------------------------------------------------------------- clk_smp
set sample [[$block findBTerm clk_smp] getNet]
lassign [build_domain clk_smp [domain_registers $sample]] pins spot
set domain [tree_buffer $::env(CLOCK_DOMAIN_BUFFER) [next_name domain] $spot $pins]
[$domain findITerm A] connect $sample

# ---------------------------------------------------------------- leftovers
# Only heads, gates and domain buffers may remain on the domain nets.
foreach net [concat [list $root $sample] [lmap inst [$block getInsts] {
    expr {[string match *slgcp* [[$inst getMaster] getName]] ? [[$inst findITerm GCLK] getNet] : [continue]}}]] {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [[$iterm getInst] getName]
    if {[string match clkhead_* $name] || [string match clkdomain_* $name]} continue
    if {[string match *slgcp* [[[$iterm getInst] getMaster] getName]]} continue
    utl::warn FLW 9063 "clock tree: [$net getName] still drives $name/[[$iterm getMTerm] getName]"
  }
}

global_connect
utl::info FLW 9062 "clock tree: [dict get $::tree_count leaf] leaves, [dict get $::tree_count tap] taps,\
  [dict get $::tree_count branch] branches, [dict get $::tree_count domain] domain buffers, $heads head buffers"

# The tree builder builds the trunk of clk_acq alone.
append ::env(CTS_ARGS) " -clk_nets {clk_acq}"
