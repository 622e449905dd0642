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
check_setup -verbose > [file join [file dirname $out] check_setup.rpt]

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
