source [file join [file dirname [info script]] .. common session.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] .. sgm_top config.tcl]
source [file join [file dirname [info script]] config.tcl]

# The logical patch goes onto the spare cells of the routed base. No cell is
# added, moved, resized or removed: spares take the patch's cells, their
# inputs leave the tie, and the cells that the change leaves dead lose only
# the output that a spare now drives.
read_timing_views
read_db [required_setting BASE_DB]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set dir [stage_dir apply]
source [file join [file dirname [info script]] paths.tcl]

# the patch
set cells {}
set registers {}
set moves {}
set nets {}
set context {}
foreach line [split [string trim [read_file [required_setting PATCH_FILE]]] \n] {
    switch [lindex $line 0] {
        cell { dict set cells [lindex $line 1] [list [lindex $line 2] [lindex $line 3]] }
        register { dict set registers [lindex $line 1] [lrange $line 2 end] }
        pin { lappend moves [lrange $line 1 end] }
        net { dict set nets [lindex $line 1] [lrange $line 2 end] }
        context { dict set context [lindex $line 1] [lindex $line 2] }
        dead { }
        default { error "apply: unknown patch line: $line" }
    }
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "apply: [$inst getName] has no output"
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc mean_point {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# spares by cluster
set spares {}
set clusters {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(.+)_(tie|high|gate|([a-z]+)_\d+)$} [$inst getName] -> cluster role kind]} continue
    switch $role {
        tie { dict set clusters $cluster low [[output_of $inst] getNet] }
        high { dict set clusters $cluster high $inst }
        gate {
            dict set clusters $cluster gate $inst
            dict set clusters $cluster clock [clock_port_of $inst]
        }
        default { dict set spares [$inst getName] [list $cluster [[$inst getMaster] getName] [centre_of $inst]] }
    }
}
set used {}
puts "apply: [dict size $spares] spare cells in [dict size $clusters] clusters"

# the touched paths as the routed base has them
read_constraints
read_spef [required_setting BASE_SPEF]
follow_tree
report_changed_paths $dir/changed_paths_before.rpt $moves {}

# The hold of a register behind a clock gate: the spare flip-flop runs on
# its cluster's gate, so the gate's enable selects between the new value
# and the flip-flop's own state (QN inverted).
dict for {name entry} $registers {
    lassign $entry master port gate connections
    if {$gate eq "-"} continue
    set gate_inst [$block findInst $gate]
    if {$gate_inst eq "NULL" || [[$gate_inst findITerm ENA] getNet] eq "NULL"} { error "apply: the routed base has no clock gate $gate" }
    set enable [[[$gate_inst findITerm ENA] getNet] getName]
    dict set nets $enable [list base {}]
    set d [dict get $connections D]
    set qn [dict get $connections QN]
    set prefix [regsub -all {[^A-Za-z0-9]+} $name _]
    dict set cells ${prefix}_enable_n [list $hold_inverter [list A $enable Y ${prefix}_enable_n]]
    dict set cells ${prefix}_state [list $hold_inverter [list A $qn Y ${prefix}_state]]
    dict set cells ${prefix}_hold [list $hold_mux [list A1 $enable A2 $d B1 ${prefix}_enable_n B2 ${prefix}_state Y ${prefix}_next]]
    dict set nets ${prefix}_enable_n {new {}}
    dict set nets ${prefix}_state {new {}}
    dict set nets ${prefix}_next {new {}}
    dict set connections D ${prefix}_next
    dict set registers $name [list $master $port - $connections]
}

# A cell of the base by name, or, where repair renamed it, the driver of
# its output net, which must be a cell of the same function.
proc kind_of {master} { regsub {x[0-9p]+(DC|f)?_ASAP7_75t_[A-Z]+$} $master "" }

proc base_cell {move} {
    global block
    lassign $move name pin now was output master
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { return $inst }
    set net [$block findNet $output]
    if {$output ne "" && $net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[kind_of [[$inst getMaster] getName]] eq [kind_of $master]} { return $inst }
            error "apply: $name ($master) is [$inst getName] ([[$inst getMaster] getName]) in the routed base, another function"
        }
    }
    error "apply: the routed base has neither $name nor a driver of its net $output"
}

