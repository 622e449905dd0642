source [file join [file dirname [info script]] .. common session.tcl]
source [file join [file dirname [info script]] .. common clock.tcl]
source [file join [file dirname [info script]] config.tcl]

open_stage place $clock_wire_layer
set dir [stage_dir cts]

# clock tree
run_hook pre_cts
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

estimate_parasitics -placement
follow_tree
report_clock_skew -digits 1 > $dir/skew.rpt
report_clock_latency -digits 1 > $dir/latency.rpt

# repair
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
follow_tree
report_timing_summary $dir cts
report_utilization $dir cts
lassign [report_port_register_arrival core_clk $dir/port_registers.rpt {min_*}] loop_offset port_offset
puts [format "cts: loop port registers within %.1f ps of the mean, all port registers within %.1f ps" $loop_offset $port_offset]
if {$loop_offset > $loop_register_window || $port_offset > $port_register_window} {
    error "port registers lie outside their windows of $loop_register_window and $port_register_window ps"
}
run_hook cts
save_stage cts 1
