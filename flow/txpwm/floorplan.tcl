# Top floorplan

source flow/common/platform.tcl
source flow/common/report.tcl
source flow/common/outline.tcl
source flow/common/pins.tcl

set level txpwm
set build build/$level

# Read the synthesized netlist with the tile as a macro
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

# Lay out the frozen die over the frozen tile
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile_master [[ord::get_db] findMaster txpwm_tile]
set sram [[ord::get_db] findMaster $sram_master]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
if {abs($tile_width - $tile_die_width) > 1e-3 || abs($tile_height - $tile_die_height) > 1e-3} {
    error [format "the tile view is %.2f x %.2f um, not the frozen %.2f x %.2f um" \
        $tile_width $tile_height $tile_die_width $tile_die_height]
}
set channel $tile_channel
set die_width $top_die_width
set die_height $top_die_height
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $top_margin_x $top_margin_y [expr {$die_width - $top_margin_x}] [expr {$die_height - $top_margin_y}]]
make_level_tracks
set_level_routing
report_outline

# Find the macros by master and instance name
proc instances_of {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            dict set found [$inst getName] $inst
        }
    }
    set ordered {}
    foreach name [lsort -dictionary [dict keys $found]] {
        lappend ordered [dict get $found $name]
    }
    return $ordered
}
set tiles [instances_of txpwm_tile {g_tile*}]
set wave_srams [instances_of $sram_master {g_lane*u_wave_sram*}]
set carrier_srams [instances_of $sram_master {g_lane*u_carrier_sram*}]
puts "Found [llength $tiles] tiles, [llength $wave_srams] waveform SRAMs, [llength $carrier_srams] carrier SRAMs"
if {[llength $tiles] != $tile_count || [llength $wave_srams] != [llength $carrier_srams]} {
    error "the netlist does not hold $tile_count tiles and one SRAM of each table a lane"
}

# Place the tiles west to east above the south strip, tile 0 at the west
set tile_y [snap $south_strip 0.42]
set index 0
foreach tile $tiles {
    set x [expr {$top_margin_x + $index * ($tile_width + $channel)}]
    place_macro -macro_name [$tile getName] -location [list $x $tile_y] -orientation R0
    incr index
}

# Return the x centre of a lane's input pins on its tile, in um; each in_ bus holds one slice a lane
proc lane_center {tile lane} {
    set widths {}
    foreach mterm [[$tile getMaster] getMTerms] {
        if {[regexp {^(in_\w+)\[} [$mterm getName] -> bus]} {
            dict incr widths $bus
        }
    }
    set lanes [dict get $widths in_valid]
    set edges {}
    foreach iterm [$tile getITerms] {
        if {![regexp {^(in_\w+)\[(\d+)\]$} [[$iterm getMTerm] getName] -> bus bit]} continue
        if {$bit / ([dict get $widths $bus] / $lanes) != $lane} continue
        set box [$iterm getBBox]
        lappend edges [$box xMin] [$box xMax]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {([tcl::mathfunc::min {*}$edges] + [tcl::mathfunc::max {*}$edges]) / 2.0 / $dbu}]
}

# Stand each lane's SRAM pair in a column above its lane: carriers in row B with pins south to the
# interface strip, waveforms mirrored in row A with pins north to the sequencer
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set row_b_y [snap [expr {$tile_y + $tile_height + $interface_strip}] 0.42]
set row_a_y [snap [expr {$row_b_y + $sram_height + $sram_row_gap}] 0.42]
set lanes_per_tile [expr {[llength $wave_srams] / [llength $tiles]}]
for {set lane 0} {$lane < [llength $wave_srams]} {incr lane} {
    set tile [lindex $tiles [expr {$lane / $lanes_per_tile}]]
    set in_lane_x [lane_center $tile [expr {$lane % $lanes_per_tile}]]
    set x [snap [expr {$in_lane_x - $sram_width / 2}] 0.48]
    place_macro -macro_name [[lindex $carrier_srams $lane] getName] -location [list $x $row_b_y] -orientation R0
    place_macro -macro_name [[lindex $wave_srams $lane] getName] -location [list $x $row_a_y] -orientation MX
}

# Keep cells off the macro edges: a wide halo round each SRAM, a narrow one round each tile, whose pins
# sit on its edges next to the interface and south strips
lassign $::env(MACRO_PLACE_HALO) sram_halo_x sram_halo_y
set tile_halo 3.78
foreach tile $tiles {
    set halo [expr {round($tile_halo * $dbu)}]
    odb::dbBox_create $tile $halo $halo $halo $halo
}
foreach inst [concat $wave_srams $carrier_srams] {
    set halo_x [expr {round($sram_halo_x * $dbu)}]
    set halo_y [expr {round($sram_halo_y * $dbu)}]
    odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {double([$box xMin] - $halo_x) / $dbu}] [expr {double([$box yMin] - $halo_y) / $dbu}] \
        [expr {double([$box xMax] + $halo_x) / $dbu}] [expr {double([$box yMax] + $halo_y) / $dbu}]]
}