# Nets of the base that the patch reads. Repair buffered many of them, so a
# spare reads the nearest net of the buffer tree that carries the same value
# (inverters counted), and a net that repair removed is found from its
# driver's input.
# every net reached from a root through buffers and inverters: {net parity point}
set tap_cache {}
proc taps_of {root} {
    global tap_cache
    set key [$root getName]
    if {[dict exists $tap_cache $key]} { return [dict get $tap_cache $key] }
    set found {}
    set todo [list $root 0]
    set seen {}
    while {[llength $todo] && [llength $found] < 4000} {
        set todo [lassign $todo net parity]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set driver [driver_of_net $net]
        set point [expr {$driver eq "NULL" ? {} : [centre_of $driver]}]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "INPUT"} continue
            lassign [$bterm getFirstPinLocation] found x y
            if {$found} { set point [list $x $y] }
        }
        set strength [expr {$driver eq "NULL" ? 1.0 : [drive_strength [[$driver getMaster] getName]]}]
        if {![$net isDoNotTouch] && $point ne ""} { lappend found [list $net $parity $point $strength] }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] getType] eq "BLOCK"} continue
            set kind [repeater_kind [[$inst getMaster] getName]]
            if {$kind eq "other"} continue
            set next [[output_of $inst] getNet]
            if {$next ne "NULL"} { lappend todo $next [expr {$parity ^ ($kind eq "inverter")}] }
        }
    }
    dict set tap_cache $key $found
    return $found
}

# A net of the routed base carries the synthesized net's value when it has
# the same driver: the same cell on the same input nets, or a cell of the
# same kind on the same input nets in any order (repair resizes, renames and
# swaps pins). Repair also reorders inverter pairs, which leaves a name on
# the opposite value, so a name alone is not enough.
# the net that a net's value comes from through buffers and inverters:
# {net parity}
proc source_of {net} {
    set parity 0
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [driver_of_net $net]
        if {$driver eq "NULL"} break
        set kind [repeater_kind [[$driver getMaster] getName]]
        if {$kind eq "other"} break
        set input [[lindex [lmap iterm [$driver getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0] getNet]
        if {$input eq "NULL"} break
        set parity [expr {$parity ^ ($kind eq "inverter")}]
        set net $input
    }
    list [$net getName] $parity
}

proc same_net {name driver} {
    global block cells registers
    set net [$block findNet $name]
    if {$net eq "NULL"} { return 0 }
    if {$driver eq ""} { return 1 }
    if {[lindex $driver 0] eq "port"} {
        return [expr {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] [lindex $driver 1]] >= 0}]
    }
    lassign $driver what inst pin master inputs
    if {[dict exists $cells $inst] || [dict exists $registers $inst]} { return 1 }
    if {[kind_of $master] in {BUF INV}} { return 0 }
    lassign [source_of $net] source parity
    if {$parity} { return 0 }
    set found [driver_of_net [$block findNet $source]]
    if {$found eq "NULL"} { return 0 }
    # Repair keeps a gate's function under its name, whatever copies of its
    # inputs it reads.
    if {[$found getName] eq $inst} { return 1 }
    if {[kind_of [[$found getMaster] getName]] ne [kind_of $master]} { return 0 }
    set have {}
    foreach iterm [$found getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend have [source_of [$iterm getNet]] }
    }
    # each input carries the synthesized input's value, through buffers and
    # inverter pairs on either side
    foreach {input input_net} $inputs {
        set wanted [$block findNet $input_net]
        if {$wanted eq "NULL" || [source_of $wanted] ni $have} { return 0 }
    }
    return 1
}

# How each synthesized net that the patch names stands in the routed base,
# by simulation of both netlists on the same random states: the routed net
# of its name carries its value (same) or the inverse (repair reordered an
# inverter pair under the name), or it is missing or differs.
set relations {}
foreach line [split [string trim [read_file [required_setting NET_MATCH]]] \n] {
    if {[llength $line] == 2} { dict set relations [lindex $line 0] [lindex $line 1] }
}

