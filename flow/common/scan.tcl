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
