source [file join [file dirname [info script]] .. common session.tcl]
source [file join [file dirname [info script]] .. sgm_top config.tcl]
source [file join [file dirname [info script]] config.tcl]

# Only the nets that the change touched are routed. The router would move
# neighbours, clock trunks too, to make room, and neither fixed wires nor
# dont_touch stop it. So every other net is held as a special net, its
# shapes as special wires, in a session read from the DEF, and only the
# changed nets' new wiring goes back into the layout.
read_physical_views
read_def [file join [stage_dir apply] apply.def]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set dir [stage_dir route]

set changed {}
set names [split [string trim [read_file [file join [stage_dir apply] changed_nets.txt]]] \n]
# Held nets that the router named in a violation of an earlier round are
# routed again with the changed ones, and the record lists them.
set released [file join $dir released_nets.txt]
if {[file exists $released]} {
    set names [concat $names [split [string trim [read_file $released]] \n]]
}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "route: no net $name" }
    dict set changed $name $net
}

# changed nets lose their wires, the others are held
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {[dict exists $changed [$net getName]]} {
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        continue
    }
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set origin [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$origin xMin]}] [expr {[$shape yMin] - [$origin yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "route: [dict size $changed] changed nets, $held nets held"

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_report_file $dir/congestion.rpt
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $dir/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
set violations [detailed_route_num_drvs]
puts "route: $violations violations left"
write_def $dir/routed.def

# Held signal nets with shapes within release_reach um of a violation are
# listed for the next round, which routes them again with the changed ones.
# Clock nets are never released.
if {$violations > 0} {
    set windows {}
    foreach line [split [read_file $dir/drc.rpt] \n] {
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
            set reach [expr {$release_reach * $dbu}]
            lappend windows [list [expr {round($x1 * $dbu - $reach)}] [expr {round($y1 * $dbu - $reach)}] \
                                 [expr {round($x2 * $dbu + $reach)}] [expr {round($y2 * $dbu + $reach)}]]
        }
    }
    set nearby {}
    foreach net [$block getNets] {
        if {![$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [dict exists $changed [$net getName]]} continue
        foreach special [$net getSWires] {
            foreach box [$special getWires] {
                foreach window $windows {
                    lassign $window u0 v0 u1 v1
                    if {[$box xMax] >= $u0 && [$box xMin] <= $u1 && [$box yMax] >= $v0 && [$box yMin] <= $v1} {
                        dict set nearby [$net getName] 1
                    }
                }
            }
        }
    }
    set out [open $dir/nearby_nets.txt w]
    foreach name [dict keys $nearby] { puts $out $name }
    close $out
    error "detailed routing left $violations violations, see $dir/drc.rpt; [dict size $nearby] held nets lie beside them"
}
