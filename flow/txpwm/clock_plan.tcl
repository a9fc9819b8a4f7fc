# Top clock distribution plan

# Points of the trunk and H-tree, in um. The specification (Clocks) derives them: the H-tree root lies midway
# between the two first-level points, and each first-level point midway between the clk pins of its two tiles,
# so every tile pin has the same wire length and buffer count from the root.
set clock_tile_pin_x {372.96 1127.52 1882.08 2636.64}
set clock_branch_x {750.24 2259.36}
set clock_root_x 1504.80
set clock_trunk_y 1188.18
set clock_root_y 834.54
set clock_tap_y 792.12
set clock_tile_y 786.24
set clock_bank_y 23.94
set clock_north_y 1180.62
set clock_column_y 978.60

# Driving cells: the trunk and H-tree take the strongest buffer, the region roots a medium one, and the delay
# stages the shortest delay cell, about 0.2 ns at the slow corner
set clock_trunk_cell sg13g2_buf_16
set clock_root_cell sg13g2_buf_8
set clock_delay_cell sg13g2_dlygate4sd1_1

# Delay stages, in delay cells ahead of each region root. The specification (Clocks) derives each count from
# the tile's insertion in its slow timing view less the region's root buffer and leaf depth.
set clock_delay_stages {
    north_0 3 north_1 1 north_2 1 north_3 3
    interface_0 2 interface_1 2 interface_2 2 interface_3 2
    column_0 2 column_1 2 column_2 2 column_3 2
    bank_0 0 bank_1 0 bank_2 0 bank_3 0
    gates_0 1 gates_1 1 gates_2 1 gates_3 1 gather_gates 1 select_gate 1
}

# Return the tile band, 0 to 3, of an x in um; bands meet at the channel centres
proc clock_band {x} {
    set band 0
    foreach edge {744.48 1499.04 2253.60} {
        if {$x >= $edge} {
            incr band
        }
    }
    return $band
}

# Return the clock region of a sink of the clk net from its name and placed centre in um: south of the tiles
# lies the output bank, in quarters of eight channels below each tile, north of SRAM row A the north strip, and between them the interface strip and the gaps
# between SRAM columns. The SRAMs and their data registers form a region of their own above each tile. The north
# strip is split at the same band edges, since one leaf tree across the whole strip was 2.05 ns deep.
proc clock_region {name x y} {
    set name [string map {\\ {}} $name]

    # Give the register file's clock gates roots of their own without delay cells, since their registers are
    # clocked a gate and a leaf tree later than the gates themselves. The gates of the table gathers and of the
    # channel selects clock 30 and 64 registers each, spread over the strip, whose trees are two and four levels
    # deeper, so they take roots nearer the clock pin.
    if {[regexp {^u_regfile\.g_table_half\[\d+\]\.u_gate\.u_cell$} $name]} {
        return gather_gates
    }
    if {$name eq "u_regfile.u_select_gate.u_cell"} {
        return select_gate
    }
    if {[regexp {^u_regfile\..*\.u_cell$} $name]} {
        return gates_[clock_band $x]
    }
    if {$y < 49.98} {
        return bank_[clock_band $x]
    }
    if {[regexp {^g_lane\[(\d+)\]\.u_(wave|carrier)_sram\.(u_macro|data)} $name -> lane]} {
        return column_[expr {$lane / 2}]
    }
    if {$y > 1099.48} {
        return north_[clock_band $x]
    }
    return interface_[clock_band $x]
}
