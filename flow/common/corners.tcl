# Slow and fast corners after the clock tree

set timing_corners {slow fast}

# Read the kit's slow and fast Liberty, one corner each, as sign-off reads them, with the top's SRAM and tile views
proc read_corner_libraries {} {
    set level $::env(LEVEL)
    define_corners {*}$::timing_corners
    read_liberty -corner slow $::stdcell_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner fast $::stdcell_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib
    if {$level eq "txpwm"} {
        read_liberty -corner slow $::sram_dir/lib/${::sram_master}_slow_1p08V_125C.lib
        read_liberty -corner fast $::sram_dir/lib/${::sram_master}_fast_1p32V_m55C.lib
        read_liberty -corner slow $::tile_abstract/txpwm_tile_slow.lib
        read_liberty -corner fast $::tile_abstract/txpwm_tile_fast.lib
    }
}

# Open a database whose clock tree is built: the SDC then measures port budgets from the registers'
# mean clock arrival, so it is read after the parasitics
proc open_clocked_stage {database parasitics} {
    read_corner_libraries
    read_db $database
    set_level_rc $::env(LEVEL)
    estimate_parasitics $parasitics
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    puts "Opened $database at the corners $::timing_corners with $::env(SDC_FILE), clocks propagated"
}

# Print setup and hold WNS and TNS of each corner
proc report_corner_slack {title} {
    foreach corner $::timing_corners {
        foreach {check side} {setup -max hold -min} {
            set worst [sta::worst_slack $side -scene $corner]
            set total [sta::total_negative_slack $side -scene $corner]
            puts [format "FIGURE %s %s %s: worst slack %.3f ns, TNS %.3f ns" $title $corner $check $worst $total]
        }
    }
}

# Print the clock latency and skew of each corner
proc report_clock_figures {title} {
    foreach corner $::timing_corners {
        report_clock_latency -scenes $corner -digits 3
        report_clock_skew -setup -scenes $corner -digits 3
        report_clock_skew -hold -scenes $corner -digits 3
    }
}

# Print the spread of clk arrival over the top's sink groups: late arrival at the slow corner, early at the fast.
# A tile's pin arrival excludes the tile's own insertion delay.
proc report_clock_groups {title} {
    set groups {
        sram {/A_CLK$}
        tile {u_tile/clk$}
        output {^u_output_bank\.g_channel\[\d+\]\.code_q}
        register {.}
    }
    set pins [get_pins -quiet -hierarchical -filter "direction == input" {*/A_CLK *u_tile/clk}]
    foreach pin [concat $pins [all_registers -clock_pins]] {
        set name [get_full_name $pin]
        foreach {group pattern} $groups {
            if {[regexp $pattern $name]} {
                dict lappend arrivals $group [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
                break
            }
        }
    }
    foreach {group pattern} $groups {
        if {![dict exists $arrivals $group]} continue
        set late [lmap pair [dict get $arrivals $group] {lindex $pair 0}]
        set early [lmap pair [dict get $arrivals $group] {lindex $pair 1}]
        puts [format "FIGURE %s clock arrival %s: %d pins, slow %.3f to %.3f ns, fast %.3f to %.3f ns" $title $group \
            [llength $late] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
            [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
    }
}
