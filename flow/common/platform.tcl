# IHP SG13G2 set-up

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set stdcell_lib_dir $platform_dir/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_1P_256x16_c2_bm_bist
set tile_abstract build/txpwm_tile/abstract

set_thread_count $::env(NUM_CORES)

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}
proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Read the technology, the cells and the macros of a level
proc read_technology {level} {
    read_lef $::platform_dir/lef/sg13g2_tech.lef
    read_lef $::platform_dir/lef/sg13g2_stdcell.lef
    if {$level eq "txpwm"} {
        read_lef $::sram_dir/lef/$::sram_master.lef
        read_lef $::tile_abstract/txpwm_tile.lef
    }
}

# Read one corner's Liberty; sessions hold one corner each.
# The standard cells come from the platform's copy of the kit's Liberty, which sign-off reads. The kit's own
# newer copy gives input capacitance ranges and reads up to 0.27 ns slower at the slow corner.
proc read_libraries {level corner} {
    set stdcell_lib [dict get {
        slow sg13g2_stdcell_slow_1p08V_125C.lib
        typ sg13g2_stdcell_typ_1p20V_25C.lib
        fast sg13g2_stdcell_fast_1p32V_m40C.lib
    } $corner]
    read_liberty $::stdcell_lib_dir/$stdcell_lib

    if {$level eq "txpwm"} {
        set sram_lib [dict get {
            slow slow_1p08V_125C
            typ typ_1p20V_25C
            fast fast_1p32V_m55C
        } $corner]
        read_liberty $::sram_dir/lib/${::sram_master}_$sram_lib.lib
        read_liberty $::tile_abstract/txpwm_tile_$corner.lib
    }
}

# Keep repair off the cells that the platform bars: clock gates without and with test enable, the bus
# keeper, and the reset flop of drive 2
proc set_level_dont_use {} {
    set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
}

# Set the wire and via parasitics of the estimates. The platform's figures give Metal5 half of Metal4's
# capacitance and the vias a tenth of the LEF's resistance. The top routes its long nets on Metal5, and its global
# route then read a register read path 1.2 ns faster than the extracted wires did, so the top takes Metal4's
# capacitance for Metal5 and the LEF's via resistances.
proc set_level_rc {level {corner ""}} {
    source $::platform_dir/setRC.tcl
    if {$level eq "txpwm"} {
        set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.66454E-04
        foreach via {Via1 Via2 Via3 Via4} {
            set_layer_rc -via $via -resistance 20.0E-3
        }
        set_layer_rc -via TopVia1 -resistance 4.0E-3
        set_layer_rc -via TopVia2 -resistance 2.2E-3

        # Estimate clock nets with Metal4's figures. The platform's clock wire read the routed top's tree up to
        # twice as slow as extraction, and the tiles' skew to the output bank 0.37 ns too large at the fast corner.
        set_wire_rc -clock -layer Metal4
    }

    # Scale the capacitance of each corner as sign-off scales its extracted wires
    set tech [ord::get_db_tech]
    foreach scene [sta::scenes] {
        set scale [dict get $::capacitance_scale [expr {$corner eq "" ? $scene : $corner}]]
        set handle [sta::find_scene $scene]
        foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
            set layer [$tech findLayer $name]
            set_layer_rc -layer $name -corner $scene \
                -resistance [expr {[est::layer_resistance $layer $handle] * 1e-9}] \
                -capacitance [expr {[est::layer_capacitance $layer $handle] * 1e6 * $scale}]
        }
        set_wire_rc -signal -corner $scene -resistance [expr {[est::wire_signal_resistance $handle] * 1e-9}] \
            -capacitance [expr {[est::wire_signal_capacitance $handle] * 1e6 * $scale}]
        set_wire_rc -clock -corner $scene -resistance [expr {[est::wire_clk_resistance $handle] * 1e-9}] \
            -capacitance [expr {[est::wire_clk_capacitance $handle] * 1e6 * $scale}]
    }
}

# Sign-off's capacitance of each corner against the extraction rules' nominal figures
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# Open a stage's database with its corner, constraints and wire model
proc open_stage {level database {corner slow}} {
    read_libraries $level $corner
    read_db $database
    read_sdc $::env(SDC_FILE)
    set_level_rc $level $corner
    puts "Opened $database at the $corner corner with $::env(SDC_FILE)"
}

# Align Metal1 to Metal5 tracks with the cells' pin grid
proc make_level_tracks {} {
    # The platform's tracks miss the cell pins, which sit on 0.48 um in x and 0.42 um in y from the row origin.
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Set the signal layers and the global router's derating
proc set_level_routing {} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
}
