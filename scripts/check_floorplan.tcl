# Floorplan and scan check

set failures 0

proc result {item passed text} {
    if {$passed} {
        puts "PASS $item: $text"
    } else {
        puts "FAIL $item: $text"
        incr ::failures
    }
}

# Run one item; anything that cannot be read fails it
proc check {item script} {
    if {[catch {uplevel #0 $script} message]} {
        result $item 0 "cannot be read: $message"
    }
}

proc microns {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# Ask make for one of the flow's settings, as the Makefile reads them
proc flow_setting {name} {
    if {![file exists $::config]} {
        error "no flow settings at $::config"
    }
    if {[catch {exec env MAKEFLAGS= make -s --no-print-directory -f $::config DESIGN_CONFIG=flow/$::level/config.mk \
            --eval {print-%: ; @echo '$($*)'} print-$name} value]} {
        error "make could not read $name from $::config: $value"
    }
    set value [string trim $value]
    if {$value eq ""} {
        error "$::config does not set $name"
    }
    return $value
}

# Give the die edge that a pin lies on
proc pin_edge {bterm} {
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        return unplaced
    }
    set box [$bterm getBBox]
    set die [$::block getDieArea]
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}

proc pin_center_x {bterm} {
    set box [$bterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc is_supply {bterm} {
    return [expr {[$bterm getSigType] in {POWER GROUND}}]
}

proc bus_index {name} {
    if {![regexp {\[(\d+)\]$} $name -> index]} {
        error "$name is not a bus bit"
    }
    return $index
}

# Check that a 19-bit-per-channel code bus leaves by the south edge, channel 0 at the west
proc check_code_pins {item prefix planned} {
    set channels {}
    set misplaced {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        if {![string match "$prefix\\\[*" $name]} continue
        set edge [pin_edge $bterm]
        if {$edge ne "south"} {
            lappend misplaced "$name ($edge)"
        }
        set channel [expr {[bus_index $name] / 19}]
        set x [pin_center_x $bterm]
        if {[dict exists $channels $channel]} {
            lassign [dict get $channels $channel] low high count
            dict set channels $channel [list [expr {min($low, $x)}] [expr {max($high, $x)}] [incr count]]
        } else {
            dict set channels $channel [list $x $x 1]
        }
    }
    set count [dict size $channels]
    if {!$count} {
        error "no $prefix pins"
    }
    set disordered {}
    if {$count != $planned} {
        lappend disordered "$count channels, $planned planned"
    }
    for {set channel 0} {$channel < $count} {incr channel} {
        if {![dict exists $channels $channel] || [lindex [dict get $channels $channel] 2] != 19} {
            lappend disordered "channel $channel has not 19 pins"
            continue
        }
        if {$channel > 0} {
            set west_high [lindex [dict get $channels [expr {$channel - 1}]] 1]
            set east_low [lindex [dict get $channels $channel] 0]
            if {$east_low <= $west_high} {
                lappend disordered "channel $channel starts at x [microns $east_low], west of channel [expr {$channel - 1}] ending at [microns $west_high]"
            }
        }
    }
    result $item-south [expr {![llength $misplaced]}] \
        "[expr {$count * 19 - [llength $misplaced]}] of [expr {$count * 19}] $prefix pins on the south edge[expr {[llength $misplaced] ? ", not: [lrange $misplaced 0 4]" : ""}]"
    result $item-order [expr {![llength $disordered]}] \
        "$count channels of $prefix west to east in channel order[expr {[llength $disordered] ? ", broken: [lrange $disordered 0 2]" : ""}]"
}

# Cells that carry a chain on: buffers, delay cells and inverters
proc passes_through {master} {
    return [regexp {^sg13g2_(buf|dlygate|inv|clkbuf)} [$master getName]]
}
proc is_scan_flop {master} {
    return [expr {[$master findMTerm SCD] ne "NULL"}]
}

# Follow a net through buffers to the scan inputs and scan outputs it reaches
proc chain_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out\[*} [$bterm getName]]} {
                lappend sinks [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[is_scan_flop $master] && $pin eq "SCD"} {
                lappend sinks [list flop $inst]
            } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
                lappend sinks [list block $inst $index]
            } elseif {[passes_through $master]} {
                lappend nets [[$inst getFirstOutput] getNet]
            }
        }
    }
    return $sinks
}

