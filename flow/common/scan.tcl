# scan flop swap

# Every DFFHQNx<n> becomes the SDFHx<n> of the same flavour. Both store the
# complement of D on QN, so the netlist keeps its function with SE low. SE
# goes to the scan enable port. SI stays open until the chain is stitched.
proc swap_scan_flops {enable_port report} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_term [$block findBTerm $enable_port]
    if {$enable_term eq "NULL"} { error "swap_scan_flops: no port $enable_port" }
    set enable [$enable_term getNet]

    set swapped 0
    set kept {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $name -> size flavour]} {
            if {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} { lappend kept "[$inst getName] $name" }
            continue
        }
        set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
        if {$scan_master eq "NULL"} { error "swap_scan_flops: no scan twin for $name" }

        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        set inst_name [$inst getName]
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
        foreach {pin net} $connections {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SE] connect $enable
        incr swapped
    }

    set out [open $report w]
    puts $out "swapped $swapped"
    foreach entry $kept { puts $out "not swapped: $entry" }
    close $out
    puts "scan swap: $swapped flops, [llength $kept] left without a scan twin"
    if {$swapped == 0} { error "swap_scan_flops: no flop found" }
    if {[llength $kept]} { error "swap_scan_flops: flops without a scan twin: [lrange $kept 0 9]" }
    return $swapped
}

# chain stitching

# Flops in chain order: up the west half in bands of band_height microns,
# each band in the opposite direction to the last, then down the east half,
# so that the chain starts and ends at the middle of the south edge.
proc scan_order {flops band_height} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    set band [expr {int($band_height * $dbu)}]

    set west {}
    set east {}
    foreach inst $flops {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set row [expr {($y - [$core yMin]) / $band}]
        if {$x < $middle} {
            lappend west [list $inst $x $row]
        } else {
            lappend east [list $inst $x $row]
        }
    }

    set order {}
    foreach {half rows_up} [list $west 1 $east 0] {
        set rows {}
        foreach entry $half { dict lappend rows [lindex $entry 2] $entry }
        set row_list [lsort -integer [dict keys $rows]]
        if {!$rows_up} { set row_list [lreverse $row_list] }
        # the first band of each half runs away from the middle
        set away [expr {$rows_up ? "-decreasing" : "-increasing"}]
        set toward [expr {$rows_up ? "-increasing" : "-decreasing"}]
        set direction $away
        foreach row $row_list {
            foreach entry [lsort -integer $direction -index 1 [dict get $rows $row]] {
                lappend order [lindex $entry 0]
            }
            set direction [expr {$direction eq $away ? $toward : $away}]
        }
    }
    return $order
}

