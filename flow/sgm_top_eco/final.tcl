source [file join [file dirname [info script]] .. common session.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] .. sgm_top config.tcl]
source [file join [file dirname [info script]] config.tcl]

# the changed top from the spliced DEF: the base's wires and the changed
# nets' new ones
read_physical_views
read_timing_views
read_def [file join [stage_dir route] $::level.def]
read_constraints
set_wire_values $clock_wire_layer
set_dont_use [required_setting DONT_USE]
set dir [stage_dir final]
check_placement -verbose

# the chains, with the used spare flip-flops on them
set tile_chain [read_file [required_setting TILE_SCAN_REPORT]]
if {![regexp {: (\d+) of \d+ scan flops, (\d+) inversions} $tile_chain -> tile_scan_flops tile_scan_inversions]} {
    error "final: no chain line in the tile's chain report"
}
check_block_chains $scan_chains $tile_scan_flops $tile_scan_inversions $dir/scan_check.rpt

save_stage final 1
write_def $dir/$::level.def
write_verilog $dir/$::level.v

extract_parasitics -ext_model_file [required_setting RCX_RULES]
write_spef $dir/$::level.spef
read_spef $dir/$::level.spef
follow_tree
report_timing_summary $dir final
report_utilization $dir final

# the touched paths after the change
source [file join [file dirname [info script]] paths.tcl]
set moves {}
foreach line [split [string trim [read_file [required_setting PATCH_FILE]]] \n] {
    if {[lindex $line 0] eq "pin"} { lappend moves [lrange $line 1 end] }
}
set registers [lmap pair [split [string trim [read_file [file join [stage_dir apply] renamed.txt]]] \n] { lindex $pair 1 }]
report_changed_paths $dir/changed_paths.rpt $moves $registers