# Open the database named by FLOORPLAN_DB, from the project's root:
#   FLOORPLAN_DB=build/txpwm_tile/3_dpl.odb openroad -exit -no_init scripts/check_floorplan.tcl
# FLOORPLAN_CONFIG names other flow settings than flow/LEVEL/config.mk. FLOORPLAN_STITCHED=0 takes a database
# from before chain stitching, for which the chain item checks the swapped flops and the scan ports instead.
if {![info exists ::env(FLOORPLAN_DB)]} {
    result database 0 "set FLOORPLAN_DB to a placed database"
    exit 1
}
if {[catch {read_db $::env(FLOORPLAN_DB)} message]} {
    result database 0 "cannot read $::env(FLOORPLAN_DB): $message"
    exit 1
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]
if {$level ni {txpwm txpwm_tile}} {
    result database 0 "top cell is $level, not txpwm or txpwm_tile"
    exit 1
}
set config [expr {[info exists ::env(FLOORPLAN_CONFIG)] ? $::env(FLOORPLAN_CONFIG) : "flow/$level/config.mk"}]
set stitched [expr {[info exists ::env(FLOORPLAN_STITCHED)] ? $::env(FLOORPLAN_STITCHED) : 1}]
puts "Checking $level in $::env(FLOORPLAN_DB) against $config"

# Collect the macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# Utilization of the tile
if {$level eq "txpwm_tile"} {
    check utilization {
        set cell_area 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isFiller]} continue
            set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
        }
        set core [$block getCoreArea]
        set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]

        # Accept 50% to 57% in a placed tile. The frozen core holds the cells at 51.5% after the scan swap, so
        # that the routed tile stands at 58% once the tree and repairs are in. Port buffers and design repair in
        # placement add about three points.
        set low 50.0
        set high 57.0
        result utilization [expr {$utilization >= $low && $utilization <= $high}] \
            [format "%.1f%% of the core (accepted %.0f%% to %.0f%%)" $utilization $low $high]
    }
}

# Keep-outs around macros
check keepouts {
    if {$level eq "txpwm_tile"} {
        result keepouts [expr {![llength $macros]}] "[llength $macros] macros in the tile, none planned"
    } else {
        lassign [flow_setting MACRO_PLACE_HALO] sram_halo_x sram_halo_y
        set sram_halo_x [expr {round($sram_halo_x * $dbu)}]
        set sram_halo_y [expr {round($sram_halo_y * $dbu)}]
        set intruders {}
        set zones {}
        foreach macro $macros {
            set name [$macro getName]
            if {[$macro getHalo] eq "NULL"} {
                lappend intruders "$name has no halo"
                continue
            }

            # Read the halo as margins turned with the macro
            set margin [$macro getTransformedHalo]
            set narrow [expr {min([$margin xMin], [$margin xMax]) < $sram_halo_x || min([$margin yMin], [$margin yMax]) < $sram_halo_y}]
            if {[string match RM_IHPSG13* [[$macro getMaster] getName]] && $narrow} {
                lappend intruders "$name has a halo below MACRO_PLACE_HALO"
            }
            set outline [$macro getBBox]
            lappend zones [list $name [expr {[$outline xMin] - [$margin xMin]}] [expr {[$outline yMin] - [$margin yMin]}] \
                [expr {[$outline xMax] + [$margin xMax]}] [expr {[$outline yMax] + [$margin yMax]}]]
        }
        set unplaced 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
                incr unplaced
                continue
            }
            set outline [$inst getBBox]
            foreach zone $zones {
                lassign $zone name x0 y0 x1 y1
                if {[$outline xMin] < $x1 && [$outline xMax] > $x0 && [$outline yMin] < $y1 && [$outline yMax] > $y0} {
                    lappend intruders "[$inst getName] in $name"
                }
            }
        }
        if {![llength $zones]} {
            error "no macros found"
        }
        if {$unplaced} {
            lappend intruders "$unplaced standard cells not placed"
        }
        result keepouts [expr {![llength $intruders]}] \
            "no standard cell inside the halos of [llength $macros] macros, SRAM halos at least MACRO_PLACE_HALO[expr {[llength $intruders] ? ", broken: [lrange $intruders 0 4]" : ""}]"
    }
}

