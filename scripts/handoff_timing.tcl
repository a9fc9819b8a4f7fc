# Hand-off timing of one level, mode and corner in plain sta

set level $::env(TIMING_LEVEL)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set views $::env(TIMING_VIEWS)
set reports $::env(TIMING_REPORTS)
sta::set_thread_count 1
file mkdir $reports

# Name the inputs: the kit's cells as sign-off reads them, the SRAM and the tile's hand-off Liberty
set corner_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner_name.lib]
if {$level eq "txpwm"} {
    lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_$sram_corner.lib
    lappend libraries $::env(TIMING_TILE_VIEWS)/txpwm_tile_$corner.lib
}
set netlist $views/$level.v
set sdc $views/${level}_${mode}_$corner.sdc
set spef $views/${level}_$corner.spef
foreach file [concat $libraries [list $netlist $sdc $spef]] {
    if {![file isfile $file] || [file size $file] == 0} {
        puts "HANDOFF TIMING FAIL: missing or empty input $file"
        exit 1
    }
}

# Read the level, then its constraints, then the parasitics, so the SDC's port loads are annotated too
foreach library $libraries {
    read_liberty $library
}
read_verilog $netlist
link_design $level
read_sdc $sdc
read_spef $spef

# Time recovery, removal and clock-gating checks, as sign-off does
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Count the loads of a driver pin or input port, or give -1 where the name is not found
proc load_count {name} {
    set found 0
    foreach pattern [list $name [string map {[ \\[ ] \\]} $name]] {
        if {[get_ports -quiet $pattern] ne ""} {
            set net [get_nets -quiet $pattern]
            set found 1
            break
        }
        set pin [get_pins -quiet $pattern]
        if {$pin ne ""} {
            set net [$pin net]
            set found 1
            break
        }
    }
    if {!$found} {
        return -1
    }
    if {$net eq "" || $net eq "NULL"} {
        return 0
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    return [expr {[llength $loads] + [llength $outputs]}]
}

# Check the annotation. A driver without parasitics passes only where it has no load, as the clock tree's
# dummy loads and the unused inputs have.
report_parasitic_annotation -report_unannotated > $reports/annotation.txt
set input [open $reports/annotation.txt]
set lines [split [read $input] "\n"]
close $input
set dangling 0
set loaded {}
foreach line $lines {
    if {[regexp {^ (\S+)$} $line -> name]} {
        set count [load_count $name]
        if {$count < 0} {
            lappend loaded "$name (not found)"
        } elseif {$count > 0} {
            lappend loaded $name
        } else {
            incr dangling
        }
    }
}
set text [join $lines "\n"]
set partial [regexp {Found 0 partially unannotated drivers} $text]
if {![regexp {Found (\d+) unannotated drivers} $text -> count] || $count != $dangling + [llength $loaded]} {
    lappend loaded "(the report's count and list disagree)"
}
if {[llength $loaded] || !$partial} {
    puts "ANNOTATION FAIL: nets without parasitics at [llength $loaded] drivers ([lrange $loaded 0 4]),\
        partially annotated drivers [expr {$partial ? "none" : "found"}]"
} else {
    puts "ANNOTATION PASS: every loaded net annotated; $dangling drivers without parasitics have no load"
}

# Report the constraint checks, then the paths as sign-off reports them
check_setup -verbose > $reports/check_setup.txt
set side [dict get {slow max fast min} $corner]
set check [dict get {slow setup fast hold} $corner]
report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 4 > $reports/$check.rpt
puts "HANDOFF TIMING $level $mode $corner_name: $check paths in $reports/$check.rpt"
exit 0
