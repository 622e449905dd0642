# sgm_top settings of the 1.5 GHz grade (core clock 666 ps), read after
# config.tcl. The outline, the tile array, the SRAMs and the pin edges are the
# 1.4 GHz top's.

# power grid
# At 1.5 GHz the drop at the tiles came within 0.02% of the top's VSS share.
# M8 and M9 carry no signal, so their straps take the layers' largest width
# (2 um) at the 1 um spacing that long edges need, which took the VSS drop
# from 2.53% to 2.44%. The bumps stand on these straps
# (signoff/sgm_top_1500.bumps.toml), so this grade's M9 supply pins differ
# from the 1.4 GHz top's.
dict set straps M8 {width 2.0 pitch 6.0 offset 1.5}
dict set straps M9 {width 2.0 pitch 6.0 offset 1.5}

# placement
# At 666 ps a BUFx4 in RVT took 51 ps behind each tile output, on the paths
# to scan_out, the centre minimum and the winner.
set tile_output_buffer BUFx4_ASAP7_75t_SL

# repair
# Setup repair stopped 9.8 ps short in the winner, where it judged further
# sizing not worth its area. The top has room, so period is priced higher.
set repair_area_per_period 20

# Sign-off read a scan input 3.9 ps worse than the flow's extraction after
# routing, so the repair on the extracted top keeps 5 ps of setup too.
set eco_setup_margin 5