# Cut the rows under the macros; the kit has no well-tap cell, so this is the whole tap step
cut_rows -halo_width_x $tile_halo -halo_width_y $tile_halo

# Keep the global placer out of the channels between tiles with soft blockages, which repair buffers may still
# use. Logic placed there crowded the channels and spilled its wires over the tiles, which have no capacity.
foreach west [lrange $tiles 0 end-1] east [lrange $tiles 1 end] {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set blockage [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
    $blockage setSoft
}

# Return the row whose origin lies at y and that spans x, all in database units
proc row_at {x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] > $x} {
            return $row
        }
    }
    error "no row at ($x, $y)"
}

# Tie each SRAM's constant pins (test inputs, bit mask, delay, unused data bits) in groups of up to eight, the
# fanout limit, with one fixed tie cell a group in the first rows outside the halo in front of the pins. The
# tie cell a pin that repair_tie_fanout gives put about a thousand cells against the halos.
proc tie_sram_pins {srams halo} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set row_height [expr {round(3.78 * $dbu)}]
    set site_width [expr {round(0.48 * $dbu)}]
    set core [$block getCoreArea]
    set tie_cells 0
    set tied_pins 0
    foreach sram $srams {
        # Take the pins off the tie cells that drive them alone
        set pins {hi {} lo {}}
        foreach iterm [$sram getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
            set drivers {}
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    lappend drivers [$other getInst]
                }
            }
            if {[llength $drivers] != 1} continue
            set driver [lindex $drivers 0]
            set master [[$driver getMaster] getName]
            if {$master ni {sg13g2_tiehi sg13g2_tielo}} continue
            set kind [expr {$master eq "sg13g2_tiehi" ? "hi" : "lo"}]
            if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
                error "[$driver getName] drives more than [$sram getName]/[[$iterm getMTerm] getName]"
            }
            set box [$iterm getBBox]
            dict lappend pins $kind [list [expr {([$box xMin] + [$box xMax]) / 2}] $iterm]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
        }

        # Find the rows in front of the pins: above a mirrored SRAM, below an upright one
        set box [$sram getBBox]
        set halo_dbu [expr {round($halo * $dbu)}]
        if {[$sram getOrient] eq "MX"} {
            set first_row [expr {[$core yMin] + int(ceil(double([$box yMax] + $halo_dbu - [$core yMin]) / $row_height)) * $row_height}]
            set step $row_height
        } else {
            set first_row [expr {[$core yMin] + int(floor(double([$box yMin] - $halo_dbu - [$core yMin]) / $row_height) - 1) * $row_height}]
            set step [expr {-$row_height}]
        }

        # Place one tie cell at the middle of every eight pins, tie-low cells in the first row and tie-high
        # cells in the second
        foreach kind {lo hi} row_index {0 1} {
            set y [expr {$first_row + $row_index * $step}]
            set sorted [lsort -integer -index 0 [dict get $pins $kind]]
            for {set first 0} {$first < [llength $sorted]} {incr first 8} {
                set group [lrange $sorted $first [expr {$first + 7}]]
                set x_sum 0
                foreach entry $group {
                    incr x_sum [lindex $entry 0]
                }
                set x [expr {[$core xMin] + (($x_sum / [llength $group] - [$core xMin]) / $site_width) * $site_width}]
                set name "sram_tie${kind}_$tie_cells"
                set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tie$kind] $name]
                # Name the net apart from its cell, since Verilog gives both one name space
                set net [odb::dbNet_create $block ${name}_net]
                [$inst findITerm [expr {$kind eq "hi" ? "L_HI" : "L_LO"}]] connect $net
                foreach entry $group {
                    [lindex $entry 1] connect $net
                    incr tied_pins
                }
                $inst setOrient [[row_at $x $y] getOrient]
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                incr tie_cells
            }
        }
    }
    puts "FIGURE SRAM ties: $tied_pins pins on $tie_cells fixed tie cells"
}
tie_sram_pins [concat $wave_srams $carrier_srams] $sram_halo_y
report_cells ties

