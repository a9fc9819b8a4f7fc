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

# Extract the routed wires as sign-off does and read them at each corner: the platform's OpenRCX rules, the
# technology LEF's cut resistances, which the estimates' settings overwrite in the database, and the nominal
# capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one. Writes NAME.spef and NAME_CORNER.spef.
proc read_extracted_parasitics {name} {
    set tech [ord::get_db_tech]
    dict for {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        [$tech findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $name.spef

    # Copy the SPEF for each corner with its capacitance unit scaled
    set input [open $name.spef]
    set text [read $input]
    close $input
    dict for {corner scale} $::capacitance_scale {
        if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
            error "no '*C_UNIT 1 PF' line in $name.spef"
        }
        set output [open ${name}_$corner.spef w]
        puts -nonewline $output $scaled
        close $output
    }
    foreach corner $::timing_corners {
        read_spef -corner $corner ${name}_$corner.spef
    }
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
