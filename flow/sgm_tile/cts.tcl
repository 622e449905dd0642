source [file join [file dirname [info script]] .. common session.tcl]
source [file join [file dirname [info script]] .. common clock.tcl]
source [file join [file dirname [info script]] config.tcl]

open_stage place $clock_wire_layer
set dir [stage_dir cts]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# {item x y} lists split in halves of equal count, across x and y in turn
proc split_sinks {items levels axis} {
    if {$levels == 0} { return [list $items] }
    set sorted [lsort -integer -index [expr {$axis eq "x" ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    set next [expr {$axis eq "x" ? "y" : "x"}]
    incr levels -1
    return [concat [split_sinks [lrange $sorted 0 $half-1] $levels $next] [split_sinks [lrange $sorted $half end] $levels $next]]
}

proc centroid {items} {
    set x 0.0
    set y 0.0
    foreach item $items {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
    }
    return [list [expr {int($x / [llength $items])}] [expr {int($y / [llength $items])}]]
}

proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc clock_buffer {name master location input output} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

proc sink_entry {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock sinks
set clock_net [[$block findBTerm clk] getNet]
# The spare clusters' gates hang on the nearest tap, because on the gates'
# own driver they lengthened its net across the tile and clocked the gated
# output registers 50 ps late. They stay out of the split, which keeps the
# taps' register groups as they were without spares.
set registers {}
set gates {}
set spares {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match spare_* [$inst getName]] && [$inst findITerm GCLK] ne "NULL"} {
        lappend spares [sink_entry $iterm]
    } elseif {[[$inst getMaster] isSequential] && [$inst findITerm GCLK] eq "NULL"} {
        lappend registers [sink_entry $iterm]
    } else {
        lappend gates $iterm
    }
}

# trunk
run_hook pre_cts
set groups [split_sinks $registers $clock_tap_splits y]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_location [list [$pin_box xMin] [expr {[[$block getCoreArea] yMin] + int($clock_root_height * $dbu)}]]
set trunk [clock_net clk_trunk]
clock_buffer clk_root $clock_root_buffer $root_location $clock_net $trunk
set tap_nets {}
set tap_places {}
foreach group $groups {
    set tap [llength $tap_nets]
    set net [clock_net clk_tap_${tap}_out]
    clock_buffer clk_tap_$tap $clock_tap_buffer [centroid $group] $trunk $net
    foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $net
    }
    lappend tap_nets [$net getName]
    lappend tap_places [list $net {*}[centroid $group]]
}
set spare_nets {}
foreach entry $spares {
    lassign $entry iterm x y
    set nearest [lindex [lsort -real -index 1 [lmap tap $tap_places {
        list [lindex $tap 0] [expr {abs([lindex $tap 1] - $x) + abs([lindex $tap 2] - $y)}]
    }]] 0 0]
    $iterm disconnect
    $iterm connect $nearest
    lappend spare_nets [[[$iterm getInst] findITerm GCLK] getNet]
}

# clock gates
# The gates take the clock from a driver of their own beside the root, which
# is earlier than the taps by about the time that a gate adds, so that the
# gated registers stay near the mean clock arrival. Each gate stands in the
# middle of its registers.
set gate_trunk [clock_net clk_gate_trunk]
clock_buffer clk_gate_root $clock_gate_driver [list [expr {[lindex $root_location 0] + 2 * $dbu}] [lindex $root_location 1]] $clock_net $gate_trunk
set gated_nets {}
foreach iterm $gates {
    set gate [$iterm getInst]
    set gated [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach load [$gated getITerms] {
        if {[$load isInputSignal]} { lappend loads [sink_entry $load] }
    }
    $gate setLocation {*}[centroid $loads]
    $iterm disconnect
    $iterm connect $gate_trunk
    lappend gated_nets [$gated getName]
}
foreach net $spare_nets { lappend gated_nets [$net getName] }
detailed_placement

# leaves
clock_tree_synthesis -clk_nets [concat $tap_nets $gated_nets] -buf_list $clock_buffers -max_skew $clock_max_skew

estimate_parasitics -placement
follow_tree
report_clock_skew -digits 1 > $dir/skew.rpt
report_clock_latency -digits 1 > $dir/latency.rpt

# repair
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
follow_tree
report_timing_summary $dir cts
report_utilization $dir cts
lassign [report_port_register_arrival core_clk $dir/port_registers.rpt {min_*}] loop_offset port_offset
puts [format "cts: loop port registers within %.1f ps of the mean, all port registers within %.1f ps" $loop_offset $port_offset]
if {$loop_offset > $loop_register_window || $port_offset > $port_register_window} {
    error "port registers lie outside their windows of $loop_register_window and $port_register_window ps"
}
run_hook cts
save_stage cts 1
