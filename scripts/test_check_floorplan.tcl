# Spoiled copies of a placed database

set mutation $::env(MUTATION)
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set level [$block getName]
set code_prefix [expr {$level eq "txpwm_tile" ? "code" : "tx_code"}]

proc find_macro {pattern} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    error "no macro matches $pattern"
}

switch $mutation {
    pin_order {
        # Swap the nets of the first and the last code pins, so that channel 0 leaves at the east end
        set first [$block findBTerm "$code_prefix\[0\]"]
        set last_index [expr {[llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] "$code_prefix\\\[*"]] - 1}]
        set last [$block findBTerm "$code_prefix\[$last_index\]"]
        set first_net [$first getNet]
        set last_net [$last getNet]
        $first disconnect
        $last disconnect
        $first connect $last_net
        $last connect $first_net
        set first_name [$first getName]
        set last_name [$last getName]
        $first rename swap_pin
        $last rename $first_name
        $first rename $last_name
        puts "Swapped the pins of $first_name and $last_name"
    }
    chain_break {
        # Cut the scan input of the tenth flop on a chain of the level's own flops, through buffer trees
        set chain [expr {$level eq "txpwm_tile" ? 1 : 17}]
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        for {set flops 0} {$flops < 10} {incr flops} {
            set nets [list $net]
            set next ""
            while {[llength $nets] && $next eq ""} {
                set nets [lassign $nets net]
                foreach iterm [$net getITerms] {
                    set pin [[$iterm getMTerm] getName]
                    set inst [$iterm getInst]
                    if {$pin eq "SCD"} {
                        set next $inst
                    } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
                        lappend nets [[$inst getFirstOutput] getNet]
                    }
                }
            }
            if {$next eq ""} {
                error "chain $chain ends after $flops flops"
            }
            set net [[$next findITerm Q] getNet]
        }
        [$next findITerm SCD] disconnect
        puts "Cut SCD of [$next getName]"
    }
    high_shape {
        # Draw a supply strap one layer above the level's top supply layer
        set layer [expr {$level eq "txpwm_tile" ? "TopMetal1" : "TopMetal2"}]
        set net [$block findNet VDD]
        set swire [odb::dbSWire_create $net ROUTED]
        set die [$block getDieArea]
        odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] \
            [$die xMin] [$die yMin] [expr {[$die xMin] + 5000}] [$die yMax] STRIPE
        puts "Drew a VDD strap on $layer"
    }
    high_wire {
        # Route one signal net a layer above the level's top signal layer
        set layer [[ord::get_db_tech] findLayer [expr {$level eq "txpwm_tile" ? "Metal5" : "TopMetal1"}]]
        set net [[$block findBTerm "scan_in\[0\]"] getNet]
        set box [[$block findBTerm "scan_in\[0\]"] getBBox]
        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        $encoder newPath $layer ROUTED
        $encoder addPoint [$box xMin] [expr {[$box yMin] - 2000}]
        $encoder addPoint [$box xMin] [expr {[$box yMin] - 20000}]
        $encoder end
        puts "Routed [$net getName] on [$layer getName]"
    }
    rotated_macro {
        set macro [find_macro "*wave*"]
        $macro setPlacementStatus PLACED
        $macro setOrient R0
        puts "Turned [$macro getName] to R0"
    }
    halo_intrusion {
        # Move one standard cell next to a macro's edge, inside its halo
        set macro [find_macro "*carrier*"]
        set box [$macro getBBox]
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock] && ![[$inst getMaster] isFiller]} break
        }
        $inst setPlacementStatus PLACED
        $inst setLocation [$box xMin] [expr {[$box yMin] - 2000}]
        puts "Moved [$inst getName] below [$macro getName]"
    }
    extra_cells {
        # Add 2,000 unplaced scan flops, about 19% of the tile's core
        set master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
        for {set index 0} {$index < 2000} {incr index} {
            odb::dbInst_create $block $master spoil_extra_$index
        }
        puts "Added 2000 [$master getName] cells"
    }
    default {
        error "unknown mutation $mutation"
    }
}

write_db $::env(BAD_DB)
