# clock arrivals of SRAMs against their column's registers, and of abutting tiles
proc mean_arrival {pins corner} {
    set values {}
    foreach pin $pins {
        set window [clock_arrival $pin core_clk $corner]
        if {[llength $window]} { lappend values [expr {([lindex $window 0] + [lindex $window 1]) / 2}] }
    }
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc report_clock_arrival {file} {
    global srams sram_column_pattern stage_register_pattern
    set registers {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        if {[get_property [$pin instance] ref_name] eq $::sram_master} continue
        if {[regexp $stage_register_pattern [get_full_name [$pin instance]] -> column]} {
            dict lappend registers $column $pin
        }
    }
    set macros {}
    foreach inst $srams {
        regexp $sram_column_pattern [$inst getName] -> column
        dict lappend macros $column [get_pins [$inst getName]/clk]
    }
    set out [open $file w]
    set found {}
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
        foreach column [lsort -integer [dict keys $macros]] {
            set mean [mean_arrival [dict get $registers $column] $corner]
            # The window holds the column's mean here; the tree's estimate
            # misses a single SRAM's routed lead by up to 10 ps, and flat
            # timing holds each SRAM.
            dict lappend found $corner [expr {$mean - [mean_arrival [dict get $macros $column] $corner]}]
            foreach pin [dict get $macros $column] {
                set lead [expr {$mean - [mean_arrival [list $pin] $corner]}]
                puts $out [format "%-6s column %d: %s clocked %.1f ps before its stage registers" $corner $column \
                    [get_full_name [$pin instance]] $lead]
            }
        }
        for {set tile 0} {$tile < 15} {incr tile} {
            set next [expr {$tile + 1}]
            set difference [expr {[mean_arrival [get_pins u_tile_$next/clk] $corner]
                - [mean_arrival [get_pins u_tile_$tile/clk] $corner]}]
            dict lappend found tiles [expr {abs($difference)}]
            puts $out [format "%-6s tiles %2d and %2d: clock pins %+.1f ps apart" $corner $tile $next $difference]
        }
    }
    close $out
    return $found
}
