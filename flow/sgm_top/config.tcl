# sgm_top layout settings

# instances
set tile_pattern {^u_tile_(\d+)$}
set sram_master fakeram7_256x256
set sram_bank_pattern {bank\D{0,3}(\d+)}
set sram_column_pattern {column\D{0,3}(\d+)}

# floorplan
# The die is sized from the tile and the SRAM as the specification derives it,
# at 1.8 to 1. Strips and channels are in um; every macro is then moved to the
# nearest site and row at which its pins fall on tracks. SRAMs that stand back
# to back keep a gap of sram_gap, since their obstructions cover M1 to M4 to
# the edge and would break the spacing rules if they touched.
set aspect_ratio 1.8
set sram_rows 1
set tile_channel 8.0
set centre_strip 30.0
set stage_strip 12.0
set pin_channel 8.0
set sram_gap 0.1
set edge_margin 4.0
set core_margin 1.08
set macro_halo 1.08
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# pins
# Stream pins span half this length of the west and east edges around the
# centre strip, APB pins and the south pins this length around the middle.
set pin_span 100.0
set horizontal_pin_layers {M4 M6}
set vertical_pin_layers {M5 M7}
set clock_pin_layer M5
# Both grades place each signal pin where the 1.4 GHz floorplan of release
# 1.0.1 put it (scripts/top_pins.py wrote the list), so that either grade
# drops in for the other. Without the list the placer chooses.
source [file join [file dirname [info script]] pins_placed.tcl]

# power grid
# Rails follow the rows. M5 straps cross the SRAMs' M4 supply pins, M6 straps
# cross the tiles' M5 supply pins, and M7 to M9 carry the power down from the
# bumps. M8 and M9 carry no signal.
set rail_width 0.018
set rail_pitch 0.54
set straps {
    M5 {width 0.12 pitch 5.4 offset 1.35}
    M6 {width 0.576 pitch 5.4 offset 1.35}
    M7 {width 0.544 pitch 10.8 offset 2.7}
    M8 {width 1.6 pitch 5.4 offset 1.35}
    M9 {width 1.6 pitch 5.4 offset 1.35}
}
set supply_pin_layer M9

# placement
set place_density 0.60
set port_buffer BUFx2_ASAP7_75t_L
set tile_instances u_tile_*
set tile_input_buffer BUFx2_ASAP7_75t_L
set tile_output_buffer BUFx4_ASAP7_75t_R
set tile_pins_unbuffered {clk tile_index}
set tile_link_reach 20.0
# a tile pin buffer fed more slowly than this (ps at SS) gets a buffer of its
# own in front (none: never)
set tile_buffer_input_slew ""
set setup_margin 0

# spare cells
# Clusters stand on a grid of at most spare_pitch um over the rows, and one
# more beside the registers of each of the top's own modules (two beside the
# APB registers, on apb_clk). The mix is the tile's.
set spare_pitch 60
set spare_modules {
    {^(u_input)\.} 1
    {^(u_minimum)\.} 1
    {^(u_winner)\.} 1
    {^(u_sequencer)\.} 1
    {^(u_settings)\.} 1
    {^(u_output)\.} 1
    {^(u_register_file\.g_column\\?\[\d+\\?\])\.} 1
    {^(u_apb)\.} 2
}
set spare_mix {
    flop SDFHx1_ASAP7_75t_L 2
    reset AND2x2_ASAP7_75t_L 2
    hold AO22x1_ASAP7_75t_L 2
    nand NAND2x1_ASAP7_75t_L 2
    nor NOR2x1_ASAP7_75t_L 2
    inverter INVx2_ASAP7_75t_L 2
    buffer BUFx2_ASAP7_75t_L 1
    driver BUFx8_ASAP7_75t_L 1
    aoi AOI22x1_ASAP7_75t_L 1
    oai OAI22x1_ASAP7_75t_L 1
    xor XOR2x1_ASAP7_75t_L 1
    mux AO22x1_ASAP7_75t_L 1
}
set spare_gate ICGx1_ASAP7_75t_L
set spare_tie TIELOx1_ASAP7_75t_L
set spare_high TIEHIx1_ASAP7_75t_L
set spare_enable NAND2x1_ASAP7_75t_L
# a leaf net of the built tree takes at most this many spare clock gates
set spare_gates_per_leaf 2
# a stage register's leaf takes a gate that has no other leaf within this
# many um (none: never)
set spare_leaf_reach ""

