source [file join [file dirname [info script]] .. flow common session.tcl]

set corner [required_setting VIEW_CORNER]
set report [required_setting PORT_REPORT]

read_timing_views [list $corner]
read_db [stage_db final]
read_spef [required_setting PORT_SPEF]

# hand-off constraints without drivers, as the views read them
set text [read_file [required_setting PORT_SDC]]
set copy [file rootname $report].sdc
set out [open $copy w]
foreach line [split $text \n] {
    if {![string match "*set_driving_cell*" $line]} { puts $out $line }
}
close $out
set ::clock_tree_built 1
read_constraints $copy
set_propagated_clock [all_clocks]

# Each clocked port is timed from or to its clock's edge at the clock pin,
# as a Liberty model states its arcs. Uncertainty is left to the consumer,
# so it is taken out here.
set_clock_uncertainty 0 [all_clocks]
set clocked {}
foreach line [split [read_file [required_setting PORT_CLOCKS]] \n] {
    if {[llength $line] != 3} continue
    lassign $line direction port clock
    set object [get_ports $port]
    if {[llength $object] != 1} { error "port $port not found" }
    if {$direction eq "input"} {
        set_input_delay 0 -clock [get_clocks $clock] $object
    } else {
        set_output_delay 0 -clock [get_clocks $clock] $object
    }
    lappend clocked $direction $port $clock
}

proc value {port property} {
    set number [get_property $port $property]
    if {$number eq "" || abs($number) > 1e9} { return none }
    format %.3f $number
}

set out [open $report.tmp w]
puts $out "corner $corner"
foreach {direction port clock} $clocked {
    set object [get_ports $port]
    set period [get_property [get_clocks $clock] period]
    if {$direction eq "input"} {
        set words [list input $port $clock]
        foreach edge {rise fall} {
            set slack [value $object slack_max_$edge]
            lappend words [expr {$slack eq "none" ? "none" : [format %.3f [expr {$period - $slack}]]}]
        }
        foreach edge {rise fall} {
            set slack [value $object slack_min_$edge]
            lappend words [expr {$slack eq "none" ? "none" : [format %.3f [expr {-$slack}]]}]
        }
    } else {
        set words [list output $port $clock]
        foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
            lappend words [value $object $property]
        }
    }
    puts $out [join $words " "]
}
puts $out end
close $out
file rename -force $report.tmp $report
