# Ends of the tiles' chains beside their ports. Each chain of a tile first
# takes the top flop nearest its scan input port as its first flop, from
# any tile's chain, and then moves the flop of its own nearest its scan
# output port behind the tile, so that the chain leaves the tile into a flop
# and that flop drives the scan output. A flop qualifies when its output
# drives at most one pin besides the chain, so that a port's wire loads no
# wide net, and when it is neither a spare, nor a synchronizer's first stage,
# nor the stage that such a first stage feeds. Every chain keeps its
# inversions, since each flop inverts once wherever it stands.

proc chain_flop_loads {inst} {
    set loads 0
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    return $loads
}

# the chain's top flops before the tile, from its scan input on
proc chain_flops_before {tile} {
    set flops {}
    set net [[$tile findITerm scan_in] getNet]
    while {1} {
        set driver [driver_of_net $net]
        if {$driver eq "NULL"} { error "chain_flops_before: [$tile getName] has an open chain" }
        if {[$driver findITerm SI] eq "NULL"} break
        set flops [linsert $flops 0 $driver]
        set net [[$driver findITerm SI] getNet]
    }
    return $flops
}

# the pin that continues a chain from the output net of inst
proc chain_next_pin {inst} {
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        if {[$iterm getInst] eq $inst || ![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] in {SI scan_in}} { return $iterm }
    }
    error "chain_next_pin: [$inst getName] feeds no scan input"
}

# takes inst out of its chain, joining its neighbours
proc chain_unlink {inst} {
    set next [chain_next_pin $inst]
    set before [[$inst findITerm SI] getNet]
    $next disconnect
    $next connect $before
    [$inst findITerm SI] disconnect
}

proc chain_nearest {candidates x y used sync_first} {
    set best ""
    set best_distance 0
    foreach {inst previous} $candidates {
        if {[dict exists $used [$inst getName]]} continue
        if {[string match spare_* [$inst getName]] || [regexp $sync_first [$inst getName]]} continue
        if {$previous ne "" && [regexp $sync_first [$previous getName]]} continue
        if {[chain_flop_loads $inst] > 2} continue
        lassign [centre_of $inst] u v
        set distance [expr {abs($u - $x) + abs($v - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    list $best $best_distance
}

proc move_chain_ends {block_pattern sync_first report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tiles {}
    foreach inst [$block getInsts] {
        if {[regexp $block_pattern [$inst getName] -> index]} { dict set tiles $index $inst }
    }
    set out [open $report w]

    # first flops, from any tile's chain
    set candidates {}
    dict for {index tile} $tiles {
        set previous ""
        foreach inst [chain_flops_before $tile] {
            lappend candidates $inst $previous
            set previous $inst
        }
    }
    set used {}
    foreach index [lsort -integer [dict keys $tiles]] {
        set tile [dict get $tiles $index]
        lassign [iterm_location_of_port "scan_in\[$index\]"] x y
        lassign [chain_nearest $candidates $x $y $used $sync_first] head distance
        if {$head eq ""} { error "move_chain_ends: no first flop for chain $index" }
        dict set used [$head getName] 1
        chain_unlink $head
        set first [lindex [chain_flops_before $tile] 0]
        set start [expr {$first eq "" ? [$tile findITerm scan_in] : [$first findITerm SI]}]
        set in_net [$start getNet]
        $start disconnect
        $start connect [[$head findITerm QN] getNet]
        [$head findITerm SI] connect $in_net
        puts $out [format "chain %d: first %s, %.1f um from scan_in\[%d\]" $index [$head getName] \
            [expr {double($distance) / $dbu}] $index]
    }

    # last flops, from the chain's own
    foreach index [lsort -integer [dict keys $tiles]] {
        set tile [dict get $tiles $index]
        set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
        set tile_out [[$tile findITerm scan_out] getNet]
        set buffer [driver_of_net $port_net]
        for {set depth 0} {$depth < 8} {incr depth} {
            if {$buffer eq "NULL" || ![regexp {^BUF} [[$buffer getMaster] getName]]} {
                error "move_chain_ends: scan_out\[$index\] is not driven through buffers from [$tile getName]"
            }
            if {[[$buffer findITerm A] getNet] eq $tile_out} break
            set buffer [driver_of_net [[$buffer findITerm A] getNet]]
        }
        if {[[$buffer findITerm A] getNet] ne $tile_out} {
            error "move_chain_ends: no buffer of scan_out\[$index\] reads [$tile getName]/scan_out"
        }
        set own {}
        set previous ""
        foreach inst [chain_flops_before $tile] {
            lappend own $inst $previous
            set previous $inst
        }
        lassign [iterm_location_of_port "scan_out\[$index\]"] x y
        lassign [chain_nearest $own $x $y $used $sync_first] tail distance
        if {$tail eq ""} { error "move_chain_ends: no last flop for chain $index" }
        dict set used [$tail getName] 1
        chain_unlink $tail
        [$tail findITerm SI] connect $tile_out
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect [[$tail findITerm QN] getNet]
        puts $out [format "chain %d: last %s behind %s, %.1f um from scan_out\[%d\]" $index [$tail getName] \
            [$tile getName] [expr {double($distance) / $dbu}] $index]
    }
    close $out
}
