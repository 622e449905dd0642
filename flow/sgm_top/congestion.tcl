source [file join [file dirname [info script]] .. common session.tcl]
source [file join [file dirname [info script]] config.tcl]

# openroad's global router maps the placed design, one heat map a layer
read_physical_views
read_def [required_setting IMAGE_DEF]
set out [file rootname [required_setting IMAGE_PNG]]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -allow_congestion

proc draw {out layers} {
    set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
    gui::fit
    gui::set_display_controls * visible false
    foreach group {Layers/* Instances/* Misc/Instances/Pins} {
        gui::set_display_controls $group visible true
    }
    gui::set_display_controls {Heat Maps/Routing Congestion} visible true
    foreach layer [concat All $layers] {
        gui::set_heatmap Routing Layer $layer
        gui::set_heatmap Routing rebuild
        gui::dump_heatmap Routing ${out}_$layer.csv
        save_image -resolution [expr {$height / 900.0}] ${out}_$layer.png
    }
}
gui::show [list draw $out $congestion_layers] false
