source [file join [file dirname [info script]] .. common session.tcl]
source [file join [file dirname [info script]] config.tcl]

# parasitics of the routed tile, for flat timing at the top
open_stage final $clock_wire_layer
extract_parasitics -ext_model_file [required_setting RCX_RULES]
write_spef [stage_dir final]/$::level.spef
