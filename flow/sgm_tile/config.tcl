# sgm_tile layout settings

# floorplan
# The core is square and sized from the synthesized cell area. Its width is a
# multiple of both the site (0.054 um) and the M5 pitch (0.048 um), and its
# height an even number of rows, so that the tile looks the same to the top's
# grid in R0 and R180.
set core_utilization 0.62
set core_width_step 0.432
set core_height_step 0.54
set core_margin 1.08
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# routing
set signal_layers M2-M5
set clock_layers M4-M5
set routing_adjustment 0.25

# pins
# Each edge lists its ports in order, west to east or south to north. East
# and west share one sequence of offsets, since east_out of tile k faces
# west_in of tile k + 1, right_out faces right_in and west_out faces east_in
# of tile k - 1.
set pin_edges {
    south {M5 {left column slot last_column top_edge p1 p2 tile_index
               rst_n scan_en clk scan_in scan_out
               min_in min_out win_sum win_index win_none}}
    north {M5 {rf_in rf_out}}
    west  {M4 {right_in west_in west_out}}
    east  {M4 {right_out east_out east_in}}
}
set pin_interleave {north}
set pin_corner_keepout 2.0
set pin_length 0.096
# M4 takes only the widths of its width table (0.024, 0.12 and up) on tracks
set pin_across_depth 0.12

# power grid
set supply_pin_layer M5
set rail_width 0.018
set rail_pitch 0.54
# Strap offsets put each strap's centre on a routing track of its layer
# (M3 0.036 um from 0.009, M5 0.048 um from 0.012, the core starting at
# 1.08 um), so that no track is lost beside a strap.
set m3_strap {width 0.018 spacing 0.054 pitch 5.4 offset 2.7}
set m5_strap {width 0.12 spacing 0.072 pitch 5.376 offset 0.312}

# placement
set port_buffer BUFx2_ASAP7_75t_L
# A BUFx2 in LVT took 30 ps into the link outputs' 4 fF, which the output
# share did not have.
set port_output_buffer BUFx4_ASAP7_75t_SL
set port_inverter INVx3_ASAP7_75t_SL
set port_register SDFHx4_ASAP7_75t_L
set density_margin 0.08
set max_density 0.85

# scan
# The chain runs in bands of four rows, so that each stitch stays short.
set scan_band_height 2.16

# spare cells
# Clusters stand on a grid of at most spare_pitch um over the rows, each with
# two scan flops (each with a reset gate and a hold multiplexer), gates for a
# metal-only change, a clock gate for its flops and a tie cell. ASAP7 has no
# 2-to-1 multiplexer cell, so AO22 serves, with a spare inverter for the
# select. The larger buffer drives a 100 um net.
set spare_pitch 20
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

# clock tree
# The trunk is built by hand: a root, eight taps of equal register count
# and a driver for the clock gates, all in SLVT, with the tree builder adding
# one level of leaves under each tap and gate. The builder's own tree came to
# 145 to 165 ps in four levels, and port paths lose 5% of the tree's latency
# on each side to the derates. The root stands between the clock pin and the
# middle of the registers: nearer the pin the south taps clock early, nearer
# the middle the pin's wire slows the port's driver.
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_tap_buffer BUFx24_ASAP7_75t_SL
set clock_gate_driver BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_tap_splits 3
set clock_root_height 19.0
set clock_wire_layer M5
set clock_max_skew 20
set loop_register_window 10
set port_register_window 30

# fill
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# repair
# Routed slack came out up to 0.2 ps short of the repair's own figure at
# global route, so setup repair keeps 3 ps in hand.
set hold_margin 5
set setup_margin 3
# Once routed and extracted, ends left short of these are repaired again.
# With the spare cells, setup repair on global routes was taken back and a
# port path came out of routing 0.7 ps short.
set eco_setup_margin 2
set eco_hold_margin 2
# The miss sat on a port register's clock and a path of the largest cells, so
# the repair keeps rounds of small gain and may move a late register's clock.
set eco_small_gains 1
# Ports whose paths out of the tile take SLVT twins in the eco stage whatever
# their slack in the tile (see grade_1500.tcl)
set fast_port_paths {}

# speed grade
# The settings in which the 1.5 GHz grade differs stand in grade_1500.tcl,
# read after these when the flow runs with GRADE=1500.
if {[info exists ::env(GRADE)] && $::env(GRADE) ne "1400"} {
    source [file join [file dirname [info script]] grade_$::env(GRADE).tcl]
}
