# Outline, pins and macros of a database, as text

# Run from the project's root: OUTLINE_DB=build/txpwm/2_1_floorplan.odb openroad -exit -no_init scripts/dump_outline.tcl
# Two dumps compare with diff.

if {[catch {read_db $::env(OUTLINE_DB)} message]} {
    puts "FAIL: cannot read $::env(OUTLINE_DB): $message"
    exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}
proc box {box} {
    return "[microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}

# Print the die, the core and the rows
puts "die [box [$block getDieArea]]"
puts "core [box [$block getCoreArea]]"
set rows [$block getRows]
puts "rows [llength $rows]"
foreach row $rows {
    puts "row [$row getName] [box [$row getBBox]] [$row getOrient]"
}

# Print every pin shape and every macro
set pins 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            puts "pin [$bterm getName] [[$shape getTechLayer] getName] [box $shape]"
            incr pins
        }
    }
}
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lassign [$inst getLocation] x y
        puts "macro [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y] [$inst getOrient]"
        incr macros
    }
}
if {$pins == 0} {
    puts "FAIL: no pin shapes in $::env(OUTLINE_DB)"
    exit 1
}
puts "Dumped [llength $rows] rows, $pins pin shapes and $macros macros of [$block getName]"
