source [file join [file dirname [info script]] .. flow common session.tcl]

read_timing_views
read_db [stage_db final]
read_spef [file join $::result_dir final $::level.spef]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

write_sdc -digits 4 [required_setting HANDOFF_SDC]
