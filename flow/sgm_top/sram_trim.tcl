# Brings each SRAM's routed clock lead at FF into a window by the threshold
# flavour of the buffer that clocks it alone. The flavours share footprint
# and pins, so the placement and the wires stay as they are: a slower buffer
# clocks the SRAM later and takes its lead down, a faster one takes it up.
proc sram_leaf_flavours {master} {
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> base flavour]} { return {} }
    list $flavour ${base}R ${base}L ${base}SL
}

proc trim_sram_leads {window report} {
    global srams stage_register_pattern sram_column_pattern
    lassign $window low high
    set registers {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        if {[get_property [$pin instance] ref_name] eq $::sram_master} continue
        if {[regexp $stage_register_pattern [get_full_name [$pin instance]] -> column]} {
            dict lappend registers $column $pin
        }
    }
    set db [ord::get_db]
    set out [open $report w]
    set changed 0
    foreach inst $srams {
        regexp $sram_column_pattern [$inst getName] -> column
        set pin [get_pins [$inst getName]/clk]
        set mean [mean_arrival [dict get $registers $column] fast]
        set lead [expr {$mean - [mean_arrival [list $pin] fast]}]
        set net [[$inst findITerm clk] getNet]
        set leaf [driver_of_net $net]
        set line [format "%s lead %.1f ps" [$inst getName] $lead]
        if {$lead >= $low && $lead <= $high} {
            puts $out "$line, kept"
            continue
        }
        if {$leaf eq "NULL" || [llength [$net getITerms]] != 2} {
            puts $out "$line, no leaf buffer of its own"
            continue
        }
        lassign [sram_leaf_flavours [[$leaf getMaster] getName]] flavour slow mid fast
        if {$flavour eq ""} {
            puts $out "$line, [[$leaf getMaster] getName] has no other flavour"
            continue
        }
        # one step towards the window: L to R or SL, SL to L, R to L
        set target [dict get [expr {$lead > $high ? [list L $slow SL $mid R $slow] : [list L $fast R $mid SL $fast]}] $flavour]
        if {$target eq [[$leaf getMaster] getName]} {
            puts $out "$line, [$leaf getName] is the last flavour already"
            continue
        }
        $leaf swapMaster [$db findMaster $target]
        set after [expr {$mean - [mean_arrival [list $pin] fast]}]
        puts $out [format "%s, %s to %s, lead %.1f ps" $line [$leaf getName] $target $after]
        incr changed
    }
    close $out
    return $changed
}
