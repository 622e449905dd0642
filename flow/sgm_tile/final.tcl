source [file join [file dirname [info script]] .. common session.tcl]
source [file join [file dirname [info script]] .. common clock.tcl]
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

extract_parasitics -for_timing -ext_model_file [required_setting RCX_RULES]
follow_tree
report_timing_summary $dir final
report_utilization $dir final
lassign [report_port_register_arrival core_clk $dir/port_registers.rpt {min_*}] loop_offset port_offset
puts [format "final: loop port registers within %.1f ps of the mean, all port registers within %.1f ps" $loop_offset $port_offset]
check_scan_chain scan_in scan_out $dir/scan_check.rpt
run_hook final

save_stage final 1
write_def $dir/$::level.def
write_verilog $dir/$::level.v
