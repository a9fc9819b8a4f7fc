# Tile floorplan

source flow/common/platform.tcl
source flow/common/report.tcl
source flow/common/outline.tcl
source flow/common/pins.tcl

set level txpwm_tile
set build build/$level

# Read the synthesized netlist
read_technology $level
read_libraries $level slow
read_verilog $build/1_synth.v
link_design $level
read_sdc $::env(SDC_FILE)
set_level_rc $level slow
report_cells synthesis

# Give every tie load its own tie cell; synthesis leaves one driving them all
set stdcell_lib [get_name [get_property [lindex [get_lib_cells */sg13g2_tielo] 0] library]]
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
    repair_tie_fanout $stdcell_lib/$tie
}

# Remove the buffers that ABC left
if {$::env(REMOVE_ABC_BUFFERS)} {
    remove_buffers
}
report_cells floorplan

# Sum the cell area as it will be after the scan swap
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twin [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_twin [$master getName]]]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Lay out the frozen die
set die_width $tile_die_width
set die_height $tile_die_height
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $tile_margin_x $tile_margin_y [expr {$die_width - $tile_margin_x}] [expr {$die_height - $tile_margin_y}]]
make_level_tracks
set_level_routing
report_outline

# Stop when the cells no longer fit. The clock tree, repair and hold buffers took the tile from 51.5% here to
# 57.7% after routing in the signed-off run, and the tile has routed clean at up to 65.7%, so 60% here is the
# most that still leaves that growth room.
check_floorplan_utilization $cell_area 60.0 "which leaves too little room for the tree and repair"

# Spread each lane's inputs over the north edge above the lane, with clock, reset, scan and configuration
# between the lanes; each in_ bus holds one slice a lane
set lanes [llength [get_ports in_valid*]]
set lane_width [expr {$die_width / $lanes}]
set shared_width 40.0
set edge_keepout 10.0
for {set lane 0} {$lane < $lanes} {incr lane} {
    set names {}
    foreach bus {in_sample in_carrier in_valid in_first in_slot in_phase in_apod} {
        set width [expr {[llength [get_ports $bus*]] / $lanes}]
        for {set bit [expr {$lane * $width}]} {$bit < ($lane + 1) * $width} {incr bit} {
            lappend names "$bus\[$bit\]"
        }
    }
    set west [expr {$lane == 0 ? $edge_keepout : $lane * $lane_width + $shared_width / 2}]
    set east [expr {$lane == $lanes - 1 ? $die_width - $edge_keepout : ($lane + 1) * $lane_width - $shared_width / 2}]
    place_pin_row $names north $west $east
}
set shared_pins {}
foreach port [get_ports {cfg_* scan_in* rst_n clk scan_en scan_mode scan_out*}] {
    lappend shared_pins [get_full_name $port]
}
set middle [expr {$die_width / 2}]
place_pin_row $shared_pins north [expr {$middle - $shared_width / 2}] [expr {$middle + $shared_width / 2}]

# Spread each channel's code over the south edge below its lane, channel 0 at the west
set code_bits 19
set channels [expr {[llength [get_ports code*]] / $code_bits}]
set channel_width [expr {($die_width - 2 * $edge_keepout) / $channels}]
for {set channel 0} {$channel < $channels} {incr channel} {
    set names {}
    for {set bit [expr {$channel * $code_bits}]} {$bit < ($channel + 1) * $code_bits} {incr bit} {
        lappend names "code\[$bit\]"
    }
    set west [expr {$edge_keepout + $channel * $channel_width}]
    place_pin_row $names south $west [expr {$west + $channel_width}]
}

# IHP has no well-tap cell: every cell carries its own taps, so no tap rows are inserted
report_utilization

write_db $build/2_1_floorplan.odb
