proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set; run the check through make" }
    return $::env($name)
}

set role [required CONTEXT_ROLE]
set corner [required CONTEXT_CORNER]
set out [open [required CONTEXT_REPORT].tmp w]

proc line {args} {
    puts $::out [join $args " "]
}

proc value {object property} {
    set result [get_property $object $property]
    if {$result eq "" || abs($result) > 1e6} { error "no $property at [get_full_name $object]" }
    return [format %.3f $result]
}

proc slews {object} {
    set values {}
    foreach kind {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
        lappend values [value $object $kind]
    }
    return $values
}

# Pin capacitance of the loads and the wire, without the driver's own pin.
# report_net gives a range where rise and fall differ, and the larger counts.
proc net_load {net} {
    with_output_to_variable text { report_net -digits 4 [get_full_name $net] }
    if {![regexp {Wire capacitance: (?:[-0-9.]+-)?([-0-9.]+)} $text -> load]} {
        error "no wire capacitance for [get_full_name $net]"
    }
    if {![regexp {Load pins\n(.*)} $text -> loads]} { return $load }
    foreach row [split $loads \n] {
        if {[string trim $row] eq ""} continue
        if {![regexp {(?:[-0-9.]+-)?([-0-9.]+)$} [string trim $row] -> cap]} {
            error "load pin line not understood: $row"
        }
        set load [expr {$load + $cap}]
    }
    return [format %.3f $load]
}

proc base_name {name} {
    regsub {\[\d+\]$} $name ""
}

foreach lib [required [dict get {slow SS_LIBS fast FF_LIBS} $corner]] {
    read_liberty $lib
}

if {$role eq "tile"} {
    # the tile as its own sign-off sees it
    read_verilog [required CONTEXT_TILE_NETLIST]
    link_design sgm_tile
    read_spef [required CONTEXT_TILE_SPEF]
    set ::clock_tree_built 1
    read_sdc [required CONTEXT_TILE_SDC]
    set_propagated_clock [all_clocks]
    line role tile corner $corner

    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[get_property $port direction] eq "input"} {
            if {$name eq "clk"} {
                line clock $name {*}[slews $port]
            } else {
                line input $name {*}[slews $port]
            }
        } else {
            set net [get_nets -quiet $name]
            if {[llength $net] != 1} { error "no net on output $name" }
            with_output_to_variable text { report_net -digits 4 $name }
            set pattern "\n *[string map {[ \\[ ] \\]} $name] output port pin (?:(\[-0-9.\]+)-)?(\[-0-9.\]+)"
            if {![regexp $pattern $text -> low high]} { error "no port load in report_net of $name" }
            if {$low eq ""} { set low $high }
            line output $name $low $high
        }
    }
} elseif {$role eq "top"} {
    # the routed top with the tile's timing view, as the top's sign-off sees it
    read_liberty [required CONTEXT_TILE_LIB]
    read_liberty [required CONTEXT_SRAM_LIB]
    read_verilog [required CONTEXT_TOP_NETLIST]
    link_design [required CONTEXT_TOP]
    read_spef [required CONTEXT_TOP_SPEF]
    set ::clock_tree_built 1
    read_sdc [required CONTEXT_TOP_SDC]
    set_propagated_clock [all_clocks]
    line role top corner $corner

    set tiles [get_cells -filter "ref_name == sgm_tile" *]
    if {![llength $tiles]} { error "no sgm_tile instances in the top" }
    line tiles [llength $tiles]

    foreach tile $tiles {
        set instance [get_full_name $tile]
        foreach pin [get_pins -of_objects $tile] {
            set name [get_property $pin name]
            set net [get_nets -quiet -of_objects $pin]
            if {![llength $net]} {
                line open $instance $name
                continue
            }
            set db_net [sta::sta_to_db_net $net]
            if {[$db_net getSigType] in {POWER GROUND}} {
                line constant $instance $name supply
                continue
            }
            if {[get_property $pin direction] eq "input"} {
                set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
                if {$driver eq ""} {
                    line open $instance $name
                    continue
                }
                set cell [get_cells -of_objects $driver]
                set master [get_property $cell ref_name]
                if {[string match TIE* $master]} {
                    line constant $instance $name $master
                    continue
                }
                set kind [expr {$name eq "clk" ? "clock" : "input"}]
                line $kind $instance $name {*}[slews $pin] [get_full_name $driver] $master
                if {$kind eq "clock"} {
                    line arrival $instance [value $pin arrival_min_rise] [value $pin arrival_max_rise]
                }
            } else {
                line output $instance $name [net_load $net] [llength [get_pins -of_objects $net]]
            }
        }
    }

    # tile to tile links, traced back through the buffers between them
    foreach tile $tiles {
        set instance [get_full_name $tile]
        foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
            set net [get_nets -quiet -of_objects $pin]
            for {set depth 0} {$depth < 8 && [llength $net]} {incr depth} {
                set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
                if {$driver eq ""} break
                set cell [get_cells -of_objects $driver]
                set master [get_property $cell ref_name]
                if {$master eq "sgm_tile"} {
                    line link [get_full_name $cell] [get_property $driver name] $instance [get_property $pin name]
                    break
                }
                if {![string match BUF* $master] && ![string match HB* $master]} break
                set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
            }
        }
    }
} else {
    error "CONTEXT_ROLE must be tile or top"
}

line end
close $out
file rename -force [required CONTEXT_REPORT].tmp [required CONTEXT_REPORT]
