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

# The stage registers of each column, by column, for the leads above.
proc column_stage_registers {} {
    global stage_register_pattern
    set registers {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        if {[get_property [$pin instance] ref_name] eq $::sram_master} continue
        if {[regexp $stage_register_pattern [get_full_name [$pin instance]] -> column]} {
            dict lappend registers $column $pin
        }
    }
    return $registers
}

# {SRAM lead} at FF, each SRAM's lead against its column's stage registers
proc sram_leads {} {
    global srams sram_column_pattern
    set registers [column_stage_registers]
    set leads {}
    set means {}
    foreach inst $srams {
        regexp $sram_column_pattern [$inst getName] -> column
        if {![dict exists $means $column]} { dict set means $column [mean_arrival [dict get $registers $column] fast] }
        dict set leads [$inst getName] [expr {[dict get $means $column] - [mean_arrival [list [get_pins [$inst getName]/clk]] fast]}]
    }
    return $leads
}

# the cell that clocks an SRAM alone, or NULL
proc sram_leaf {inst} {
    set net [[$inst findITerm clk] getNet]
    set leaf [driver_of_net $net]
    if {$leaf eq "NULL" || [llength [$net getITerms]] != 2} { return NULL }
    return $leaf
}

# At the tree stage, on globally routed clock nets, each SRAM's lead at FF is
# brought to aim, round by round. Where it misses by more than the tolerance,
# its own leaf buffer takes the size and flavour nearest the aim, an L cell
# within the tolerance first, so that the trim after routing keeps a flavour
# step each way. Returns the leads of the last round.
proc aim_sram_leads {aim tolerance sizes rounds report} {
    global srams
    set db [ord::get_db]
    set block [ord::get_db_block]
    set out [open $report w]
    for {set round 1} {1} {incr round} {
        route_for_leads
        set leads [sram_leads]
        set misses 0
        dict for {name lead} $leads { if {abs($lead - $aim) > $tolerance} { incr misses } }
        puts $out [format "round %d: %d of %d SRAMs outside %.1f +- %.1f ps, leads %.1f to %.1f ps" $round $misses \
            [dict size $leads] $aim $tolerance [tcl::mathfunc::min {*}[dict values $leads]] [tcl::mathfunc::max {*}[dict values $leads]]]
        if {$round > $rounds} break
        set moved 0
        foreach inst $srams {
            set name [$inst getName]
            set lead [dict get $leads $name]
            if {abs($lead - $aim) <= $tolerance} continue
            set leaf [sram_leaf $inst]
            if {$leaf eq "NULL"} {
                puts $out [format "  %s lead %.1f ps, no leaf buffer of its own, not moved" $name $lead]
                continue
            }
            set pin [get_pins $name/clk]
            set mean [expr {$lead + [mean_arrival [list $pin] fast]}]
            set original [[$leaf getMaster] getName]
            set tried {}
            foreach flavour {L R SL} {
                foreach size $sizes {
                    set master [$db findMaster ${size}_ASAP7_75t_$flavour]
                    if {$master eq "NULL"} { error "aim_sram_leads: no cell ${size}_ASAP7_75t_$flavour" }
                    $leaf swapMaster $master
                    lappend tried [list [$master getName] $flavour [expr {$mean - [mean_arrival [list $pin] fast]}]]
                }
            }
            set best ""
            foreach candidate $tried {
                lassign $candidate cell flavour value
                set miss [expr {abs($value - $aim)}]
                set rank [expr {$flavour eq "L" && $miss <= $tolerance ? 0 : 1}]
                if {$best eq "" || $rank < [lindex $best 0] || ($rank == [lindex $best 0] && $miss < [lindex $best 1])} {
                    set best [list $rank $miss $cell $value]
                }
            }
            lassign $best rank miss cell value
            $leaf swapMaster [$db findMaster $cell]
            set action [expr {$cell eq $original ? "kept" : "to $cell"}]
            if {$cell ne $original} { incr moved }
            puts $out [format "  %s lead %.1f ps, %s %s %s, lead %.1f ps" $name $lead [$leaf getName] $original $action $value]
        }
        if {!$moved} break
        detailed_placement
    }
    set final [sram_leads]
    foreach inst $srams {
        set leaf [sram_leaf $inst]
        set cell [expr {$leaf eq "NULL" ? "no leaf buffer of its own" : "[$leaf getName] [[$leaf getMaster] getName]"}]
        puts $out [format "%s lead %.1f ps, %s" [$inst getName] [dict get $final [$inst getName]] $cell]
    }
    close $out
    return $final
}
