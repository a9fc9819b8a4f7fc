# Timing and physical views of a level

source flow/common/platform.tcl

set level $::env(LEVEL)
set build build/$level
set corner $::env(CORNER)
set source $::env(VIEW_SOURCE)

# Open the routed level with its extracted wires and propagated clocks, or the placed one with estimates
read_libraries $level $corner
read_db $build/$source.odb
set_level_rc $level $corner
if {$source eq "6_final"} {
    read_spef $build/6_final_$corner.spef
    set ::clock_tree_built 1
} else {
    estimate_parasitics -placement
}
read_sdc $::env(SDC_FILE)
puts "Opened $build/$source.odb at the $corner corner"

# Write the timing view of this corner; each corner gets a session of its own, since with several loaded
# every view takes the slow corner's clock-to-output
write_timing_model -library_name ${level}_$corner -cell_name $level $build/abstract/${level}_$corner.lib

# Write the physical view once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/abstract/$level.lef
}