# A net behind a gate of another kind is made again on a spare of that kind.
set complement {AND2 NAND2 NAND2 AND2 OR2 NOR2 AO22 AOI22 AOI22 AO22 OA22 OAI22 OAI22 OA22 XNOR2 XOR2}
set roots {}
set todo [dict keys $nets]
while {[llength $todo]} {
    set todo [lassign $todo name]
    lassign [dict get $nets $name] kind driver
    if {$kind ne "base"} continue
    # the registers' clock nets, which the spares do not take
    if {[lindex $driver 0] eq "inst" && [string match ICG* [lindex $driver 3]]} continue
    set parity 0
    set current $name
    set current_driver $driver
    set rebuilt 0
    while {1} {
        set relation [expr {[dict exists $relations $current] ? [dict get $relations $current] : "unknown"}]
        if {$relation eq "same"} break
        if {$relation eq "inverse"} {
            set parity [expr {1 - $parity}]
            break
        }
        if {$relation eq "unknown" && [same_net $current $current_driver]} break
        if {[lindex $current_driver 0] eq "port"} {
            set bterm [$block findBTerm [lindex $current_driver 1]]
            if {$bterm eq "NULL"} { error "apply: no port [lindex $current_driver 1]" }
            $bterm connect [odb::dbNet_create $block $current]
            break
        }
        if {$current_driver eq ""} { error "apply: the routed base lacks net $current" }
        lassign $current_driver what inst pin master inputs
        switch [kind_of $master] {
            BUF { }
            INV { set parity [expr {1 - $parity}] }
            default {
                # the gate, or its complement where inverters lie between it
                # and the patch's net, on a spare
                set wanted [kind_of $master]
                if {$parity} {
                    set wanted [expr {[dict exists $complement $wanted] ? [dict get $complement $wanted] : ""}]
                }
                set spare_master ""
                foreach candidate [dict keys $spare_alternatives] {
                    if {[kind_of $candidate] eq $wanted} { set spare_master $candidate }
                }
                if {$spare_master eq ""} {
                    error "apply: the routed base lacks net $current, which $inst ($master) drove"
                }
                dict set cells ${name}_rebuilt [list $spare_master [concat $inputs [list $pin $name]]]
                dict set nets $name [list new [list inst ${name}_rebuilt $pin]]
                foreach {input net} $inputs {
                    if {![dict exists $nets $net]} {
                        set behind [expr {[dict exists $context $net] ? [dict get $context $net] : {}}]
                        dict set nets $net [list base $behind]
                        lappend todo $net
                    }
                }
                puts "apply: $name is made again from $inst ($master)"
                set rebuilt 1
                break
            }
        }
        set current [lindex $inputs 1]
        if {[dict exists $nets $current]} {
            set current_driver [lindex [dict get $nets $current] 1]
        } elseif {[dict exists $context $current]} {
            set current_driver [dict get $context $current]
        } else {
            set current_driver {}
        }
    }
    if {!$rebuilt} {
        # taps count from the net that the value comes from, so that copies
        # ahead of the named net serve too
        lassign [source_of [$block findNet $current]] source source_parity
        dict set roots $name [list [$block findNet $source] [expr {$parity ^ $source_parity}]]
    }
}

