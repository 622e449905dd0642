source [file join [file dirname [info script]] .. common session.tcl]

read_physical_views
read_def [required_setting IMAGE_DEF]

# The grid's M8 and M9 mesh covers the die, so it is drawn in a picture of its own.
proc draw {picture} {
    set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
    set resolution [expr {$height / 900.0}]
    gui::fit
    gui::set_display_controls * visible false
    foreach group {Layers/* Nets/* Instances/* {Shape Types/*} Misc/Instances/Names \
            Misc/Instances/Blockages {Misc/Scale bar} {Misc/Detailed view}} {
        gui::set_display_controls $group visible true
    }
    save_image -resolution $resolution [file rootname $picture]_grid.png
    gui::set_display_controls Nets/Power visible false
    gui::set_display_controls Nets/Ground visible false
    save_image -resolution $resolution $picture
}
gui::show [list draw [required_setting IMAGE_PNG]] false
