# ============================================================================
# layout_views.tcl
# Abstract LEF and gate netlists of a routed stepping
# ============================================================================

set view_dir $::env(VIEW_DIR)

read_db $::env(VIEW_ODB)
set block [ord::get_db_block]

# ---------------------------------------------------------------- supply pins
# The VSS pins stop 0.41 um short of the ends of their TopMetal1 straps, and
# write_abstract_lef would leave each end as a sliver of obstruction. Each
# supply pin is widened to its whole strap in this session only.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  set straps {}
  foreach swire [[$bterm getNet] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      lappend straps $box
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer [$pin_box getTechLayer]
      set shape [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
      foreach strap $straps {
        if {[$strap xMin] <= [$pin_box xMin] && [$strap yMin] <= [$pin_box yMin] &&
            [$strap xMax] >= [$pin_box xMax] && [$strap yMax] >= [$pin_box yMax]} {
          set shape [list [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]]
          break
        }
      }
      lappend shapes($bterm) [list $layer {*}$shape]
    }
    odb::dbBPin_destroy $bpin
  }
  foreach shape $shapes($bterm) {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin {*}$shape
    $bpin setPlacementStatus FIRM
  }
}

# ---------------------------------------------------------------- abstract
write_abstract_lef $view_dir/acq_engine.raw.lef

# Above Metal5 the block holds only its supply straps, which are pins, yet
# write_abstract_lef covers the strap ends and the span between the straps
# with TopMetal1 obstructions. Only the obstructions on Metal1 to Metal5 are
# kept. The LEF check confirms that nothing else is drawn above Metal5.
set kept_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

set raw [open $view_dir/acq_engine.raw.lef]
set lines [split [string trimright [read $raw] \n] \n]
close $raw

# ---------------------------------------------------------------- antenna values
# write_abstract_lef gives the pins no antenna values, so that a top's
# router and antenna check would see no gate behind an input and no
# diffusion on an output. Each signal pin gets the sums over the cell pins
# on its net inside the block, from the cells' own LEF: ANTENNAGATEAREA of
# the gate inputs, and ANTENNADIFFAREA of the drivers and antenna diodes.
# The block's own wires to those cells are not given (no partial metal
# areas). A cell pin without a value in the cells' LEF stops the view.
set cell_lefs [list $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef]
set antenna [dict create]
foreach path $cell_lefs {
  set file [open $path]
  set macro ""
  set pin ""
  foreach line [split [read $file] \n] {
    set words [regexp -all -inline {\S+} [string map {";" ""} $line]]
    switch -- [lindex $words 0] {
      MACRO           { set macro [lindex $words 1]; set pin "" }
      PIN             { set pin [lindex $words 1] }
      ANTENNAGATEAREA { dict set antenna $macro/$pin gate [lindex $words 1] }
      ANTENNADIFFAREA { dict set antenna $macro/$pin diff [lindex $words 1] }
    }
  }
  close $file
}

set pin_antenna [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set gate 0.0
  set diff 0.0
  foreach iterm [[$bterm getNet] getITerms] {
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $antenna $key]} {
      utl::error FLW 9130 "pin [$bterm getName]: $key has no antenna value in the cells' LEF"
    }
    set values [dict get $antenna $key]
    if {[dict exists $values gate]} { set gate [expr {$gate + [dict get $values gate]}] }
    if {[dict exists $values diff]} { set diff [expr {$diff + [dict get $values diff]}] }
  }
  dict set pin_antenna [$bterm getName] [list $gate $diff]
}

set lef [open $view_dir/acq_engine.lef w]
set section ""
set dropped 0
set with_antenna 0
foreach line $lines {
  set words [string map {";" ""} $line]
  switch -- [lindex $words 0] {
    PIN   { set section pin; set pin_name [lindex $words 1] }
    OBS   { set section obs }
    LAYER { set layer [lindex $words 1] }
  }
  if {$section eq "pin" && [lindex $words 0] eq "PORT" && [dict exists $pin_antenna $pin_name]} {
    lassign [dict get $pin_antenna $pin_name] gate diff
    if {$diff > 0} { puts $lef [format "    ANTENNADIFFAREA %.4f ;" $diff] }
    if {$gate > 0} {
      puts $lef "    ANTENNAMODEL OXIDE1 ;"
      puts $lef [format "    ANTENNAGATEAREA %.4f ;" $gate]
    }
    dict unset pin_antenna $pin_name
    incr with_antenna
  }
  if {$section eq "obs" && [lindex $words 0] in {LAYER RECT} && $layer ni $kept_layers} {
    if {[lindex $words 0] eq "RECT"} {
      incr dropped
    }
    continue
  }
  puts $lef $line
}
close $lef
file delete $view_dir/acq_engine.raw.lef
puts "abstract: $dropped obstructions above Metal5 dropped, antenna values on $with_antenna signal pins"
if {[dict size $pin_antenna]} {
  utl::error FLW 9131 "abstract: no PORT found for [join [dict keys $pin_antenna] {, }]"
}

# ---------------------------------------------------------------- netlists
# Fill, decap and tap cells have no logic and stay out of the logical
# netlist. The antenna diodes stay in it, because the SPEF names their pins
# and a top timed without them loses their capacitance. The physical netlist
# keeps every cell, with supplies, for LVS.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [string match sg13g2_decap_* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $view_dir/acq_engine.v
write_verilog -include_pwr_gnd $view_dir/acq_engine_lvs.v