# the net of the patch's base net with its value that a spare's pin and wire
# load least, or ""
# A spare's pin and wire slow the base paths through the net that it reads
# by about its load over the driver's strength. Taken by distance alone, a
# spare read a register's output at 1.4 GHz and slowed a base path by 78 ps,
# and then the output of a BUFx3 ahead of a BUFx12f (a loss of 62 ps). Each
# net is weighed by its distance over its driver's drive strength (the x
# figure of its cell), so that a strong buffer further off is taken first.
proc drive_strength {master} {
    if {[regexp {x(p?)(\d+)} $master -> fraction figure]} {
        return [expr {$fraction eq "p" ? double("0.$figure") : double($figure)}]
    }
    return 1.0
}
proc tap_near {name point} {
    global roots
    lassign [dict get $roots $name] root parity
    set best ""
    set best_cost 0
    foreach tap [taps_of $root] {
        lassign $tap net tap_parity place strength
        if {$tap_parity != $parity} continue
        set cost [expr {([distance $place $point] + 1.0) / $strength}]
        if {$best eq "" || $cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    return $best
}

proc tap_place {name net} {
    global roots
    foreach tap [taps_of [lindex [dict get $roots $name] 0]] {
        if {[lindex $tap 0] eq $net} { return [lindex $tap 2] }
    }
    error "apply: [$net getName] is no tap of $name"
}

proc tap_points {name} {
    global roots
    lassign [dict get $roots $name] root parity
    lmap tap [taps_of $root] { if {[lindex $tap 1] == $parity} { lindex $tap 2 } else continue }
}

# Base nets whose value no tap carries come back from a spare inverter of
# the root, and become nets of the patch.
dict for {name entry} $roots {
    lassign $entry root parity
    if {[llength [tap_points $name]]} continue
    dict set cells ${name}_restored [list $hold_inverter [list A [$root getName] Y $name]]
    dict set nets [$root getName] [list base {}]
    dict set roots [$root getName] [list $root 0]
    dict set nets $name [list new [list inst ${name}_restored Y]]
    dict unset roots $name
    puts "apply: $name comes back from an inverter of [$root getName]"
}

# An input port that the base left unread has no buffer, and each port that
# switches must meet a buffer before logic: it gets a spare one.
foreach name [dict keys $nets] {
    lassign [dict get $nets $name] kind driver
    if {$kind ne "base" || [lindex $driver 0] ne "port"} continue
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getITerms]] > 0} continue
    set label [string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]_buffered
    dict for {cell entry} $cells {
        set connections [lindex $entry 1]
        foreach {pin net_name} $connections { if {$net_name eq $name} { dict set connections $pin $label } }
        dict set cells $cell [list [lindex $entry 0] $connections]
    }
    dict for {register entry} $registers {
        set connections [lindex $entry 3]
        foreach {pin net_name} $connections { if {$net_name eq $name} { dict set connections $pin $label } }
        dict set registers $register [lreplace $entry 3 3 $connections]
    }
    set moves [lmap move $moves { if {[lindex $move 2] eq $name} { lreplace $move 2 2 $label } else { set move } }]
    dict set cells ${label}_cell [list $port_buffer [list A $name Y $label]]
    dict set nets $label [list new [list inst ${label}_cell Y]]
    puts "apply: $name gets a spare buffer"
}

# every patch cell and register, with its connections, in one table
set members {}
dict for {name entry} $registers { dict set members $name [list [lindex $entry 0] [lindex $entry 3]] }
dict for {name entry} $cells { dict set members $name $entry }

# kept cells whose inputs move, by the net they move to
set kept_pins {}
foreach move $moves {
    lassign $move inst pin now
    set cell [base_cell $move]
    set iterm [$cell findITerm $pin]
    if {[$iterm isInputSignal]} { dict lappend kept_pins $now [centre_of $cell] }
}

# A patch cell whose output reaches more than split_fanout kept inputs is
# copied onto more spares, each driving the inputs of one part of the die.
set copies 0
dict for {name entry} $cells {
    lassign $entry master connections
    if {![dict exists $connections Y]} continue
    set output [dict get $connections Y]
    set loads [lsearch -all -exact -index 2 $moves $output]
    if {[llength $loads] <= $split_fanout} continue
    set parts [expr {int(ceil(double([llength $loads]) / $split_fanout))}]
    set ordered [lsort -integer -index 1 [lmap index $loads { list $index [lindex [centre_of [base_cell [lindex $moves $index]]] 0] }]]
    for {set part 1} {$part < $parts} {incr part} {
        set copy ${name}_part$part
        set copy_net ${output}_part$part
        dict set cells $copy [list $master [dict replace $connections Y $copy_net]]
        dict set members $copy [dict get $cells $copy]
        dict set nets $copy_net [list new [list inst $copy Y]]
        foreach item [lrange $ordered [expr {$part * [llength $ordered] / $parts}] [expr {($part + 1) * [llength $ordered] / $parts - 1}]] {
            set index [lindex $item 0]
            lset moves $index 2 $copy_net
        }
        incr copies
    }
}
set kept_pins {}
foreach move $moves {
    lassign $move inst pin now
    set cell [base_cell $move]
    if {[[$cell findITerm $pin] isInputSignal]} { dict lappend kept_pins $now [centre_of $cell] }
}
puts "apply: $copies copies of cells that drive many kept inputs"

