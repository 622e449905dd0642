# spare cells

# A cluster holds, in two rows, every cell of spare_mix ({role master count}
# in order), the clock gate of its flip-flops, an inverter for the gate's
# enable, a low tie for every spare input and a high tie that drives
# nothing. The flip-flops take the gated clock and the scan enable, and
# their scan inputs stay open for the chain. The gate's test enable is the
# scan enable, so that the flip-flops shift with their chain.
#
# The gate's enable is high while either flip-flop holds a 1 (a NAND of
# their QN). Both load their tied-low D at the first edge that passes, so
# the gate closes after at most one edge in function and the spares then
# draw no clock, and the next state of each is 0 whatever the state, which
# the equivalence proof can decide. An enable tied low would keep the clock
# away too, but the timer takes the tie as a constant that stops the gate's
# clock in every mode, which leaves the chain through the spares untimed,
# and an enable declared unknown has no arrival to time. A change that uses a flip-flop moves the enable to the
# high tie. Gates and ties are kept from optimization. The flip-flops and
# the clock gate stay free, because the clock tree builder and the tile's
# own trunk reconnect their clock pins.

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "spares: no cell $name" }
    return $master
}

# the net of the scan enable, taken from a scan flop that has it
proc spare_scan_enable_net {} {
    foreach inst [[ord::get_db_block] getInsts] {
        set pin [$inst findITerm SE]
        if {$pin eq "NULL" || [string match spare_* [$inst getName]]} continue
        if {[$pin getNet] ne "NULL"} { return [$pin getNet] }
    }
    error "spares: no scan flop with a scan enable"
}

# rows that cover [x0, x1] at their height, by lower edge
proc spare_row_map {} {
    set map {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        dict lappend map [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
    }
    return $map
}

proc spare_row_covering {map y x0 x1} {
    if {![dict exists $map $y]} { return "" }
    foreach row [dict get $map $y] {
        lassign $row low high
        if {$low <= $x0 && $high >= $x1} { return $row }
    }
    return ""
}

# The free spot for a cluster of width w (dbu) nearest to (x, y): two
# stacked rows that both cover it, away from the clusters placed so far.
proc spare_spot {map x y width taken} {
    set best ""
    set best_distance 0
    dict for {row_y pieces} $map {
        foreach piece $pieces {
            lassign $piece low high orient step top
            if {$high - $low < $width} continue
            set start [expr {max($low, min($x - $width / 2, $high - $width))}]
            set start [expr {$low + (($start - $low) / $step) * $step}]
            if {[spare_row_covering $map $top $start [expr {$start + $width}]] eq ""} continue
            set distance [expr {abs($start + $width / 2 - $x) + abs($row_y - $y)}]
            if {$best ne "" && $distance >= $best_distance} continue
            set clear 1
            foreach box $taken {
                lassign $box u0 v0 u1 v1
                if {$start < $u1 && $start + $width > $u0 && $row_y < $v1 && $top + ($top - $row_y) > $v0} {
                    set clear 0
                    break
                }
            }
            if {!$clear} continue
            set best [list $start $row_y $top $orient [lindex [spare_row_covering $map $top $start [expr {$start + $width}]] 2]]
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "spares: no free rows near [expr {$x / 1000.0}] [expr {$y / 1000.0}] um" }
    return $best
}

# One cluster named spare_<name>_* at the spot, clocked from clock_net.
proc spare_cluster {name spot clock_net enable_net mix gate_master tie_master high_master enable_master} {
    set block [ord::get_db_block]
    lassign $spot start row_y top low_orient high_orient

    set tie [odb::dbInst_create $block [spare_master $tie_master] spare_${name}_tie]
    set low [odb::dbNet_create $block spare_${name}_low]
    foreach pin [$tie getITerms] {
        if {[$pin isOutputSignal]} { $pin connect $low }
    }
    set high [odb::dbInst_create $block [spare_master $high_master] spare_${name}_high]
    set gate [odb::dbInst_create $block [spare_master $gate_master] spare_${name}_gate]
    set gated [odb::dbNet_create $block spare_${name}_clock]
    $gated setSigType CLOCK
    [$gate findITerm CLK] connect $clock_net
    [$gate findITerm SE] connect $enable_net
    [$gate findITerm GCLK] connect $gated
    set enable_gate [odb::dbInst_create $block [spare_master $enable_master] spare_${name}_enable]
    set open [odb::dbNet_create $block spare_${name}_open]
    [$enable_gate findITerm Y] connect $open
    [$gate findITerm ENA] connect $open

    set cells [list $tie $high $gate $enable_gate]
    foreach {role master_name count} $mix {
        set master [spare_master $master_name]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master spare_${name}_${role}_$index]
            foreach pin [$inst getITerms] {
                if {![$pin isInputSignal]} continue
                switch [[$pin getMTerm] getName] {
                    CLK { $pin connect $gated }
                    SE { $pin connect $enable_net }
                    SI { }
                    default { $pin connect $low }
                }
            }
            if {[$inst findITerm SI] eq "NULL"} { $inst setDoNotTouch 1 }
            lappend cells $inst
        }
    }
    set inputs {A B}
    foreach inst $cells {
        if {[$inst findITerm SI] eq "NULL"} continue
        set state [odb::dbNet_create $block [$inst getName]_state]
        [$inst findITerm QN] connect $state
        [$enable_gate findITerm [lindex $inputs 0]] connect $state
        set inputs [lrange $inputs 1 end]
    }
    if {[llength $inputs]} { error "spares: the enable of cluster $name wants two flip-flops" }
    $enable_gate setDoNotTouch 1
    $tie setDoNotTouch 1
    $high setDoNotTouch 1
    $low setDoNotTouch 1

    # two rows, filled in turn from the west
    set rows [list $row_y $start $top $start]
    set orients [list $low_orient $high_orient]
    set turn 0
    foreach inst $cells {
        set y [lindex $rows [expr {2 * $turn}]]
        set x [lindex $rows [expr {2 * $turn + 1}]]
        $inst setOrient [lindex $orients $turn]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lset rows [expr {2 * $turn + 1}] [expr {$x + [[$inst getMaster] getWidth]}]
        set turn [expr {1 - $turn}]
    }
    return $cells
}

