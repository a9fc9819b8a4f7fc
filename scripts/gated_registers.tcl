# Clock arrival and slack of the register file's gated registers

# Run from the project's root on the routed top, at one corner a session:
#   GATED_CORNER=slow openroad -exit -no_init scripts/gated_registers.tcl
# It reports the clk arrival at the registers behind each of the register file's clock gates against the other
# registers of the north and interface strips, and the worst setup and hold slack of the paths that start or end
# at them against the top's worst.

set failures 0
proc result {item passed text} {
    puts "[expr {$passed ? "PASS" : "FAIL"}] $item: $text"
    if {!$passed} {
        incr ::failures
    }
}

if {![info exists ::env(NUM_CORES)]} {
    set ::env(NUM_CORES) 4
}
set corner [expr {[info exists ::env(GATED_CORNER)] ? $::env(GATED_CORNER) : "slow"}]
set database [expr {[info exists ::env(GATED_DB)] ? $::env(GATED_DB) : "build/txpwm/6_final.odb"}]
set spef [expr {[info exists ::env(GATED_SPEF)] ? $::env(GATED_SPEF) : "build/txpwm/6_final_$corner.spef"}]
source flow/common/platform.tcl
if {[catch {
    read_db $database
    read_libraries txpwm $corner
    source $platform_dir/setRC.tcl
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc constraints/txpwm_func.sdc
    set_propagated_clock [all_clocks]
} message]} {
    result database 0 "cannot open $database with $spef: $message"
    exit 1
}
puts "Gated registers of the register file in $database, $corner corner, extracted wires from $spef"

# Sort the register clock pins into the gated groups and the other registers of the strips
set groups {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![regexp {^u_(regfile|sequencer|bridge)\.} $name]} {
        continue
    }
    set group ungated
    foreach {pattern label} {
        {^u_regfile\.g_channel\[\d+\]\.delay_q} DELAY
        {^u_regfile\.g_channel\[\d+\]\.apod_q} APOD
        {^u_regfile\.(delay|apod)_select_q} "channel selects"
        {^u_regfile\.g_table_half\[\d+\]\.} "table gathers"
        {^u_regfile\.mask_(low|high)_q} "MASK0 and MASK1"
        {^u_regfile\.g_step\[\d+\]\.step_q} "step copies"
        {^u_regfile\.min_pulse_q} MINPW
    } {
        if {[regexp $pattern $name]} {
            set group $label
            break
        }
    }
    dict lappend groups $group $arrival
    dict lappend group_pins $group $pin
}
if {![dict exists $groups ungated] || [dict size $groups] < 2} {
    result groups 0 "found [dict size $groups] groups, the ungated registers and the gated ones expected"
    exit 1
}

# Report each group's arrival against the mean of the ungated strip registers
proc mean {values} {
    return [expr "([join $values +]) / [llength $values]"]
}
set reference [mean [dict get $groups ungated]]
puts [format "%-18s %6s %8s %8s %8s %10s" group flops min mean max "mean late"]
dict for {group arrivals} $groups {
    puts [format "%-18s %6d %8.3f %8.3f %8.3f %10.3f" $group [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
        [mean $arrivals] [tcl::mathfunc::max {*}$arrivals] [expr {[mean $arrivals] - $reference}]]
}

# Report the worst slack of paths from and to each gated group against the top's worst. A path is freed by the
# next timing query, so each slack is read at once.
proc worst_slack {args} {
    set ends [find_timing_paths {*}$args -sort_by_slack -group_path_count 1]
    if {![llength $ends]} {
        return none
    }
    return [format %.3f [expr {[[lindex $ends 0] slack] * 1e9}]]
}
set path_type [expr {$corner eq "fast" ? "min" : "max"}]
set check [expr {$path_type eq "max" ? "setup" : "hold"}]
puts "Top's worst $check slack at $corner: [worst_slack -path_delay $path_type] ns"
dict for {group pins} $group_pins {
    if {$group eq "ungated"} continue
    set cells [get_cells -of_objects $pins]
    puts [format "%-18s worst %s slack from the group %8s ns, into it %8s ns" $group $check \
        [worst_slack -from $cells -path_delay $path_type] [worst_slack -to $cells -path_delay $path_type]]
}
exit [expr {$failures != 0}]
