source [file join [file dirname [info script]] .. common session.tcl]
source [file join [file dirname [info script]] config.tcl]

read_physical_views
read_timing_views
read_verilog [required_setting NETLIST]
link_design $::level

read_constraints
set_wire_values
set_dont_use [required_setting DONT_USE]

set dir [stage_dir setup]
check_setup -verbose > $dir/check_setup.rpt
report_utilization $dir setup

run_hook setup
save_stage setup
