source [file join [file dirname [info script]] .. common session.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] config.tcl]

open_stage floorplan
set dir [stage_dir place]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# port buffers
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# density from the cells after the scan swap
set core [$block getCoreArea]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {$area / ([$core dx] * double([$core dy]) / $dbu / $dbu)}]
set density [expr {min($utilization + $density_margin, $max_density)}]
puts [format "place: utilization %.3f, target density %.3f" $utilization $density]

# global placement
run_hook pre_place
global_placement -timing_driven -routability_driven -density $density

# scan chain
stitch_scan_chain scan_in scan_out $port_buffer $scan_band_height $dir/scan_chain.rpt
check_scan_chain scan_in scan_out $dir/scan_check.rpt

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

# congestion estimate, not saved
global_route -allow_congestion -congestion_report_file $dir/congestion.rpt -verbose
