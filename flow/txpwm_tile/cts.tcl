# Tile clock tree and repair

source flow/common/platform.tcl
source flow/common/report.tcl
source flow/common/corners.tcl

set level txpwm_tile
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

# Build the tree. Liberty's fanout limit of 8 binds the clock nets too, so a leaf cluster takes 8 sinks at most
# and the root gets a buffer every 100 um. Left to itself the builder takes the largest buffer of its list at
# every level, so the leaves are held to sg13g2_buf_4 and the levels above them to sg13g2_buf_8, without the
# dummy loads that balance the branches. On the placed tile this took the tree's power estimate from 9.4 to
# 6.1 mW at the slow corner with the same mean insertion, and clock slew at the registers stayed under 0.09 ns.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 100 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8} -sink_clustering_buffer sg13g2_buf_4 -root_buf sg13g2_buf_8 \
    -dont_use_dummy_load -repair_clock_nets
set_propagated_clock [all_clocks]
report_cells clock_tree

# Legalize the tree buffers
detailed_placement
estimate_parasitics -placement
report_corner_slack clock_tree

# Read the SDC again, so that the port budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_figures clock_tree
report_corner_slack port_budgets

# Repair setup with margin, since wires read worse at global route than on placement estimates: 0.83 ns worse
# in the tile and 0.89 ns in the top in run P11, which the route stage repairs again
set setup_margin 0.3
repair_timing -setup -setup_margin $setup_margin -verbose

# Repair hold with scan_en free, so that the scan chains' shift paths get their hold buffers too.
# The margin covers the step to global route, where hold stood at 0.045 ns after 0.043 here in run P11.
set hold_margin 0.05
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
repair_timing -hold -hold_margin $hold_margin -verbose
report_corner_slack hold_repaired_shift_free
set_case_analysis 0 $scan_enable
global_connect
report_cells timing_repaired

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
report_utilization

# Report timing at both corners
estimate_parasitics -placement
report_clock_figures cts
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
