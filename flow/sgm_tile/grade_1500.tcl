# sgm_tile settings of the 1.5 GHz grade (core clock 666 ps), read after
# config.tcl

# floorplan
# The grade is a drop-in for the 1.4 GHz tile, so the die is that tile's
# (55.728 x 56.160 um), set here rather than derived from the synthesized
# area; synthesis keeps the starting utilization within 60 to 64%.
set tile_die {55.728 56.160}

# eco
# Flat timing of the 1.5 GHz top read tile 0's chain end to scan_out[0] 10 ps
# short (func at SS), where the top's own timing with the tile's model kept
# about +5 ps: the path crosses the top from tile 0 to the port's edge, and in
# the tile its chain end (SDFHx1 in LVT, 90 ps) and the buffer behind it
# (BUFx2 in RVT, 47 ps) had half a period to spare against the tile's own
# budget. The eco stage gives the cells of each scan_out path their SLVT twins,
# which keep outline and pins, so the wires stay.
set fast_port_paths {scan_out}
