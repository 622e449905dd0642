source [file join [file dirname [info script]] .. common session.tcl]
source [file join [file dirname [info script]] config.tcl]

open_stage cts $clock_wire_layer
set dir [stage_dir route]
follow_tree

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
run_hook pre_global_route
global_route -congestion_report_file $dir/congestion.rpt -verbose

# repair on global routes
estimate_parasitics -global_routing
follow_tree
report_timing_summary $dir global_route
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

# detailed route
run_hook pre_detailed_route
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $dir/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
set violations [detailed_route_num_drvs]
puts "route: $violations violations left"

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file [required_setting RCX_RULES]
follow_tree
report_timing_summary $dir route
report_utilization $dir route
report_wire_length -summary > $dir/wire_length.rpt
run_hook route
save_stage route 1
if {$violations > 0} { error "detailed routing left $violations violations, see $dir/drc.rpt" }
