Tile sizing at the first synthesis
==================================

The tile was synthesized at each accepted value of `DISPARITIES_PER_TILE`
(3 to 8) from the tile RTL of commit 416b1b5, with the ASAP7 LVT libraries at
the SS corner, the 714 ps clock and the 85 ps and 100 ps port budgets. Only the
parameter changed between the runs. The counts are synthesized cells, before
scan, placement repair and the clock tree.

===========  =========  ===============  =============  ==========================
disparities  cells      flip-flops       area (um2)     estimated miss at 714 ps
===========  =========  ===============  =============  ==========================
3            5,457      1,686            825.5          5 ps
4            7,157      2,172            1,072.0        6 ps
5            8,976      2,659            1,332.4        6 ps
6            10,715     3,145            1,588.5        7 ps
7            12,482     3,631            1,847.6        9 ps
8            14,326     4,117            2,109.3        7 ps
===========  =========  ===============  =============  ==========================

Each disparity adds about 1,800 cells and 486 flip-flops. The value stays at 6.
The stream register file holds 1,024 words of 16 x 3 x D x 7 + 21 bits, which
is 2,037 bits at D = 6 and fits the 32 macros of 256 x 256 bits (2,097,152
bits) with 11 bits to spare in each word. At D = 7 a word is 2,373 bits and at
D = 8 it is 2,709 bits, so 1,024 words would need 38 or 44 macros of this size,
which the fixed count of 32 does not allow. The 15,500 cells of the estimate
are counted as placed. The placed count of the tile at D = 6 is recorded with
the first placement, where scan, buffering and repair are included.

The estimated miss comes from the synthesis tool's own layout estimate and is
at the tile's ports (the port buffer and the reset gate), not in the tile's
stages.
