# Hand-off SDC of one level, mode and corner

set level $::env(EXPORT_LEVEL)
set corner $::env(EXPORT_CORNER)
set step $::env(EXPORT_STEP)
set sdc $::env(EXPORT_SDC)
set written $::env(EXPORT_WRITTEN)
sta::set_thread_count 1

# Name this corner's Liberty. Sign-off times the cells with the platform's copy of the kit's Liberty, so the
# reference registers are chosen here with the same one.
set corner_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner_name.lib]
if {$level eq "txpwm"} {
    lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_$sram_corner.lib
    lappend libraries $::env(EXPORT_TILE_LIB)
}

# Check the inputs
foreach file [concat $libraries [list $::env(EXPORT_DB) $::env(EXPORT_SPEF) $sdc]] {
    if {![file isfile $file] || [file size $file] == 0} {
        puts "HANDOFF SDC FAIL: missing or empty input $file"
        exit 1
    }
}

# Read the routed level with this corner's parasitics, before the SDC, whose port budgets measure the clock tree
foreach library $libraries {
    read_liberty $library
}
read_db $::env(EXPORT_DB)
read_spef $::env(EXPORT_SPEF)

# Write the constraints as read, with loads in fF as sign-off writes them, for comparison with its own
proc write_constraints {file} {
    set_cmd_units -capacitance fF
    write_sdc -no_timestamp -digits 6 $file
}

# Check an exported SDC: it must read alone, with nothing left that measures the clock tree
if {$step eq "verify"} {
    read_sdc $sdc
    if {[info commands at_mean_arrival] ne ""} {
        puts "HANDOFF SDC FAIL: $sdc defined at_mean_arrival, so it still sources a file of this machine"
        exit 1
    }
    write_constraints $written
    puts "HANDOFF SDC verify $sdc: read alone, constraints written to $written"
    exit 0
}

set ::clock_tree_built 1
read_sdc $sdc
write_constraints $written

# Take the committed text and substitute each at_mean_arrival with the reference pin it gives at this corner
set input [open $sdc]
set lines [split [read $input] "\n"]
close $input
set words {}
set notes {}
set output {}
foreach line $lines {
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced]} {
        if {$sourced ne "/opt/signoff/sdc.tcl"} {
            puts "HANDOFF SDC FAIL: $sdc sources $sourced, which the export does not know"
            exit 1
        }
        continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
        lassign [at_mean_arrival $clock] clock_option clock_name pin_option pin
        if {$pin_option ne "-reference_pin"} {
            puts "HANDOFF SDC FAIL: at_mean_arrival $clock gave no reference pin; is the clock tree in $::env(EXPORT_DB)?"
            exit 1
        }
        set pin_name [get_full_name $pin]
        dict set words $variable "-clock $clock_name -reference_pin \[get_pins {$pin_name}\]"
        lappend notes [format "#   %s: %s (the registers' mean %.3f ns)" \
            $clock_name $pin_name [mean_clock_arrival $clock_name]]
        if {"@NOTES@" ni $output} {
            lappend output "@NOTES@"
        }
        continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival} $line]} {
        puts "HANDOFF SDC FAIL: unexpected use of the clock arrival helper: $line"
        exit 1
    }
    dict for {variable replacement} $words {
        set line [string map [list "\{*\}\$$variable" $replacement] $line]
    }
    lappend output $line
}

# Write bus ranges of get_ports as single bits, which every timer reads
proc expand_ranges {line} {
    while {[regexp -indices {(\w+)\[(\d+):(\d+)\]} $line whole name first last]} {
        set base [string range $line {*}$name]
        set from [string range $line {*}$first]
        set to [string range $line {*}$last]
        set step [expr {$from <= $to ? 1 : -1}]
        set bits {}
        for {set bit $from} {$bit != $to + $step} {incr bit $step} {
            lappend bits "$base\[$bit\]"
        }
        set line [string replace $line {*}$whole [join $bits " "]]
    }
    return $line
}

# Write the exported SDC with its header and the routed tree's settings
set notes_text [join [concat \
    [list "# At the $corner corner ($corner_name) each budget counts from the clock arrival at the register nearest"] \
    [list "# that mean:"] \
    $notes] "\n"]
set header [list \
    [lindex $output 0] \
    "" \
    "# Exported from $sdc by scripts/handoff_sdc.tcl, for the $corner corner ($corner_name) alone:" \
    "# the reference pins below are those of this corner, so each corner has its own file."]
set body {}
foreach line [lrange $output 1 end] {
    if {$line eq "@NOTES@"} {
        lappend body $notes_text
    } else {
        lappend body [expand_ranges $line]
    }
}
while {[lindex $body end] eq ""} {
    set body [lrange $body 0 end-1]
}
set footer [list \
    "" \
    "# Routed clock tree" \
    "# Propagate every clock and time with on-chip variation, as sign-off does; the reference pins hold only" \
    "# for the routed tree. Sign-off also times recovery, removal and clock-gating checks." \
    "set_propagated_clock \[all_clocks\]" \
    "set_operating_conditions -analysis_type on_chip_variation"]
set text [join [concat $header $body $footer] "\n"]

# Check that nothing of this machine is left
foreach {pattern reason} {
    {\msource\M} "a source command"
    {\{\*\}} "an expansion of a variable"
    {/opt/} "a path of this machine"
    {at_mean_arrival|mean_clock_arrival|clock_tree_built} "the clock arrival helper"
} {
    foreach line [split $text "\n"] {
        if {![string match "#*" [string trim $line]] && [regexp $pattern $line]} {
            puts "HANDOFF SDC FAIL: $reason is left in the export: $line"
            exit 1
        }
    }
}
set commands {
    create_clock set_clock_uncertainty set_timing_derate set_case_analysis set_driving_cell set_load
    set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
    set_propagated_clock set_operating_conditions set
}
set nested {get_ports get_pins get_clocks get_cells all_inputs all_outputs all_clocks expr}
set statement ""
foreach line [split $text "\n"] {
    if {$statement eq "" && ([string match "#*" [string trim $line]] || [string trim $line] eq "")} {
        continue
    }
    append statement $line "\n"
    if {[string index $line end] eq "\\"} {
        continue
    }
    set command [lindex [regexp -inline {^\s*(\S+)} $statement] 1]
    set inner [regexp -all -inline {\[\s*([a-z_]+)} $statement]
    foreach {match name} $inner {
        if {$name ni $nested} {
            puts "HANDOFF SDC FAIL: \[$name\] is no SDC command: $statement"
            exit 1
        }
    }
    if {$command ni $commands} {
        puts "HANDOFF SDC FAIL: $command is no SDC command of the export: $statement"
        exit 1
    }
    set statement ""
}
dict for {variable replacement} $words {
    if {[regexp "\\\$$variable\\M" [join $body "\n"]]} {
        puts "HANDOFF SDC FAIL: \$$variable is used other than as {*}\$$variable"
        exit 1
    }
}

set file [open $::env(EXPORT_OUT) w]
puts $file $text
close $file
puts "HANDOFF SDC export $::env(EXPORT_OUT): [dict size $words] clocks measured at $corner_name"
foreach note $notes {
    puts $note
}
exit 0
