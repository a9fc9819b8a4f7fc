# Top clock tree and repair

source flow/common/platform.tcl
source flow/common/report.tcl
source flow/common/corners.tcl

set level txpwm
set build build/$level
read_corner_libraries
read_db $build/3_dpl.odb
read_sdc $::env(SDC_FILE)
set_level_rc $level
set_level_dont_use
estimate_parasitics -placement
report_corner_slack ideal_clocks

# Clone clock inverters next to their loads
repair_clock_inverters

# Build a tree for clk and one for pclk. Leaves take 8 sinks at most, Liberty's fanout limit. The builder reads
# each tile's insertion delay from its view (min and max_clock_tree_path) and clocks the tile pins that much
# earlier than the strip registers, so the tile flops line up with the top's own. A macro buffer serves two
# SRAMs, since one shared by four broke the SRAM clock pins' 0.38 ns slew limit; with one each the builder
# crashed. Buffers stand 250 um apart on the trunk: at 100 um the trunk across the die took 15 stages.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 250 \
    -macro_clustering_size 2 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -repair_clock_nets
set_propagated_clock [all_clocks]
report_cells clock_tree

# Return the latest slow-corner clock arrival of each output bank channel's registers
proc output_channel_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        if {[regexp {^u_output_bank\.g_channel\[(\d+)\]\.code_q} [get_full_name $pin] -> channel]} {
            set arrival [get_property $pin arrival_max_rise]
            if {![dict exists $arrivals $channel] || $arrival > [dict get $arrivals $channel]} {
                dict set arrivals $channel $arrival
            }
        }
    }
    return $arrivals
}

# Delay the early channels of the output bank, one buffer a round ahead of the channel's clock gate. The builder
# balances the 32 gated branches only coarsely (0.69 ns apart at the slow corner), while beam alignment allows
# 0.5 ns across the output registers.
set channel_tolerance 0.12
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
for {set round 1} {$round <= 8} {incr round} {
    estimate_parasitics -placement
    set arrivals [output_channel_arrivals]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set delayed 0
    dict for {channel arrival} $arrivals {
        if {$latest - $arrival < $channel_tolerance} continue
        set gate_pin [get_pins "u_output_bank.g_channel\\\[$channel\\\].u_gate.u_cell/CLK"]
        set gate [sta::sta_to_db_inst [get_cells -of_objects $gate_pin]]
        set location [lmap value [$gate getLocation] {expr {double($value) / $dbu}}]
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $gate_pin -location $location \
            -buffer_name output_skew_${channel}_$round -net_name output_skew_${channel}_$round
        incr delayed
    }
    puts [format "FIGURE output channel balance round %d: %.3f to %.3f ns at the slow corner, %d channels delayed" \
        $round [tcl::mathfunc::min {*}[dict values $arrivals]] $latest $delayed]
    if {!$delayed} break
}

