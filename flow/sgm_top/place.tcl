source [file join [file dirname [info script]] .. common session.tcl]
source [file join [file dirname [info script]] config.tcl]

open_stage floorplan
set dir [stage_dir place]

# port buffers
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# global placement
run_hook pre_place
global_placement -timing_driven -routability_driven -density $place_density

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
