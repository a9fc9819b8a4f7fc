# Pipeline stage balance

# Run from the project's root on a placed or routed database of either level:
#   STAGE_DB=build/txpwm_tile/3_dpl.odb openroad -exit -no_init scripts/stage_balance.tcl
#   STAGE_DB=build/txpwm_tile/6_final.odb STAGE_SPEF=build/txpwm_tile/6_final_slow.spef openroad -exit -no_init scripts/stage_balance.tcl
# Each stage is named by the registers that close it. The tile's lane stages must take 60% to 100% of the
# period; the top's SRAM read and tile crossings are listed apart and must stay within the period.

set failures 0

proc result {item passed text} {
    puts "[expr {$passed ? "PASS" : "FAIL"}] $item: $text"
    if {!$passed} {
        incr ::failures
    }
}

# Closing registers of each lane stage, as the pipeline table of the specification gives them, matched on the
# flat instance names of either lane. Stage 4 closes the selector state read in u_prepare (registers ending _q)
# and the phase copy of u_select; stage 5 closes the step search in u_prepare and the crossing layout in u_select.
set lane {g_lane\[\d+\]\.u_lane}
set tile_stages [list \
    1 "multiply, point value, previous point read" "^$lane\\.(u_scale\\.point|u_bounds\\.start_point)\\\[" \
    2 "thresholds, numerators, first quotient bit" \
        "^$lane\\.u_bounds\\.(remainder_\\w+|quotient_a|quotient_b|denominator|level_start|rising|crossings|g_bank\\\[\\d+\\\]\\.stored)(\\\[|\\$)" \
    3 "divide, quotient bits 2 and 3" "^$lane\\.g_divide\\\[3\\\]\\.u_divide\\." \
    4 "divide, quotient bits 4 and 5, state read" \
        "^$lane\\.(g_divide\\\[4\\\]\\.u_divide\\.|u_prepare\\.\\w+_q(\\\[|\\$)|u_select\\.phase_q(\\\[|\\$))" \
    5 "last quotient bit, crossings at the boundary" \
        "^$lane\\.(u_prepare\\.(search|held)_|u_select\\.(?!phase_q)\\w+_q(\\\[|\\$))" \
    6 "step search, code and state write" \
        "^$lane\\.(u_select\\.g_channel\\\[\\d+\\\]\\.channel_code|u_state\\.g_channel\\\[\\d+\\\]\\.stored)\\\[" \
]

