# sgm_top_2k layout settings, read after sgm_top's

# floorplan
# The register file doubles in depth, so each side takes a second SRAM row
# outside the first, with a strip of cells between them for the outer row's
# buffers. The released die keeps its width, its tile rows and its strips.
# The band of an outer row (SRAM height and strip) is a multiple of 8.64 um,
# so that the rows keep their orientation and the M4 and M6 tracks of the
# side pins repeat when everything between the bands moves up by one band.
# 84 um of SRAM and the smallest strip that holds cells inside the macros'
# halos give 11 bands of 8.64 um.
set sram_rows 2
set outer_band 95.04

# SRAM orientation
# The inner rows take the other side's orientations, so that their read data
# ends face the stage strips and the read registers, and the clock and
# control ends of both rows meet in the strip between the rows. With both
# rows' read data at the outer strip, the first placement put both rows'
# read selection there and read select trees crossed the inner row three
# times (-113 ps at placement).
set inner_rows_turned 1

# power grid
# The band moves the tiles up by 95.04 um, which is not a multiple of the
# 5.4 um pitch of the M6 and M8 straps. Their offsets move by the rest
# (3.24 um), so that the straps stand where they stand over the released
# top's tiles; with the released offsets the router left 183 shorts and
# spacing faults between the straps and the tiles' pin wires.
dict set straps M6 {width 0.576 pitch 5.4 offset 4.59}
dict set straps M8 {width 1.6 pitch 5.4 offset 4.59}

# scan
# The outer SRAM rows put the tiles and each column's flops 95 um further
# from the scan ports on the south edge. After the clock tree, tile 7's chain
# end took -64 ps to scan_out[7], and chain 0's first flop -117 ps from
# scan_in[0]. Each tile's chain starts on the top flop nearest its scan input
# and leaves its tile into a flop of its own beside its scan output instead.
set scan_chain_ends 1

# tile pin buffers
# Tile 0's rf_in[121], [122] and [125] came out of routing with rise
# transitions 0.4 to 1.3 ps over the tile's: their pin buffers stood up to
# 2 um from the pins among 126 others and were fed at 180 ps through 42 um
# from an INVx1. A pin buffer fed more slowly than 100 ps after placement
# gets a buffer beside it.
set tile_buffer_input_slew 100

# spare clock gates
# The strips between the SRAM rows hold only the register file's stage
# registers, whose leaves take no spare gate, so the gates of the clusters
# there ran to leaves far away and their flops came 80 ps behind the rest
# (flat skew 161.5 ps at SS, the latest being spare flops). A stage
# register's leaf takes a gate that has no other leaf within 30 um.
set spare_leaf_reach 30

# clock tree
# In sgm_top's L cells the tree came about 150 ps later than sgm_top's at SS
# (path depth 14 to 23 against 10 to 17): its root stands by the clock port
# on the south edge, and the outer SRAM rows, which every other sink is
# balanced to, lie 190 um further north. The derates charged the input paths
# on that whole delay (in_right[19] +2.1 ps at sign-off). Built in SLVT
# cells, the tree of the same placement comes 157 ps earlier (path depth 10
# to 17), the routed top needs 4,200 fewer cells, most of them hold
# buffers, and its SLVT share stays at 13.5%.
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

# SRAM leads
# Each SRAM has a leaf buffer of its own. On global routes the builder's
# leads at FF spread over 43.0 to 77.7 ps, whole columns to one side, while
# its own estimate held every column's mean near 50 ps. At the tree stage
# each SRAM's leaf therefore takes, on globally routed clock nets, the size
# and flavour that bring its lead nearest 53 ps, in three rounds; the routed
# and extracted leads came about 3 ps below those on global routes. The
# routed design then takes each SRAM outside 42 to 58 ps one threshold
# flavour towards the window (about 2 to 3.5 ps).
set sram_leaf_sizes {BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
set sram_lead_aim {53 2.5 3}
set sram_trim {42 58}
