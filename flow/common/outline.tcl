# Frozen outline, shared by both levels

# Tile die and its margin between die and core, on the track grids. The sizes are the specification's
# (Floorplan), derived there from the tile's cells at 58% utilization after routing.
set tile_die_width 724.80
set tile_die_height 729.54
set tile_margin_x 4.8
set tile_margin_y 3.78

# Top die, with the tiles side by side and channels between them
set top_die_width 2998.08
set top_die_height 1198.26
set top_margin_x 4.8
set top_margin_y 3.78
set tile_count 4
set tile_channel 29.76

# Strips of the top, north to south, in um
set north_strip 100.0
set sram_height 118.78
set sram_row_gap 2.52
set interface_strip 80.0
set south_strip 50.0

# Print the cell area over the core's rows and fail above a bound
proc check_floorplan_utilization {cell_area limit reason} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
    }
    set utilization [expr {100.0 * $cell_area / $row_area}]
    puts [format "FIGURE floorplan utilization: %.1f%% (%.0f um2 of cells in %.0f um2 of rows, limit %.0f%%)" \
        $utilization $cell_area $row_area $limit]
    if {$utilization > $limit} {
        error [format "the netlist no longer fits the frozen outline: %.1f%% of the rows, above %.0f%%, %s" \
            $utilization $limit $reason]
    }
}
