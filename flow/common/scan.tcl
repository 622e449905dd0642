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

# buffer, inverter or other, by the cell's Liberty function
# Repair may size an inverter into a clock inverter (CKINVDC), so the
# names do not tell.
proc repeater_kind {master} {
    global repeater_kinds
    if {[info exists repeater_kinds($master)]} { return $repeater_kinds($master) }
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell eq ""} { error "repeater_kind: $master has no Liberty view" }
    if {[get_property $cell is_buffer]} {
        set kind buffer
    } elseif {[get_property $cell is_inverter]} {
        set kind inverter
    } else {
        set kind other
    }
    set repeater_kinds($master) $kind
    return $kind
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
            if {$pin eq "SI" || ($pin eq "scan_in" && [[$inst getMaster] getType] eq "BLOCK")} {
                lappend found [list $iterm $inversions]
            } elseif {[set kind [repeater_kind $master]] ne "other"} {
                set next [[lindex [signal_outputs_of $inst] 0] getNet]
                if {$next ne "NULL"} { lappend todo $next [expr {$inversions + ($kind eq "inverter")}] }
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

# several chains, through hardened blocks

# The clock port that reaches a register's clock pin through buffers,
# inverters and clock gates, before the clock tree is built.
proc clock_port_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} { error "clock_port_of: [$inst getName] has an open clock path" }
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { error "clock_port_of: net [$net getName] has no driver" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            error "clock_port_of: [$inst getName] is clocked through $master"
        }
    }
    error "clock_port_of: [$inst getName] lies over 32 cells from a clock port"
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc iterm_location {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops in the order of a nearest-neighbour walk from a point.
proc walk_order {flops start} {
    set left {}
    foreach inst $flops { dict set left $inst [centre_of $inst] }
    lassign $start x y
    set order {}
    while {[dict size $left]} {
        set best ""
        set best_distance 0
        dict for {inst point} $left {
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        lappend order $best
        lassign [dict get $left $best] x y
        dict unset left $best
    }
    return $order
}

# Splits flops into one share a block: the blocks stand in columns (by x)
# and, within a column, in rows (by y). The flops are cut into as many
# equal groups by x as there are columns and each group into as many equal
# parts by y as its column has blocks, so that each share lies next to its
# block and the shares differ by one flop at most.
proc shares_by_block {flops blocks} {
    set columns {}
    foreach block $blocks { dict lappend columns [lindex [centre_of $block] 0] $block }
    set column_keys [lsort -integer [dict keys $columns]]
    set placed [lmap inst $flops { concat [list $inst] [centre_of $inst] }]
    set placed [lsort -integer -index 1 $placed]
    set shares {}
    set total [llength $placed]
    set column_count [llength $column_keys]
    set start 0
    for {set column 0} {$column < $column_count} {incr column} {
        set stop [expr {($column + 1) * $total / $column_count}]
        set group [lsort -integer -index 2 [lrange $placed $start [expr {$stop - 1}]]]
        set start $stop
        set column_blocks [lmap block [dict get $columns [lindex $column_keys $column]] {
            list $block [lindex [centre_of $block] 1]
        }]
        set column_blocks [lmap entry [lsort -integer -index 1 $column_blocks] { lindex $entry 0 }]
        set rows [llength $column_blocks]
        set first 0
        for {set row 0} {$row < $rows} {incr row} {
            set last [expr {($row + 1) * [llength $group] / $rows}]
            dict set shares [lindex $column_blocks $row] \
                [lmap entry [lrange $group $first [expr {$last - 1}]] { lindex $entry 0 }]
            set first $last
        }
    }
    return $shares
}

# The buffered net of a scan input port: the port buffer's output, or a
# new buffer at the pin when the port drives nothing yet.
proc scan_input_net {port_name buffer_cell} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set term [$block findBTerm $port_name]
    if {$term eq "NULL"} { error "scan_input_net: no port $port_name" }
    set net [$term getNet]
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set out [[[lindex $loads 0] getInst] findITerm Y]
        if {[llength [[$out getNet] getITerms]] != 1} { error "scan_input_net: the buffer of $port_name drives logic already" }
        return [$out getNet]
    }
    if {[llength $loads]} { error "scan_input_net: $port_name drives [llength $loads] pins already" }
    set safe [string map {[ _ ] {}} $port_name]
    set buffer [odb::dbInst_create $block [$db findMaster $buffer_cell] ${safe}_buffer]
    set buffered [odb::dbNet_create $block ${safe}_buffered]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    set pin_box [[lindex [$term getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$pin_box xMin], [$core xMax] - [[$buffer getMaster] getWidth]))}]
    set y [expr {max([$core yMin], min([$pin_box yMin], [$core yMax] - [[$buffer getMaster] getHeight]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffered
}

# The buffer that drives a scan output port from a constant, found by
# walking back from the port through buffers.
proc scan_output_buffer {port_name} {
    set block [ord::get_db_block]
    set term [$block findBTerm $port_name]
    if {$term eq "NULL"} { error "scan_output_buffer: no port $port_name" }
    set buffer [driver_of_net [$term getNet]]
    for {set depth 0} {$depth < 8} {incr depth} {
        if {$buffer eq "NULL" || ![regexp {^BUF} [[$buffer getMaster] getName]]} {
            error "scan_output_buffer: $port_name is not driven through buffers from a tie cell"
        }
        set driver [driver_of_net [[$buffer findITerm A] getNet]]
        if {$driver ne "NULL" && [string match TIE* [[$driver getMaster] getName]]} { return $buffer }
        set buffer $driver
    }
    error "scan_output_buffer: $port_name lies over 8 buffers from a tie cell"
}

proc driver_of_net {net} {
    if {$net eq "NULL"} { return NULL }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# Moves an input pin from its constant to a chain net, and removes the tie
# cell once it drives nothing.
proc connect_from_constant {iterm net} {
    set old [$iterm getNet]
    set tie [driver_of_net $old]
    if {$tie eq "NULL" || ![string match TIE* [[$tie getMaster] getName]]} {
        error "connect_from_constant: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not tied"
    }
    $iterm disconnect
    $iterm connect $net
    if {[llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
    }
}

# Stitches the top's chains. Chain i of the blocks (0 to n-1) runs from
# scan_in[i] through its share of the flops clocked from block_clock, into
# block i's scan_in and out of its scan_out to scan_out[i]. Chain n holds
# the flops clocked from other_clock. Synchronizer flops stay in pairs: a
# first stage (name matching sync_first, with sync_second its partner)
# feeds its own second stage, so that no chain ends on it and it drives no
# other flop. Writes one stitch report for all chains.
proc stitch_block_chains {block_pattern block_clock other_clock sync_first sync_second buffer_cell report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    set blocks {}
    foreach inst [$block getInsts] {
        if {[regexp $block_pattern [$inst getName] -> index]} { dict set blocks $index $inst }
    }
    set count [dict size $blocks]
    if {!$count} { error "stitch_block_chains: no block matches $block_pattern" }

    # flops by clock; first stages aside
    set by_clock [dict create $block_clock {} $other_clock {}]
    set first_stages {}
    foreach inst [$block getInsts] {
        set si [$inst findITerm SI]
        if {$si eq "NULL"} continue
        if {[$si getNet] ne "NULL"} { error "stitch_block_chains: [$inst getName] is stitched already" }
        set clock [clock_port_of $inst]
        if {![dict exists $by_clock $clock]} { error "stitch_block_chains: [$inst getName] is clocked from $clock" }
        if {[regexp $sync_first [$inst getName]]} {
            set partner [regsub $sync_first [$inst getName] $sync_second]
            if {[$block findInst $partner] eq "NULL"} { error "stitch_block_chains: [$inst getName] has no $partner" }
            dict set first_stages $partner $inst
            continue
        }
        dict lappend by_clock $clock $inst
    }

    set first_stages_all [lmap inst [dict values $first_stages] { $inst getName }]

    # chain contents in order
    set shares [shares_by_block [dict get $by_clock $block_clock] [dict values $blocks]]
    set chains {}
    for {set index 0} {$index <= $count} {incr index} {
        set in_port "scan_in\[$index\]"
        set start [iterm_location_of_port $in_port]
        if {$index < $count} {
            set flops [dict get $shares [dict get $blocks $index]]
        } else {
            set flops [dict get $by_clock $other_clock]
        }
        set order {}
        foreach inst [walk_order $flops $start] {
            if {[dict exists $first_stages [$inst getName]]} {
                lappend order [dict get $first_stages [$inst getName]]
                dict unset first_stages [$inst getName]
            }
            lappend order $inst
        }
        # A chain's first flop reads a scan input port and the last flop of
        # the chain without a block drives a scan output port, so both are
        # port registers, whose clocks are held near the mean arrival. A
        # spare flip-flop runs behind its cluster's gate on a late leaf, so
        # the nearest other flop takes that place.
        set order [spare_off_end $order 0 $first_stages_all]
        if {$index == $count} { set order [spare_off_end $order end $first_stages_all] }
        dict set chains $index $order
    }
    if {[dict size $first_stages]} { error "stitch_block_chains: first stages left over: [dict keys $first_stages]" }

    set out [open $report w]
    set total 0
    dict for {index order} $chains {
        set in_port "scan_in\[$index\]"
        set out_port "scan_out\[$index\]"
        set previous [scan_input_net $in_port $buffer_cell]
        set output_buffer [scan_output_buffer $out_port]
        set wire 0
        lassign [iterm_location_of_port $in_port] last_x last_y
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block scan_chain_${index}_[$inst getId]]
                [$inst findITerm QN] connect $previous
            }
            lassign [centre_of $inst] x y
            incr wire [expr {abs($x - $last_x) + abs($y - $last_y)}]
            set last_x $x
            set last_y $y
        }
        puts $out "chain $in_port -> $out_port"
        puts $out "top flops [llength $order]"
        if {$index < $count} {
            set tile [dict get $blocks $index]
            connect_from_constant [$tile findITerm scan_in] $previous
            set previous [[$tile findITerm scan_out] getNet]
            if {$previous eq "NULL"} { error "stitch_block_chains: [$tile getName]/scan_out is open" }
            puts $out "then [$tile getName]"
        }
        connect_from_constant [$output_buffer findITerm A] $previous
        puts $out [format "stitch length %.0f um" [expr {double($wire) / $dbu}]]
        foreach inst $order { puts $out "  [$inst getName]" }
        incr total [llength $order]
        puts [format "scan chain %d: %d top flops%s, stitched over %.0f um" $index [llength $order] \
                  [expr {$index < $count ? " and [[dict get $blocks $index] getName]" : ""}] [expr {double($wire) / $dbu}]]
    }
    close $out
    return $total
}

# Moves the flop nearest to the chain's first (end 0) or last (end end)
# place that is neither a spare flip-flop nor a synchronizer's stage there,
# when a spare flip-flop stands at that place.
proc is_spare_flop {inst} { string match spare_* [$inst getName] }
proc spare_off_end {order end first_stage_names} {
    if {![llength $order] || ![is_spare_flop [lindex $order $end]]} { return $order }
    set indices [expr {$end eq "end" ? [lreverse [lsearch -all $order *]] : [lsearch -all $order *]}]
    foreach index $indices {
        set inst [lindex $order $index]
        if {[is_spare_flop $inst]} continue
        if {[lsearch -exact $first_stage_names [$inst getName]] >= 0} continue
        if {$index > 0 && [lsearch -exact $first_stage_names [[lindex $order [expr {$index - 1}]] getName]] >= 0} continue
        set rest [lreplace $order $index $index]
        if {$end eq "end"} { return [concat $rest [list $inst]] }
        return [concat [list $inst] $rest]
    }
    error "spare_off_end: every flop of the chain is a spare or a synchronizer stage"
}

proc iterm_location_of_port {port_name} {
    set term [[ord::get_db_block] findBTerm $port_name]
    if {$term eq "NULL"} { error "no port $port_name" }
    set box [[lindex [$term getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Walks every chain of the top from scan_in[i] to scan_out[i]. A block on
# the way counts with the flops and inversions of its own chain report
# (block_flops, block_inversions), entered at its scan_in and left at its
# scan_out. Fails unless every scan flop of the top lies on one chain.
proc check_block_chains {chain_count block_flops block_inversions report} {
    set block [ord::get_db_block]
    set total 0
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] ne "NULL"} { incr total }
    }
    set visited {}
    set problems {}
    set lines {}
    for {set index 0} {$index < $chain_count} {incr index} {
        set in_port "scan_in\[$index\]"
        set out_port "scan_out\[$index\]"
        set net [[$block findBTerm $in_port] getNet]
        set flops 0
        set inversions 0
        set blocks {}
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
            dict set visited [$inst getName] $index
            if {[[$target getMTerm] getName] eq "scan_in"} {
                lappend blocks [$inst getName]
                incr flops $block_flops
                incr inversions $block_inversions
                set net [[$inst findITerm scan_out] getNet]
            } else {
                incr flops
                incr inversions
                set net [[$inst findITerm QN] getNet]
            }
            if {$net eq "NULL"} {
                set problem "[$inst getName] drives nothing on"
                break
            }
        }
        lappend lines "chain $in_port -> $out_port: $flops of $flops scan flops, $inversions inversions"
        lappend lines "  through [expr {[llength $blocks] ? [join $blocks {, }] : {no block}}]"
        if {$problem ne ""} { lappend problems "chain $index: $problem" }
    }
    set top_flops 0
    foreach {name index} $visited {
        if {[[[$block findInst $name] getMaster] getType] eq "BLOCK"} continue
        incr top_flops
    }
    if {$top_flops != $total} { lappend problems "the chains pass $top_flops of the top's $total scan flops" }

    set out [open $report w]
    foreach line $lines { puts $out $line }
    puts $out "top scan flops on chains: $top_flops of $total"
    foreach problem $problems { puts $out "error: $problem" }
    close $out
    if {[llength $problems]} { error "check_block_chains: [join $problems {; }]" }
    puts "scan chain check: $chain_count chains, $top_flops of $total top scan flops"
}
