# Top power grid

source flow/common/platform.tcl
source flow/common/report.tcl

set level txpwm
set build build/$level
open_stage $level $build/2_2_scan.odb

# Connect cell, SRAM and tile supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Space the TopMetal1 strap pairs at about 60 um on the tiles' own pitch, with one pair centred in each channel
# between tiles: the channels' short rails reach the grid only through a pair above them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "txpwm_tile"} {
        set box [$inst getBBox]
        lappend tile_boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    }
}
set tile_boxes [lsort -real -index 0 $tile_boxes]
set tile_pitch [expr {[lindex $tile_boxes 1 0] - [lindex $tile_boxes 0 0]}]
# Snap the pitch and offset to 0.01 um, on the manufacturing grid; the drift over the die stays under 0.1 um
set strap_pitch [snap [expr {$tile_pitch / round($tile_pitch / 60.0)}] 0.01]
set strap_width 5.0
set strap_spacing 2.0
set channel_center [expr {([lindex $tile_boxes 0 1] + [lindex $tile_boxes 1 0]) / 2}]
set core_west [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set strap_offset [snap [expr {fmod($channel_center - $strap_width - $strap_spacing / 2 - $core_west, $strap_pitch)}] 0.01]
puts [format "TopMetal1 strap pairs every %.3f um from %.3f um" $strap_pitch [expr {$core_west + $strap_offset}]]

# Build rails in the strips and TopMetal1 straps over the whole block as its supply pins
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $strap_offset
add_pdn_connect -grid top -layers {Metal1 TopMetal1}

# Cross each SRAM's upright Metal4 supply pins with Metal5 stripes and lift them to TopMetal1
define_pdn_grid -macro -name sram -cells $sram_master -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 10.08 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Join the tiles' Metal5 supply straps from TopMetal1
define_pdn_grid -macro -name tile -cells txpwm_tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {Metal5 TopMetal1}
pdngen

# Check that every cell and macro reaches both supplies
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
report_utilization

write_db $build/2_3_pdn.odb
