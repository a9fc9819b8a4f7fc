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

# Build the clk distribution: trunk, H-tree, delay stages and region roots by script, then a leaf tree under
# each region root by the builder. The plan's points and stages stand in clock_plan.tcl.
source flow/txpwm/clock_plan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set distribution_cells {}
set distribution_nets {}

# Add a buffer at a point in um, fed from a net, and return the new net that it drives. The net takes the
# cell's name with _clk appended, since Yosys refuses a netlist in which a cell and a wire share a name.
proc add_clock_cell {name master x y input} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    lappend ::distribution_cells $inst
    lappend ::distribution_nets $output
    return $output
}

# Take the sinks off the clk port net, each with its region
set clock_net [[$block findBTerm clk] getNet]
set tile_pins {}
set region_sinks {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[[$inst getMaster] getName] eq "txpwm_tile"} {
        dict set tile_pins [clock_band $x] $iterm
    } else {
        set region [clock_region [$inst getName] $x $y]
        dict lappend region_sinks $region $iterm
        dict set sink_regions [$inst getName] $region
    }
    $iterm disconnect
}
if {[dict size $tile_pins] != 4} {
    error "found [dict size $tile_pins] tile clock pins on clk, 4 expected"
}

# Check the plan's tile pin points against the clk pins of the placed tiles
dict for {tile iterm} $tile_pins {
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set plan_x [lindex $clock_tile_pin_x $tile]
    if {abs($pin_x - $plan_x) > 0.5} {
        error [format "tile %d clk pin at x = %.2f um, the clock plan's point at %.2f um" $tile $pin_x $plan_x]
    }
    puts [format "Tile %d clk pin at x = %.2f um, plan %.2f um" $tile $pin_x $plan_x]
}

# Trunk from the pin south through the gap between SRAM columns 3 and 4 to the H-tree root
set trunk [add_clock_cell clock_trunk $clock_trunk_cell $clock_root_x $clock_trunk_y $clock_net]
set root [add_clock_cell clock_root $clock_trunk_cell $clock_root_x $clock_root_y $trunk]

# H-tree: two first-level branches, then one tap above each tile's clk pin. The tap drives the pin through a
# buffer of its own, so that the tap net feeds only buffers and the global router keeps it on the clock layers.
set taps {}
foreach side {west east} branch_x $clock_branch_x {
    set branch [add_clock_cell clock_branch_$side $clock_trunk_cell $branch_x $clock_root_y $root]
    dict set branches $side $branch
    foreach tile [expr {$side eq "west" ? {0 1} : {2 3}}] {
        set x [lindex $clock_tile_pin_x $tile]
        set tap [add_clock_cell clock_tap_$tile $clock_trunk_cell $x $clock_tap_y $branch]
        [dict get $tile_pins $tile] connect [add_clock_cell clock_tile_$tile $clock_root_cell $x $clock_tile_y $tap]
        dict set taps $tile $tap
    }
}

# Output bank feeds: from each first-level point down the channel between its two tiles to the south strip,
# where it drives the roots of the bank's quarters below the same two tiles
foreach side {west east} branch_x $clock_branch_x {
    set feed [add_clock_cell clock_bank_feed_$side $clock_trunk_cell $branch_x $clock_root_y [dict get $branches $side]]
    set bank [add_clock_cell clock_bank_$side $clock_trunk_cell $branch_x $clock_bank_y $feed]
    foreach tile [expr {$side eq "west" ? {0 1} : {2 3}}] {
        dict set sources bank_$tile $bank
        dict set origins bank_$tile [list [lindex $clock_tile_pin_x $tile] $clock_bank_y]
    }
}

# Sources and points of the other region roots: above each tile its north strip, interface strip and SRAM
# column pair, all from the tile's tap
foreach tile {0 1 2 3} {
    set x [lindex $clock_tile_pin_x $tile]
    foreach {part y} [list north $clock_north_y interface $clock_tap_y column $clock_column_y] {
        dict set sources ${part}_$tile [dict get $taps $tile]
        dict set origins ${part}_$tile [list $x $y]
    }
}

