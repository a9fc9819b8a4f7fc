# SRAM data registers at the data pins

# Move each SRAM's data registers, and the zero-forcing gates ahead of them, into the rows in front of the macro's
# A_DOUT pins, so that the read path from the macro's clock pin has no long wire. Global placement left some of
# them in the channels between SRAM columns, up to 300 um from their pins. The detailed placer legalizes them in
# the next stage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round(3.78 * $dbu)}]
set sram_halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 1] * $dbu)}]

# Return the input pins that a net drives, other than on the given instance
proc net_loads {net driver} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $driver} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Return the single input pin that a net drives, other than on the given instance
proc single_load {net driver} {
    set loads [net_loads $net $driver]
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
        error "net [$net getName] has [llength $loads] loads, one expected"
    }
    return [lindex $loads 0]
}

# Move an instance so that its centre lies at x and its origin on the row at y, in database units
proc move_to {inst x y} {
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {$x - $width / 2}] $y
    $inst setPlacementStatus PLACED
}

set moved_registers 0
set moved_gates 0
foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ne "RM_IHPSG13_1P_256x16_c2_bm_bist"} continue

    # Find the rows in front of the pins: above a mirrored SRAM, below an upright one. The first two rows hold
    # the fixed tie cells of the SRAM's constant pins.
    set box [$sram getBBox]
    if {[$sram getOrient] eq "MX"} {
        set first_row [expr {[$core yMin] + int(ceil(double([$box yMax] + $sram_halo - [$core yMin]) / $row_height)) * $row_height}]
        set step $row_height
    } else {
        set first_row [expr {[$core yMin] + int(floor(double([$box yMin] - $sram_halo - [$core yMin]) / $row_height) - 1) * $row_height}]
        set step [expr {-$row_height}]
    }
    set gate_row [expr {$first_row + 2 * $step}]

    # Collect each data pin with its register and gate
    set bits {}
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match A_DOUT* [[$iterm getMTerm] getName]]} continue

        # Pass over the data bits above the table's word width, which nothing reads
        if {![llength [net_loads $net $sram]]} continue
        set load [single_load $net $sram]
        set gate NULL
        set register [$load getInst]
        if {![[$register getMaster] isSequential]} {
            set gate $register
            set register [[single_load [[$gate findITerm Y] getNet] $gate] getInst]
            if {![[$register getMaster] isSequential]} {
                error "[$gate getName] after [$sram getName] drives no register"
            }
        }
        set pin_box [$iterm getBBox]
        lappend bits [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $gate $register]
    }

    # Put the gates in the row after the tie cells and the registers in the two rows beyond, alternating, since
    # the pins stand closer than a register's width
    set order 0
    foreach bit [lsort -integer -index 0 $bits] {
        lassign $bit x gate register
        if {$gate ne "NULL"} {
            move_to $gate $x $gate_row
            incr moved_gates
        }
        move_to $register $x [expr {$gate_row + (1 + $order % 2) * $step}]
        incr moved_registers
        incr order
    }
}
puts "FIGURE SRAM data registers at their pins: $moved_registers registers, $moved_gates zero-forcing gates"
