source [file join [file dirname [info script]] .. common session.tcl]
source [file join [file dirname [info script]] .. common clock.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] arrival.tcl]
source [file join [file dirname [info script]] sram_trim.tcl]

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

# SRAM leads on the extracted wires, where a level asks for a trim
if {[llength $sram_trim]} {
    set srams [lmap inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $sram_master} continue
        set inst
    }]
    puts "eco: [trim_sram_leads $sram_trim $dir/sram_trim.rpt] SRAM leaf buffers of another flavour"
}
report_timing_summary $dir eco
report_utilization $dir eco
save_stage eco 1
