# Spoiled inputs for the tests of the latency, fanout and outline checks

# SPOIL_KIND names the change, SPOIL_INPUT the netlist or database to copy and SPOIL_OUTPUT the copy.
# Netlists also take SPOIL_LEVEL and SPOIL_TARGET, the flat name of a register without its $ suffix; the top
# netlist links against SPOIL_TILE_LEF.

source flow/common/platform.tcl

set kind $::env(SPOIL_KIND)
set input $::env(SPOIL_INPUT)
set output $::env(SPOIL_OUTPUT)

proc plain_name {inst} {
    regsub {\$[^/]*$} [string map {\\ {}} [$inst getName]] {} name
    return $name
}

# Find one instance by its name without escapes and suffix
proc find_instance {block target} {
    foreach inst [$block getInsts] {
        if {[plain_name $inst] eq $target} {
            return $inst
        }
    }
    error "no instance $target"
}

proc microns {block value} {
    return [expr {round($value * [$block getDbUnitsPerMicron])}]
}

switch $kind {
    add-register -
    bypass-register {
        set level $::env(SPOIL_LEVEL)
        read_technology txpwm_tile
        if {$level eq "txpwm"} {
            read_lef $sram_dir/lef/$sram_master.lef
            read_lef $::env(SPOIL_TILE_LEF)
        }
        read_verilog $input
        link_design $level
        set block [ord::get_db_block]
        set register [find_instance $block $::env(SPOIL_TARGET)]
        set lib [lindex [[ord::get_db] getLibs] 0]
        set data [$register findITerm D]
        set data_net [$data getNet]
        if {$kind eq "add-register"} {
            # Put one more flop, on the ungated clock, in front of the register's data pin
            set extra [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dfrbpq_1] spoil_extra_stage]
            set extra_net [odb::dbNet_create $block spoil_extra_stage_q]
            [$extra findITerm D] connect $data_net
            [$extra findITerm Q] connect $extra_net
            [$extra findITerm CLK] connect [[$block findBTerm clk] getNet]
            [$extra findITerm RESET_B] connect [[$register findITerm RESET_B] getNet]
            $data disconnect
            $data connect $extra_net
        } else {
            # Replace the register by a buffer from its data pin to its output net
            set output_net [[$register findITerm Q] getNet]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] spoil_bypass]
            [$buffer findITerm A] connect $data_net
            odb::dbInst_destroy $register
            [$buffer findITerm X] connect $output_net
        }
        write_verilog $output
    }
    extra-loads {
        # Hang 40 more gate inputs on the first register's output net, behind one new buffer
        read_db $input
        set block [ord::get_db_block]
        foreach inst [$block getInsts] {
            if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
                set net [[$inst findITerm Q] getNet]
                break
            }
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] spoil_buffer]
        [$buffer findITerm A] connect $net
        set branch [odb::dbNet_create $block spoil_branch]
        [$buffer findITerm X] connect $branch
        for {set index 0} {$index < 40} {incr index} {
            set load [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_nand2_1] spoil_load_$index]
            [$load findITerm A] connect $branch
        }
        puts "Loaded [$net getName] with 40 more gate inputs behind a buffer"
        write_db $output
    }
    move-tile {
        # Move the third tile 20 um east, which widens the channel west of it to about 50 um
        read_db $input
        set block [ord::get_db_block]
        set tile [find_instance $block {g_tile[2].u_tile}]
        lassign [$tile getLocation] x y
        $tile setPlacementStatus PLACED
        $tile setLocation [expr {$x + [microns $block 20]}] $y
        write_db $output
    }
    narrow-die {
        # Cut the die's width to 2.2 times its height
        read_db $input
        set block [ord::get_db_block]
        set die [$block getDieArea]
        set width [expr {round(2.2 * [$die dy])}]
        $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + $width}] [$die yMax]]
        write_db $output
    }
    core-at {
        # Resize the core about its centre, so that the standard cells fill SPOIL_PERCENT of it
        read_db $input
        set block [ord::get_db_block]
        set cell_area 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![$master isFiller]} {
                set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
            }
        }
        set core [$block getCoreArea]
        set scale [expr {sqrt($cell_area / ($::env(SPOIL_PERCENT) / 100.0) / ([$core dx] * double([$core dy])))}]
        set width [expr {round([$core dx] * $scale)}]
        set height [expr {round([$core dy] * $scale)}]
        set x [expr {([$core xMin] + [$core xMax] - $width) / 2}]
        set y [expr {([$core yMin] + [$core yMax] - $height) / 2}]
        $block setCoreArea [odb::new_Rect $x $y [expr {$x + $width}] [expr {$y + $height}]]
        write_db $output
    }
    default {
        error "unknown SPOIL_KIND $kind"
    }
}