# Top stages outside the tile: start instances and end registers or macro pins
set top_stages [list \
    sram-address "SRAM read, address and control into the SRAM" \
        {^g_lane\[\d+\]\.u_(wave|carrier)_sram\.} {^g_lane\[\d+\]\.u_(wave|carrier)_sram\.u_macro/A_(ADDR|MEN|WEN|REN|DIN)} \
    sram-data "SRAM read, data out to the SRAM data register" \
        {^g_lane\[\d+\]\.u_(wave|carrier)_sram\.u_macro$} {^g_lane\[\d+\]\.u_(wave|carrier)_sram\.data\[} \
    tile-in "crossing into the tile" \
        {.} {^g_tile\[\d+\]\.u_tile/(in_|cfg_)} \
    tile-out "crossing out of the tile" \
        {^g_tile\[\d+\]\.u_tile$} {^u_output_bank\.g_channel\[\d+\]\.code_q\[} \
]

# Return the D pins of registers, or the input pins of macros, whose full name matches
proc end_pins {pattern} {
    set pins {}
    foreach pin $::data_pins {
        set name [get_full_name $pin]
        if {[regexp {/D$} $name] && [regexp $pattern [file dirname $name]]} {
            lappend pins $pin
        }
    }
    foreach pin $::macro_pins {
        if {[regexp $pattern [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Return the register and macro instances whose name matches
proc start_cells {pattern} {
    set cells {}
    foreach cell $::start_candidates {
        if {[regexp $pattern [get_full_name $cell]]} {
            lappend cells $cell
        }
    }
    return $cells
}

# Return {percent depth start end slack} of the worst path into the given pins; percent counts the data path
# from the launching clock pin plus the setup time, against the period, and slack is the path's own in ns
proc worst_stage_path {from to} {
    set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return {}
    }
    set end [lindex $ends 0]

    # Read everything from the path before any other timing query, which frees it
    set points [get_property $end points]
    set depth 0
    foreach point $points {
        if {[get_property [get_property $point pin] direction] eq "output"} {
            incr depth
        }
    }
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set first_name [get_full_name [get_property [lindex $points 0] pin]]
    set end_time [expr {[$end data_arrival_time] + [$end margin]}]
    set slack [expr {[$end slack] * 1e9}]

    # Count from the launching clock pin. The path's first point is the register's output, whose arrival holds the
    # clock-to-output delay too, so the launch is read at the register's clock pin, or at A_CLK for an SRAM read.
    # Every stage launches on the rising edge at time 0, which is the launch with ideal clocks. Point properties
    # are in ns, path ends in seconds.
    set launch 0.0
    if {$::propagated} {
        set start_cell [get_cells [string map {[ \\[ ] \\]} [file dirname $first_name]]]
        set clock_pins {}
        foreach pin [get_pins -of_objects $start_cell] {
            if {[get_property $pin is_register_clock] || [regexp {/A_CLK$} [get_full_name $pin]]} {
                lappend clock_pins $pin
            }
        }
        if {[llength $clock_pins] != 1} {
            error "found [llength $clock_pins] clock pins on the start of $first_name"
        }
        set launch [expr {[get_property [lindex $clock_pins 0] arrival_max_rise] * 1e-9}]
    }
    set delay [expr {$end_time - $launch}]
    return [list [expr {100.0 * $delay * 1e9 / $::period}] [expr {$depth - 1}] $start $finish $slack]
}

# Open the database with its level's corner and constraints
if {![info exists ::env(STAGE_DB)]} {
    result database 0 "set STAGE_DB to a placed database"
    exit 1
}
if {![info exists ::env(NUM_CORES)]} {
    set ::env(NUM_CORES) 4
}
source flow/common/platform.tcl
if {[catch {
    read_db $::env(STAGE_DB)
    set level [[ord::get_db_block] getName]
    if {$level ni {txpwm txpwm_tile}} {
        error "top cell is $level"
    }
    read_libraries $level slow
    source $platform_dir/setRC.tcl
    if {[info exists ::env(STAGE_SPEF)]} {
        read_spef $::env(STAGE_SPEF)
        set ::clock_tree_built 1
        set propagated 1
        set wires "extracted wires from $::env(STAGE_SPEF), propagated clocks"
    } else {
        estimate_parasitics -placement
        set propagated 0
        set wires "placement estimates, ideal clocks"
    }
    read_sdc constraints/${level}_func.sdc
} message]} {
    result database 0 "cannot open $::env(STAGE_DB): $message"
    exit 1
}
set period [get_property [get_clocks clk] period]
puts "Stage balance of $level in $::env(STAGE_DB), slow corner, func mode, clk period $period ns, $wires"

# Collect the candidate endpoints and startpoints once
set data_pins [all_registers -data_pins]
set start_candidates [all_registers -cells]
set macro_pins {}
foreach cell [get_cells *] {
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        lappend start_candidates $cell
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin direction] eq "input"} {
                lappend macro_pins $pin
            }
        }
    }
}

# Report each stage
puts [format "%-13s %-58s %6s %6s %7s %5s  %s" stage "closing registers" ends "%" "slack" depth "worst path"]
if {$level eq "txpwm_tile"} {
    set low 60.0
    set stages {}
    foreach {stage title pattern} $tile_stages {
        lappend stages $stage $title {.} $pattern
    }
} else {
    set low 0.0
    set stages $top_stages
}
set starts [start_cells .]
foreach {stage title from_pattern to_pattern} $stages {
    set to [end_pins $to_pattern]
    set from [expr {$from_pattern eq "." ? $starts : [start_cells $from_pattern]}]
    if {![llength $to] || ![llength $from]} {
        result stage-$stage 0 "$title: the register group matches nothing ([llength $from] starts, [llength $to] ends)"
        continue
    }
    set worst [worst_stage_path $from $to]
    if {![llength $worst]} {
        result stage-$stage 0 "$title: no timed path into [llength $to] pins"
        continue
    }
    lassign $worst percent depth start end slack
    puts [format "%-13s %-58s %6d %6.1f %7.3f %5d  %s -> %s" $stage $title [llength $to] $percent $slack $depth \
        $start $end]
    set band [expr {$low > 0 ? "60% to 100%" : "at most 100%"}]
    result stage-$stage [expr {$percent >= $low && $percent <= 100.0}] \
        [format "%.1f%% of the period (%s), logic depth %d" $percent $band $depth]
}

if {$failures} {
    puts "Stage balance of $level: $failures stages outside their band or unmatched"
    exit 1
}
puts "Stage balance of $level: every stage within its band"
exit 0
