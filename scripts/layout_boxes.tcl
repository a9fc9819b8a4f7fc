# Placement boxes for the layout picture

# Usage: PICTURE_DB=build/txpwm/3_dpl.odb PICTURE_BOXES=build/pictures/txpwm.tsv openroad -exit -no_init scripts/layout_boxes.tcl
# PICTURE_ADDED names an ECO's list of changes (lines 'added NAME'), whose added cells are marked as group eco.
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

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

# Write the die, then one line per placed instance: group, x0, y0, x1, y1 in um
set out [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $out [format "die\t%.2f\t%.2f\t%.2f\t%.2f" \
  [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] \
  [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  set name [$inst getName]

  # Mark an added cell by a square of 8 um around its centre, drawn after the others
  if {[dict exists $added $name]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    lappend marks [format "eco\t%.2f\t%.2f\t%.2f\t%.2f" [expr {$x - 4}] [expr {$y - 4}] [expr {$x + 4}] [expr {$y + 4}]]
    continue
  }

  # Classify by master type and name
  if {[$master isBlock]} {
    set group macro
  } elseif {[string match *FILL* [$master getName]] || [string match *TAP* [$master getName]] || [string match *fill* [$master getName]]} {
    continue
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
foreach mark $marks {
  puts $out $mark
}
close $out
puts "Wrote [llength [$block getInsts]] instances to $::env(PICTURE_BOXES), [llength $marks] of them marked as added"
