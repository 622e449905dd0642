# sgm_top settings of the 1.5 GHz grade (core clock 666 ps), read after
# config.tcl. The outline, the tile array, the SRAMs and the pin edges are the
# 1.4 GHz top's.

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
