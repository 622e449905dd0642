source [file join [file dirname [info script]] .. common session.tcl]
source [file join [file dirname [info script]] .. common clock.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] arrival.tcl]
source [file join [file dirname [info script]] sram_trim.tcl]

open_stage place $clock_wire_layer
set dir [stage_dir cts]
set block [ord::get_db_block]

# clock tree
# The SRAMs' clock pins, and the write stage's, get a negative latency, which
# the builder turns into skew: it clocks them that much ahead of the other
# registers, the SRAMs on macro branches of their own, and then removes it.
set srams [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set inst
}]
set_clock_latency [expr {-$sram_lead_target}] [lmap inst $srams { get_pins [$inst getName]/clk }]
set write_stage [lmap pin [all_registers -clock core_clk -clock_pins] {
    if {![string match $write_stage_pattern [get_full_name $pin]]} continue
    set pin
}]
set_clock_latency [expr {-$write_stage_lead}] $write_stage
# The registers that capture the stream inputs are clocked ahead where a grade
# asks for it, so that their hold is met by the clock rather than by a chain
# of buffers on paths that are short of setup time.
if {[info exists input_capture_lead] && $input_capture_lead > 0} {
    set input_capture {}
    foreach cell [get_fanout -from [get_ports {in_*}] -endpoints_only -only_cells] {
        set pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {[llength $pin]} { lappend input_capture $pin }
    }
    puts "cts: [llength $input_capture] stream input registers clocked $input_capture_lead ps ahead"
    set_clock_latency [expr {-$input_capture_lead}] $input_capture
}
# The spare clusters' gates join the tree once it is built, each on the
# ungated leaf net of its nearest register outside the register file's stage
# registers.
# As sinks of the builder they moved a column's stage registers 10 ps later
# against its SRAMs at FF; on the net that feeds a leaf buffer they loaded
# the SRAMs' own branches, and on a stage register's leaf they delayed that
# column's stage registers.
set spare_gates {}
foreach inst [$block getInsts] {
    if {![string match spare_*_gate [$inst getName]]} continue
    set iterm [$inst findITerm CLK]
    set port [[lindex [[$iterm getNet] getBTerms] 0] getName]
    lappend spare_gates [list $inst $port]
    $iterm disconnect
}

run_hook pre_cts
proc build_tree {} {
    global clock_buffers clock_root_buffer clock_max_skew clock_tree_options
    clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
        -latency_as_skew {*}$clock_tree_options
}
build_tree

# SRAM leads on globally routed clock nets, where a level asks for them
proc route_for_leads {} {
    global signal_layers clock_layers layer_adjustment
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers $layer_adjustment
    global_route
    estimate_parasitics -global_routing
}

# a clock net that reaches its port through buffers alone, no clock gate
proc ungated {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} { return 1 }
        set driver [driver_of_net $net]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