# scan
# The tile's own chain, as its final stage reports it (TILE_SCAN_REPORT),
# counts into each of the first 16 chains.
set core_clock_port clk
set apb_clock_port apb_clk
set scan_chains 17
set sync_first_stage {sync\.stage_1}
set sync_second_stage {sync.stage_2}
# each tile's chain starts and ends on top flops beside its scan ports
set scan_chain_ends 0

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# Capacity is cut on every signal layer as the platform does, so that the
# estimate leaves room for the detailed router.
set layer_adjustment 0.25
set congestion_layers {M2 M3 M4 M5 M6 M7}

# clock tree
# The tree is built in M5 wire. The SRAMs are clocked ahead of their read and
# write stage registers, so that their 50 ps hold is met at FF, where it binds.
# The builder realizes the lead target (ps) in full at SS and to about 60% at
# FF, and the lead at FF is held to the specification's 40 to 60 ps. With the
# tile pin buffers, 92 left column 4 at 39.0 ps at FF in flat timing, and
# 93 column 5 at 60.6 ps.
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 30
# further options of the tree builder (none here)
set clock_tree_options {}
set sram_lead_target 95
# The tree balances the tiles' inner registers with the top's, while the
# write stage sits on its gate's branch and lands late: hold from rf_out into
# it failed by up to 19 ps at global route and took some 6,900 buffers. The
# write stage is clocked this many ps ahead instead.
set write_stage_pattern *write_data*
set write_stage_lead 25
set sram_lead {40 60}
# At the tree stage, on globally routed clock nets, each SRAM's lead at FF
# may be brought to {aim tolerance rounds} (ps) by its own leaf buffer's
# size and flavour (none: not)
set sram_lead_aim {}
# the cells, by size, that an SRAM's leaf may take there
set sram_leaf_sizes {}
# After routing, an SRAM whose lead at FF lies outside this window (ps) gets
# its own leaf buffer in another threshold flavour (none: no trim).
set sram_trim {}
# the stage registers of each SRAM column, against which its lead is measured
set stage_register_pattern {^u_register_file\.g_column\\?\[(\d+)\\?\]\.}
set tile_clock_limit 40

# fill
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# repair
# Hold repaired on global routes with nothing in hand ended 0.1 ps short at FF
# after detailed routing (in_left[16]), so hold repair keeps 5 ps.
set hold_margin 5
# Once routed and extracted, ends left short of these are repaired again. At
# 666 ps an input to a scan flop came out of routing at +2.2 ps on the flow's
# extraction and -0.6 ps in sign-off, hence 5 ps for hold.
set eco_setup_margin 0
set eco_hold_margin 5

# loop stage 2
# Flat timing holds the top's part of loop stage 2 (the tiles' min_out pins
# to the centre registers) to the cycle less the tile's output share of
# 110 ps, where the top's own timing reads each tile's clock-to-output from
# its model, up to 18 ps inside that share; stage 2 then came out 1.8 ps
# (1.4 GHz) and 14.2 ps (1.5 GHz) over its budget in flat timing while the
# top's own timing met it. The layout stages time the registers that the
# min_out pins reach with this much more setup uncertainty than the
# constraints' 21 ps, so that repair meets the segment's budget. Sign-off,
# flat timing and the hand-off views read the constraints alone.
set stage_2_margin 20
proc layout_margins {} {
    set ends [get_fanout -from [get_pins u_tile_*/min_out*] -endpoints_only -flat]
    set clocks {}
    foreach end $ends {
        set inst [get_property $end instance]
        if {$inst eq ""} continue
        foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
            if {[get_property $pin is_clock]} { lappend clocks $pin }
        }
    }
    if {![llength $clocks]} { error "layout_margins: no register behind the tiles' min_out pins" }
    set_clock_uncertainty -setup [expr {21 + $::stage_2_margin}] $clocks
}

# speed grade
# The settings in which the 1.5 GHz grade differs stand in grade_1500.tcl,
# read after these when the flow runs with GRADE=1500.
if {[info exists ::env(GRADE)] && $::env(GRADE) ne "1400"} {
    source [file join [file dirname [info script]] grade_$::env(GRADE).tcl]
}

# derivative
# A level laid out by these scripts under a name of its own (sgm_top_2k)
# reads its settings after these.
if {[info exists ::env(LEVEL)] && $::env(LEVEL) ne "sgm_top"} {
    source [file join [file dirname [info script]] .. $::env(LEVEL) config.tcl]
}
