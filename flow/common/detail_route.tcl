# Fill and detailed route

source flow/common/platform.tcl
source flow/common/report.tcl
source flow/common/corners.tcl

set level $::env(LEVEL)
set build build/$level
set input_stage $::env(ROUTE_SOURCE)
set output_stage $::env(ROUTE_TARGET)
open_clocked_stage $build/$input_stage.odb -placement
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {![grt::have_routes]} {
    error "$build/$input_stage.odb holds no global routes"
}

# List the shapes of a net's wire, vias by name and wires by layer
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

# Record the wires that an ECO's input keeps. Nets with a rule of the tree builder lose it until the route is
# done: read back with it, the pin vias of the clock nets break the rule's double spacing to the rails, although
# the router laid them so, and it would route nearly every clock net again. A rule set by hand, such as the top's
# trunk rule on Metal4 and Metal5 alone, stays, since a trunk net routed without it was left open.
set block [ord::get_db_block]
set kept_shapes [dict create]
set kept_rules {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    dict set kept_shapes [$net getName] [wire_shapes $wire]
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [string match CTS_NDR* [$rule getName]]} {
        lappend kept_rules $net $rule
        $net setNonDefaultRule NULL
    }
}
puts "Routed nets in $input_stage: [dict size $kept_shapes], [expr {[llength $kept_rules] / 2}] of them with a non-default rule"

# Fill the rows with plain fill cells before routing, so the router sees them. Decap cells are left out,
# because they break the kit's rule M1.b.
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_SPACER"} {
            lappend fill_masters [$master getName]
        }
    }
}
puts "Fill cells: $fill_masters"
filler_placement $fill_masters
global_connect
check_placement -verbose

# Route, stopping at 30 passes; a clean layout converges well before
file mkdir $build/reports
set route_args [list -output_drc $build/reports/${output_stage}_drc.rpt -output_maze $build/reports/${output_stage}_maze.log \
    -droute_end_iter 30 -drc_report_iter_step 5 -verbose 1]
tee -variable route_log [list detailed_route {*}$route_args]

# Repair antennas that the router's wires brought. A repair needs free sites, so the fill goes first and
# returns after; each round costs another detailed route. Repair to 20% under the limit, since the route after
# a repair moves wires again: in run P32 a net repaired to the limit in the second round stood at a Metal2 ratio
# of 210 against 200 after it.
set rounds 0
while {[check_antennas -report_file $build/reports/${output_stage}_antennas.rpt] && $rounds < 3} {
    incr rounds
    remove_fillers
    repair_antennas -iterations 5 -ratio_margin 20
    filler_placement $fill_masters
    global_connect
    tee -variable route_log [list detailed_route {*}$route_args]
}
foreach {net rule} $kept_rules {
    $net setNonDefaultRule $rule
}
tee -variable antenna_log [list check_antennas -report_file $build/reports/${output_stage}_antennas.rpt]
if {![regexp {Found (\d+) net violations} $antenna_log -> antenna_nets]} {
    error "no antenna count in check_antennas' report"
}
puts "FIGURE detailed route antenna nets: $antenna_nets after $rounds repair rounds"

# Count the router's remaining violations, from its last pass and from its report
set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
if {![llength $counts]} {
    error "no violation count in the router's log"
}
set violations [lindex $counts end]
set listed 0
if {[file exists $build/reports/${output_stage}_drc.rpt]} {
    set handle [open $build/reports/${output_stage}_drc.rpt]
    set listed [regexp -all {violation type:} [read $handle]]
    close $handle
}
puts "FIGURE detailed route violations: $violations in the last pass, $listed in the report"

report_cells detailed_route
report_utilization

# Count the nets whose wires the route kept, and list the others
if {[dict size $kept_shapes]} {
    set rerouted {}
    dict for {name shapes} $kept_shapes {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL" || [wire_shapes [$net getWire]] ne $shapes} {
            lappend rerouted $name
        }
    }
    set handle [open $build/reports/${output_stage}_rerouted.txt w]
    puts $handle [join $rerouted \n]
    close $handle
    set routed 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            incr routed
        }
    }
    set kept [expr {[dict size $kept_shapes] - [llength $rerouted]}]
    puts "FIGURE detailed route kept wires: $kept of [dict size $kept_shapes] routed nets,\
        [expr {$routed - $kept}] of $routed nets routed here, [llength $rerouted] of them routed before"
}

# Stop the flow on a route that did not converge, and keep its database for a look
if {$violations || $listed || $antenna_nets} {
    write_db $build/${output_stage}_failed.odb
    error "detailed route left $violations violations and $antenna_nets antenna nets; see $build/${output_stage}_failed.odb"
}
write_db $build/$output_stage.odb
