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

# loop pin buffers
# The tiles are closed with a BUFx2 driving each input and 4 fF on each
# output. The min_in and min_out nets run to the centre of the die, so each
# tile pin gets a buffer of its own beside it, and the net between pin and
# buffer is left alone by repair. Without them, flat timing found up to
# 117 ps of transition at min_in and 26 fF on min_out at SS.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set loop_pin_count 0
foreach {pattern cell} $loop_pin_buffers {
    foreach pin [get_pins $pattern] {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        if {!$found} { error "place: no shape for [get_full_name $pin]" }
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        if {[get_property $pin direction] eq "input"} {
            set buffer [insert_buffer -buffer_cell $cell -load_pins [list $pin] -location $location \
                -buffer_name loop_pin_buffer -net_name loop_pin]
        } else {
            set buffer [insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -location $location \
                -buffer_name loop_pin_buffer -net_name loop_pin]
        }
        set_dont_touch $buffer
        set_dont_touch [get_nets -of_objects $pin]
        incr loop_pin_count
    }
}
puts "place: $loop_pin_count loop pin buffers"

# repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose

# The later legalizations would push the loop pin buffers away from their
# pins to make room for hold and tree buffers, so they stay where they are.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match loop_pin_buffer* [$inst getName]]} { $inst setPlacementStatus FIRM }
}

estimate_parasitics -placement
report_timing_summary $dir place
report_utilization $dir place
run_hook place
save_stage place 1

# congestion estimate of the placed design, not saved
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -allow_congestion -congestion_report_file $dir/overflow.rpt -verbose