# Return, for each SRAM, its clock pin's slow-corner arrival less the earliest arrival of its data registers,
# and the data registers' clock pins grouped by SRAM and clock net
proc sram_data_clocks {} {
    set sram_arrivals {}
    foreach pin [get_pins -hierarchical */A_CLK] {
        regsub {\.u_macro/A_CLK$} [get_full_name $pin] {} sram
        dict set sram_arrivals $sram [get_property $pin arrival_max_rise]
    }
    set earliest {}
    set groups {}
    foreach pin [all_registers -clock_pins] {
        if {![regexp {^(g_lane\[\d+\]\.u_(?:wave|carrier)_sram)\.data\[} [get_full_name $pin] -> sram]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![dict exists $earliest $sram] || $arrival < [dict get $earliest $sram]} {
            dict set earliest $sram $arrival
        }
        dict lappend groups [list $sram [get_full_name [get_nets -of_objects $pin]]] $pin
    }
    set lags {}
    dict for {sram arrival} $earliest {
        dict set lags $sram [expr {[dict get $sram_arrivals $sram] - $arrival}]
    }
    return [list $lags $groups]
}

# Delay the data registers of each SRAM that is clocked after them, one buffer a round on each of their clock
# nets. The SRAM's read takes 5.4 ns at the slow corner, and an SRAM clocked 0.9 ns after its data register
# missed setup by 0.36 ns; its address path has nanoseconds to spare.
for {set round 1} {$round <= 8} {incr round} {
    estimate_parasitics -placement
    lassign [sram_data_clocks] lags groups
    set delayed 0
    dict for {key pins} $groups {
        lassign $key sram net
        if {[dict get $lags $sram] < 0.05} continue
        set register [sta::sta_to_db_inst [get_cells -of_objects [lindex $pins 0]]]
        set location [lmap value [$register getLocation] {expr {double($value) / $dbu}}]
        set name [string map {[ _ ] _ . _} $sram]_data_clock_${round}_$delayed
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins -location $location -buffer_name $name -net_name $name
        incr delayed
    }
    puts [format "FIGURE sram data register balance round %d: SRAM clocks up to %.3f ns after their data registers, %d buffers added" \
        $round [tcl::mathfunc::max {*}[dict values $lags]] $delayed]
    if {!$delayed} break
}

# Delay each tile's clock pin until its codes reach the output bank registers with hold slack at the fast
# corner. The builder balances the bank's clock gates against the tile registers, not the registers behind the
# gates, so the bank captures a gated branch later and the codes, which cross on a bare wire, took about 1,400
# hold buffers. The tile inputs' own hold bounds the delay.
set tile_hold_target 0.06
set tile_input_floor 0.12
set tile_index 0
foreach tile [get_cells {g_tile[*].u_tile}] {
    set escaped [string map {[ \\[ ] \\]} [get_full_name $tile]]
    set clock_pin [get_pins $escaped/clk]
    set inputs {}
    foreach pin [get_pins $escaped/*] {
        if {[get_property $pin direction] eq "input" && ![regexp {/clk$} [get_full_name $pin]]} {
            lappend inputs $pin
        }
    }
    for {set round 1} {$round <= 12} {incr round} {
        estimate_parasitics -placement
        set out_slack [get_property [lindex [find_timing_paths -path_delay min \
            -through [get_pins $escaped/code*] -scenes fast] 0] slack]
        set in_slack [get_property [lindex [find_timing_paths -path_delay min \
            -from [all_registers -clock_pins] -to $inputs -scenes fast] 0] slack]
        puts [format "FIGURE tile %d clock balance round %d: hold %.3f ns out, %.3f ns in at the fast corner" \
            $tile_index $round $out_slack $in_slack]
        if {$out_slack >= $tile_hold_target || $in_slack < $tile_input_floor} break
        set box [[sta::sta_to_db_pin $clock_pin] getBBox]
        set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMax]) / $dbu + 2.0}]]
        set name tile_clock_${tile_index}_$round
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $clock_pin -location $location \
            -buffer_name $name -net_name $name
    }
    incr tile_index
}

# Legalize the tree buffers
detailed_placement
estimate_parasitics -placement
report_corner_slack clock_tree

# Read the SDC again, so that the port budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_figures clock_tree
report_clock_groups clock_tree
report_corner_slack port_budgets

# Repair setup with margin, since wires read worse at global route than on placement estimates: 0.89 ns worse
# in run P11, which the route stage repairs again
set setup_margin 0.3
repair_timing -setup -setup_margin $setup_margin -verbose

# Repair hold with scan_en free, so that the scan chains' shift paths get their hold buffers too. The margin
# covers part of the step to global route, where hold fell from 0.052 to -0.077 ns in run P11 and the route
# stage repaired it again.
set hold_margin 0.05
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
repair_timing -hold -hold_margin $hold_margin -verbose
report_corner_slack hold_repaired_shift_free
set_case_analysis 0 $scan_enable
global_connect
report_cells timing_repaired

# Put an antenna diode beside each tile input and each gate that a tile output drives. The tile's abstract has
# no antenna values, so check_antennas cannot see the gates inside the tile, nor the tile's own wire on a net.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach tile [$block getInsts] {
    if {[[$tile getMaster] getName] ne "txpwm_tile"} continue
    foreach iterm [$tile getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} {
            set targets [list $iterm]
        } else {
            set targets {}
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [$load getInst] ne $tile} {
                    lappend targets $load
                }
            }
        }
        foreach target $targets {
            set box [$target getBBox]
            set diode [odb::dbInst_create $block $diode_master "tile_antenna_$diodes"]
            $diode setLocation [$box xMin] [$box yMin]
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $net
            incr diodes
        }
    }
}
puts "FIGURE tile antenna diodes: $diodes"
global_connect

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
report_utilization

# Report timing at both corners
estimate_parasitics -placement
report_clock_figures cts
report_clock_groups cts
report_corner_slack cts
file mkdir $build/reports
foreach corner $timing_corners {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} \
        > $build/reports/4_cts_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} \
        > $build/reports/4_cts_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/4_cts.odb
