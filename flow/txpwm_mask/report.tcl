# Channel mask ECO against its start

source flow/common/platform.tcl
source flow/common/report.tcl
source flow/common/corners.tcl
source flow/common/scan.tcl
source flow/txpwm_mask/eco_procs.tcl

set level $::env(LEVEL)
set build build/$level
set start $::env(ECO_START)
read_corner_libraries
read_db $build/6_final.odb
set_level_rc $level
set block [ord::get_db_block]
foreach corner $timing_corners {
    read_spef -corner $corner $build/6_final_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Read the start into a database of its own
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start
set start_block [[$start_db getChip] getBlock]

# Compare cells by name, leaving out fill
proc layout_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isFiller]} continue
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}
set before [layout_cells $start_block]
set after [layout_cells $block]
set changes {added {} removed {} moved {} resized {}}
dict for {name place} $after {
    if {![dict exists $before $name]} {
        dict lappend changes added $name
        continue
    }
    set old [dict get $before $name]
    if {[lindex $old 0] ne [lindex $place 0]} {
        dict lappend changes resized $name
    }
    if {[lrange $old 1 end] ne [lrange $place 1 end]} {
        dict lappend changes moved $name
    }
}
dict for {name place} $before {
    if {![dict exists $after $name]} {
        dict lappend changes removed $name
    }
}

# Compare the wires of every signal net
proc wire_shapes {wire} {
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    set shapes {}
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [odb::dbWirePathShape_shape_get $item]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set name [$via getName]
            } else {
                set name [[$shape getTechLayer] getName]
            }
            set box [$shape getBox]
            lappend shapes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $shapes]
}
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    set old [$start_block findNet [$net getName]]
    if {$old eq "NULL" || [$old getWire] eq "NULL"} {
        if {$wire ne "NULL"} {
            lappend rerouted [$net getName]
        }
        continue
    }
    if {$wire eq "NULL" || [wire_shapes $wire] ne [wire_shapes [$old getWire]]} {
        lappend rerouted [$net getName]
    }
}
dict set changes rerouted $rerouted
odb::dbDatabase_destroy $start_db

file mkdir $build/reports
set handle [open $build/reports/eco_changes.txt w]
dict for {kind names} $changes {
    foreach name [lsort $names] {
        puts $handle "$kind $name"
    }
}
close $handle
puts "FIGURE eco cells added: [llength [dict get $changes added]]"
puts "FIGURE eco cells removed: [llength [dict get $changes removed]]"
puts "FIGURE eco cells moved: [llength [dict get $changes moved]]"
puts "FIGURE eco cells resized: [llength [dict get $changes resized]]"
puts "FIGURE eco nets rerouted: [llength [dict get $changes rerouted]]"
set kinds {}
foreach name [dict get $changes added] {
    dict incr kinds [lindex [dict get $after $name] 0]
}
puts "Cells added by master: $kinds"

# Compare setup and hold with the start's extracted figures
set handle [open $build/reports/5_eco_start_slack.txt]
set start_slack [split [string trim [read $handle]] \n]
close $handle
foreach line $start_slack {
    lassign $line corner check worst total
    set side [dict get {setup -max hold -min} $check]
    puts [format "FIGURE eco %s %s: worst slack %.3f ns before, %.3f ns after; TNS %.3f ns before, %.3f ns after" \
        $corner $check $worst [sta::worst_slack $side -scene $corner] $total [sta::total_negative_slack $side -scene $corner]]
}
set new_cells [lmap name [dict get $changes added] {$block findInst $name}]
report_new_path_slack final $new_cells

# Report the new flops' clock arrival against the register file's
set regfile_pins {}
foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
    set name [get_full_name $pin]
    if {[string match u_regfile.* $name] && ![string match u_regfile.mask_* $name]} {
        lappend regfile_pins $pin
    }
}
puts [format "FIGURE eco final regfile clock arrival: %d pins, slow %.3f to %.3f ns, fast %.3f to %.3f ns" \
    [llength $regfile_pins] {*}[pin_arrivals $regfile_pins]]
foreach inst $new_cells {
    if {![string match eco_mask_clock_leaf_* [$inst getName]]} continue
    set pins {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    set branch [[$inst findITerm A] getNet]
    puts [format "FIGURE eco final clock leaf %s: %d sinks on %s (%d loads), slow %.3f to %.3f ns, fast %.3f to %.3f ns" \
        [$inst getName] [llength $pins] [$branch getName] [net_loads $branch] {*}[pin_arrivals $pins]]
}

# Trace the top's clk chains as they now stand
set clock_flops {}
foreach register [all_registers -clock [get_clocks clk]] {
    dict set clock_flops [[sta::sta_to_db_inst $register] getName] 1
}
foreach chain [trace_chains $clock_flops] {
    lassign $chain scan_in scan_out flops
    puts "FIGURE eco final scan chain $scan_in -> $scan_out: [llength $flops] flops"
}