proc spare_cluster_width {mix gate_master tie_master high_master enable_master} {
    set width 0
    foreach master [list $gate_master $tie_master $high_master $enable_master] {
        set width [expr {$width + [[spare_master $master] getWidth]}]
    }
    foreach {role master count} $mix {
        set width [expr {$width + $count * [[spare_master $master] getWidth]}]
    }
    # two rows, with a site or two of slack
    return [expr {$width / 2 + 2 * [[spare_master $tie_master] getWidth]}]
}

# Grid points: columns at most pitch apart across the core, and in each
# column points at most pitch apart over every stack of rows that it
# crosses.
proc spare_grid {map pitch} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set step [expr {round($pitch * $dbu)}]
    set columns [expr {int(ceil(double([$core dx]) / $step))}]
    set points {}
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / double($columns))}]
        set stacks {}
        foreach row_y [lsort -integer [dict keys $map]] {
            set row [spare_row_covering $map $row_y $x $x]
            if {$row eq ""} continue
            set top [lindex $row 4]
            if {[llength $stacks] && [lindex $stacks end 1] == $row_y} {
                lset stacks end 1 $top
            } else {
                lappend stacks [list $row_y $top]
            }
        }
        foreach stack $stacks {
            lassign $stack low high
            set count [expr {int(ceil(double($high - $low) / $step))}]
            for {set index 0} {$index < $count} {incr index} {
                lappend points [list $x [expr {$low + round(($index + 0.5) * ($high - $low) / double($count))}]]
            }
        }
    }
    return $points
}