# Places. A member sits at the mean of what its nets join: the kept cells
# whose inputs move to them, the other members, and for a base net its
# nearest tap. The estimate is repeated until it settles, then the members
# take the nearest free spare of their kind, registers first, and each one
# that is placed pulls on those still open.
set net_members {}
dict for {name entry} $members {
    foreach {pin net} [lindex $entry 1] { dict lappend net_members $net $name }
}

proc estimate {name position} {
    global members net_members kept_pins roots positions
    set points {}
    foreach {pin net} [lindex [dict get $members $name] 1] {
        if {[dict exists $roots $net]} {
            if {$position ne ""} {
                set tap [tap_near $net $position]
                if {$tap ne ""} { lappend points [tap_place $net $tap] }
            }
            continue
        }
        if {[dict exists $kept_pins $net]} { lappend points {*}[dict get $kept_pins $net] }
        foreach other [dict get $net_members $net] {
            if {$other ne $name && [dict exists $positions $other]} { lappend points [dict get $positions $other] }
        }
    }
    if {![llength $points]} {
        foreach {pin net} [lindex [dict get $members $name] 1] {
            if {[dict exists $roots $net]} { lappend points {*}[tap_points $net] }
        }
    }
    if {![llength $points]} { return "" }
    return [mean_point $points]
}

set positions {}
set fixed {}
proc settle {rounds} {
    global members positions fixed
    for {set round 0} {$round < $rounds} {incr round} {
        dict for {name entry} $members {
            if {[dict exists $fixed $name]} continue
            set current [expr {[dict exists $positions $name] ? [dict get $positions $name] : ""}]
            set point [estimate $name $current]
            if {$point ne ""} { dict set positions $name $point }
        }
    }
}
settle 12

# the nearest unused spare of one of the masters, on a cluster of the clock
proc nearest_spare {point masters {clock ""}} {
    global spares used clusters
    set best ""
    set best_distance 0
    dict for {name entry} $spares {
        lassign $entry cluster master place
        if {[dict exists $used $name] || $master ni $masters} continue
        if {$clock ne "" && [dict get $clusters $cluster clock] ne $clock} continue
        set d [distance $place $point]
        if {$best eq "" || $d < $best_distance} {
            set best $name
            set best_distance $d
        }
    }
    return $best
}

set chosen {}
set shortfall {}
foreach name [concat [dict keys $registers] [dict keys $cells]] {
    lassign [dict get $members $name] master connections
    if {[string match TIE* $master]} {
        dict set chosen $name constant
        continue
    }
    if {![dict exists $positions $name]} { error "apply: no place found for $name" }
    set point [dict get $positions $name]
    if {[dict exists $registers $name]} {
        set spare [nearest_spare $point [list $spare_register] [lindex [dict get $registers $name] 1]]
    } else {
        # a spare of the cell's own kind within reach comes before the others
        set spare [nearest_spare $point [list $master]]
        if {$spare eq "" || [distance [lindex [dict get $spares $spare] 2] $point] > $spare_reach * $dbu} {
            set other [nearest_spare $point [dict get $spare_alternatives $master]]
            if {$other ne "" && ($spare eq "" || [distance [lindex [dict get $spares $other] 2] $point]
                                 < [distance [lindex [dict get $spares $spare] 2] $point])} { set spare $other }
        }
    }
    if {$spare eq ""} {
        lappend shortfall "$name ($master) near [format {%.1f %.1f} [expr {[lindex $point 0] / $dbu}] [expr {[lindex $point 1] / $dbu}]] um"
        dict set chosen $name none
        continue
    }
    dict set used $spare $name
    dict set chosen $name $spare
    dict set positions $name [lindex [dict get $spares $spare] 2]
    dict set fixed $name 1
    if {[dict size $fixed] % 4 == 0} { settle 1 }
}
if {[llength $shortfall]} {
    set out [open $dir/shortfall.rpt w]
    foreach entry $shortfall { puts $out $entry }
    close $out
    error "apply: the spares lack [llength $shortfall] cells: [join $shortfall {; }]"
}

# nets of the routed base that the patch names, new nets, and constants,
# which each spare takes from its own cluster's ties
set changed {}
set net_map {}
proc touch {net} { dict set ::changed [$net getName] 1 }

