source [file join [file dirname [info script]] .. common session.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] config.tcl]

open_stage eco $clock_wire_layer
set dir [stage_dir final]
follow_tree

# fill
# Filler cells carry no metal above the rails, so they go in after routing.
filler_placement $fill_cells
global_connect
check_placement -verbose

# the chains as routed, with repair's buffers and inverters on them
set tile_chain [read_file [required_setting TILE_SCAN_REPORT]]
if {![regexp {: (\d+) of \d+ scan flops, (\d+) inversions} $tile_chain -> tile_scan_flops tile_scan_inversions]} {
    error "final: no chain line in the tile's chain report"
}
check_block_chains $scan_chains $tile_scan_flops $tile_scan_inversions $dir/scan_check.rpt

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage final 1
write_def $dir/$::level.def
write_verilog $dir/$::level.v

extract_parasitics -ext_model_file [required_setting RCX_RULES]
write_spef $dir/$::level.spef
read_spef $dir/$::level.spef
follow_tree
report_timing_summary $dir final
report_utilization $dir final
run_hook final
