# ============================================================================
# common.tcl
# Procedures shared by the timing ECO rounds
# ============================================================================

# Sourced by each round script inside flow/eco_round.tcl.

# 1 if the buffer drives exactly one pin
proc single_load {inst} {
  set out [$inst findITerm X]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} { return 0 }
  set loads 0
  foreach iterm [[$out getNet] getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return [expr {$loads == 1}]
}

proc chain_cells {slack} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $slack -sort_by_slack] {
    set run {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst ne "NULL" && [string match rebuffer* [$inst getName]]
          && [string match sg13g2_buf_* [[$inst getMaster] getName]] && [single_load $inst]} {
        lappend run [$inst getName]
        continue
      }
      # A run ends at a cell that is not a single-load rebuffer, which takes
      # the last cell's load: every cell of the run but the last goes.
      foreach name [lrange $run 0 end-1] { dict set cells $name 1 }
      set run {}
    }
    foreach name [lrange $run 0 end-1] { dict set cells $name 1 }
  }
  return [dict keys $cells]
}

# remove_buffers merges the two nets of a buffer, and global routing in its
# incremental mode then looks for the routing of both at the buffer's pin,
# which a routed database read back does not hold (GRT-0703). Each cell is
# therefore taken out by hand: its loads move onto its input net, and the
# cell and its output net are deleted. The round's engine routes the input
# net again.
proc bypass_buffer {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set in_net  [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  if {[llength [$out_net getBTerms]] > 0 || [$out_net isDoNotTouch] || [$in_net isDoNotTouch]} {
    return 0
  }
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  [$inst findITerm A] disconnect
  [$inst findITerm X] disconnect
  # A protected flop or macro at the load keeps its cell and place, and
  # only the net at its pin changes, as in mend_hold.
  foreach iterm $loads {
    set load [$iterm getInst]
    set touch [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $in_net
    $load setDoNotTouch $touch
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  return 1
}

# Single-load buffers on paths within $slack of failing whose output net is
# at most $max_ff of capacitance at the slow corner: a buffer that neither
# isolates a fanout nor drives a long wire, so that taking it out leaves the
# driver one short net more. Repeaters (wire*), hold buffers (hold*),
# clock cells (clk*) and the SRAM pin buffers stay.
proc short_buffers {slack max_ff} {
  set block [ord::get_db_block]
  set scene [sta::find_scene slow]
  set cells [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $slack -sort_by_slack] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL"} continue
      set name [$inst getName]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      if {[string match wire* $name] || [string match hold* $name] || [string match clk* $name]
          || [string match *_din* $name] || [string match *_dout* $name] || [string match *_eco* $name]} continue
      if {![single_load $inst]} continue
      set load [expr {[[get_nets -of_objects $pin] capacitance $scene max] * 1e15}]
      if {$load <= $max_ff} { dict set cells $name 1 }
    }
  }
  return [dict keys $cells]
}

# ---------------------------------------------------------------- hold
# With both corners loaded in one session, the clock-gated domains read
# hold at the fast corner up to 0.16 ns worse than sign-off does one corner
# at a time: on the sixth database this session saw 8 hold misses down to
# -0.113 ns where sign-off saw hold clean at +0.044 ns, and repair_timing
# -hold then put 38 delay cells on nets of the paths that the round was
# speeding up. A round therefore mends only the hold that it made worse
# itself: each endpoint's fast-corner slack is taken before the edits, and
# an endpoint that ends below the margin and more than 5 ps below its own
# slack before gets one delay cell ahead of its pin, where its setup slack
# allows.
proc hold_slacks {limit} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $limit] {
    dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $slacks
}

proc mend_hold {before limit margin cell setup_floor} {
  set block [ord::get_db_block]
  set mended 0
  set left 0
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set slack [get_property $path slack]
    set old [expr {[dict exists $before $name] ? [dict get $before $name] : $limit}]
    if {$slack >= $old - 0.005} continue
    set setup [get_property $pin slack_max]
    if {[llength [get_ports -quiet $name]] > 0 || $setup < $setup_floor} {
      utl::warn FLW 9214 [format "hold at %s %.3f ns (before %.3f) left: setup slack %.3f ns" $name $slack $old $setup]
      incr left
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set label eco_hold_[incr ::eco_hold_count]
    set buffer [insert_buffer -load_pins $pin -buffer_cell $cell -buffer_name $label -net_name ${label}_net]
    [$block findInst [get_full_name $buffer]] rename $label
    $inst setDoNotTouch $touch
    utl::info FLW 9213 [format "hold at %s %.3f ns (before %.3f): %s" $name $slack $old $label]
    incr mended
  }
  return [list $mended $left]
}
set ::eco_hold_count 0

# ---------------------------------------------------------------- moves
# Half-perimeter of the pins of one net, in microns, with the cell $inst
# placed at $x $y (microns) instead of where it is.
proc net_span {net inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} {
      lappend xs $x
      lappend ys $y
    } else {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  if {[llength $xs] < 2} { return 0.0 }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Every logic cell on a path within $slack of failing is moved to the median
# of the other pins on its nets where that shortens its nets together by at
# least $gain microns and lengthens none of them by more than 5 um. The
# legaliser of the round then puts it on the nearest free site. Buffers,
# flops, macros, clock cells and dont_touch cells stay: on the sixth
# database a rebuffer moved towards its loads took 111 fF of wire onto the
# net of the buf_16 ahead of it, and the path lost 0.09 ns.
proc move_toward_pins {slack gain} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set seen [dict create]
  set moved 0
  set saved 0.0
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $slack -sort_by_slack] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || [dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      set master [$inst getMaster]
      if {[$inst isDoNotTouch] || [$master isBlock] || [$master isSequential]
          || [string match sg13g2_buf_* [$master getName]]
          || [string match clk* [$inst getName]] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
      set nets {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend nets $net }
      }
      set xs {}
      set ys {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {[$iterm getInst] eq $inst} continue
          set box [[$iterm getInst] getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
      }
      if {[llength $xs] == 0} continue
      set box [$inst getBBox]
      set x0 [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y0 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set x1 [median $xs]
      set y1 [median $ys]
      set before 0.0
      set after 0.0
      set longer 0
      foreach net $nets {
        set old_span [net_span $net $inst $x0 $y0]
        set new_span [net_span $net $inst $x1 $y1]
        if {$new_span > $old_span + 5.0} { set longer 1 }
        set before [expr {$before + $old_span}]
        set after  [expr {$after + $new_span}]
      }
      if {$longer || $before - $after < $gain} continue
      set width  [expr {[$master getWidth] / 2.0 / $dbu}]
      set height [expr {[$master getHeight] / 2.0 / $dbu}]
      $inst setLocation [expr {round(($x1 - $width) * $dbu)}] [expr {round(($y1 - $height) * $dbu)}]
      incr moved
      set saved [expr {$saved + $before - $after}]
    }
  }
  return [list $moved $saved]
}
