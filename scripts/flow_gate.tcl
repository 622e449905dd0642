source [file join [file dirname [info script]] .. flow common session.tcl]

set stage [required_setting GATE_STAGE]
set out [required_setting GATE_REPORT]
set routed [expr {$stage in {route final}}]

proc gate {name value} {
    global gate_lines
    lappend gate_lines "$name $value"
}

# constraints as read; the log shows each name that matches nothing
puts "gate: reading $stage"
open_stage $stage
if {$routed} {
    extract_parasitics -for_timing -ext_model_file [required_setting RCX_RULES]
}
if {$stage ni {setup floorplan place}} {
    follow_tree
}

# endpoints and clocks
set setup_report [file join [file dirname $out] check_setup.rpt]
check_setup -verbose > $setup_report

# The timer's own check lists an endpoint that only a set_max_delay from an
# unclocked port bounds (resets, scan enable) as unconstrained. Those with a
# path of finite slack are written out, so that the gate can tell them apart.
set bounded {}
foreach line [split [read_file $setup_report] \n] {
    if {![regexp {^  (\S+/\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set paths [find_timing_paths -to $pin -path_delay max -group_path_count 1]
    if {[llength $paths] && [[lindex $paths 0] slack] < 1e6} { lappend bounded $name }
}
set file [open [file join [file dirname $out] bounded.rpt] w]
foreach name $bounded { puts $file $name }
close $file

# slack, setup at SS and hold at both corners
gate setup_slack_ps [format %.1f [worst_slack -max -corner slow]]
gate setup_tns_ps [format %.1f [total_negative_slack -max -corner slow]]
gate hold_slack_slow_ps [format %.1f [worst_slack -min -corner slow]]
gate hold_slack_fast_ps [format %.1f [worst_slack -min -corner fast]]

# placement, macros included
set illegal [catch {check_placement -verbose} message]
gate placement_errors $illegal

# supplies
set unconnected 0
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "gate: $net: $message"
        incr unconnected
    }
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
gate unconnected_supply_pins $unconnected

# signal nets without wiring
if {$routed} {
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            incr unrouted
        }
    }
    gate unrouted_nets $unrouted
}

set file [open $out w]
puts $file [join $gate_lines \n]
close $file
puts "gate: [join $gate_lines {, }]"