# Pin sides and order
check pins {
    set code_prefix [expr {$level eq "txpwm_tile" ? "code" : "tx_code"}]
    set misplaced {}
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[is_supply $bterm] || [string match "$code_prefix\\\[*" $name]} continue
        incr count
        set edge [pin_edge $bterm]
        if {$edge ne "north"} {
            lappend misplaced "$name ($edge)"
        }
    }
    result pins-north [expr {$count > 0 && ![llength $misplaced]}] \
        "[expr {$count - [llength $misplaced]}] of $count clock, reset, input and scan pins on the north edge[expr {[llength $misplaced] ? ", not: [lrange $misplaced 0 4]" : ""}]"
    check_code_pins pins $code_prefix [expr {$level eq "txpwm_tile" ? 8 : 32}]
}

# Macro orientation
check orientation {
    if {$level eq "txpwm_tile"} {
        result orientation [expr {![llength $macros]}] "[llength $macros] macros in the tile, none planned"
    } else {
        set planned {waveform {8 MX} carrier {8 R0} tile {4 R0}}
        set found {waveform {} carrier {} tile {}}
        set wrong {}
        foreach macro $macros {
            set name [$macro getName]
            set master [[$macro getMaster] getName]
            if {$master eq "txpwm_tile"} {
                set kind tile
            } elseif {[string match RM_IHPSG13_1P_256x16* $master] && [regexp -nocase {wave} $name]} {
                set kind waveform
            } elseif {[string match RM_IHPSG13_1P_256x16* $master] && [regexp -nocase {carrier} $name]} {
                set kind carrier
            } else {
                lappend wrong "$name ($master) is not a planned macro"
                continue
            }
            dict lappend found $kind $name
            set orient [$macro getOrient]
            if {$orient ne [lindex [dict get $planned $kind] 1]} {
                lappend wrong "$name is $orient"
            }
            if {[$macro getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
                lappend wrong "$name is [$macro getPlacementStatus]"
            }
        }
        dict for {kind plan} $planned {
            lassign $plan count orient
            set have [llength [dict get $found $kind]]
            if {$have != $count} {
                lappend wrong "$have $kind macros, $count planned"
            }
        }
        result orientation [expr {![llength $wrong]}] \
            "8 waveform SRAMs MX, 8 carrier SRAMs R0, 4 tiles R0[expr {[llength $wrong] ? ", broken: [lrange $wrong 0 4]" : ""}]"
    }
}

# Scan chains
check chains {
    set scan_flops {}
    set plain_flops 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[is_scan_flop $master]} {
            lappend scan_flops $inst
        } elseif {[regexp {^sg13g2_(df|dll)} [$master getName]]} {
            incr plain_flops
        }
    }
    set chain_count [expr {$level eq "txpwm_tile" ? 4 : 21}]
    set missing {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
            if {[$block findBTerm $port] eq "NULL"} {
                lappend missing $port
            }
        }
    }
    if {[llength $missing]} {
        result chains 0 "scan ports missing: [lrange $missing 0 4]"
    } elseif {!$stitched} {
        result chains [expr {[llength $scan_flops] > 0}] \
            "not stitched yet: [llength $scan_flops] scan flops, $plain_flops flops and latches without scan, $chain_count chain ports"
    } else {
        set broken {}
        set visited {}
        set lengths {}
        for {set chain 0} {$chain < $chain_count} {incr chain} {
            set length 0
            set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
            set done 0
            while {!$done} {
                set sinks [chain_sinks $net]
                if {[llength $sinks] != 1} {
                    lappend broken "chain $chain forks or ends after $length flops ([llength $sinks] scan sinks)"
                    break
                }
                lassign [lindex $sinks 0] kind object index
                switch $kind {
                    port {
                        if {$object ne "scan_out\[$chain\]"} {
                            lappend broken "chain $chain ends at $object"
                        }
                        set done 1
                    }
                    block {
                        regexp {(\d+)} [$object getName] -> tile
                        if {$level ne "txpwm" || $index != $chain % 4 || $tile != $chain / 4} {
                            lappend broken "chain $chain enters [$object getName] at scan_in\[$index\]"
                            break
                        }
                        set net [[$object findITerm "scan_out\[$index\]"] getNet]
                    }
                    flop {
                        set name [$object getName]
                        if {[dict exists $visited $name]} {
                            lappend broken "$name is on chains [dict get $visited $name] and $chain"
                            break
                        }
                        dict set visited $name $chain
                        incr length
                        set net [[$object findITerm Q] getNet]
                    }
                }
            }
            lappend lengths $length
        }
        set unchained [expr {[llength $scan_flops] - [dict size $visited]}]
        if {$unchained} {
            lappend broken "$unchained scan flops on no chain"
        }
        result chains [expr {![llength $broken]}] \
            "[dict size $visited] of [llength $scan_flops] scan flops on $chain_count chains of lengths {$lengths}, $plain_flops flops and latches without scan[expr {[llength $broken] ? ", broken: [lrange $broken 0 4]" : ""}]"
    }
}

