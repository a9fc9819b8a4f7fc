# Placement boxes for the layout picture

# Usage: PICTURE_DB=build/txpwm/3_dpl.odb PICTURE_BOXES=build/pictures/txpwm.tsv openroad -exit -no_init scripts/layout_boxes.tcl
# PICTURE_ADDED names an ECO's list of changes (lines 'added NAME'), whose added cells are marked as group eco.
# PICTURE_CLOCK=1 writes the top's clock distribution in place of the logic groups, with a label line (a sixth
# column holds its text) beside each region root.
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set clock [expr {[info exists ::env(PICTURE_CLOCK)] && $::env(PICTURE_CLOCK) eq "1"}]

# Read the names of the cells that an ECO added
set added [dict create]
if {[info exists ::env(PICTURE_ADDED)]} {
  set handle [open $::env(PICTURE_ADDED)]
  foreach line [split [read $handle] \n] {
    if {[string match "added *" $line]} {
      dict set added [string range $line 6 end] 1
    }
  }
  close $handle
  if {![dict size $added]} {
    error "$::env(PICTURE_ADDED) lists no added cell"
  }
}
set marks {}
set labels {}

# Name the clock distribution's buffers and the nets of its trunk, H-tree and bank feeds
set clock_buffers {clock_trunk clock_root clock_branch_west clock_branch_east
  clock_bank_feed_west clock_bank_feed_east clock_bank_west clock_bank_east}
set tree_nets {clock_trunk_clk clock_root_clk clock_branch_west_clk clock_branch_east_clk}
foreach tile {0 1 2 3} {
  lappend clock_buffers clock_tap_$tile clock_tile_$tile
  lappend tree_nets clock_tap_${tile}_clk
}
set feed_nets {clock_bank_feed_west_clk clock_bank_feed_east_clk clock_bank_west_clk clock_bank_east_clk}

# Return the marker group of a fixed clock cell, or nothing for any other cell
proc clock_group {name} {
  if {$name in $::clock_buffers} {
    return clock_buffer
  }
  if {[regexp {^clock_delay_[a-z_]+_[0-9]+$} $name]} {
    return clock_delay
  }
  if {[regexp {^clock_region_[a-z_]+(_[0-9]+)?$} $name]} {
    return clock_region
  }
  return ""
}

# Return a marker line: a square with a side in um around a cell's centre
proc mark {group inst side} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
  set half [expr {$side / 2.0}]
  return [format "%s\t%.2f\t%.2f\t%.2f\t%.2f" $group [expr {$x - $half}] [expr {$y - $half}] \
    [expr {$x + $half}] [expr {$y + $half}]]
}

# Return the boxes of a wire's segments on Metal4 and Metal5. A dbWire offers no list of shapes in Tcl, so walk
# its paths.
proc upper_wire_boxes {wire} {
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  set boxes {}
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [odb::dbWirePathShape_shape_get $item]
      if {[$shape isVia] || [[$shape getTechLayer] getName] ni {Metal4 Metal5}} {
        continue
      }
      set box [$shape getBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Check the clock cells and read the wires of the trunk, H-tree and bank feeds before any line is written. A net
# without a wire on the clock layers fails the picture, since the database is then not routed.
set wire_lines {}
if {$clock} {
  set missing {}
  foreach name $clock_buffers {
    if {[$block findInst $name] eq "NULL"} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "$::env(PICTURE_DB) lacks the clock buffers $missing"
  }
  if {![llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clock_region_*]]} {
    error "$::env(PICTURE_DB) holds no clock region root"
  }
  foreach {group names} [list clock_tree $tree_nets clock_feed $feed_nets] {
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "$name has no routed wire in $::env(PICTURE_DB)"
      }
      set boxes [upper_wire_boxes [$net getWire]]
      if {![llength $boxes]} {
        error "$name has no wire on Metal4 or Metal5 in $::env(PICTURE_DB)"
      }
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        lappend wire_lines [format "%s\t%.2f\t%.2f\t%.2f\t%.2f" $group [expr {$x0 / double($units)}] \
          [expr {$y0 / double($units)}] [expr {$x1 / double($units)}] [expr {$y1 / double($units)}]]
      }
      puts "Read $name: [llength $boxes] boxes on Metal4 and Metal5"
    }
  }
}

# Write the die, then one line per placed instance: group, x0, y0, x1, y1 in um
set out [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $out [format "die\t%.2f\t%.2f\t%.2f\t%.2f" \
  [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] \
  [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]
set clock_marks [dict create clock_buffer 0 clock_delay 0 clock_region 0]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  set name [$inst getName]

  # Mark an added cell by a square of 8 um around its centre, drawn after the others
  if {[dict exists $added $name]} {
    lappend marks [mark eco $inst 8]
    continue
  }

  # Mark a fixed clock cell by a square of 10 um, but a delay cell by one of 6 um, since it stands a few um from
  # its region root and is drawn over it. Label a region root 16 um above its centre, clear of the wires that run
  # level with the roots, except in the north strip, where the label would pass the die's edge, and except the
  # register file's gate roots, which stand beside the taps and branches and take their labels below.
  if {$clock && [set group [clock_group $name]] ne ""} {
    lappend marks [mark $group $inst [expr {$group eq "clock_delay" ? 6 : 10}]]
    dict incr clock_marks $group
    if {$group eq "clock_region"} {
      set region [string range $name 13 end]
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units + 8}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
      if {[string match *gate* $region]} {
        set y [expr {$y - 24}]
      } elseif {![string match north_* $region]} {
        set y [expr {$y + 16}]
      }
      lappend labels [format "label\t%.2f\t%.2f\t%.2f\t%.2f\t%s" $x $y $x $y $region]
    }
    continue
  }

  # Classify by master type and name
  if {[$master isBlock]} {
    set group macro
    if {$clock} {
      set group [expr {[$master getName] eq "txpwm_tile" ? "tile" : "sram"}]
    }
  } elseif {[string match *FILL* [$master getName]] || [string match *TAP* [$master getName]] || [string match *fill* [$master getName]]} {
    continue
  } elseif {$clock} {
    set group cell
  } elseif {[regexp {g_lane\\?\[([0-9]+)} $name -> lane]} {
    set group lane$lane
  } elseif {[string match *u_bridge* $name] || [string match *u_regfile* $name]} {
    set group apb
  } elseif {[string match *u_sequencer* $name]} {
    set group sequencer
  } elseif {[string match *u_output* $name]} {
    set group output
  } else {
    set group other
  }
  set box [$inst getBBox]
  puts $out [format "%s\t%.2f\t%.2f\t%.2f\t%.2f" $group \
    [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
    [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
}

# Write the wires, then the marks and labels above them
foreach line $wire_lines {
  puts $out $line
}
foreach mark [concat $marks $labels] {
  puts $out $mark
}
close $out
if {$clock} {
  puts [format "Wrote %d instances to %s, marked %d clock buffers, %d delay cells and %d region roots, and %d wire boxes" \
    [llength [$block getInsts]] $::env(PICTURE_BOXES) [dict get $clock_marks clock_buffer] \
    [dict get $clock_marks clock_delay] [dict get $clock_marks clock_region] [llength $wire_lines]]
} else {
  puts "Wrote [llength [$block getInsts]] instances to $::env(PICTURE_BOXES), [llength $marks] of them marked as added"
}
