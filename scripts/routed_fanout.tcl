# Register fanout in the routed tile

# Run from the project's root:
#   openroad -exit -no_init scripts/routed_fanout.tcl
# FANOUT_DB names another database than build/txpwm_tile/6_final.odb.

set failures 0

proc result {item passed text} {
    puts "[expr {$passed ? "PASS" : "FAIL"}] $item: $text"
    if {!$passed} {
        incr ::failures
    }
}

proc finish {} {
    if {$::failures} {
        puts "Routed fanout check: $::failures items failed"
        exit 1
    }
    puts "Routed fanout check: every item passed"
    exit 0
}

set limit 32

proc is_register {master} {
    return [regexp {^sg13g2_(s?df|dl[hl])} [$master getName]]
}

# Cells that pass a signal on without a register
proc is_buffer {master} {
    return [regexp {^sg13g2_(buf|clkbuf|dlygate|inv)} [$master getName]]
}

# Count the sink pins of a net: cell inputs and output ports. Antenna diodes are no load of the logic.
proc sinks {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
        lappend pins $iterm
    }
    return [list $pins [llength [$net getBTerms]]]
}

# Count the loads of a net and of the buffers and inverters behind it
proc tree_loads {net} {
    set loads 0
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        lassign [sinks $net] pins ports
        incr loads $ports
        foreach iterm $pins {
            set inst [$iterm getInst]
            if {[is_buffer [$inst getMaster]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            } else {
                incr loads
            }
        }
    }
    return $loads
}

# Open the routed tile
set database [expr {[info exists ::env(FANOUT_DB)] ? $::env(FANOUT_DB) : "build/txpwm_tile/6_final.odb"}]
if {![file exists $database]} {
    result database 0 "no database $database"
    finish
}
if {[catch {
    set db [odb::dbDatabase_create]
    odb::read_db $db $database
    set block [[$db getChip] getBlock]
} message]} {
    result database 0 "cannot read $database: $message"
    finish
}
if {[$block getName] ne "txpwm_tile"} {
    result database 0 "top cell of $database is [$block getName], not txpwm_tile"
    finish
}
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {!$routed} {
    result database 0 "$database holds no routed wires"
    finish
}
puts "Register fanout of txpwm_tile in $database ($routed routed nets)"
puts "Counted: the sinks of each register output, that is the cell inputs and output ports that it drives directly"
puts "or through buffers and inverters, which count as no sink themselves. Antenna diodes are not counted."

# Count every register output
set registers 0
set rows {}
foreach inst [$block getInsts] {
    if {![is_register [$inst getMaster]]} continue
    incr registers
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lassign [sinks $net] pins ports
        lappend rows [list [tree_loads $net] [expr {[llength $pins] + $ports}] \
            [string map {\\ {}} [$inst getName]] [[$iterm getMTerm] getName] [string map {\\ {}} [$net getName]]]
    }
}
if {!$registers} {
    result registers 0 "no registers found in $database"
    finish
}

# Report the top ten
set rows [lsort -integer -decreasing -index 0 [lsort -index 2 $rows]]
puts [format "%6s %6s  %-60s %s" sinks direct register net]
foreach row [lrange $rows 0 9] {
    lassign $row loads direct name pin net_name
    puts [format "%6d %6d  %-60s %s" $loads $direct $name/$pin $net_name]
}

set over {}
foreach row $rows {
    if {[lindex $row 0] > $limit} {
        lappend over "[lindex $row 2]/[lindex $row 3] ([lindex $row 0])"
    }
}
set worst [lindex $rows 0]
result fanout [expr {![llength $over]}] \
    "$registers registers, largest fanout [lindex $worst 0] sinks ([lindex $worst 2]/[lindex $worst 3]), at most $limit allowed[expr {[llength $over] ? ", over: [llength $over] registers, [join [lrange $over 0 3] {, }]" : ""}]"
finish