# Routing layers
check layers {
    if {$level eq "txpwm_tile"} {
        set signal_top Metal4
        set supply_top Metal5
    } else {
        set signal_top Metal5
        set supply_top TopMetal1
    }
    set signal_level [[$tech findLayer $signal_top] getRoutingLevel]
    set supply_level [[$tech findLayer $supply_top] getRoutingLevel]

    # Flow settings and the database's own limit
    set setting [flow_setting MAX_ROUTING_LAYER]
    set block_level [$block getMaxRoutingLayer]
    set problems {}
    if {$setting ne $signal_top} {
        lappend problems "MAX_ROUTING_LAYER is $setting"
    }
    if {$block_level != $signal_level} {
        lappend problems "the database's routing limit is level $block_level, not $signal_top"
    }

    # Signal wires and pins
    set decoder [odb::dbWireDecoder]
    set signal_shapes 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $decoder begin $wire
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op == $odb::dbWireDecoder_TECH_VIA} {
                set layer [[$decoder getTechVia] getTopLayer]
            } elseif {$op == $odb::dbWireDecoder_VIA} {
                set layer [[$decoder getVia] getTopLayer]
            } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                    $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]} {
                set layer [$decoder getLayer]
            } else {
                continue
            }
            incr signal_shapes
            if {[$layer getRoutingLevel] > $signal_level} {
                lappend problems "[$net getName] has a wire on [$layer getName]"
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL"} continue
                if {[is_supply $bterm]} {
                    if {[$layer getName] ne $supply_top} {
                        lappend problems "supply pin [$bterm getName] on [$layer getName]"
                    }
                } elseif {[$layer getRoutingLevel] > $signal_level} {
                    lappend problems "pin [$bterm getName] on [$layer getName]"
                }
            }
        }
    }

    # Supply grid
    set supply_pins 0
    foreach bterm [$block getBTerms] {
        if {[is_supply $bterm] && [llength [$bterm getBPins]]} {
            incr supply_pins
        }
    }
    if {!$supply_pins} {
        lappend problems "no supply pins"
    }
    set grid_shapes 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    set layer [$via getTopLayer]
                } else {
                    set layer [$box getTechLayer]
                }
                incr grid_shapes
                if {[$layer getRoutingLevel] > $supply_level} {
                    lappend problems "[$net getName] has a shape on [$layer getName]"
                }
            }
        }
    }
    if {!$grid_shapes} {
        lappend problems "no supply grid"
    }
    result layers [expr {![llength $problems]}] \
        "signals up to $signal_top in the settings and the database ($signal_shapes wire shapes), supply pins on $supply_top, grid up to $supply_top ($grid_shapes shapes)[expr {[llength $problems] ? ", broken: [lrange $problems 0 4]" : ""}]"
}

if {$failures} {
    puts "Floorplan check of $level: $failures items failed"
    exit 1
}
puts "Floorplan check of $level: every item passed"
exit 0
