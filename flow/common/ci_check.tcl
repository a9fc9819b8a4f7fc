# Placement gate

source flow/common/platform.tcl
source flow/common/report.tcl

set level $::env(LEVEL)
set database $::env(CHECK_DB)
set failures 0

proc result {item passed text} {
    puts "[expr {$passed ? "PASS" : "FAIL"}] $item: $text"
    if {!$passed} {
        incr ::failures
    }
}

read_libraries $level slow
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "Checking $database with $::env(SDC_FILE)"

# Read the constraints and keep every object that matches nothing
tee -variable sdc_log [list read_sdc $::env(SDC_FILE)]
set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\] .*(?:not found|no valid objects).*$} $sdc_log]
result sdc [expr {![llength $unmatched]}] \
    "[llength $unmatched] constraint objects match nothing[expr {[llength $unmatched] ? ": [lrange $unmatched 0 4]" : ""}]"

# Check that every endpoint is constrained and every register clocked
set_level_rc $level slow
estimate_parasitics -placement
tee -variable setup_log {check_setup -verbose}
set warnings [regexp -all -inline -line {^Warning: .*$} $setup_log]
result constrained [expr {![llength $warnings]}] \
    "check_setup gave [llength $warnings] warnings[expr {[llength $warnings] ? ": [lrange $warnings 0 4]" : ""}]"

# Check legal placement of every cell
set placement_error [catch {check_placement -verbose} message]
result placement [expr {!$placement_error}] [expr {$placement_error ? $message : "check_placement is clean"}]

# Check each macro: fixed, inside the core and on the manufacturing grid
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set bad_macros {}
set macro_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macro_count
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend bad_macros "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad_macros "$name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend bad_macros "$name is off the manufacturing grid"
    }
}
result macros [expr {![llength $bad_macros]}] \
    "$macro_count macros[expr {[llength $bad_macros] ? ", broken: [lrange $bad_macros 0 4]" : " fixed, inside the core and on grid"}]"

# Check that every supply pin has a net and every grid reaches its cells
set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
result supply-pins [expr {![llength $open_supplies]}] \
    "[llength $open_supplies] supply pins without a net[expr {[llength $open_supplies] ? ": [lrange $open_supplies 0 4]" : ""}]"
foreach net {VDD VSS} {
    set grid_error [catch {check_power_grid -net $net} message]
    result supply-$net [expr {!$grid_error}] [expr {$grid_error ? $message : "every cell on $net reaches the grid"}]
}

if {$failures} {
    puts "Placement gate of $level: $failures items failed"
    exit 1
}
puts "Placement gate of $level: every item passed"