set leaves {}
set stage_leaves {}
set checked {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$inst findITerm GCLK] ne "NULL" || [string match spare_* [$inst getName]]} continue
    set net [$clock getNet]
    if {$net eq "NULL"} continue
    set stage [regexp $stage_register_pattern [$inst getName]]
    if {$stage && $spare_leaf_reach eq ""} continue
    set driver [driver_of_net $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
    # A leaf behind one of the design's clock gates would run the spares on
    # that gate's enable.
    if {![dict exists $checked [$net getName]]} { dict set checked [$net getName] [ungated $net] }
    if {![dict get $checked [$net getName]]} continue
    if {$stage} {
        dict lappend stage_leaves [clock_port_of $inst] [concat [list $net] [centre_of $driver]]
    } else {
        dict lappend leaves [clock_port_of $inst] [concat [list $net] [centre_of $driver]]
    }
}
# Each leaf takes at most spare_gates_per_leaf gates, each the nearest leaf
# buffer with room: seven gates of the east strip on the one ungated leaf
# near them (two reset registers) drew 42 fF of wire and left that leaf's
# clock pins at 62.5 ps of slew at TT, over sign-off's 60.
set taken {}
foreach entry $spare_gates {
    lassign $entry gate port
    lassign [centre_of $gate] x y
    set best ""
    set best_distance 0
    foreach leaf [lsort -unique -index 0 [dict get $leaves $port]] {
        lassign $leaf net u v
        if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= $spare_gates_per_leaf} continue
        set distance [expr {abs($u - $x) + abs($v - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    # Where no other leaf lies within spare_leaf_reach, a stage register's
    # leaf takes the gate.
    if {$spare_leaf_reach ne "" && ($best eq "" || $best_distance > $spare_leaf_reach * [$block getDbUnitsPerMicron])
        && [dict exists $stage_leaves $port]} {
        foreach leaf [lsort -unique -index 0 [dict get $stage_leaves $port]] {
            lassign $leaf net u v
            if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= $spare_gates_per_leaf} continue
            set distance [expr {abs($u - $x) + abs($v - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { error "cts: no leaf with room for [$gate getName]" }
    dict incr taken [$best getName]
    [$gate findITerm CLK] connect $best
}
puts "cts: [llength $spare_gates] spare clock gates on the leaf nets of their nearest registers"
set_propagated_clock [all_clocks]

# Port delays now follow the tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_arrival $dir/clock_arrival_tree.rpt



# repair
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Setup repair may take out a port's buffer with the buffers that it
# rebuilds: at 1.4 GHz rst_n came to meet its synchronizer's D pin, which
# sign-off's electrical check fails (every switching port needs a buffer).
# A port whose net reaches a cell other than a buffer or inverter gets a
# port buffer again, at its pin.
proc restore_port_buffers {buffer_cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set restored {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] != 1} continue
        set bare 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master getType] eq "BLOCK"} continue
            if {[repeater_kind [$master getName]] eq "other"} { set bare 1 }
        }
        if {!$bare} continue
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} { set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] } else { set location {} }
        if {[$bterm getIoType] eq "INPUT"} {
            set loads [lmap iterm [$net getITerms] {
                get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }]
            insert_buffer -load_pins $loads -buffer_cell $buffer_cell \
                {*}[expr {[llength $location] ? [list -location $location] : {}}] -buffer_name port_buffer
        } else {
            insert_buffer -net [$net getName] -buffer_cell $buffer_cell \
                {*}[expr {[llength $location] ? [list -location $location] : {}}] -buffer_name port_buffer
        }
        lappend restored [$bterm getName]
    }
    puts "cts: port buffers restored on [llength $restored] ports: $restored"
}
restore_port_buffers $port_buffer
detailed_placement
check_placement -verbose

# SRAM leads aimed on global routes, where a level asks for it, once the
# spare gates, repair and placement have left the tree as it goes to routing
if {[llength $sram_lead_aim]} {
    lassign $sram_lead_aim aim tolerance rounds
    set leads [aim_sram_leads $aim $tolerance $sram_leaf_sizes $rounds $dir/sram_aim.rpt]
    puts [format "cts: SRAM leads aimed on global routes, %.1f to %.1f ps at FF" \
        [tcl::mathfunc::min {*}[dict values $leads]] [tcl::mathfunc::max {*}[dict values $leads]]]
    check_placement -verbose
}

estimate_parasitics -placement
report_timing_summary $dir cts
report_utilization $dir cts
report_clock_skew -digits 1 > $dir/skew.rpt
report_clock_latency -digits 1 > $dir/latency.rpt
run_hook cts
save_stage cts 1

# checks of the tree
# Where the leads were aimed on global routes, they are checked on them too.
if {[llength $sram_lead_aim]} { route_for_leads }
set found [report_clock_arrival $dir/clock_arrival.rpt]
lassign [report_port_register_arrival core_clk $dir/port_registers.rpt] port_offset
set slow [dict get $found slow]
set fast [dict get $found fast]
set tiles [tcl::mathfunc::max {*}[dict get $found tiles]]
puts [format "cts: SRAM lead %.1f to %.1f ps at SS, %.1f to %.1f ps at FF; abutting tiles within %.1f ps; port registers within %.1f ps of the mean" \
    [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast] \
    $tiles $port_offset]
lassign $sram_lead low high
if {[tcl::mathfunc::min {*}$fast] < $low || [tcl::mathfunc::max {*}$fast] > $high} {
    error "SRAM lead at FF outside $low to $high ps"
}
if {$tiles > $tile_clock_limit} {
    error "abutting tiles' clock pins more than $tile_clock_limit ps apart"
}
