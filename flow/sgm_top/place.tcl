source [file join [file dirname [info script]] .. common session.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]
source [file join [file dirname [info script]] scan_tail.tcl]
source [file join [file dirname [info script]] config.tcl]

open_stage floorplan
set dir [stage_dir place]

# port buffers
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# global placement
run_hook pre_place
global_placement -timing_driven -routability_driven -density $place_density

# spare cells, before the chains so that their flops join them
place_spares $spare_pitch $core_clock_port $spare_modules $spare_mix $spare_gate $spare_tie $spare_high $spare_enable

# scan chains by location: chain i through its share of the core flops and
# tile i, the last chain through the APB domain
stitch_block_chains $tile_pattern $core_clock_port $apb_clock_port $sync_first_stage $sync_second_stage \
    $port_buffer $dir/scan_chain.rpt
if {$scan_chain_ends} {
    move_chain_ends $tile_pattern $sync_first_stage $dir/scan_ends.rpt
}
set tile_chain [read_file [required_setting TILE_SCAN_REPORT]]
if {![regexp {: (\d+) of \d+ scan flops, (\d+) inversions} $tile_chain -> tile_scan_flops tile_scan_inversions]} {
    error "place: no chain line in the tile's chain report"
}
check_block_chains $scan_chains $tile_scan_flops $tile_scan_inversions $dir/scan_check.rpt

# tile pin buffers
# The tiles are closed for a BUFx2 driving each input from a short wire and
# at most 4 fF on each output. Every tile pin that the top drives or loads
# gets a buffer of its own beside it, and the net between pin and buffer is
# left alone by repair. Without them the routed top gave up to 139 ps of
# transition at the tile inputs and 24 fF on the outputs at SS. The clock,
# the strapped tile number and pins on a constant or on no other pin get none.
# A link between neighbours that face each other across a plain channel gets
# none either, because the channel has no rows, and its net is left alone.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tile_pin_count 0
set tile_link_count 0
foreach pin [get_pins $tile_instances/*] {
    if {[regsub {\[\d+\]$} [get_property $pin name] ""] in $tile_pins_unbuffered} continue
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || [llength [get_pins -of_objects $net]] < 2} continue
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] in {POWER GROUND}} continue
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver ne "" && [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} continue

    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} { error "place: no shape for [get_full_name $pin]" }
    set others [lsearch -all -inline -not -exact [get_pins -of_objects $net] $pin]
    if {[llength $others] == 1 && [get_property [get_cells -of_objects $others] ref_name] eq "sgm_tile"} {
        lassign [[sta::sta_to_db_pin $others] getAvgXY] found u v
        if {abs($u - $x) + abs($v - $y) < $tile_link_reach * $dbu} {
            set_dont_touch $net
            incr tile_link_count
            continue
        }
    }
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    if {[get_property $pin direction] eq "input"} {
        set buffer [insert_buffer -buffer_cell $tile_input_buffer -load_pins [list $pin] -location $location \
            -buffer_name tile_pin_buffer -net_name tile_pin]
    } else {
        set buffer [insert_buffer -buffer_cell $tile_output_buffer -net $net -location $location \
            -buffer_name tile_pin_buffer -net_name tile_pin]
    }
    set_dont_touch $buffer
    set_dont_touch [get_nets -of_objects $pin]
    incr tile_pin_count
}
puts "place: $tile_pin_count tile pin buffers, $tile_link_count link pins across a channel"

# repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# The transition at a tile's input pin follows the one into its pin buffer.
# Where a level holds that (tile_buffer_input_slew, ps at SS), each pin
# buffer fed more slowly gets a buffer of its own beside it.
if {$tile_buffer_input_slew ne ""} {
    set slow_inputs {}
    foreach pin [get_pins tile_pin_buffer*/A] {
        if {[get_property $pin slew_max] > $tile_buffer_input_slew} { lappend slow_inputs $pin }
    }
    foreach pin $slow_inputs {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set pin_buffer [get_cells -of_objects $pin]
        unset_dont_touch $pin_buffer
        set feed [insert_buffer -buffer_cell $tile_input_buffer -load_pins [list $pin] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name tile_pin_feed -net_name tile_pin_feed]
        set_dont_touch $pin_buffer
        set_dont_touch $feed
    }
    puts "place: [llength $slow_inputs] tile pin buffers fed through a buffer beside them"
    estimate_parasitics -placement
}

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose
report_spares $dir/spares.rpt

# The later legalizations would push the tile pin buffers away from their
# pins to make room for hold and tree buffers, so they stay where they are.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match tile_pin_buffer* [$inst getName]]} { $inst setPlacementStatus FIRM }
}

estimate_parasitics -placement
report_timing_summary $dir place
report_utilization $dir place
run_hook place
save_stage place 1

# congestion estimate of the placed design, not saved
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -allow_congestion -congestion_report_file $dir/overflow.rpt -verbose
