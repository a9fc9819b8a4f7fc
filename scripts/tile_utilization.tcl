# Tile utilization after routing

# Run from the project's root:
#   openroad -exit -no_init scripts/tile_utilization.tcl
# UTILIZATION_DB names another database than build/txpwm_tile/6_final.odb.

# Take the cell area of the routed tile
set path [expr {[info exists env(UTILIZATION_DB)] ? $env(UTILIZATION_DB) : "build/txpwm_tile/6_final.odb"}]
if {[catch {
    if {![file exists $path]} {
        error "no database $path"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set chip [$db getChip]
    if {$chip eq "NULL"} {
        error "$path holds no design"
    }
    set tile [$chip getBlock]
    if {[$tile getName] ne "txpwm_tile"} {
        error "top cell of $path is [$tile getName], not txpwm_tile"
    }
    puts "Read txpwm_tile from $path"
    set cell_area 0.0
    set cells 0
    foreach inst [$tile getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        if {[$master isBlock]} {
            error "macro [$inst getName] in the tile"
        }
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
        incr cells
    }
    set core [$tile getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    if {$core_area <= 0} {
        error "the tile has no core area"
    }
} message]} {
    puts "FAIL utilization: cannot be measured: $message"
    puts "Tile utilization check: not measured"
    exit 1
}

# Judge it against the band
# The target is the value at which the tile's outline is sized, not a ceiling: a tile far below it wastes the
# die area that the outline plan gives it, and one above it loses the routing room. Accept one point either side.
set target 58.0
set band 1.0
set utilization [expr {100.0 * $cell_area / $core_area}]
set units [expr {double([$tile getDbUnitsPerMicron])}]
set passed [expr {abs($utilization - $target) <= $band + 1e-9}]
puts [format \
    "%s utilization: %.1f%% of the tile's core (%.0f um2 of standard cells in %d instances, fill and decap cells excluded, core %.2f x %.2f um), %.0f%% +- %.0f point accepted" \
    [expr {$passed ? "PASS" : "FAIL"}] $utilization [expr {$cell_area / $units ** 2}] $cells [expr {[$core dx] / $units}] \
    [expr {[$core dy] / $units}] $target $band]

# Exit 3 on a measured miss, which signoff/pending may leave open
if {!$passed} {
    puts "Tile utilization check: the figure misses its band"
    exit 3
}
puts "Tile utilization check: passed"
exit 0
