# Top scan chains

source flow/common/platform.tcl
source flow/common/report.tcl
source flow/common/scan.tcl

set level txpwm
set build build/$level
open_stage $level $build/3_gpl.odb
set block [ord::get_db_block]
source flow/txpwm/sram_registers.tcl

# Sort the scan flops by clock domain
set domains {clk {} pclk {}}
foreach clock {clk pclk} {
    foreach register [all_registers -clock [get_clocks $clock]] {
        set inst [sta::sta_to_db_inst $register]
        if {[is_scan_flop $inst]} {
            dict lappend domains $clock $inst
        }
    }
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        incr scan_flops
    }
}
set sorted [expr {[llength [dict get $domains clk]] + [llength [dict get $domains pclk]]}]
puts "Scan flops: [llength [dict get $domains clk]] on clk, [llength [dict get $domains pclk]] on pclk, $scan_flops in all"
if {$sorted != $scan_flops} {
    error "[expr {$scan_flops - $sorted}] scan flops are on neither clock, or on both"
}

# Pass tile chains 0 to 15 through the top from scan_in[i] to scan_out[i]
set tile_chains 0
foreach mterm [[[ord::get_db] findMaster txpwm_tile] getMTerms] {
    if {[string match {scan_in\[*} [$mterm getName]]} {
        incr tile_chains
    }
}
foreach tile [$block getInsts] {
    if {[[$tile getMaster] getName] ne "txpwm_tile"} continue
    regexp {(\d+)} [$tile getName] -> tile_index
    for {set chain 0} {$chain < $tile_chains} {incr chain} {
        set index [expr {$tile_chains * $tile_index + $chain}]
        drive_port "scan_out\[$index\]" [output_net $tile "scan_out\[$chain\]"]
        puts "Passed scan_in\[$index\] -> [$tile getName] chain $chain -> scan_out\[$index\]"
    }
}

# Stitch the top's own flops: chains 16 to 19 on clk, chain 20 on pclk
set index 16
foreach chain [plan_chains [dict get $domains clk] 4] {
    stitch_chain "scan_in\[$index\]" "scan_out\[$index\]" $chain
    incr index
}
stitch_chain "scan_in\[20\]" "scan_out\[20\]" [lindex [plan_chains [dict get $domains pclk] 1] 0]

write_db $build/3_stitch.odb