# Place the top ports that a tile pin bus feeds on a die edge, each straight across from its tile pin, the bus of
# tile 0 first, and return their names
proc place_ports_at_tile_pins {tiles tile_bus port_bus edge} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width 0
    foreach mterm [[[lindex $tiles 0] getMaster] getMTerms] {
        if {[string match "$tile_bus\\\[*" [$mterm getName]]} {
            incr width
        }
    }
    set placed {}
    foreach tile $tiles {
        regexp {(\d+)} [$tile getName] -> tile_index
        set names {}
        set positions {}
        foreach iterm [$tile getITerms] {
            if {![regexp "^$tile_bus\\\[(\\d+)\\\]\$" [[$iterm getMTerm] getName] -> bit]} continue
            set box [$iterm getBBox]
            lappend names "$port_bus\[[expr {$width * $tile_index + $bit}]\]"
            lappend positions [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        }
        place_pins_at $names $edge $positions
        lappend placed {*}$names
    }
    return $placed
}

# Place every tx_code bit straight below the tile output pin that feeds it, channel 0 at the west
place_ports_at_tile_pins $tiles code tx_code south

# Place the scan output of each tile chain on the north edge straight above the tile's own scan output pin, as
# the scan inputs fall above theirs. The ports are driven only after stitching, so the pin placer would put them
# anywhere, and the 3.33 ns half-period budget of a func-mode output leaves no room for a wire across the die.
set tile_scan_outputs [place_ports_at_tile_pins $tiles scan_out scan_out north]

# Place clk above the root of the clock H-tree, over the gap between SRAM columns 3 and 4 at the die's centre,
# with pclk and the resets beside it. The specification (Clocks) derives the root's x from the tile clock pins.
set clock_pins {rst_n clk pclk preset_n}
place_pins_at $clock_pins north {1495.20 1504.80 1514.40 1524.00}

# Place the rest of the APB, fire and scan pins on the north edge, clear of the clock and reset pins
set north_pins {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![string match tx_code* $name] && $name ni $clock_pins && $name ni $tile_scan_outputs} {
        lappend north_pins $name
    }
}
set_io_pin_constraint -pin_names $north_pins -region top:*
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 0.96 -exclude top:1490-1530

# Report the outline
set die [$block getDieArea]
puts [format "FIGURE top die: %.2f x %.2f um, aspect ratio %.2f:1; tiles %.2f x %.2f um, channels %.2f um" \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] [expr {double([$die dx]) / [$die dy]}] \
    $tile_width $tile_height $channel]
report_utilization

# Stop when the cells no longer fit the strips. The clock tree, repair and hold buffers took the top from 32.0%
# of the rows here to 52.2% after routing in the signed-off run, so above 40% here the routed top would pass
# 60%, beyond anything that this top has routed.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
check_floorplan_utilization $cell_area 40.0 "which leaves too little room for the tree and repair"

write_db $build/2_1_floorplan.odb
