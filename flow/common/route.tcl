# Global route, repair and antenna repair

source flow/common/platform.tcl
source flow/common/report.tcl
source flow/common/corners.tcl
source flow/common/congestion.tcl

set level $::env(LEVEL)
set build build/$level
open_clocked_stage $build/4_cts.odb -placement
set_level_dont_use

# Derate Metal2 hard in the tile, since crowding it slows the detailed router most, and the rest lightly. The tile
# has no Metal5 for signals, so its Metal3 stays at 0.15 to carry the horizontal load. The top derates Metal2 and
# Metal3 less: at 0.65 and 0.5 its interface strip ran out of horizontal room after repair, and the router sent
# nets of 240 um there round the die through the channels (0.59 pF, 8 ns of slack lost).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {$level eq "txpwm"} {
    set_global_routing_layer_adjustment Metal2 0.5
    set_global_routing_layer_adjustment Metal3 0.3
    set_global_routing_layer_adjustment Metal4-Metal5 0.15
} else {
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3-$::env(MAX_ROUTING_LAYER) 0.15
}

# Return the total overflow from a global router's log
proc route_overflow {route_log} {
    if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $route_log -> overflow]} {
        error "no total overflow in the global router's report"
    }
    return $overflow
}

# Route with the overflow allowed, so that the congestion map is written where the route fails
file mkdir $build/reports
file delete -force $build/reports/5_congestion.rpt
tee -variable route_log [list global_route -allow_congestion -congestion_iterations 30 -verbose \
    -congestion_report_file $build/reports/5_congestion.rpt]
set overflow [route_overflow $route_log]
puts "FIGURE global route overflow: $overflow"
report_congestion_regions $level $build/reports/5_congestion.rpt $overflow
if {$overflow} {
    error "global route left an overflow of $overflow"
}
estimate_parasitics -global_routing
report_corner_slack global_route

# Repair slew and capacitance on the routed wires, then legalize and reroute the nets that moved
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_congestion_design.rpt

# Repair setup to a margin and hold with scan_en free, as after the tree. In run P11 the tile gained 0.17 ns of
# setup from here to its extracted routed wires and the top lost 0.04 ns, and hold fell by 0.01 and 0.04 ns,
# which the hold margin covers. The top aims at 0.3 ns, so that its ECO on the extracted wires has little to
# repair: the repair here reached between 0.08 and 0.25 ns in the top's runs P11 and P12.
estimate_parasitics -global_routing
report_corner_slack design_repaired
set setup_margin [expr {$level eq "txpwm" ? 0.3 : 0.05}]
set hold_margin 0.05
repair_timing -setup -setup_margin $setup_margin -verbose
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
repair_timing -hold -hold_margin $hold_margin -verbose
set_case_analysis 0 $scan_enable
global_route -start_incremental
detailed_placement
tee -variable route_log [list global_route -end_incremental -verbose \
    -congestion_report_file $build/reports/5_congestion_timing.rpt]
set overflow [route_overflow $route_log]
puts "FIGURE global route overflow after repair: $overflow"
if {$overflow} {
    error "global route after repair left an overflow of $overflow"
}

# Repair antennas with a margin on the ratio, since the detailed router's wires differ from these and a later
# repair would cost a second detailed route around the fill
repair_antennas -iterations 5 -ratio_margin 20
global_connect
check_placement -verbose
tee -variable antenna_log [list check_antennas -report_file $build/reports/5_grt_antennas.rpt]
if {![regexp {Found (\d+) net violations} $antenna_log -> antenna_nets]} {
    error "no antenna count in check_antennas' report"
}
puts "FIGURE global route antenna nets: $antenna_nets"

# Report
report_cells global_route
report_utilization
estimate_parasitics -global_routing
report_clock_figures global_route
report_corner_slack global_route_repaired
foreach corner $timing_corners {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} \
        > $build/reports/5_grt_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -sort_by_slack > $build/reports/5_grt_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/5_grt.odb
