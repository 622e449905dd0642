source [file join [file dirname [info script]] .. common session.tcl]
source [file join [file dirname [info script]] config.tcl]

# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output. The tiles and SRAMs are timed by the views that the
# top's own stages read (MACRO_*_LIBS).
set corner [required_setting VIEW_CORNER]
set tag [dict get {slow ss fast ff typical tt} $corner]
set dir [stage_dir views]

read_timing_views [list $corner]
read_db [stage_db final]

# The clock ports' driving cells would go into every arc of the model, so
# the views are written from a copy of the constraints without the drivers.
set in [open $::sdc_file]
set text [read $in]
close $in
set out [open $dir/views_$tag.sdc w]
foreach line [split $text \n] {
    if {![string match "*set_driving_cell*" $line]} { puts $out $line }
}
close $out

# parasitics as the final stage wrote them
read_spef [file join $::result_dir final $::level.spef]
set ::clock_tree_built 1
read_constraints $dir/views_$tag.sdc
set_propagated_clock [all_clocks]

write_timing_model -corner $corner -library_name ${::level}_$tag $dir/${::level}_$tag.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $dir/$::level.lef
}
