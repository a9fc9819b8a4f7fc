# Tile views for the top

source flow/common/platform.tcl

set level txpwm_tile
set build build/$level
set corner $::env(CORNER)
open_stage $level $build/3_dpl.odb $corner
estimate_parasitics -placement

# Write the timing view of this corner; each corner gets a session of its own, since with several loaded
# every view takes the slow corner's clock-to-output
write_timing_model -library_name txpwm_tile_$corner -cell_name txpwm_tile $build/abstract/txpwm_tile_$corner.lib

# Write the physical view once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/abstract/txpwm_tile.lef
}
