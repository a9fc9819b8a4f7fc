# Flat timing across the tile boundary

set start_time [clock seconds]
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set reports $::env(FLAT_REPORTS)
set development [expr {[info exists ::env(FLAT_UNANNOTATED_TOP)] && $::env(FLAT_UNANNOTATED_TOP) eq "1"}]
set failures 0
sta::set_thread_count $::env(FLAT_THREADS)
file mkdir $reports

proc result {check passed text} {
    puts "[expr {$passed ? "PASS" : "FAIL"}] $::corner $::mode $check: $text"
    if {!$passed} {
        incr ::failures
    }
}

proc info_line {text} {
    puts "INFO $::corner $::mode $text"
}

# Print the session's verdict and leave; the shell wrapper reads this line
proc finish {} {
    set seconds [expr {[clock seconds] - $::start_time}]
    if {$::development} {
        puts "DEVELOPMENT RUN: FLAT_UNANNOTATED_TOP=1 lets the top's nets go unannotated; these are no sign-off figures"
    }
    puts "FLAT TIMING $::corner $::mode [expr {$::failures ? "FAIL" : "PASS"}] ($::failures failed checks, $seconds s)"
    exit [expr {$::failures ? 1 : 0}]
}

# Escape the brackets of a full name, for use as a pattern
proc pattern {name} {
    string map {[ \\[ ] \\]} $name
}

proc ns {seconds} {
    sta::time_sta_ui $seconds
}

if {$development} {
    puts "DEVELOPMENT RUN: FLAT_UNANNOTATED_TOP=1 lets the top's nets go unannotated; these are no sign-off figures"
}

# Name this corner's inputs
set stdcell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
# Take the standard cells from the platform, whose Liberty sign-off reads at both levels. The kit's newer revision
# times the same paths differently (fire's hold at fast by 0.03 ns), so flat slack would not compare with sign-off's.
set stdcell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$stdcell_corner.lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_$sram_corner.lib
set top_netlist $::env(FLAT_TOP_NETLIST)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set top_spef [string map [list @CORNER@ $stdcell_corner] $::env(FLAT_TOP_SPEF)]
set tile_spef [string map [list @CORNER@ $stdcell_corner] $::env(FLAT_TILE_SPEF)]
set sdc $::env(FLAT_SDC)

# Check that every input is there
set missing {}
foreach file [list $stdcell_lib $sram_lib $top_netlist $tile_netlist $tile_spef $sdc rtl/txpwm_pkg.sv] {
    if {![file isfile $file] || [file size $file] == 0} {
        lappend missing $file
    }
}
set top_spef_found [expr {[file isfile $top_spef] && [file size $top_spef] > 0}]
if {!$top_spef_found && !$development} {
    lappend missing $top_spef
}
result inputs [expr {![llength $missing]}] [expr {[llength $missing] ? "missing or empty: [join $missing {, }]" : "all found"}]
if {[llength $missing]} {
    finish
}
if {!$top_spef_found} {
    puts "DEVELOPMENT RUN: no top SPEF at $top_spef, so the top's nets stay unannotated"
}

# Read the cells of this corner; the tile comes from its netlist, never from its timing view
read_liberty $stdcell_lib
read_liberty $sram_lib

# Link the top with the tile's netlist in place of its black box
set linked 0
sta::redirect_string_begin
if {[catch {
    read_verilog $top_netlist
    read_verilog $tile_netlist
    link_design -no_black_boxes txpwm
    set linked [sta::network_is_linked]
} message]} {
    puts $message
}
set link_messages [lsort -unique [lsearch -all -inline -regexp [split [sta::redirect_string_end] "\n"] {\S}]]
result link $linked [expr {$linked ? "txpwm with the txpwm_tile netlist, no black box" : "txpwm does not link without black boxes"}]
foreach line [lrange $link_messages 0 4] {
    puts "  $line"
}
if {!$linked} {
    finish
}