# One chain from in_port to out_port through every scan flop. SDFH has only
# QN, so each flop feeds the complement of its state to the next SI and the
# chain inverts once a flop. The scan input gets a buffer of its own. The
# scan output keeps the buffer that synthesis put behind its tie cell, and
# the buffer takes the last flop's QN in place of the tie.
proc stitch_scan_chain {in_port out_port buffer_cell band_height report} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    set flops {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] eq "NULL"} continue
        if {[[$inst findITerm SI] getNet] ne "NULL"} { error "stitch_scan_chain: [$inst getName] is stitched already" }
        lappend flops $inst
    }
    if {![llength $flops]} { error "stitch_scan_chain: no scan flop" }

    # scan input buffer
    set in_term [$block findBTerm $in_port]
    if {$in_term eq "NULL"} { error "stitch_scan_chain: no port $in_port" }
    set in_net [$in_term getNet]
    if {[llength [$in_net getITerms]]} { error "stitch_scan_chain: $in_port already drives [llength [$in_net getITerms]] pins" }
    set in_buffer [odb::dbInst_create $block [$db findMaster $buffer_cell] scan_in_buffer]
    set first_net [odb::dbNet_create $block scan_in_buffered]
    [$in_buffer findITerm A] connect $in_net
    [$in_buffer findITerm Y] connect $first_net
    set pin_box [[lindex [$in_term getBPins] 0] getBBox]
    $in_buffer setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
    $in_buffer setPlacementStatus PLACED

    # scan output buffer and its tie
    set out_term [$block findBTerm $out_port]
    if {$out_term eq "NULL"} { error "stitch_scan_chain: no port $out_port" }
    set out_buffer NULL
    foreach iterm [[$out_term getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set out_buffer [$iterm getInst] }
    }
    if {$out_buffer eq "NULL" || [$out_buffer findITerm A] eq "NULL"} { error "stitch_scan_chain: $out_port has no buffer" }
    set tie_net [[$out_buffer findITerm A] getNet]
    set tie NULL
    foreach iterm [$tie_net getITerms] {
        if {[$iterm isOutputSignal]} { set tie [$iterm getInst] }
    }
    if {$tie eq "NULL" || ![string match TIE* [[$tie getMaster] getName]] || [llength [$tie_net getITerms]] != 2} {
        error "stitch_scan_chain: $out_port is not driven from a tie cell alone"
    }

    # the chain
    set order [scan_order $flops $band_height]
    set previous $first_net
    set unconnected 0
    set wire 0
    set last_box [$in_buffer getBBox]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block scan_net_[incr unconnected]]
            [$inst findITerm QN] connect $previous
        }
        set box [$inst getBBox]
        incr wire [expr {abs([$box xMin] - [$last_box xMin]) + abs([$box yMin] - [$last_box yMin])}]
        set last_box $box
    }
    [$out_buffer findITerm A] disconnect
    [$out_buffer findITerm A] connect $previous
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net

    set length [llength $order]
    set out [open $report w]
    puts $out "chain $in_port -> $out_port"
    puts $out "flops $length"
    puts $out "inversions $length ([expr {$length % 2 ? "odd, $out_port carries the complement of what entered" : "even, $out_port carries what entered"}])"
    puts $out [format "stitch length %.0f um" [expr {double($wire) / $dbu}]]
    puts $out "first [[lindex $order 0] getName]"
    puts $out "last [[lindex $order end] getName]"
    foreach inst $order { puts $out [$inst getName] }
    close $out
    puts [format "scan chain: %d flops, %d inversions, stitched over %.0f um" $length $length [expr {double($wire) / $dbu}]]
    return $length
}

# Scan pins reached from a net through buffers and inverters alone:
# {SI iterm or port name, inversions on the way}.
proc scan_targets {net out_port} {
    set found {}
    set todo [list $net 0]
    set seen {}
    while {[llength $todo]} {
        set todo [lassign $todo current inversions]
        if {[dict exists $seen [$current getId]]} continue
        dict set seen [$current getId] 1
        foreach bterm [$current getBTerms] {
            if {[$bterm getName] eq $out_port} { lappend found [list $out_port $inversions] }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SI"} {
                lappend found [list $iterm $inversions]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set next [[lindex [signal_outputs_of $inst] 0] getNet]
                if {$next ne "NULL"} { lappend todo $next [expr {$inversions + [string match INV* $master]}] }
            }
        }
    }
    return $found
}

proc signal_outputs_of {inst} {
    set result {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { lappend result $iterm }
    }
    return $result
}

# Walks the chain from in_port and fails unless it passes every scan flop
# once and ends at out_port. Returns {flops inversions}.
proc check_scan_chain {in_port out_port report} {
    set block [ord::get_db_block]
    set total 0
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] ne "NULL"} { incr total }
    }

    set net [[$block findBTerm $in_port] getNet]
    set visited {}
    set inversions 0
    set problem ""
    while {1} {
        set targets [scan_targets $net $out_port]
        if {[llength $targets] != 1} {
            set problem "[llength $targets] scan pins reached from net [$net getName]"
            break
        }
        lassign [lindex $targets 0] target along
        incr inversions $along
        if {$target eq $out_port} break
        set inst [$target getInst]
        if {[dict exists $visited [$inst getName]]} {
            set problem "the chain comes back to [$inst getName]"
            break
        }
        dict set visited [$inst getName] 1
        # SDFH stores SI and drives QN
        incr inversions
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set problem "[$inst getName] drives nothing from QN"
            break
        }
    }
    set length [dict size $visited]
    if {$problem eq "" && $length != $total} {
        set problem "the chain passes $length of $total scan flops"
    }

    set out [open $report w]
    puts $out "chain $in_port -> $out_port: $length of $total scan flops, $inversions inversions"
    if {$problem ne ""} { puts $out "error: $problem" }
    close $out
    if {$problem ne ""} { error "check_scan_chain: $problem" }
    puts "scan chain check: $length flops, $inversions inversions ([expr {$inversions % 2 ? "odd" : "even"}])"
    return [list $length $inversions]
}
