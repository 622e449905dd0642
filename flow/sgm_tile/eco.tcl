source [file join [file dirname [info script]] .. common session.tcl]
source [file join [file dirname [info script]] config.tcl]

open_stage route $clock_wire_layer
set dir [stage_dir eco]

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file [required_setting RCX_RULES]
follow_tree
report_timing_summary $dir before

# Repair on the global routes leaves a few ends short once the wires are
# extracted and the port references move with them, so the routed design is
# repaired again on extracted wires and routed around each change.
set ::eco_repaired 0
run_hook eco
if {!$::eco_repaired} { error "eco: no hook repaired the routed design" }

extract_parasitics -for_timing -ext_model_file [required_setting RCX_RULES]
follow_tree

# A port path that the repair leaves short of 0 (with the spare cells, the
# launching register's clock sat late on its tap, and the repair's rounds on
# it were undone for too little gain) gets the SLVT twin of its launching
# register and of the cells between it and the port. The twins have the same
# outline and pins, so the wires stay.
proc fast_twin {master_name} {
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master_name -> base flavor]} { return "" }
    return [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
}
set swapped {}
foreach path [find_timing_paths -path_delay max -group_path_count 50 -slack_max 0] {
    set end [get_full_name [get_property $path endpoint]]
    if {[llength [get_ports -quiet $end]] == 0} { continue }
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[llength [get_ports -quiet [get_full_name $pin]]] > 0} { continue }
        set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
        if {$inst eq "NULL" || [lsearch -exact $swapped [$inst getName]] >= 0} { continue }
        set twin [fast_twin [[$inst getMaster] getName]]
        if {$twin eq "" || $twin eq "NULL"} { continue }
        puts "eco: [$inst getName] [[$inst getMaster] getName] -> [$twin getName] (port $end, slack [get_property $path slack])"
        $inst swapMaster $twin
        lappend swapped [$inst getName]
    }
}
# Ports named in fast_port_paths get the same on their worst path whatever its
# slack in the tile, where the top leaves them less than the tile's budget.
proc swap_path_twins {path reason} {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[llength [get_ports -quiet [get_full_name $pin]]] > 0} { continue }
        set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
        if {$inst eq "NULL" || [lsearch -exact $::swapped [$inst getName]] >= 0} { continue }
        set twin [fast_twin [[$inst getMaster] getName]]
        if {$twin eq "" || $twin eq "NULL"} { continue }
        puts "eco: [$inst getName] [[$inst getMaster] getName] -> [$twin getName] ($reason, slack [get_property $path slack])"
        $inst swapMaster $twin
        lappend ::swapped [$inst getName]
    }
}
puts "eco: [llength $swapped] cells on short port paths take their SLVT twin"
set fast_count [llength $swapped]
foreach port_name $fast_port_paths {
    set ports [get_ports -quiet $port_name]
    if {![llength $ports]} { error "eco: fast_port_paths names $port_name, which matches no port" }
    foreach port $ports {
        set paths [find_timing_paths -path_delay max -to $port -group_path_count 1]
        if {![llength $paths]} { error "eco: no timed path to [get_full_name $port]" }
        swap_path_twins [lindex $paths 0] "port [get_full_name $port], fast_port_paths"
    }
}
puts "eco: [expr {[llength $swapped] - $fast_count}] cells on the paths of fast_port_paths take their SLVT twin"
if {[llength $swapped] > 0} {
    extract_parasitics -for_timing -ext_model_file [required_setting RCX_RULES]
    follow_tree
}
report_timing_summary $dir eco
report_utilization $dir eco
save_stage eco 1
