# Slack of the paths that the change touches: through each input of the
# base that the patch moves, and into each spare flip-flop that holds a new
# register. Written before the change (routed base) and after it.
proc report_changed_paths {file moves registers} {
    set block [ord::get_db_block]
    set out [open $file w]
    puts $out [format "%-64s %10s %10s" path "setup ps" "hold ps"]
    set pins {}
    foreach move $moves {
        lassign $move name pin now was output master
        set inst [$block findInst $name]
        if {$inst eq "NULL" && $output ne ""} {
            set net [$block findNet $output]
            if {$net ne "NULL"} { set inst [driver_of_net $net] }
        }
        if {$inst eq "NULL" || $inst eq ""} {
            puts $out [format "%-64s %10s %10s" "through $name/$pin" - -]
            continue
        }
        lappend pins [list "through [$inst getName]/$pin" [get_pins [$inst getName]/$pin] -through]
    }
    foreach name $registers {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            puts $out [format "%-64s %10s %10s" "into $name" - -]
            continue
        }
        lappend pins [list "into $name" [get_pins $name/D] -to]
    }
    foreach entry $pins {
        lassign $entry label pin option
        set setup [get_property [lindex [find_timing_paths -path_delay max $option $pin] 0] slack]
        set hold [get_property [lindex [find_timing_paths -path_delay min $option $pin] 0] slack]
        puts $out [format "%-64s %10s %10s" $label [format_slack $setup] [format_slack $hold]]
    }
    close $out
}

proc format_slack {value} {
    if {$value eq "" || $value eq "INF"} { return - }
    format %.1f $value
}
