# Tile channels and die outline

# Run from the project's root:
#   openroad -exit -no_init scripts/outline.tcl
# OUTLINE_TOP_DB names another database than build/txpwm/6_final.odb.

set failures 0

proc result {item passed text} {
    puts "[expr {$passed ? "PASS" : "FAIL"}] $item: $text"
    if {!$passed} {
        incr ::failures
    }
}

proc microns {block value} {
    return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# Channels between tiles and the die outline
set channel_limit 30.0
set aspect_low 2.4
set aspect_high 2.6
set path [expr {[info exists env(OUTLINE_TOP_DB)] ? $env(OUTLINE_TOP_DB) : "build/txpwm/6_final.odb"}]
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
    set top [$chip getBlock]
    if {[$top getName] ne "txpwm"} {
        error "top cell of $path is [$top getName], not txpwm"
    }
    puts "Read txpwm from $path"
} message]} {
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
