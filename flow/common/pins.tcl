# pin placement by edge

# bits of a port or bus in index order
proc port_bits {name} {
    set block [ord::get_db_block]
    if {[$block findBTerm $name] ne "NULL"} { return [list $name] }
    set bits {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^(.+)\[([0-9]+)\]$} [$bterm getName] -> base index] && $base eq $name} {
            lappend bits [list $index [$bterm getName]]
        }
    }
    if {![llength $bits]} { error "port_bits: no port $name" }
    return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# bits of several buses, one bit of each in turn
proc interleave_bits {names} {
    set lists [lmap name $names { port_bits $name }]
    set longest [tcl::mathfunc::max {*}[lmap bits $lists { llength $bits }]]
    set result {}
    for {set i 0} {$i < $longest} {incr i} {
        foreach bits $lists {
            if {$i < [llength $bits]} { lappend result [lindex $bits $i] }
        }
    }
    return $result
}

# track positions of a layer across an edge, in microns
proc layer_tracks {layer along} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$grid eq "NULL"} { error "layer_tracks: no tracks on $layer" }
    if {$along eq "x"} {
        set starts [$grid getGridX]
    } else {
        set starts [$grid getGridY]
    }
    return [lmap position $starts { expr {double($position) / $dbu} }]
}

# Pins go on every n-th track, centred on the edge. A pin on a layer that
# runs along its edge (M4 on the south edge) is a wide wire, across_depth
# high and twice as long, so that a via from below lands inside the die. A pin centre lies on a
# track of the pin's layer across the edge (M4 rows on east and west) or of
# M5 along it (south and north), where the top's wires come in.
proc place_edge_pins {edge layer pins keepout length across_depth} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set x0 [expr {double([$die xMin]) / $dbu}]
    set y0 [expr {double([$die yMin]) / $dbu}]
    set x1 [expr {double([$die xMax]) / $dbu}]
    set y1 [expr {double([$die yMax]) / $dbu}]

    if {$edge in {south north}} {
        set tracks [layer_tracks M5 x]
        set low [expr {$x0 + $keepout}]
        set high [expr {$x1 - $keepout}]
    } else {
        set tracks [layer_tracks $layer y]
        set low [expr {$y0 + $keepout}]
        set high [expr {$y1 - $keepout}]
    }
    set usable [lmap t $tracks { if {$t > $low && $t < $high} { set t } else continue }]

    set count [llength $pins]
    set step [expr {[llength $usable] / $count}]
    if {$step < 2} { error "place_edge_pins: $count pins do not fit the $edge edge" }
    set first [expr {([llength $usable] - ($count - 1) * $step - 1) / 2}]

    # each pin's shape lies inside the die and touches its edge
    set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $dbu}]
    if {$edge in {south north}} {
        if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
            set size [list [expr {max($length, 2 * $across_depth)}] $across_depth]
        } else {
            set size [list $width $length]
        }
        set inset [expr {[lindex $size 1] / 2}]
    } else {
        set size [list $length $width]
        set inset [expr {$length / 2}]
    }

    set placed {}
    set index $first
    foreach pin $pins {
        set along [lindex $usable $index]
        switch $edge {
            south { set location [list $along [expr {$y0 + $inset}]] }
            north { set location [list $along [expr {$y1 - $inset}]] }
            west  { set location [list [expr {$x0 + $inset}] $along] }
            east  { set location [list [expr {$x1 - $inset}] $along] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
        lappend placed [list $pin $along]
        incr index $step
    }
    return $placed
}

proc place_tile_pins {edges interleaved keepout length across_depth report} {
    set out [open $report w]
    dict for {edge setting} $edges {
        lassign $setting layer names
        if {$edge in $interleaved} {
            set pins [interleave_bits $names]
        } else {
            set pins {}
            foreach name $names { lappend pins {*}[port_bits $name] }
        }
        foreach entry [place_edge_pins $edge $layer $pins $keepout $length $across_depth] {
            puts $out [format "%-6s %-4s %-16s %.3f" $edge $layer {*}$entry]
        }
    }
    close $out

    set block [ord::get_db_block]
    set missing {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {![llength [$bterm getBPins]]} { lappend missing [$bterm getName] }
    }
    if {[llength $missing]} { error "ports without a pin: $missing" }
}