# Root the register file's clock gates beside the clock point that feeds them: each tile band's gates at its tap,
# and the gates of the table gathers and the channel selects at the first-level branch of their side, a buffer
# stage ahead of the taps. The root then drives the long wire to its gates, and the tap or branch only a short one.
# Roots at the gates' centre loaded taps 1 to 3 with a wire that tap 0 lacks and spread the tile pins over
# 0.063 ns (run P30). The builder puts no buffer between the selects' root and their single gate, so their delay
# stage brings the selects to their strip's registers: with the gathers' root they were clocked 0.23 ns late and
# launched the top's worst setup path (run P30).
foreach region {gates_0 gates_1 gates_2 gates_3 gather_gates select_gate} offset {20 20 20 20 20 40} {
    if {![dict exists $region_sinks $region]} continue
    if {[regexp {^gates_(\d)$} $region -> tile]} {
        dict set sources $region [dict get $taps $tile]
        dict set origins $region [list [expr {[lindex $clock_tile_pin_x $tile] + $offset}] $clock_tap_y]
        continue
    }
    set x_sum 0.0
    foreach iterm [dict get $region_sinks $region] {
        set box [[$iterm getInst] getBBox]
        set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
    set side [expr {$x_sum / [llength [dict get $region_sinks $region]] < $clock_root_x ? "west" : "east"}]
    set branch_x [lindex $clock_branch_x [expr {$side eq "west" ? 0 : 1}]]
    dict set sources $region [dict get $branches $side]
    dict set origins $region [list [expr {$branch_x + $offset}] $clock_root_y]
}

# Drive each region root through its delay stage, and move the region's sinks onto the root's net
set region_nets {}
dict for {region stages} $clock_delay_stages {
    if {![dict exists $region_sinks $region]} {
        # A tile band may hold none of the register file's gates
        if {[string match *gates* $region]} {
            puts "Clock region $region has no sinks and gets no root"
            continue
        }
        error "clock region $region has no sinks"
    }
    lassign [dict get $origins $region] x y
    set net [dict get $sources $region]
    for {set stage 0} {$stage < $stages} {incr stage} {
        set net [add_clock_cell clock_delay_${region}_$stage $clock_delay_cell [expr {$x + 2.0 * ($stage + 1)}] $y $net]
    }
    set net [add_clock_cell clock_region_$region $clock_root_cell $x $y $net]
    foreach iterm [dict get $region_sinks $region] {
        $iterm connect $net
    }
    lappend region_nets [$net getName]
    puts [format "FIGURE clock region %s: %d sinks, %d delay cells" $region [llength [dict get $region_sinks $region]] $stages]
}
if {[llength $region_nets] != [dict size $region_sinks]} {
    error "sinks in regions without a root: [dict keys $region_sinks]"
}

# Legalize the distribution cells where the plan puts them, connect their supplies, then fix them and keep repair
# off them. Global connection skips a cell once it is marked dont_touch.
detailed_placement
global_connect
foreach inst $distribution_cells {
    $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $distribution_cells {get_cells [$inst getName]}]

# Give the trunk and H-tree nets double width and spacing
create_ndr -name clock_trunk -width {Metal4 0.4 Metal5 0.4} -spacing {Metal4 0.42 Metal5 0.42}
foreach net [concat [list $trunk $root] [dict values $branches] [dict values $taps]] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# Route every clock net that drives only buffers and gates on Metal4 and Metal5: the trunk, H-tree, feeds and
# region roots, and the upper levels of the leaf trees. Nets into registers keep the signal layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

# Build a leaf tree under each region root, under each clock gate and for pclk. Leaves take 8 sinks at most,
# Liberty's fanout limit, within 60 um, and medium buffers: the release's tree of sg13g2_buf_16 at every level took
# 18.8 mW, while leaves of sg13g2_buf_2 and sg13g2_buf_4 with sinks spread over the strips gave 38 register clock
# pins more than the 150 ps slew that sign-off allows at the typical corner. Leaf buffers of sg13g2_buf_4 over
# 8 sinks within 60 um stay under that slew, and the levels above them keep sg13g2_buf_8.
set leaf_nets $region_nets
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
lappend leaf_nets [[[$block findBTerm pclk] getNet] getName]
clock_tree_synthesis -clk_nets [join $leaf_nets] -sink_clustering_enable -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 -distance_between_buffers 150 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_buffer sg13g2_buf_4 -root_buf sg13g2_buf_8 -dont_use_dummy_load -repair_clock_nets
set_propagated_clock [all_clocks]
report_cells clock_tree

# Report the arrival at each tile pin and each region's sinks at the slow corner
estimate_parasitics -placement
foreach tile {0 1 2 3} {
    set pin [get_pins "g_tile\\\[$tile\\\].u_tile/clk"]
    puts [format "FIGURE clock tile %d pin arrival: %.3f ns slow" $tile [get_property $pin arrival_max_rise]]
}
set sink_pins [concat [all_registers -clock_pins] [get_pins -quiet -hierarchical */A_CLK] \
    [get_pins -quiet *u_cell/CLK]]
foreach pin $sink_pins {
    set name [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
    if {[dict exists $sink_regions $name]} {
        dict lappend region_arrivals [dict get $sink_regions $name] [get_property $pin arrival_max_rise]
    }
}
foreach region [dict keys $clock_delay_stages] {
    if {![dict exists $region_arrivals $region]} continue
    set arrivals [dict get $region_arrivals $region]
    set mean [expr "([join $arrivals +]) / [llength $arrivals]"]
    puts [format "FIGURE clock region %s arrival: root %.3f ns, %d sinks %.3f / %.3f / %.3f ns slow (min / mean / max)" \
        $region [get_property [get_pins clock_region_$region/X] arrival_max_rise] [llength $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
}

# Report the arrival at the output registers and the mean over every top register
set output_arrivals {}
set regfile_arrivals {}
set register_arrivals {}
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    lappend register_arrivals $arrival
    if {[string match u_output_bank.g_channel* [get_full_name $pin]]} {
        lappend output_arrivals $arrival
    }
    if {[string match u_regfile.* [get_full_name $pin]]} {
        lappend regfile_arrivals $arrival
    }
}
puts [format "FIGURE clock register file registers: %d, %.3f to %.3f ns slow" [llength $regfile_arrivals] \
    [tcl::mathfunc::min {*}$regfile_arrivals] [tcl::mathfunc::max {*}$regfile_arrivals]]
puts [format "FIGURE clock output registers: %d, %.3f to %.3f ns slow" [llength $output_arrivals] \
    [tcl::mathfunc::min {*}$output_arrivals] [tcl::mathfunc::max {*}$output_arrivals]]
puts [format "FIGURE clock top registers: %d, mean %.3f ns slow" [llength $register_arrivals] \
    [expr "([join $register_arrivals +]) / [llength $register_arrivals]"]]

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
