# Clock skew across the block output registers

# Run from the project's root, one corner per session (scripts/output_skew.sh runs all three):
#   SKEW_CORNER=slow openroad -exit -no_init scripts/output_skew.tcl
# SKEW_DB and SKEW_SPEF name other files than build/txpwm/6_final.odb and build/txpwm/6_final_@CORNER@.spef,
# where @CORNER@ stands for the corner.
# SKEW_SPEF=none takes placement estimates, and SKEW_CLOCKS=ideal keeps the clocks ideal, for a database
# without its clock tree. SKEW_SDC names other constraints than constraints/txpwm_func.sdc, and
# SKEW_TILE_ABSTRACT another folder of tile timing views than build/txpwm_tile/abstract.

set failures 0

proc result {item passed text} {
    puts "[expr {$passed ? "PASS" : "FAIL"}] $item: $text"
    if {!$passed} {
        incr ::failures
    }
}

proc finish {} {
    if {$::failures} {
        puts "Output skew check at $::corner: $::failures items failed"
        exit 1
    }
    puts "Output skew check at $::corner: every item passed"
    exit 0
}

set limit 0.5
set channels 32
set code_bits 19

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# Open the top at one corner
set corner [setting SKEW_CORNER ""]
if {$corner ni {slow typ fast}} {
    result corner 0 "set SKEW_CORNER to slow, typ or fast"
    set corner none
    finish
}
set database [setting SKEW_DB build/txpwm/6_final.odb]
set spef [string map [list @CORNER@ $corner] [setting SKEW_SPEF build/txpwm/6_final_@CORNER@.spef]]
set clocks [setting SKEW_CLOCKS propagated]
set sdc [setting SKEW_SDC constraints/txpwm_func.sdc]
if {![info exists ::env(NUM_CORES)]} {
    set ::env(NUM_CORES) 3
}
source flow/common/platform.tcl
if {[info exists ::env(SKEW_TILE_ABSTRACT)]} {
    set tile_abstract $::env(SKEW_TILE_ABSTRACT)
}
if {[catch {
    foreach file [list $database $sdc] {
        if {![file exists $file]} {
            error "no file $file"
        }
    }
    if {$spef ne "none" && ![file exists $spef]} {
        error "no parasitics $spef"
    }
    if {$clocks ni {propagated ideal}} {
        error "SKEW_CLOCKS is $clocks, not propagated or ideal"
    }
    read_libraries txpwm $corner
    read_db $database
    if {[[ord::get_db_block] getName] ne "txpwm"} {
        error "top cell is [[ord::get_db_block] getName], not txpwm"
    }
    source $platform_dir/setRC.tcl
    if {$spef eq "none"} {
        estimate_parasitics -placement
    } else {
        read_spef $spef
    }
    set ::clock_tree_built [expr {$clocks eq "propagated"}]
    read_sdc $sdc
} message]} {
    result database 0 "cannot open the top at $corner: $message"
    finish
}
set wires [expr {$spef eq "none" ? "placement estimates" : "parasitics from $spef"}]
puts "Output skew of txpwm in $database at the $corner corner, $wires, $clocks clocks, $sdc"
puts "Measured: the clk latency at the clock pin of every block output register, through its clock gate, as the"
puts "capture clock of its hold check (late) and of its setup check (early), with the derating of the"
puts "constraints. The skew is the spread of each."

# Find the block output registers and the clock latency that timing sees at each: the capture clock of the
# setup check is the early arrival and that of the hold check the late one
set registers {}
foreach cell [get_cells -quiet {u_output_bank.g_channel*code_q*}] {
    set name [get_full_name $cell]
    if {[regexp {^u_output_bank\.g_channel\[(\d+)\]\.code_q\[(\d+)\]} $name -> channel bit]} {
        dict set registers [get_full_name [get_pins -of_objects $cell -filter "name == D"]] [list $channel $bit]
    }
}
set data_pins [get_pins [dict keys $registers]]
foreach {side delay} {early max late min} {
    foreach end [find_timing_paths -to $data_pins -path_delay $delay -group_path_count [expr {2 * [llength $data_pins]}] \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_full_name [$end pin]]
        if {[dict exists $registers $pin] && [get_name [$end target_clk]] eq "clk"} {
            dict set latency $pin $side [expr {[$end target_clk_delay] * 1e9}]
        }
    }
}
set arrivals {}
set missing {}
dict for {pin place} $registers {
    if {![info exists latency] || ![dict exists $latency $pin late] || ![dict exists $latency $pin early]} {
        lappend missing "$pin has no clk check"
        continue
    }
    lappend arrivals [list {*}$place [dict get $latency $pin late] [dict get $latency $pin early]]
}
if {[llength $arrivals] != $channels * $code_bits || [llength $missing]} {
    result registers 0 "[llength $arrivals] of [expr {$channels * $code_bits}] block output registers timed[expr {[llength $missing] ? ", broken: [join [lrange $missing 0 3] {, }]" : ""}]"
    finish
}

# Report each channel
proc spread {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [list $low $high [expr {$high - $low}]]
}
puts [format "%-8s %9s %9s %9s %9s" channel "late min" "late max" "early min" "early max"]
for {set channel 0} {$channel < $channels} {incr channel} {
    set late {}
    set early {}
    foreach arrival $arrivals {
        if {[lindex $arrival 0] == $channel} {
            lappend late [lindex $arrival 2]
            lappend early [lindex $arrival 3]
        }
    }
    lassign [spread $late] late_low late_high
    lassign [spread $early] early_low early_high
    puts [format "%-8d %9.3f %9.3f %9.3f %9.3f" $channel $late_low $late_high $early_low $early_high]
}

# Compare with the limit
foreach {side index} {late 2 early 3} {
    set values {}
    foreach arrival $arrivals {
        lappend values [lindex $arrival $index]
    }
    lassign [spread $values] low high width
    set first [lsearch -exact -real -index $index $arrivals $low]
    set last [lsearch -exact -real -index $index $arrivals $high]
    result skew-$side [expr {$width <= $limit + 1e-9}] [format \
        "%.3f ns across %d registers at %s (%.3f ns at channel %d bit %d to %.3f ns at channel %d bit %d), at most %.1f ns allowed" \
        $width [llength $arrivals] $corner $low {*}[lrange [lindex $arrivals $first] 0 1] $high {*}[lrange [lindex $arrivals $last] 0 1] $limit]
}
finish
