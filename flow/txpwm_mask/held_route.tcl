# Detailed route of the mask ECO's changed nets with the released wires held

source flow/common/platform.tcl

set level $::env(LEVEL)
set work $::env(HELD_WORK)
set input $::env(HELD_INPUT)

# Connect the supplies as the top's power grid does; a database read from DEF has no global-connect rules
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
}

proc read_list {file} {
    set handle [open $file]
    set names [split [string trim [read $handle]] \n]
    close $handle
    return [lsearch -all -inline -not -exact $names ""]
}

proc write_list {file names} {
    set handle [open $file w]
    puts -nonewline $handle [join $names \n]
    if {[llength $names]} {
        puts $handle ""
    }
    close $handle
}

# List a wire's shapes, vias by name and wires by layer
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

# Read the input's DEF into a fresh database, and give back what DEF cannot carry: the supply rules and the
# cells' placement status
proc read_input_def {level def input} {
    read_technology $level
    read_def $def
    connect_supplies
    set block [ord::get_db_block]
    set input_db [odb::dbDatabase_create]
    odb::read_db $input_db $input
    set statuses 0
    foreach input_inst [[[$input_db getChip] getBlock] getInsts] {
        set inst [$block findInst [$input_inst getName]]
        if {$inst eq "NULL"} {
            error "[$input_inst getName] is missing after the DEF round trip"
        }
        if {[$inst getPlacementStatus] ne [$input_inst getPlacementStatus]} {
            $inst setPlacementStatus [$input_inst getPlacementStatus]
            incr statuses
        }
    }
    odb::dbDatabase_destroy $input_db
    puts "Gave back the placement status of $statuses cells"
    return $block
}

# Count the design rule violations in a router report, and list the nets of names that they touch
proc report_violations {report names} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    set touched [dict create]
    foreach {match sources} [regexp -all -inline {srcs: ([^\n]*)} $text] {
        foreach source [regexp -all -inline {\S+} $sources] {
            if {[regexp {^net:(.*)} $source -> name] && [dict exists $names $name]} {
                dict set touched $name 1
            }
        }
    }
    return [list [regexp -all {violation type:} $text] [dict keys $touched]]
}