proc constant_of {name} {
    global nets block members roots
    lassign [dict get $nets $name] kind driver
    if {[lindex $driver 0] eq "inst" && [dict exists $members [lindex $driver 1]]} {
        set master [lindex [dict get $members [lindex $driver 1]] 0]
        if {[string match TIELO* $master]} { return 0 }
        if {[string match TIEHI* $master]} { return 1 }
    }
    if {[dict exists $roots $name]} {
        set driver [driver_of_net [lindex [dict get $roots $name] 0]]
        if {$driver ne "NULL"} {
            set master [[$driver getMaster] getName]
            set parity [lindex [dict get $roots $name] 1]
            if {[string match TIELO* $master]} { return $parity }
            if {[string match TIEHI* $master]} { return [expr {1 - $parity}] }
        }
    }
    return ""
}

proc high_net {cluster} {
    global clusters block
    set inst [dict get $clusters $cluster high]
    set iterm [output_of $inst]
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create $block spare_${cluster}_one]
        editable $iterm $net { $iterm connect $net }
    }
    return [$iterm getNet]
}

# the net that an input at point reads for the patch's net name
proc resolve {name cluster point} {
    global nets net_map block clusters roots
    set value [constant_of $name]
    if {$value eq "0"} { return [dict get $clusters $cluster low] }
    if {$value eq "1"} { return [high_net $cluster] }
    if {[dict exists $net_map $name]} { return [dict get $net_map $name] }
    if {[dict exists $roots $name]} {
        set tap [tap_near $name $point]
        if {$tap eq ""} { error "apply: no net carries $name" }
        return $tap
    }
    lassign [dict get $nets $name] kind
    if {$kind eq "base"} {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "apply: the routed base has no net $name" }
    } else {
        set net_name $name
        while {[$block findNet $net_name] ne "NULL"} { append net_name _eco }
        set net [odb::dbNet_create $block $net_name]
    }
    dict set net_map $name $net
    return $net
}

# the net that an output drives: the base's net of that name, or a new one
proc target {name} {
    global nets net_map block
    if {[dict exists $net_map $name]} { return [dict get $net_map $name] }
    set net [$block findNet $name]
    # a new net never takes over a net of the base that has its name
    if {$net eq "NULL" || [lindex [dict get $nets $name] 0] eq "new"} {
        set net_name $name
        while {[$block findNet $net_name] ne "NULL"} { append net_name _eco }
        set net [odb::dbNet_create $block $net_name]
    }
    dict set net_map $name $net
    return $net
}

# spares and their tie nets are kept from optimization; an edit lifts that
# for its moment
proc editable {iterm target body} {
    set inst [$iterm getInst]
    set held {}
    foreach object [list $inst [$iterm getNet] $target] {
        if {$object eq "NULL" || $object eq ""} continue
        if {[$object isDoNotTouch]} {
            lappend held $object
            $object setDoNotTouch 0
        }
    }
    uplevel 1 $body
    foreach object $held { $object setDoNotTouch 1 }
}

set attached {}
proc attach {iterm net} {
    editable $iterm $net {
        if {[$iterm getNet] ne "NULL"} {
            touch [$iterm getNet]
            $iterm disconnect
        }
        $iterm connect $net
    }
    touch $net
    lappend ::attached $iterm
}

# an output onto a net, whose other drivers go dead
set dead {}
proc drive {iterm net} {
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && $other ne $iterm} {
            lappend ::dead "[[$other getInst] getName]/[[$other getMTerm] getName] from [$net getName]"
            editable $other $net { $other disconnect }
        }
    }
    attach $iterm $net
}

# registers onto spare flip-flops: D and the loads of QN; the clock stays
# on the cluster's gate, whose enable moves to the high tie
dict for {name entry} $registers {
    lassign $entry master port enable connections
    set spare [$block findInst [dict get $chosen $name]]
    set cluster [lindex [dict get $spares [$spare getName]] 0]
    dict set net_map [dict get $connections QN] [[$spare findITerm QN] getNet]
    set gate [dict get $clusters $cluster gate]
    attach [$gate findITerm ENA] [high_net $cluster]
}
dict for {name entry} $registers {
    lassign $entry master port enable connections
    set spare [$block findInst [dict get $chosen $name]]
    set cluster [lindex [dict get $spares [$spare getName]] 0]
    attach [$spare findITerm D] [resolve [dict get $connections D] $cluster [centre_of $spare]]
    touch [[$spare findITerm QN] getNet]
}

