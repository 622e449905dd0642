# clock arrival at the port registers

# Registers that a port reaches: inputs through up to three cells (the
# input buffer and the synchronous reset gate), outputs through buffers and
# inverters alone.
proc port_registers {} {
    set block [ord::get_db_block]
    set found {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$bterm getIoType] eq "INPUT"} {
            set todo [list $net 0]
            while {[llength $todo]} {
                set todo [lassign $todo current depth]
                foreach iterm [$current getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    if {[[$inst getMaster] isSequential]} {
                        if {[[$iterm getMTerm] getName] eq "D"} { dict set found [plain_name $inst] [$bterm getName] }
                    } elseif {$depth < 3} {
                        foreach out [signal_outputs $inst] { lappend todo $out [expr {$depth + 1}] }
                    }
                }
            }
        } else {
            set current $net
            while {$current ne "NULL"} {
                set driver [driver_iterm $current]
                if {$driver eq "NULL"} break
                set inst [$driver getInst]
                if {[[$inst getMaster] isSequential]} {
                    dict set found [plain_name $inst] [$bterm getName]
                    break
                }
                set inputs [signal_inputs $inst]
                if {[llength $inputs] != 1} break
                set current [[lindex $inputs 0] getNet]
            }
        }
    }
    return $found
}

# the database keeps the escapes of the netlist's names, the timer drops them
proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc signal_inputs {inst} {
    set result {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend result $iterm }
    }
    return $result
}

proc signal_outputs {inst} {
    set result {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend result [$iterm getNet] }
    }
    return $result
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Latency of every register clock pin at each corner, midway between early
# and late, against the mean of all registers. Writes one line a port
# register and returns the worst distance from the mean of those whose port
# matches the pattern, and of all port registers.
proc report_port_register_arrival {clock file {pattern *}} {
    set registers [port_registers]
    set corners [lmap scene [sta::scenes] { $scene name }]
    set out [open $file w]
    set worst_named 0.0
    set worst_all 0.0
    foreach corner $corners {
        set latency {}
        foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
            set window [clock_arrival $pin $clock $corner]
            if {![llength $window]} continue
            dict set latency [get_full_name [$pin instance]] [expr {([lindex $window 0] + [lindex $window 1]) / 2}]
        }
        if {![dict size $latency]} { error "report_port_register_arrival: no clock arrival found at $corner" }
        set values [dict values $latency]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts $out [format "corner %s: %d registers, mean clock arrival %.1f ps" $corner [llength $values] $mean]
        dict for {name port} $registers {
            if {![dict exists $latency $name]} continue
            set offset [expr {[dict get $latency $name] - $mean}]
            puts $out [format "%-8s %+6.1f  %-50s %s" $corner $offset $name $port]
            set worst_all [expr {max($worst_all, abs($offset))}]
            if {[string match $pattern $port]} { set worst_named [expr {max($worst_named, abs($offset))}] }
        }
    }
    puts $out [format "worst offset: %.1f ps on ports %s, %.1f ps on all ports" $worst_named $pattern $worst_all]
    close $out
    return [list $worst_named $worst_all]
}

# {early late} rising arrival of a clock at a pin
proc clock_arrival {pin clock corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [list $early $late]
    }
    return {}
}
