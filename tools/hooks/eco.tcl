# laypnr's repair of a routed design: repair on extracted wires, route again,
# undo a round that loses
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -extract_args [list -ext_model_file [required_setting RCX_RULES]] \
    -route_args [list -output_drc [file join [stage_dir eco] drc.rpt]]
set violations [detailed_route_num_drvs]
if {$violations > 0} { error "eco: routing left $violations violations" }
set ::eco_repaired 1