# A used spare flip-flop takes the name of the register that it holds, in
# place and size unchanged, so that the equivalence proof pairs it with the
# register of the changed netlist.
set renamed {}
dict for {name entry} $registers {
    set spare [$block findInst [dict get $chosen $name]]
    if {[$block findInst $name] ne "NULL"} { error "apply: the routed base has a cell $name already" }
    lappend renamed [list [$spare getName] $name]
    $spare rename $name
}

# gates onto spare gates; an inverter may take a NAND2 whose B is tied
# high or a NOR2 whose B stays tied low (two pins of one net on a cell
# crowded the router)
dict for {name entry} $cells {
    lassign $entry master connections
    set choice [dict get $chosen $name]
    if {$choice eq "constant"} continue
    set spare [$block findInst $choice]
    set cluster [lindex [dict get $spares $choice] 0]
    set spare_master [[$spare getMaster] getName]
    if {$master ne $spare_master && [kind_of $spare_master] eq "NAND2"} {
        attach [$spare findITerm B] [high_net $cluster]
    }
    foreach {pin net_name} $connections {
        set iterm [$spare findITerm $pin]
        if {$iterm eq "NULL"} { error "apply: $choice ($spare_master) has no pin $pin for $name" }
        if {[$iterm isOutputSignal]} {
            drive $iterm [target $net_name]
        } else {
            attach $iterm [resolve $net_name $cluster [centre_of $spare]]
        }
    }
}

# Inputs of the base that move. Where repair put buffers between the base
# net and the pin, the first buffer moves instead, so that its chain keeps
# the pin's hold.
proc chain_head {iterm was} {
    set start $iterm
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq "NULL" || [$net getName] eq $was} { return $iterm }
        set loads [lmap other [$net getITerms] { if {[$other isInputSignal]} { set other } else continue }]
        if {[llength $loads] != 1} { return $start }
        set driver [driver_of_net $net]
        if {$driver eq "NULL" || [repeater_kind [[$driver getMaster] getName]] ne "buffer"} { return $start }
        set iterm [$driver findITerm A]
        set net [$iterm getNet]
    }
    return $start
}

set moved 0
set any_cluster [lindex [dict get $spares [lindex [dict keys $used] 0]] 0]
foreach move $moves {
    lassign $move inst_name pin now was
    set inst [base_cell $move]
    set iterm [$inst findITerm $pin]
    if {[$iterm isOutputSignal]} {
        attach $iterm [target $now]
    } else {
        attach [chain_head $iterm $was] [resolve $now $any_cluster [centre_of $inst]]
    }
    incr moved
}

# Long patch wires. Spares sit up to 60 um apart, and a patch net from a
# weak driver (a spare NAND2x1 or NOR2x1, or a register's QN) to inputs
# that the patch joined far off took over 100 ps at 1.5 GHz. Those inputs
# move to a spare driver (BUFx8) taken next to the driver, so that the base
# loads of a register keep their wire and the long wire gets a strong one.
set long_wires {}
set patched_inputs {}
foreach iterm $attached {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { dict lappend patched_inputs [[$iterm getNet] getName] $iterm }
}
dict for {net_name loads} $patched_inputs {
    set net [$block findNet $net_name]
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set driver [driver_of_net $net]
    if {$driver eq "NULL" || [drive_strength [[$driver getMaster] getName]] > $long_wire_strength} continue
    set place [centre_of $driver]
    set far [lmap iterm [lsort -unique $loads] {
        if {[$iterm getNet] eq $net && [distance $place [centre_of [$iterm getInst]]] > $long_wire_reach * $dbu} { set iterm } else continue
    }]
    if {![llength $far]} continue
    set spare [nearest_spare $place [list $long_wire_driver]]
    if {$spare eq "" || [distance $place [lindex [dict get $spares $spare] 2]] > $spare_reach * $dbu} continue
    set buffer [$block findInst $spare]
    set long_net [odb::dbNet_create $block eco_long_wire[llength $long_wires]]
    attach [$buffer findITerm A] $net
    drive [$buffer findITerm Y] $long_net
    foreach iterm $far { attach $iterm $long_net }
    dict set used $spare "$net_name (long wire)"
    lappend long_wires [format "%s from %s: %s takes %d inputs" $net_name [$driver getName] $spare [llength $far]]
}
puts "apply: [llength $long_wires] long patch wires take a spare driver"

