# sgm_tile settings of the 1.5 GHz grade (core clock 666 ps), read after
# config.tcl

# floorplan
# The grade is a drop-in for the 1.4 GHz tile, so the die is that tile's
# (55.728 x 56.160 um), set here rather than derived from the synthesized
# area; synthesis keeps the starting utilization within 60 to 64%.
set tile_die {55.728 56.160}
