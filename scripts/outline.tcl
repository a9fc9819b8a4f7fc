# Tile utilization, tile channels and die outline

# Run from the project's root:
#   openroad -exit -no_init scripts/outline.tcl
# OUTLINE_TILE_DB and OUTLINE_TOP_DB name other databases than build/txpwm_tile/6_final.odb and
# build/txpwm/6_final.odb.

set failures 0

proc result {item passed text} {
    puts "[expr {$passed ? "PASS" : "FAIL"}] $item: $text"
    if {!$passed} {
        incr ::failures
    }
}

# Open a database of one level apart from the session's own
proc open_level {variable default level} {
    set path [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
    if {![file exists $path]} {
        error "no database $path"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set chip [$db getChip]
    if {$chip eq "NULL"} {
        error "$path holds no design"
    }
    set block [$chip getBlock]
    if {[$block getName] ne $level} {
        error "top cell of $path is [$block getName], not $level"
    }
    puts "Read $level from $path"
    return $block
}

proc microns {block value} {
    return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# Tile utilization
# The target is the value at which the tile's outline is sized, not a ceiling: a tile far below it wastes the
# die area that the outline plan gives it, and one above it loses the routing room. Accept one point either side.
set target 58.0
set band 1.0
if {[catch {
    set tile [open_level OUTLINE_TILE_DB build/txpwm_tile/6_final.odb txpwm_tile]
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
    set utilization [expr {100.0 * $cell_area / $core_area}]
    set micron2 [expr {double([$tile getDbUnitsPerMicron]) ** 2}]
    result utilization [expr {abs($utilization - $target) <= $band + 1e-9}] [format \
        "%.1f%% of the tile's core (%.0f um2 of standard cells in %d instances, fill and decap cells excluded, core %.2f x %.2f um), %.0f%% +- %.0f point accepted" \
        $utilization [expr {$cell_area / $micron2}] $cells [microns $tile [$core dx]] [microns $tile [$core dy]] $target $band]
} message]} {
    result utilization 0 "cannot be measured: $message"
}

# Channels between tiles and the die outline
set channel_limit 30.0
set aspect_low 2.4
set aspect_high 2.6
if {[catch {set top [open_level OUTLINE_TOP_DB build/txpwm/6_final.odb txpwm]} message]} {
    result channels 0 "cannot be measured: $message"
    result aspect 0 "cannot be measured: $message"
} else {
    if {[catch {
        set tiles {}
        foreach inst [$top getInsts] {
            if {[[$inst getMaster] getName] eq "txpwm_tile"} {
                if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
                    error "[$inst getName] is [$inst getPlacementStatus]"
                }
                set box [$inst getBBox]
                lappend tiles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [string map {\\ {}} [$inst getName]]]
            }
        }
        if {[llength $tiles] != 4} {
            error "[llength $tiles] tiles, 4 planned"
        }
        set tiles [lsort -integer -index 0 $tiles]
        set widths {}
        set problems {}
        for {set index 1} {$index < [llength $tiles]} {incr index} {
            lassign [lindex $tiles [expr {$index - 1}]] west_x0 west_y0 west_x1 west_y1 west
            lassign [lindex $tiles $index] east_x0 east_y0 east_x1 east_y1 east
            set width [microns $top [expr {$east_x0 - $west_x1}]]
            lappend widths [format %.2f $width]
            if {$east_y0 != $west_y0 || $east_y1 != $west_y1} {
                lappend problems "$west and $east are not in one row"
            }
            if {$width <= 0} {
                lappend problems "$west and $east overlap"
            } elseif {$width > $channel_limit} {
                lappend problems [format "%.2f um between %s and %s" $width $west $east]
            }
        }
        result channels [expr {![llength $problems]}] \
            "channels of {$widths} um between the 4 tiles, west to east, at most [format %.0f $channel_limit] um allowed[expr {[llength $problems] ? ", broken: [join $problems {, }]" : ""}]"
    } message]} {
        result channels 0 "cannot be measured: $message"
    }

    # Take the aspect ratio of the die, long side east-west. The outline is planned at about 2.5:1, so accept
    # 2.4 to 2.6.
    set die [$top getDieArea]
    set width [microns $top [$die dx]]
    set height [microns $top [$die dy]]
    if {$height <= 0} {
        result aspect 0 "the top has no die area"
    } else {
        set aspect [expr {$width / $height}]
        result aspect [expr {$aspect >= $aspect_low && $aspect <= $aspect_high}] [format \
            "die %.2f x %.2f um, %.3f:1 east-west, %.1f to %.1f accepted" $width $height $aspect $aspect_low $aspect_high]
    }
}

if {$failures} {
    puts "Outline check: $failures items failed"
    exit 1
}
puts "Outline check: every item passed"
exit 0