# Hold of the new registers. Two flip-flops of one cluster share its clock
# gate, so a register loaded from its neighbour through the reset gate alone
# can miss hold at FF. One whose D keeps less than hold_pad_margin here (base
# parasitics, the changed wires estimated) takes a spare buffer in front of D,
# if its setup can spare setup_pad_margin.
set pads {}
dict for {name entry} $registers {
    set d_pin [get_pins -quiet $name/D]
    if {![llength $d_pin]} { error "apply: no D pin on $name" }
    set hold_path [lindex [find_timing_paths -path_delay min -to $d_pin] 0]
    set setup_path [lindex [find_timing_paths -path_delay max -to $d_pin] 0]
    if {$hold_path eq "" || $setup_path eq ""} { error "apply: no timed path into $name/D" }
    set hold [get_property $hold_path slack]
    set setup [get_property $setup_path slack]
    if {$hold >= $hold_pad_margin || $setup < $setup_pad_margin} continue
    set register [$block findInst $name]
    set d_iterm [$register findITerm D]
    set spare [nearest_spare [centre_of $register] [list $pad_buffer]]
    if {$spare eq ""} { error "apply: no spare buffer left for the hold of $name" }
    set buffer [$block findInst $spare]
    set pad_net [odb::dbNet_create $block eco_hold_pad[llength $pads]]
    attach [$buffer findITerm A] [$d_iterm getNet]
    drive [$buffer findITerm Y] $pad_net
    attach $d_iterm $pad_net
    dict set used $spare "$name (hold)"
    lappend pads [format "%s %s hold %.1f ps setup %.1f ps" $name $spare $hold $setup]
}
puts "apply: [llength $pads] new registers take a spare buffer for hold"

# report
set out [open $dir/patch.rpt w]
set by_master {}
set by_cluster {}
dict for {spare name} $used {
    lassign [dict get $spares $spare] cluster master place
    dict incr by_master $master
    dict lappend by_cluster $cluster $spare
}
puts $out [format "spare cells used %d of %d, registers %d, cells %d (%d copies), inputs moved %d" \
    [dict size $used] [dict size $spares] [dict size $registers] [expr {[dict size $used] - [dict size $registers]}] $copies $moved]
dict for {master count} $by_master { puts $out [format "  %-24s %3d" $master $count] }
dict for {cluster list} $by_cluster {
    puts $out "cluster $cluster ([dict get $clusters $cluster clock]): [llength $list] used"
    foreach spare $list {
        set inst [$block findInst $spare]
        if {$inst eq "NULL"} { set inst [$block findInst [dict get $used $spare]] }
        set place [centre_of $inst]
        set farthest 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} { set farthest [expr {max($farthest, [distance $place [centre_of [$other getInst]]])}] }
            }
        }
        puts $out [format "  %-40s %-48s farthest pin %.1f um" $spare [dict get $used $spare] [expr {double($farthest) / $dbu}]]
    }
}
puts $out "spare drivers on long patch wires: [llength $long_wires]"
foreach entry $long_wires { puts $out "  $entry" }
puts $out "hold buffers in front of new registers: [llength $pads]"
foreach entry $pads { puts $out "  $entry" }
puts $out "outputs disconnected from nets that spares now drive: [llength $dead]"
foreach entry $dead { puts $out "  $entry" }
puts $out "nets changed: [dict size $changed]"
close $out

set out [open $dir/renamed.txt w]
foreach pair $renamed { puts $out $pair }
close $out

set out [open $dir/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] { puts $out $name }
close $out
puts "apply: [dict size $used] spares used, [dict size $changed] nets changed, [llength $dead] outputs disconnected"

save_stage apply 1
