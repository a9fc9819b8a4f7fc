# Final database and extracted timing

source flow/common/platform.tcl
source flow/common/report.tcl
source flow/common/corners.tcl

set level $::env(LEVEL)
set build build/$level
read_corner_libraries
read_db $build/$::env(ROUTED_STAGE).odb
set_level_rc $level

# Connect the supplies of every cell added since placement
global_connect

# Write the database, the DEF for the stream-out and a netlist without the cells that have no Liberty view
write_db $build/6_final.odb
write_def $build/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[get_lib_cells -quiet */[$master getName]] eq ""} {
            lappend physical_only [$master getName]
        }
    }
}
puts "Cells left out of the netlist: $physical_only"
write_verilog -remove_cells $physical_only $build/6_final.v

# Extract the routed wires for each corner
read_extracted_parasitics $build/6_final

# Read the SDC after the parasitics, so the port budgets count from the extracted clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Report
report_cells final
report_utilization
report_clock_figures final
report_corner_slack final
file mkdir $build/reports
foreach corner $timing_corners {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} \
        > $build/reports/6_final_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -sort_by_slack > $build/reports/6_final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
tee -variable antenna_log [list check_antennas -report_file $build/reports/6_final_antennas.rpt]
if {![regexp {Found (\d+) net violations} $antenna_log -> antenna_nets]} {
    error "no antenna count in check_antennas' report"
}
puts "FIGURE final antenna nets: $antenna_nets"
