# Buffer census by purpose

# Run from the project's root:
#   CENSUS_DB=build/txpwm/6_final.odb openroad -exit -no_init scripts/buffer_census.tcl
# CENSUS_UNCLASSIFIED sets how many buffers may stay unclassified (default 5); they are listed.

# Stop at a fault that leaves nothing to count
proc fail {item text} {
    puts "FAIL $item: $text"
    puts "BUFFER CENSUS FAIL"
    exit 1
}

# Purposes in table order: key, step that inserts the cells, description
set purposes {
    clock_tree      {clock_tree_synthesis}           {clock tree buffers (clkbuf_*)}
    clock_load      {clock_tree_synthesis}           {clock tree dummy loads (clkload*)}
    clock_balance   {clock_tree_synthesis}           {clock latency balancing, macro against register tree (delaybuf_*)}
    clock_wire      {clock_tree_synthesis}           {clock long-wire repair (wire* on clock nets)}
    output_skew     {flow cts.tcl}                   {output bank channel balancing (output_skew_*)}
    sram_clock      {flow cts.tcl}                   {SRAM data register clock delay (*_data_clock_*)}
    tile_clock      {flow cts.tcl}                   {tile clock delay against the output bank (tile_clock_*)}
    hold            {repair_timing -hold}            {hold repair delay cells and buffers (hold*)}
    setup           {repair_timing -setup}           {setup repair buffers (rebuffer*, split*)}
    fanout          {repair_design}                  {fanout repair (fanout*)}
    wire            {repair_design}                  {long-wire, slew and capacitance repair (wire*, max_length*, max_cap*, load_slew*)}
    input_port      {buffer_ports}                   {input port buffers (input*)}
    output_port     {buffer_ports}                   {output port buffers (output*)}
    logic_inverter  {synthesis}                      {logic inverters (_N_)}
    diode_tile      {flow cts.tcl}                   {antenna diodes at tile pins (tile_antenna_*)}
    diode_repair    {repair_antennas}                {antenna diodes from antenna repair (ANTENNA_*)}
    tie_reset       {floorplan}                      {tie cells on unused flop resets (named after the flop)}
    tie_sram        {floorplan}                      {tie cells on SRAM pins (sram_tie*)}
    tie_other       {floorplan}                      {other tie cells}
}
set repeater_purposes {clock_tree clock_load clock_balance clock_wire output_skew sram_clock tile_clock hold setup fanout wire
    input_port output_port}

proc is_repeater {master} {
    return [regexp {^sg13g2_(buf|clkbuf|dlygate|dlyb)} [$master getName]]
}

proc is_inverter {master} {
    return [regexp {^sg13g2_(inv|clkinv)} [$master getName]]
}

# Return the nets on a cell's inputs and outputs
proc cell_nets {inst} {
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            lappend inputs $net
        } elseif {[$iterm isOutputSignal]} {
            lappend outputs $net
        }
    }
    return [list $inputs $outputs]
}

