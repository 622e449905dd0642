source [file join [file dirname [info script]] .. common session.tcl]
source [file join [file dirname [info script]] .. common pins.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] config.tcl]

open_stage setup
set dir [stage_dir floorplan]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# core size from the synthesized cell area
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {[info exists tile_die]} {
    # a grade that keeps another grade's outline sets the die directly
    lassign $tile_die die_width die_height
    set core_width [expr {$die_width - 2 * $core_margin}]
    set core_height [expr {$die_height - 2 * $core_margin}]
    foreach {size step} [list $core_width $core_width_step $core_height $core_height_step] {
        if {abs($size / $step - round($size / $step)) > 1e-6} {
            error "floorplan: core $core_width x $core_height um is off the $core_width_step x $core_height_step um grid"
        }
    }
} else {
    set side [expr {sqrt($cell_area / $core_utilization)}]
    set core_width [expr {ceil($side / $core_width_step) * $core_width_step}]
    set core_height [expr {ceil($side / $core_height_step) * $core_height_step}]
    set die_width [expr {$core_width + 2 * $core_margin}]
    set die_height [expr {$core_height + 2 * $core_margin}]
}
puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, starting utilization %.3f" \
    $cell_area $core_width $core_height $die_width $die_height [expr {$cell_area / $core_width / $core_height}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source [file join [required_setting PLATFORM_DIR] openRoad make_tracks.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# pins
place_tile_pins $pin_edges $pin_interleave $pin_corner_keepout $pin_length $pin_across_depth $dir/pins.rpt

# power grid
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M3 {*}[as_options $m3_strap]
add_pdn_stripe -grid core -layer M5 {*}[as_options $m5_strap]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M5}
pdngen

# scan flops
swap_scan_flops scan_en $dir/scan_swap.rpt
global_connect

report_utilization $dir floorplan
run_hook floorplan
save_stage floorplan 1
