# Clock skew behind the top's hold repair

# Run from the project's root, with the tile's views in build/txpwm_tile/abstract:
#   NUM_CORES=2 HOLD_DB=build/txpwm/6_final.odb HOLD_SPEF=... openroad -exit -no_init scripts/hold_clock_skew.tcl
# Without HOLD_SPEF the wires are estimated from the placement, clock nets with the RC of the layer named by
# HOLD_CLOCK_LAYER where it is set. The fast corner alone is loaded, as sign-off times it, and scan_en is left free,
# as the flow's hold repair leaves it.

source flow/common/platform.tcl

# Count a failed item, or stop where nothing further can be measured
set failures 0
proc fail {item text {fatal 0}} {
    puts "FAIL $item: $text"
    incr ::failures
    if {$fatal} {
        puts "HOLD CLOCK SKEW FAIL"
        exit 1
    }
}

proc ns {seconds} {
    return [expr {$seconds * 1e9}]
}

proc is_hold_cell {inst} {
    return [regexp {^hold\d+$} [$inst getName]]
}

proc pin_name {iterm} {
    return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Open the database at the fast corner
set database [expr {[info exists ::env(HOLD_DB)] ? $::env(HOLD_DB) : "build/txpwm/6_final.odb"}]
set sdc [expr {[info exists ::env(HOLD_SDC)] ? $::env(HOLD_SDC) : "constraints/txpwm_func.sdc"}]
foreach file [list $database $sdc $tile_abstract/txpwm_tile_fast.lib] {
    if {![file exists $file]} {
        fail inputs "no file $file" 1
    }
}
read_libraries txpwm fast
read_db $database
set_level_rc txpwm
if {[info exists ::env(HOLD_SPEF)]} {
    if {![file exists $::env(HOLD_SPEF)]} {
        fail inputs "no file $::env(HOLD_SPEF)" 1
    }
    read_spef $::env(HOLD_SPEF)
    set wires "extracted wires from $::env(HOLD_SPEF)"
} else {
    set wires "wires estimated from the placement"
    if {[info exists ::env(HOLD_CLOCK_LAYER)]} {
        set_wire_rc -clock -layer $::env(HOLD_CLOCK_LAYER)
        append wires ", clock nets with the RC of $::env(HOLD_CLOCK_LAYER)"
    }
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $sdc
suppress_message STA 1010
unset_case_analysis [get_ports scan_en]
puts "Hold repair of $database at the fast corner, $wires, $sdc with scan_en free"

# Find the first hold cell of each chain
set block [ord::get_db_block]
set heads {}
set cells 0
foreach inst [$block getInsts] {
    if {![is_hold_cell $inst]} continue
    incr cells
    set driver "NULL"
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set driver [[$iterm getNet] getFirstOutput]
        }
    }
    if {$driver ne "NULL" && [is_hold_cell [$driver getInst]]} continue
    lappend heads $inst
}
if {!$cells} {
    fail hold_cells "no hold cell in $database" 1
}
puts "[llength $heads] chains of $cells hold cells"

# Return the clock pin of the cell that launches or captures a path
proc clock_pin {instance} {
    set name [string map {[ \\[ ] \\]} [get_full_name $instance]]
    foreach pin {clk A_CLK CLK} {
        set found [get_pins -quiet "$name/$pin"]
        if {[llength $found]} {
            return $found
        }
    }
    return ""
}

# Sort a path's endpoint into the groups of the top
proc path_group {start_name start_master end_name end_master} {
    if {$start_master eq "txpwm_tile" && [regexp {^u_output_bank\.} $end_name]} { return "tile code to output bank" }
    if {[string match RM_* $end_master]} { return "register to SRAM input" }
    if {$end_master eq "txpwm_tile"} { return "register to tile input" }
    if {[regexp {/SCD$} $end_name]} { return "scan shift to SCD" }
    if {$end_master eq ""} { return "register to output port" }
    if {[regexp {^u_output_bank\.} $end_name]} { return "register to output bank" }
    return "other"
}