# Find the tile instances that the package declares
set package [open rtl/txpwm_pkg.sv]
set package_text [read $package]
close $package
if {![regexp {localparam\s+int\s+TILES\s*=\s*(\d+)\s*;} $package_text -> tile_count]} {
    result tiles 0 "no TILES parameter in rtl/txpwm_pkg.sv"
    finish
}
set tiles {}
set tile_problems {}
set leaf_counts {}
for {set index 0} {$index < $tile_count} {incr index} {
    set name "g_tile\[$index\].u_tile"
    set cell [get_cells -quiet [pattern $name]]
    if {$cell eq ""} {
        lappend tile_problems "$name missing"
        continue
    }
    if {[get_property $cell ref_name] ne "txpwm_tile" || ![get_property $cell is_hierarchical]} {
        lappend tile_problems "$name is [get_property $cell ref_name], not the txpwm_tile netlist"
        continue
    }
    set leaves [llength [get_cells -quiet [pattern $name]/*]]
    if {$leaves == 0} {
        lappend tile_problems "$name is empty"
        continue
    }
    lappend tiles $name
    lappend leaf_counts $leaves
}
set other_tiles [expr {[llength [get_cells -quiet -filter "ref_name==txpwm_tile" *]] - [llength $tiles]}]
if {$other_tiles > 0} {
    lappend tile_problems "$other_tiles more txpwm_tile instances than the package's $tile_count"
}
if {[llength [lsort -unique $leaf_counts]] > 1} {
    lappend tile_problems "copies differ in cell count ([join $leaf_counts {, }])"
}
result tiles [expr {![llength $tile_problems]}] [expr {[llength $tile_problems] ? [join $tile_problems {; }] : "$tile_count copies of [lindex $leaf_counts 0] cells each"}]
if {[llength $tile_problems]} {
    finish
}

# Read the top's parasitics, then the tile's once for every copy; any message means a mismatch with the netlist
proc read_parasitics {args} {
    sta::redirect_string_begin
    set failed [catch {read_spef {*}$args} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        append text "\n$message"
    }
    return [lsearch -all -inline -regexp [split $text "\n"] {^(Warning|Error)}]
}
if {$top_spef_found} {
    set messages [read_parasitics $top_spef]
    result "parasitics read top" [expr {![llength $messages]}] "$top_spef, [llength $messages] messages"
    foreach line [lrange $messages 0 4] {
        puts "  $line"
    }
}
set tile_messages 0
foreach tile $tiles {
    set messages [read_parasitics -path $tile $tile_spef]
    incr tile_messages [llength $messages]
    foreach line [lrange $messages 0 4] {
        puts "  $tile: $line"
    }
}
result "parasitics read tiles" [expr {$tile_messages == 0}] "$tile_spef for [llength $tiles] copies, $tile_messages messages"

# Sort unannotated drivers by level. A driver without a net (the tree's dummy loads), a driver whose net has no
# load (the carrier SRAMs' unused data outputs) or an unread port carries no load.
report_parasitic_annotation -report_unannotated > $reports/annotation.txt
set annotation [open $reports/annotation.txt]
set section ""
set unparsed {}
set counts {}
foreach scope [concat top $tiles] {
    dict set counts $scope unannotated 0
    dict set counts $scope partial 0
    dict set counts $scope inner 0
}
foreach line [split [read $annotation] "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers\.} $line]} {
        set section unannotated
        continue
    }
    if {[regexp {^Found (\d+) partially unannotated drivers\.} $line]} {
        set section partial
        continue
    }
    if {[string trim $line] eq ""} {
        continue
    }
    if {$section eq "" || ![regexp {^\s+(\S.*)$} $line -> escaped]} {
        lappend unparsed $line
        continue
    }
    set name [string map {\\[ [ \\] ]} $escaped]
    if {$section eq "unannotated"} {
        if {[string first / $name] < 0} {
            set net [get_nets -quiet $escaped]
            if {$net eq "" || [get_pins -quiet -of_objects $net] eq ""} {
                continue
            }
        } else {
            set net [get_nets -quiet -of_objects [get_pins -quiet $escaped]]
            if {$net in {"" NULL}} {
                continue
            }
            if {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                && ![llength [get_ports -quiet -of_objects $net]]} {
                continue
            }
        }
    }
    set scope top
    foreach tile $tiles {
        if {[string first $tile/ $name] == 0} {
            set scope $tile
        }
    }

    # Without the top's parasitics, a tile net may be partly annotated only where it leaves through a port
    set kind $section
    if {$kind eq "partial" && $scope ne "top"} {
        set net [get_nets -quiet -of_objects [get_pins -quiet $escaped]]
        set kind inner
        if {$net ni {"" NULL}} {
            set port [string range [get_full_name $net] [string length $scope/] end]
            if {[get_pins -quiet [pattern $scope]/$port] ne ""} {
                set kind partial
            }
        }
    }
    dict set counts $scope $kind [expr {[dict get $counts $scope $kind] + 1}]
}
close $annotation
result "parasitics report" [expr {![llength $unparsed]}] "[llength $unparsed] unparsed lines in annotation.txt"
foreach tile $tiles {
    set full [dict get $counts $tile unannotated]
    set partial [dict get $counts $tile partial]
    set inner [dict get $counts $tile inner]
    if {$top_spef_found} {
        result "parasitics $tile" [expr {$full == 0 && $partial + $inner == 0}] \
            "$full unannotated and [expr {$partial + $inner}] partly annotated drivers"
    } else {
        result "parasitics $tile" [expr {$full == 0 && $inner == 0}] \
            "$full unannotated drivers, $inner partly annotated inside and $partial at the ports"
    }
}
set full [dict get $counts top unannotated]
set partial [dict get $counts top partial]
if {$top_spef_found && !$development} {
    result "parasitics top" [expr {$full == 0 && $partial == 0}] "$full unannotated and $partial partly annotated drivers"
} elseif {$development} {
    result "parasitics top" 1 "$full unannotated and $partial partly annotated drivers, allowed for development only"
} else {
    result "parasitics top" 0 "no top SPEF"
}

# Return whether a register clock pin is one of the top's own, neither in a tile nor on a memory
proc top_register {pin} {
    if {[get_property [$pin instance] is_memory]} {
        return 0
    }
    set name [get_full_name $pin]
    foreach tile $::tiles {
        if {[string first $tile/ $name] == 0} {
            return 0
        }
    }
    return 1
}

# Narrow the register list of the SDC's clock arrival helper to the top's own registers whenever the SDC sources it.
# The top's sign-off sees each tile as a macro and skips the memories, while here the tile flops would join the mean
# and move every port budget (fire's hold by 0.1 ns at fast). The reference stays the helper's own choice, the register
# pin nearest the mean, whose early and late arrivals time -min and -max as in sign-off. A fixed number would time
# both from one midway latency.
set narrowed_body {
    dict map {clock pins} [every_latency {*}$args] {
        dict filter $pins script {pin corners} {::top_register $pin}
    }
}
proc narrow_registers {args} {
    if {[info procs ::clock_arrival::latencies] eq "" || [info body ::clock_arrival::latencies] eq $::narrowed_body} {
        return
    }
    if {[info procs ::clock_arrival::every_latency] ne ""} {
        rename ::clock_arrival::every_latency {}
    }
    rename ::clock_arrival::latencies ::clock_arrival::every_latency
    proc ::clock_arrival::latencies {args} $::narrowed_body
}

# Read the top's constraints of the mode with the built clock tree
set ::clock_tree_built 1
trace add execution source leave narrow_registers
set sdc_failed [catch {read_sdc $sdc} message]
trace remove execution source leave narrow_registers
if {$sdc_failed} {
    result constraints 0 "$sdc: $message"
    finish
}
set_propagated_clock [all_clocks]

# Check that each clock's port budgets count from a top register near the mean of the top's registers
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[info procs ::clock_arrival::every_latency] eq ""} {
        result "port reference $name" 0 "the SDC sourced no clock arrival helper, so no reference was narrowed"
        continue
    }
    lassign [::clock_arrival::measure $clock] name pins means
    set references [lmap key [array names ::clock_arrival::chosen $name,*] {set ::clock_arrival::chosen($key)}]
    if {![dict size $means] || [llength $references] != 1} {
        result "port reference $name" 0 "[llength $references] reference pins for [dict size $pins] top registers;\
            the SDC must take its port budgets from at_mean_arrival"
        continue
    }
    set reference [lindex $references 0]
    set mean [ns [lindex [dict values $means] 0]]
    set midway [expr {([get_property $reference arrival_max_rise] + [get_property $reference arrival_min_rise]) / 2}]
    result "port reference $name" [top_register $reference] [format "%s, %.3f ns from the mean %.3f ns of %d top registers" \
        [get_full_name $reference] [expr {abs($midway - $mean)}] $mean [dict size $pins]]
}

# Check clocking of the whole flat design
sta::redirect_string_begin
check_setup -verbose -no_clock -unconstrained_endpoints
set setup_text [sta::redirect_string_end]
set unclocked 0
set unconstrained 0
set other_warnings 0
foreach line [split $setup_text "\n"] {
    if {[regexp {There (?:is|are) (\d+) unclocked register} $line -> unclocked]} {
        continue
    }
    if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $line -> unconstrained]} {
        continue
    }
    if {[regexp {^(Warning|Error)} $line]} {
        incr other_warnings
    }
}
set chan [open $reports/check_setup.txt w]
puts $chan $setup_text
close $chan
result clocking [expr {$unclocked == 0 && $unconstrained == 0 && $other_warnings == 0}] \
    "$unclocked unclocked register pins, $unconstrained unconstrained endpoints, $other_warnings other warnings in the flat design"

# Report slack over the whole design on paths between registers and macros; port paths are judged by group below
foreach {check side} {setup max hold min} {
    set worst 1e9
    set total 0.0
    foreach end [find_timing_paths -path_delay $side -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
        set slack [get_property $end slack]
        set start [get_full_name [get_property $end startpoint]]
        set finish [get_full_name [get_property $end endpoint]]
        if {[string first / $start] < 0 || [string first / $finish] < 0} {
            continue
        }
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
    }
    if {$worst > 1e6} {
        result $check 0 "no constrained path between registers"
        continue
    }
    result $check [expr {$worst >= 0}] \
        [format "WNS %.3f ns, TNS %.3f ns over the 2000 worst endpoints between registers" $worst $total]
    report_checks -path_delay $side -group_path_count 5 -sort_by_slack -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 3 > $reports/${check}_worst.rpt
}

# Sort the ports into groups by name, a bus with its bits. Clocks, constants and inputs that drive nothing have no
# port path and are listed apart.
set port_groups {}
set pathless {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    regsub {\[\d+\]$} $name {} group
    set pin [sta::get_port_pin $port]
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    set loaded [$edges has_next]
    $edges finish
    if {[sta::is_clock_src $pin]} {
        dict lappend pathless clock $name
    } elseif {[sta::pin_sim_logic_value $pin] ne "X"} {
        dict lappend pathless constant $name
    } elseif {[get_property $port direction] eq "input" && !$loaded} {
        dict lappend pathless unloaded $name
    } else {
        dict lappend port_groups "[get_property $port direction] $group" $port
    }
}
dict for {kind names} $pathless {
    set names [lsort -dictionary $names]
    set shown [join [lrange $names 0 5] {, }][expr {[llength $names] > 6 ? ", ..." : ""}]
    info_line "ports without a path, $kind: [llength $names] ($shown)"
}

# Judge every port group against its budget at setup and hold. A port whose hold the SDC cuts by an exception (the
# asynchronous resets) has no hold path at all, while an untimed port still reaches an endpoint without a check.
foreach {check side} {setup max hold min} {
    set worst_paths {}
    foreach group [lsort [dict keys $port_groups]] {
        set ports [dict get $port_groups $group]
        lassign $group direction label
        set through [expr {$direction eq "input" ? "-from" : "-to"}]
        set timed {}
        set cut 0
        set untimed {}
        foreach port $ports {
            set slack [get_property $port slack_$side]
            if {[string is double -strict $slack] && abs($slack) < 1e6} {
                lappend timed $port
                continue
            }
            if {[llength [find_timing_paths $through $port -path_delay $side -unconstrained -group_path_count 1]]} {
                lappend untimed [get_full_name $port]
            } else {
                incr cut
            }
        }
        set text "[llength $timed] of [llength $ports] timed"
        if {$cut} {
            append text ", $cut cut by the SDC"
        }
        if {[llength $untimed]} {
            append text ", [llength $untimed] untimed ([join [lrange $untimed 0 3] {, }])"
        }
        set worst 1e30
        if {[llength $timed]} {
            set ends [find_timing_paths $through $timed -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
                -sort_by_slack]
            set end [lindex $ends 0]
            set worst [ns [$end slack]]
            set path [$end path]
            append text [format ", WNS %.3f ns, %s to %s" $worst [get_full_name [[$path start_path] pin]] \
                [get_full_name [$path pin]]]
            if {$direction eq "input"} {
                lappend worst_paths [list -from [[$path start_path] pin] -to [$path pin]]
            } else {
                lappend worst_paths [list -to [$path pin]]
            }
        }
        set allowed_cut [expr {$check eq "hold" ? $cut : 0}]
        set passed [expr {![llength $untimed] && $worst >= 0 && [llength $timed] + $allowed_cut == [llength $ports]}]
        result "$check port $label" $passed $text
    }

    # Write each group's worst path; path ends of an earlier search are gone, so search again
    sta::redirect_file_begin $reports/ports_${check}.rpt
    foreach points $worst_paths {
        report_checks {*}$points -path_delay $side -format full_clock_expanded \
            -fields {slew capacitance fanout} -digits 3
    }
    sta::redirect_file_end
}

# Collect the tile boundary pins of each crossing group, the clock aside
set into_pins {}
set out_pins {}
foreach tile $tiles {
    foreach pin [get_pins [pattern $tile]/*] {
        if {[file tail [get_full_name $pin]] eq "clk"} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            lappend into_pins $pin
        } else {
            lappend out_pins $pin
        }
    }
}

# Return the net inside a tile that a boundary pin connects to; the bit index of a bus port stays unescaped
proc inner_net {pin} {
    set name [get_full_name $pin]
    get_nets -quiet [pattern [file dirname $name]]/[file tail $name]
}

# Return the leaf pins that a boundary pin feeds on its far side
proc far_loads {pin} {
    set name [get_full_name $pin]
    if {[get_property $pin direction] eq "input"} {
        set net [inner_net $pin]
    } else {
        set net [get_nets -quiet -of_objects $pin]
    }
    set loads {}
    foreach load [get_pins -quiet -of_objects $net] {
        if {[get_full_name $load] eq $name} {
            continue
        }
        if {[get_property $load is_hierarchical]} {
            set loads [concat $loads [far_loads $load]]
        } elseif {[get_property $load direction] in {input inout} || [string first / [get_full_name $load]] < 0} {
            lappend loads $load
        }
    }
    return $loads
}

# Return {endpoint check-roles} for every timing endpoint in the fanout of the given leaf pins, through enabled arcs
proc endpoints_from {pins} {
    set found {}
    set seen {}
    set queue {}
    foreach pin $pins {
        lappend queue [lindex [$pin vertices] 0]
    }
    while {[llength $queue]} {
        set queue [lassign $queue vertex]
        set pin [$vertex pin]
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        set roles {}
        set edges [$vertex in_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            set role [$edge role]
            if {$role in {setup hold recovery removal} && ![$edge is_disabled_constant] && ![$edge is_disabled_constraint]} {
                lappend roles $role
            }
        }
        $edges finish
        if {[llength $roles] || ([string first / $name] < 0 && [get_property $pin direction] eq "output")} {
            dict set found $name [lsort -unique $roles]
        }
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] in {setup hold recovery removal width period skew}} {
                continue
            }
            if {[$edge is_disabled_constant] || [$edge is_disabled_constraint] || [$edge is_disabled_loop]
                    || [$edge is_disabled_preset_clear]} {
                continue
            }
            if {[$edge sim_timing_sense] eq "none"} {
                continue
            }
            lappend queue [$edge to]
        }
        $edges finish
    }
    return $found
}

# Time each crossing group against the endpoints that it reaches
foreach {group pins} [list "into tiles" $into_pins "out of tiles" $out_pins] {
    set loads {}
    foreach pin $pins {
        set loads [concat $loads [far_loads $pin]]
    }
    set reached [endpoints_from $loads]
    set file_name [string map {" " _} $group]
    foreach {check side} {setup max hold min} {
        set ends [find_timing_paths -through $pins -unconstrained -path_delay $side -group_path_count 1000000 \
            -endpoint_path_count 1 -sort_by_slack]
        set timed {}
        set unconstrained_ends {}
        set worst 1e30
        set total 0.0
        foreach end $ends {
            set endpoint [get_full_name [[$end path] pin]]
            if {[$end is_unconstrained]} {
                lappend unconstrained_ends $endpoint
                continue
            }
            dict set timed $endpoint 1
            set slack [ns [$end slack]]
            set worst [expr {min($worst, $slack)}]
            if {$slack < 0} {
                set total [expr {$total + $slack}]
            }
        }

        # Count the endpoints that no constrained path reaches. An endpoint that only resets asynchronously may lose
        # its removal check to a reset exception of the SDC, so hold passes over it.
        set open_ends {}
        foreach endpoint [lsort -unique $unconstrained_ends] {
            if {![dict exists $timed $endpoint]} {
                lappend open_ends $endpoint
            }
        }
        dict for {endpoint roles} $reached {
            if {[dict exists $timed $endpoint] || $endpoint in $open_ends} {
                continue
            }
            if {$check eq "hold" && [llength $roles] && ![llength [lsearch -all -inline -regexp $roles {^(setup|hold)$}]]} {
                continue
            }
            lappend open_ends $endpoint
        }
        set chan [open $reports/${file_name}_${check}_open.txt w]
        puts $chan [join $open_ends "\n"]
        close $chan

        set text "[dict size $timed] timed endpoints of [dict size $reached] reached, [llength $open_ends] untimed"
        if {[dict size $timed]} {
            append text [format ", WNS %.3f ns, TNS %.3f ns" $worst $total]
        }
        set passed [expr {[dict size $timed] > 0 && ![llength $open_ends] && $worst >= 0}]
        result "$check $group" $passed $text
        foreach endpoint [lrange $open_ends 0 4] {
            puts "  untimed $endpoint"
        }
        if {[llength $ends]} {
            sta::set_report_path_format full_clock_expanded
            sta::redirect_file_begin $reports/${file_name}_${check}.rpt
            sta::report_path_ends [lrange $ends 0 9]
            sta::redirect_file_end
            set first [lindex $ends 0]
            set path [$first path]
            info_line "worst $check $group: [get_full_name [[$path start_path] pin]] to [get_full_name [$path pin]]"
        }
    }
}

# Return the mean of a list
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Compare the clock arrival at the registers of each tile with the top's
set arrivals {}
set unreached 0
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set scope top
    foreach tile $tiles {
        if {[string first $tile/ $name] == 0} {
            set scope $tile
        }
    }
    if {$scope eq "top" && [string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        set scope SRAMs
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
        incr unreached
        continue
    }
    foreach clock [get_property $pin clocks] {
        set key [list [get_property $clock name] $scope]
        dict lappend arrivals $key [list $early $late]
    }
}
set clock_means {}
set chan [open $reports/clock_arrival.txt w]
foreach clock [lsort -unique [lmap key [dict keys $arrivals] {lindex $key 0}]] {
    set top_mean ""
    foreach scope [concat top SRAMs $tiles] {
        if {![dict exists $arrivals [list $clock $scope]]} {
            continue
        }
        set pairs [dict get $arrivals [list $clock $scope]]
        set early [lmap pair $pairs {lindex $pair 0}]
        set late [lmap pair $pairs {lindex $pair 1}]
        set text [format "clock %s at %d %s registers: late %.3f to %.3f ns, mean %.3f ns; early mean %.3f ns" \
            $clock [llength $late] $scope [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [mean $late] [mean $early]]
        if {$scope eq "top"} {
            set top_mean [mean $late]
        } elseif {$top_mean ne ""} {
            append text [format ", %+.3f ns against the top's mean" [expr {[mean $late] - $top_mean}]]
        }
        info_line $text
        puts $chan $text
        dict set clock_means $clock $scope [list [mean $early] [mean $late]]
    }
}
close $chan
result "clock arrival" [expr {$unreached == 0}] "$unreached register clock pins without an arrival"

# Compare the arrival and required times at each tile's data ports with the tile's own mean clock arrival
set period [get_property [get_clocks clk] period]
foreach tile $tiles {
    if {![dict exists $clock_means clk $tile]} {
        result "clock $tile" 0 "no register of the tile is clocked by clk"
        continue
    }
    lassign [dict get $clock_means clk $tile] early_mean late_mean
    set latest -1e30
    set earliest 1e30
    set latest_required 1e30
    set longest_hold -1e30
    foreach pin [get_pins [pattern $tile]/*] {
        set port [file tail [get_full_name $pin]]
        if {![regexp {^(in_|cfg_|code)} $port]} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            foreach load [far_loads $pin] {
                foreach edge {rise fall} {
                    set late [get_property $load arrival_max_$edge]
                    set early [get_property $load arrival_min_$edge]
                    if {[string is double -strict $late] && abs($late) < 1e6} {
                        set latest [expr {max($latest, $late - $late_mean)}]
                    }
                    if {[string is double -strict $early] && abs($early) < 1e6} {
                        set earliest [expr {min($earliest, $early - $early_mean)}]
                    }
                }
            }
        } else {
            set driver [get_pins -quiet -of_objects [inner_net $pin] -filter "direction==output"]
            foreach leaf $driver {
                foreach edge {rise fall} {
                    set late [get_property $leaf arrival_max_$edge]
                    set slack [get_property $leaf slack_max_$edge]
                    if {[string is double -strict $slack] && abs($slack) < 1e6} {
                        set latest_required [expr {min($latest_required, $late + $slack - $late_mean)}]
                    }
                    set early [get_property $leaf arrival_min_$edge]
                    set slack [get_property $leaf slack_min_$edge]
                    if {[string is double -strict $slack] && abs($slack) < 1e6} {
                        set longest_hold [expr {max($longest_hold, $early - $slack - $early_mean)}]
                    }
                }
            }
        }
    }
    info_line [format "%s ports against its own mean clock arrival: inputs arrive from %.3f to %.3f ns after it;\
        outputs are required %.3f ns before its next edge and held %.3f ns after it" \
        $tile $earliest $latest [expr {$period - $latest_required}] $longest_hold]
}

finish