switch $::env(HELD_STEP) {
    export {
        # The input's DEF holds the released wires, and its guides are those of the ECO's global route
        read_db $input
        write_def $work/start.def
        write_guides $work/guides.txt
        set routed 0
        set unrouted 0
        foreach net [[ord::get_db_block] getNets] {
            if {[$net isSpecial]} continue
            if {[$net getWire] ne "NULL"} {
                incr routed
            } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
                incr unrouted
            }
        }
        puts "FIGURE held route input: $routed routed nets, $unrouted nets to route"
    }

    route {
        set block [read_input_def $level $work/start.def $input]

        # Fill the rows as the release's route stage does. The placement check comes before the held wires turn
        # special, since it then flags every cell under a held Metal2 wire.
        set fill_masters {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                if {[$master getType] eq "CORE_SPACER"} {
                    lappend fill_masters [$master getName]
                }
            }
        }
        filler_placement $fill_masters
        connect_supplies
        check_placement -verbose

        # Hold every routed net but the free ones: it turns special, with each shape of its wire and each patch as
        # a special box, so that the router takes its wire as fixed. A free net keeps its wire, which the router
        # may move.
        set free [dict create]
        foreach name [read_list $work/free.txt] {
            dict set free $name 1
        }
        set held [dict create]
        foreach net [$block getNets] {
            set wire [$net getWire]
            if {[$net isSpecial] || $wire eq "NULL" || [dict exists $free [$net getName]]} continue
            set special [odb::dbSWire_create $net FIXED]
            set paths [odb::dbWirePathItr]
            $paths begin $wire
            set path [odb::dbWirePath]
            set item [odb::dbWirePathShape]
            while {[$paths getNextPath $path]} {
                while {[$paths getNextShape $item]} {
                    set shape [odb::dbWirePathShape_shape_get $item]
                    if {[$shape isVia]} {
                        set via [$shape getTechVia]
                        if {$via eq "NULL"} {
                            set via [$shape getVia]
                        }
                        odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
                    } else {
                        set box [$shape getBox]
                        odb::dbSBox_create $special [$shape getTechLayer] \
                            [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
                    }
                }
            }
            odb::dbWire_destroy $wire
            $net setNonDefaultRule NULL
            $net setSpecial
            dict set held [$net getName] $special
        }

        # The path iterator leaves out the wires' patches (DEF RECT), which wire_patches.py lists from the DEF
        set tech [ord::get_db_tech]
        set patches 0
        set handle [open $work/patches.txt]
        while {[gets $handle line] >= 0} {
            # Split on blanks, as a Tcl list would drop the backslashes of escaped names
            set fields [regexp -all -inline {\S+} $line]
            lassign $fields name layer_name x0 y0 x1 y1
            if {![dict exists $held $name]} continue
            set layer [$tech findLayer $layer_name]
            if {[llength $fields] != 6 || $layer eq "NULL" || ![string is integer -strict $y1]} {
                error "unreadable patch line in $work/patches.txt: $line"
            }
            odb::dbSBox_create [dict get $held $name] $layer $x0 $y0 $x1 $y1 NONE
            incr patches
        }
        close $handle
        puts "Held nets' patches: $patches"
        write_list $work/held.txt [dict keys $held]
        foreach name [dict keys $free] {
            if {[dict exists $held $name] || [$block findNet $name] eq "NULL"} {
                error "free net $name is not a routed net of the input"
            }
        }

        # Give the router the ECO's guides of every net that is not held
        set handle [open $work/guides.txt]
        set lines [split [read $handle] \n]
        close $handle
        set output [open $work/guides_route.txt w]
        set kept 0
        set index 0
        while {$index < [llength $lines]} {
            set name [lindex $lines $index]
            if {$name eq ""} {
                incr index
                continue
            }
            set end [lsearch -exact -start $index $lines ")"]
            if {[lindex $lines $index+1] ne "(" || $end < 0} {
                error "unreadable guide entry at line [expr {$index + 1}] of $work/guides.txt"
            }
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "guides for $name, which is not a net"
            }
            if {![$net isSpecial]} {
                puts $output [join [lrange $lines $index $end] \n]
                incr kept
            }
            set index [expr {$end + 1}]
        }
        close $output
        read_guides $work/guides_route.txt
        puts "FIGURE held route nets: [dict size $held] held, [dict size $free] free, guides for $kept nets"

        # Route with the release's route settings; repair antennas only on a clean route, as a failed round is
        # routed again
        set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
        file delete -force {*}[glob -nocomplain $work/route_drc.rpt*]
        set route_args [list -output_drc $work/route_drc.rpt -output_maze $work/route_maze.log \
            -droute_end_iter $::env(HELD_ITERATIONS) -drc_report_iter_step 5 -verbose 1]
        tee -variable route_log [list detailed_route {*}$route_args]
        set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
        if {![llength $counts]} {
            error "no violation count in the router's log"
        }
        set rounds 0
        if {[lindex $counts end] == 0} {
            while {[check_antennas -report_file $work/route_antennas.rpt] && $rounds < 2} {
                incr rounds
                remove_fillers
                repair_antennas -iterations 5
                filler_placement $fill_masters
                connect_supplies
                tee -variable route_log [list detailed_route {*}$route_args]
            }
        }
        set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
        set violations [lindex $counts end]
        set listed 0
        set conflicts {}
        if {[file exists $work/route_drc.rpt]} {
            lassign [report_violations $work/route_drc.rpt $held] listed conflicts
        }
        tee -variable antenna_log [list check_antennas -report_file $work/route_antennas.rpt]
        if {![regexp {Found (\d+) net violations} $antenna_log -> antenna_nets]} {
            error "no antenna count in check_antennas' report"
        }
        write_list $work/conflicts.txt $conflicts
        write_list $work/figures.txt [list $violations $listed $antenna_nets]
        puts "FIGURE held route violations: $violations in the last pass, $listed in the report,\
            [llength $conflicts] held nets in them, $antenna_nets antenna nets after $rounds repair rounds"
        write_def $work/routed.def
    }

    import {
        # Read the routed DEF with the held nets' released wires given back, and check it
        set block [read_input_def $level $work/final.def $input]
        set input_db [odb::dbDatabase_create]
        odb::read_db $input_db $input
        set input_block [[$input_db getChip] getBlock]
        set held [read_list $work/held.txt]
        foreach name $held {
            set net [$block findNet $name]
            set input_net [$input_block findNet $name]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"
                    || [wire_shapes [$net getWire]] ne [wire_shapes [$input_net getWire]]} {
                error "held net $name does not have its input wire after the import"
            }
        }

        # List the routed nets of the input whose wires the route changed
        set rerouted {}
        foreach input_net [$input_block getNets] {
            set input_wire [$input_net getWire]
            if {[$input_net isSpecial] || $input_wire eq "NULL"} continue
            set net [$block findNet [$input_net getName]]
            if {$net eq "NULL" || [$net getWire] eq "NULL"
                    || [wire_shapes [$net getWire]] ne [wire_shapes $input_wire]} {
                lappend rerouted [$input_net getName]
            }
        }
        odb::dbDatabase_destroy $input_db
        set output_stage [file rootname [file tail $::env(HELD_OUTPUT)]]
        write_list build/$level/reports/${output_stage}_rerouted.txt $rerouted
        puts "FIGURE held route kept wires: [llength $held] held, [llength $rerouted] routed nets of the input moved"

        file delete -force $work/drc.rpt
        drt::check_drc -output_file $work/drc.rpt
        if {![file exists $work/drc.rpt]} {
            error "check_drc wrote no report"
        }
        lassign [report_violations $work/drc.rpt {}] violations
        tee -variable antenna_log [list check_antennas -report_file $work/antennas.rpt]
        if {![regexp {Found (\d+) net violations} $antenna_log -> antenna_nets]} {
            error "no antenna count in check_antennas' report"
        }
        puts "FIGURE held route check: $violations violations, $antenna_nets antenna nets"
        if {$violations || $antenna_nets} {
            error "the held route's import has $violations violations and $antenna_nets antenna nets;\
                see $work/drc.rpt and $work/antennas.rpt"
        }
        write_db $::env(HELD_OUTPUT)
    }

    default {
        error "unknown HELD_STEP $::env(HELD_STEP): export, route or import"
    }
}