# Measure the worst hold path through each chain
set unread {}
set ports {}
set port_cells 0
foreach head $heads {
    set out_pin ""
    foreach iterm [$head getITerms] {
        if {[$iterm isOutputSignal]} {
            set out_pin [pin_name $iterm]
        }
    }
    set ends [find_timing_paths -path_delay min -through [get_pins [string map {[ \\[ ] \\]} $out_pin]]]
    if {![llength $ends]} {
        lappend unread "$out_pin (no hold path)"
        continue
    }
    set path_end [lindex $ends 0]
    if {[$path_end is_unconstrained] || !([$path_end is_check] || [$path_end is_output_delay])} {
        lappend unread "$out_pin (no hold check)"
        continue
    }
    # Read the path end before any other query, which can free it
    set capture [ns [$path_end target_clk_delay]]
    set slack [get_property $path_end slack]
    set arrival_time [ns [$path_end data_arrival_time]]
    set margin [ns [$path_end margin]]
    set points [get_property $path_end points]
    set hold_delay 0.0
    set hold_count 0
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set name [get_full_name $pin]
        if {$previous eq ""} {
            set start_pin $pin
            set start_arrival $arrival
        } elseif {[regexp {^hold\d+/X$} $name]} {
            set hold_delay [expr {$hold_delay + $arrival - $previous}]
            incr hold_count
        }
        set previous $arrival
        set end_pin $pin
    }
    if {[get_property $start_pin is_port]} {
        dict lappend ports [get_full_name $start_pin] [expr {$slack - $hold_delay}]
        incr port_cells $hold_count
        continue
    }
    set start_instance [get_cells -of_objects $start_pin]
    set start_name [get_full_name $start_instance]
    set start_master [get_property [get_lib_cells -of_objects $start_instance] name]
    set end_master ""
    if {![get_property $end_pin is_port]} {
        set end_master [get_property [get_lib_cells -of_objects [get_cells -of_objects $end_pin]] name]
    }
    set group [path_group $start_name $start_master [get_full_name $end_pin] $end_master]

    # Take the launch clock at the clock pin of the launching cell; the arc from there to its output includes a
    # tile's own clock tree
    set launch_clock [clock_pin $start_instance]
    if {$launch_clock eq ""} {
        lappend unread "$out_pin (no clock pin on $start_name)"
        continue
    }
    set launch [get_property $launch_clock arrival_min_rise]
    set launch_arc [expr {$start_arrival - $launch}]
    set data [expr {$arrival_time - $launch - $launch_arc - $hold_delay}]
    if {[regexp {^u_output_bank\.g_channel\[(\d+)\]} [get_full_name $end_pin] -> channel] && $start_master eq "txpwm_tile"} {
        dict lappend tile_rows $start_name [list $channel $launch $capture [expr {$slack - $hold_delay}]]
    }
    dict lappend rows $group [list $launch $capture [expr {$capture - $launch}] $launch_arc $data $hold_count \
        $hold_delay $slack [expr {$slack - $hold_delay}] $margin]
}
set text "[expr {[llength $heads] - [llength $unread]}] of [llength $heads] chains lie on a timed hold path"
if {[llength $unread]} {
    fail paths "$text, not: [join [lrange $unread 0 9] {, }]"
} else {
    puts "PASS paths: $text"
}
if {[dict size $ports]} {
    set unrepaired [concat {*}[dict values $ports]]
    puts [format "input ports: %d chains from %d ports, %d hold cells, slack w/o hold %.3f to %.3f ns (%s)" \
        [llength $unrepaired] [dict size $ports] $port_cells [tcl::mathfunc::min {*}$unrepaired] \
        [tcl::mathfunc::max {*}$unrepaired] [join [lrange [lsort [dict keys $ports]] 0 5] {, }]]
}

