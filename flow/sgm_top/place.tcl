source [file join [file dirname [info script]] .. common session.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] config.tcl]

open_stage floorplan
set dir [stage_dir place]

# port buffers
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# global placement
run_hook pre_place
global_placement -timing_driven -routability_driven -density $place_density

# scan chains by location: chain i through its share of the core flops and
# tile i, the last chain through the APB domain
stitch_block_chains $tile_pattern $core_clock_port $apb_clock_port $sync_first_stage $sync_second_stage \
    $port_buffer $dir/scan_chain.rpt
set tile_chain [read_file [required_setting TILE_SCAN_REPORT]]
if {![regexp {: (\d+) of \d+ scan flops, (\d+) inversions} $tile_chain -> tile_scan_flops tile_scan_inversions]} {
    error "place: no chain line in the tile's chain report"
}
check_block_chains $scan_chains $tile_scan_flops $tile_scan_inversions $dir/scan_check.rpt

# repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_timing_summary $dir place
report_utilization $dir place
run_hook place
save_stage place 1

# congestion estimate of the placed design, not saved
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -allow_congestion -congestion_report_file $dir/overflow.rpt -verbose