# The register nearest the mean place of the sequential cells whose names
# match pattern, by the pattern's first group: {group inst}. The mean takes
# every matching sequential cell; the nearest is chosen among those with a
# register clock pin (CLK) only, since the cluster beside it takes its clock
# from that pin, so an SRAM in the group counts in the mean but is never
# picked.
proc spare_module_registers {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isSequential] || [$inst findITerm GCLK] ne "NULL"} continue
        if {![regexp $pattern [$inst getName] -> group]} continue
        dict lappend found $group $inst
    }
    set result {}
    dict for {group insts} $found {
        set x 0.0
        set y 0.0
        foreach inst $insts {
            lassign [centre_of $inst] u v
            set x [expr {$x + $u}]
            set y [expr {$y + $v}]
        }
        set x [expr {$x / [llength $insts]}]
        set y [expr {$y / [llength $insts]}]
        set nearest ""
        set nearest_distance 0
        foreach inst $insts {
            if {[$inst findITerm CLK] eq "NULL"} continue
            lassign [centre_of $inst] u v
            set distance [expr {abs($u - $x) + abs($v - $y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $inst
                set nearest_distance $distance
            }
        }
        if {$nearest eq ""} { error "spares: group $group has no register with a clock pin" }
        lappend result $group $nearest
    }
    return $result
}

# Places the clusters: one at each grid point on clock_port's net, and
# count more beside each module that a pattern of modules finds, on the
# clock that its registers take. Returns the clusters as {name {cells}}.
proc place_spares {pitch clock_port modules mix gate_master tie_master high_master enable_master} {
    set block [ord::get_db_block]
    set map [spare_row_map]
    set width [spare_cluster_width $mix $gate_master $tie_master $high_master $enable_master]
    set enable [spare_scan_enable_net]
    set clock_term [$block findBTerm $clock_port]
    if {$clock_term eq "NULL"} { error "spares: no clock port $clock_port" }
    set row_height [[spare_master $tie_master] getHeight]

    set clusters {}
    set taken {}
    set index 0
    foreach point [spare_grid $map $pitch] {
        set spot [spare_spot $map {*}$point $width $taken]
        lappend taken [list [lindex $spot 0] [lindex $spot 1] [expr {[lindex $spot 0] + $width}] [expr {[lindex $spot 2] + $row_height}]]
        set name grid_[incr index]
        dict set clusters $name [spare_cluster $name $spot [$clock_term getNet] $enable $mix $gate_master $tie_master $high_master $enable_master]
    }
    foreach {pattern count} $modules {
        foreach {group register} [spare_module_registers $pattern] {
            set clock_net [[$block findBTerm [clock_port_of $register]] getNet]
            set label [regsub -all {[^A-Za-z0-9]+} [string trimleft $group u_] _]
            set label [string trim $label _]
            for {set copy 0} {$copy < $count} {incr copy} {
                set spot [spare_spot $map {*}[centre_of $register] $width $taken]
                lappend taken [list [lindex $spot 0] [lindex $spot 1] [expr {[lindex $spot 0] + $width}] [expr {[lindex $spot 2] + $row_height}]]
                set name ${label}_$copy
                dict set clusters $name [spare_cluster $name $spot $clock_net $enable $mix $gate_master $tie_master $high_master $enable_master]
            }
        }
    }
    puts "spares: [dict size $clusters] clusters, [llength [concat {*}[dict values $clusters]]] cells"
    return $clusters
}

# Spare counts by cell, each cluster's place and clock, and the largest
# distance from a placed logic cell to the nearest cluster.
proc report_spares {file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set clusters {}
    set masters {}
    set logic {}
    set placed 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP BLOCK}} continue
        incr placed
        if {[regexp {^spare_(.+)_(tie|high|gate|enable|[a-z]+_\d+)$} [$inst getName] -> cluster]} {
            dict lappend clusters $cluster $inst
            dict incr masters [$master getName]
        } elseif {![string match TIE* [$master getName]]} {
            lappend logic $inst
        }
    }
    if {![dict size $clusters]} { error "report_spares: no spare cell found" }

    set out [open $file w]
    set count [llength [concat {*}[dict values $clusters]]]
    puts $out [format "clusters %d, spare cells %d of %d placed cells (%.2f%%)" [dict size $clusters] $count $placed \
        [expr {100.0 * $count / $placed}]]
    dict for {master number} $masters { puts $out [format "  %-24s %4d" $master $number] }
    set centres {}
    dict for {cluster insts} $clusters {
        set x 0.0
        set y 0.0
        set clock ""
        foreach inst $insts {
            lassign [centre_of $inst] u v
            set x [expr {$x + $u}]
            set y [expr {$y + $v}]
            if {[string match *_gate [$inst getName]]} { set clock [clock_port_of $inst] }
        }
        set x [expr {$x / [llength $insts]}]
        set y [expr {$y / [llength $insts]}]
        lappend centres [list $x $y]
        puts $out [format "cluster %-28s %-8s at %8.2f %8.2f um" $cluster $clock [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
    set worst 0
    set worst_cell ""
    foreach inst $logic {
        lassign [centre_of $inst] u v
        set nearest ""
        foreach centre $centres {
            set distance [expr {abs($u - [lindex $centre 0]) + abs($v - [lindex $centre 1])}]
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_cell [$inst getName]
        }
    }
    puts $out [format "largest distance from a logic cell to a cluster %.1f um (Manhattan, %s)" [expr {$worst / double($dbu)}] $worst_cell]
    close $out
    puts [format "spares: %d clusters, %d cells (%.2f%% of placed cells), farthest logic cell %.1f um from a cluster" \
        [dict size $clusters] $count [expr {100.0 * $count / $placed}] [expr {$worst / double($dbu)}]]
}