# Print each group: clock arrivals, the data path without its hold cells, and the slack that the hold cells mend
proc stats {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [format "%6.3f %6.3f %6.3f" [lindex $sorted 0] $mean [lindex $sorted end]]
}
puts ""
puts "Per group, minimum, mean and maximum in ns. Launch is the early clock arrival at the launching cell's clock"
puts "pin, capture the late arrival at the capturing pin. The launch arc runs from that clock pin to the cell's"
puts "output, and takes in a tile's own clock tree. Data runs from there to the endpoint, less the hold cells."
puts ""
set columns {launch capture skew {launch arc} {data w/o hold} {hold cells} {hold delay} slack {slack w/o hold} {library hold}}
foreach {group records} $rows {
    set cell_sum 0
    foreach record $records {
        incr cell_sum [lindex $record 5]
    }
    puts "$group: [llength $records] chains, $cell_sum hold cells on their worst paths"
    set index 0
    foreach column $columns {
        puts [format "    %-16s %s" $column [stats [lmap record $records {lindex $record $index}]]]
        incr index
    }
}

# Print the clock arrival of the sink groups of clk, early and late
puts ""
puts "Clock arrival of clk at the fast corner (ns, early minimum and mean, late mean and maximum)"
set groups {
    "SRAM clock pins"          {/A_CLK$}
    "tile clock pins"          {u_tile/clk$}
    "output bank registers"    {^u_output_bank\.g_channel\[\d+\]\.code_q}
    "SRAM data registers"      {^g_lane\[\d+\]\.u_(wave|carrier)_sram\.data\[}
    "SRAM address and control" {^g_lane\[\d+\]\.u_(wave|carrier)_sram\.}
    "other registers"          {.}
}
set sinks [concat [get_pins -quiet -hierarchical {*/A_CLK *u_tile/clk}] [all_registers -clock_pins]]
set seen {}
foreach pin $sinks {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    if {[regexp {^u_bridge|^u_apb_reset} $name]} continue
    foreach {group pattern} $groups {
        if {[regexp $pattern $name]} {
            dict lappend arrivals $group [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
            break
        }
    }
}
foreach {group pattern} $groups {
    if {![dict exists $arrivals $group]} {
        fail clock_groups "no pin in the group $group"
        continue
    }
    set early [lmap pair [dict get $arrivals $group] {lindex $pair 0}]
    set late [lmap pair [dict get $arrivals $group] {lindex $pair 1}]
    puts [format "    %-26s %5d pins  early %6.3f %6.3f  late %6.3f %6.3f" $group [llength $early] \
        [tcl::mathfunc::min {*}$early] [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] \
        [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [tcl::mathfunc::max {*}$late]]
}

# Print each tile against the output bank channels that it drives
puts ""
puts "Tiles against their output bank channels (ns): tile clock pin early, the view's insertion delay, tile registers"
puts "early, and the late arrival of the channels' registers"
set fast_lib [open $tile_abstract/txpwm_tile_fast.lib]
set view [read $fast_lib]
close $fast_lib
if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $view -> insertion]} {
    fail view "no min_clock_tree_path in the tile's fast view" 1
}
if {![info exists tile_rows]} {
    fail tiles "no hold-repaired path from a tile to the output bank" 1
}
foreach tile [lsort [dict keys $tile_rows]] {
    set records [dict get $tile_rows $tile]
    set channels [lsort -unique -integer [lmap record $records {lindex $record 0}]]
    set clock [lindex $records 0 1]
    set capture [lmap record $records {lindex $record 2}]
    set unrepaired [lmap record $records {lindex $record 3}]
    puts [format "    %-16s %6.3f + %5.3f = %6.3f  channels %-24s late %6.3f to %6.3f, slack w/o hold %6.3f to %6.3f" \
        $tile $clock $insertion [expr {$clock + $insertion}] [join $channels ,] \
        [tcl::mathfunc::min {*}$capture] [tcl::mathfunc::max {*}$capture] \
        [tcl::mathfunc::min {*}$unrepaired] [tcl::mathfunc::max {*}$unrepaired]]
}
if {$failures} {
    puts "HOLD CLOCK SKEW FAIL: $failures items failed"
    exit 1
}
puts "HOLD CLOCK SKEW PASS"
