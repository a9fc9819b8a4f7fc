# Timing ECO on the routed database

source flow/common/platform.tcl
source flow/common/report.tcl
source flow/common/corners.tcl
source flow/common/congestion.tcl

set level $::env(LEVEL)
set build build/$level
read_corner_libraries
read_db $build/5_drt.odb
set_level_rc $level
set_level_dont_use

# Extract the routed wires and time them at both corners
read_extracted_parasitics $build/5_eco_before
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
report_corner_slack routed

# Repair slew and capacitance with a margin, since the nets that the repair changes are routed again.
# Then repair setup and hold, with scan_en free as in the earlier stages. This extraction is sign-off's, and the
# margins cover the reroute: in run P11 setup fell by 0.28 ns and hold by 0.055 ns from the repaired figures to
# the final database.
# The repair estimates the nets it changes from a global route, while every other net keeps its extracted wires.
# The guides kept from before the detailed route miss pins of some nets, so the design is routed globally again,
# with the layers derated as in the top's global route stage.
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
global_route
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 15 -verbose
set setup_margin 0.3
set hold_margin 0.08
repair_timing -setup -setup_margin $setup_margin -verbose
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
repair_timing -hold -hold_margin $hold_margin -verbose
set_case_analysis 0 $scan_enable
report_corner_slack repaired
detailed_placement
check_placement -verbose
global_route -end_incremental
report_cells eco

# Take every signal wire off and route globally again. The detailed router cannot take up the wires of a routed
# database here (DRT-1010 on its own jogs), so the next stage routes the repaired netlist in full.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
file mkdir $build/reports
tee -variable route_log [list global_route -allow_congestion -congestion_iterations 30 -verbose \
    -congestion_report_file $build/reports/5_eco_congestion.rpt]
if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $route_log -> overflow]} {
    error "no total overflow in the global router's report"
}
puts "FIGURE eco global route overflow: $overflow"
if {$overflow} {
    error "the ECO's global route left an overflow of $overflow"
}

# Repair slew and capacitance again on the new global route, whose wires differ from the first. In run P11 the
# extracted wires read the worst slew 15% and the worst capacitance 20% above this global route (0.47 to
# 0.54 ns, 0.05 to 0.06 pF), so the margins are 20%.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20 -verbose
detailed_placement
global_route -end_incremental
repair_antennas -iterations 5 -ratio_margin 20
global_connect
check_placement -verbose
estimate_parasitics -global_routing
report_corner_slack eco_global_route
write_db $build/5_eco_grt.odb
