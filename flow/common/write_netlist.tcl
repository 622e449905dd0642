source [file join [file dirname [info script]] session.tcl]

read_db [required_setting NETLIST_ODB]

# physical-only cells
# Fill, decap, tap and end cells have no logic pins, so they stay out of the
# netlist that the equivalence proof reads.
set physical_types {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST
    ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in $physical_types} {
            lappend physical_cells [$master getName]
        }
    }
}

set removed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $physical_cells} { incr removed }
}
puts "netlist: [llength [[ord::get_db_block] getInsts]] instances, $removed physical-only left out"

write_verilog -remove_cells $physical_cells [required_setting NETLIST_OUT]