proc on_clock {nets} {
    foreach net $nets {
        if {[$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc on_port {nets} {
    foreach net $nets {
        if {[llength [$net getBTerms]]} {
            return 1
        }
    }
    return 0
}

# Tell whether a net comes from a port, directly or through hold repair, which can stand ahead of an input buffer
proc from_port {nets} {
    foreach net $nets {
        while {![llength [$net getBTerms]]} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![regexp {^hold\d+$} [[$driver getInst] getName]]} break
            lassign [cell_nets [$driver getInst]] inputs outputs
            set net [lindex $inputs 0]
        }
        if {[llength [$net getBTerms]]} {
            return 1
        }
    }
    return 0
}

# Classify a buffer, inverter or delay cell by its name and nets; return {} where neither fits
proc repeater_purpose {name inputs outputs} {
    set clock_in [on_clock $inputs]
    set clock_out [on_clock $outputs]
    if {[regexp {^clkbuf_} $name] && $clock_in} { return clock_tree }
    if {[regexp {^clkload\d+$} $name] && $clock_in} { return clock_load }
    if {[regexp {^delaybuf_\d+_} $name] && $clock_in} { return clock_balance }
    if {[regexp {^wire\d+$} $name] && $clock_in && $clock_out} { return clock_wire }
    if {[regexp {^output_skew_\d+_\d+$} $name] && $clock_in && $clock_out} { return output_skew }
    if {[regexp {_data_clock_\d+_\d+$} $name] && $clock_in && $clock_out} { return sram_clock }
    if {[regexp {^tile_clock_\d+_\d+$} $name] && $clock_in && $clock_out} { return tile_clock }
    if {$clock_in || $clock_out} { return {} }
    if {[regexp {^hold\d+$} $name]} { return hold }
    if {[regexp {^(rebuffer|split)\d+$} $name]} { return setup }
    if {[regexp {^fanout\d+$} $name]} { return fanout }
    if {[regexp {^(wire|max_length|max_cap|load_slew)\d+$} $name]} { return wire }
    if {[regexp {^input\d+$} $name] && [from_port $inputs]} { return input_port }
    if {[regexp {^output\d+$} $name] && [on_port $outputs]} { return output_port }
    if {[regexp {^_\d+_$} $name]} { return logic_inverter }
    return {}
}

# Open the database
if {![info exists ::env(CENSUS_DB)]} {
    fail database "CENSUS_DB names no database"
}
set database $::env(CENSUS_DB)
if {![file exists $database]} {
    fail database "no database $database"
}
if {[catch {
    set db [odb::dbDatabase_create]
    odb::read_db $db $database
    set block [[$db getChip] getBlock]
} message]} {
    fail database "cannot read $database: $message"
}
set dbu [$block getDbUnitsPerMicron]
set allowed [expr {[info exists ::env(CENSUS_UNCLASSIFIED)] ? $::env(CENSUS_UNCLASSIFIED) : 5}]
puts "Buffer census of [$block getName] in $database"

# Sort every buffer, inverter, delay cell, diode and tie cell by purpose
foreach {key step text} $purposes {
    dict set counts $key 0
    dict set areas $key 0.0
    dict set masters $key {}
}
set unclassified {}
set repeaters 0
set repeater_area 0.0
set others 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set name [string map {\\ {}} [$inst getName]]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    lassign [cell_nets $inst] inputs outputs
    if {[is_repeater $master] || [is_inverter $master]} {
        set purpose [repeater_purpose $name $inputs $outputs]
        if {[is_repeater $master]} {
            incr repeaters
            set repeater_area [expr {$repeater_area + $area}]
        }
    } elseif {$master_name eq "sg13g2_antennanp"} {
        set purpose [expr {[regexp {^tile_antenna_\d+$} $name] ? "diode_tile" :
            [regexp {^ANTENNA_} $name] ? "diode_repair" : ""}]
    } elseif {[regexp {^sg13g2_tie} $master_name]} {
        set purpose [expr {[regexp {^sram_tie(hi|lo)_\d+$} $name] ? "tie_sram" :
            [regexp {\$_[A-Z0-9_]+__\d+$} $name] ? "tie_reset" : "tie_other"}]
    } else {
        incr others
        continue
    }
    if {$purpose eq ""} {
        lappend unclassified "$name ($master_name)"
        continue
    }
    dict incr counts $purpose
    dict set areas $purpose [expr {[dict get $areas $purpose] + $area}]
    dict set masters $purpose $master_name [expr {[dict exists [dict get $masters $purpose] $master_name] ?
        [dict get $masters $purpose $master_name] + 1 : 1}]
}
if {!$repeaters} {
    fail buffers "no buffer or delay cell in $database"
}

# Print the table
set classified_area 0.0
foreach key $repeater_purposes {
    set classified_area [expr {$classified_area + [dict get $areas $key]}]
}
puts [format "%-82s %-24s %6s %10s %7s  %s" purpose step cells "area um2" "share" masters]
set rule [string repeat - 150]
puts $rule
foreach {key step text} $purposes {
    if {$key eq "logic_inverter"} {
        puts $rule
        puts "Not counted as buffers:"
    }
    set count [dict get $counts $key]
    set area [dict get $areas $key]
    set share [expr {$key in $repeater_purposes ? [format "%6.1f%%" [expr {100.0 * $area / $repeater_area}]] : ""}]
    set master_text [join [lmap {master number} [lsort -stride 2 [dict get $masters $key]] {set _ "$master $number"}] ", "]
    puts [format "%-82s %-24s %6d %10.0f %7s  %s" $text $step $count $area $share $master_text]
}
puts $rule

# Sum up by group
set groups {
    {clock tree and its balancing} {clock_tree clock_load clock_balance clock_wire output_skew sram_clock tile_clock}
    {hold repair} {hold}
    {setup repair} {setup}
    {fanout, long-wire and slew repair} {fanout wire}
    {port buffers} {input_port output_port}
}
foreach {group keys} $groups {
    set count 0
    set area 0.0
    foreach key $keys {
        incr count [dict get $counts $key]
        set area [expr {$area + [dict get $areas $key]}]
    }
    puts [format "FIGURE census %s: %d cells, %.0f um2, %.1f%% of the buffer area" $group $count $area \
        [expr {100.0 * $area / $repeater_area}]]
}
puts [format "FIGURE census buffers and delay cells: %d cells, %.0f um2" $repeaters $repeater_area]
puts [format "FIGURE census antenna diodes: %d, tie cells: %d, other cells not counted: %d" \
    [expr {[dict get $counts diode_tile] + [dict get $counts diode_repair]}] \
    [expr {[dict get $counts tie_reset] + [dict get $counts tie_sram] + [dict get $counts tie_other]}] $others]

# Judge what stayed unclassified
set text "[llength $unclassified] cells, at most $allowed allowed"
if {[llength $unclassified]} {
    append text ": [join [lrange $unclassified 0 19] {, }][expr {[llength $unclassified] > 20 ? ", ..." : ""}]"
}
if {[llength $unclassified] > $allowed} {
    fail unclassified $text
}
puts "PASS unclassified: $text"
puts "BUFFER CENSUS PASS"
