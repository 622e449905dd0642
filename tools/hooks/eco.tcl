# laypnr's repair of a routed design: repair on extracted wires, route again,
# undo a round that loses; a level that keeps rounds of small gain also lets
# it move late registers' clocks at the end of a narrow miss
set gains {}
if {[info exists eco_small_gains] && $eco_small_gains} { set gains -all_gains }
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin {*}$gains \
    -extract_args [list -ext_model_file [required_setting RCX_RULES]] \
    -route_args [list -output_drc [file join [stage_dir eco] drc.rpt]]
set violations [detailed_route_num_drvs]
if {$violations > 0} { error "eco: routing left $violations violations" }
set ::eco_repaired 1
