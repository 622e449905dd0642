Loop budget at the tile pins
============================

Flat timing used to time stages 2 and 3 as whole register-to-register paths
and measured the tile's shares at the cells beside the pins, so the shares were
reported and not judged. The timer gives arrival and required times at the
pins of the hierarchically linked netlist (a pin takes the times of its net's
driver), so ``make flat-timing`` now splits both stages at the tile's
``min_out`` and ``min_in`` pins and judges all six segments in each of the 16
tiles, at SS in ``func``. A tile is referred to the arrival at its clock pin
plus its mean insertion delay, late where it launches and early where it
captures, because its own constraints count the ports from an ideal clock pin.
The top's clock tree, its derates and the clock reconvergence credit go to the
top's stages. A pin's two slacks add up to the slack of its path.

Cause
-----

Run on the layout of commit 5c8a20c (rebuilt from commit 0e44fb0, whose
layout is the same), the split showed the output share over its 110 ps in 11
tiles (worst -5.4 ps, ``u_tile_7/min_out[22]``), while the tile's own sign-off
meets it with 1.4 ps to spare. The new context section of the report gave the
reason. The tile is closed with 4 fF on each output and a BUFx2 driving each
input, and the routed top presented up to 26.0 fF on ``min_out`` and up to
116.7 ps of transition at ``min_in`` at SS::

    min_in       transition (ps)  88.9   116.7  11
    min_out      load (fF)        7.0    26.0   7

Each of these nets ran unbuffered from the tile's pin across the channel
towards the centre, 13.8 fF of wire on ``u_tile_7/min_out[0]`` alone, where
the tile's inverter took 24.8 ps against 14.4 ps at 4 fF. The slow inputs cost
the input buffer up to 40 ps against 16 ps.

The clock itself matched the tile's assumptions. It reaches the tiles' clock
pins with 27.1 to 33.3 ps of transition at SS (release 1.0), where the tile's
own run gives 48.8 ps through the BUFx2 on its clock port, and at 362.7 to
375.2 ps, with 94.6 to 95.9 ps more to the mean register inside each tile.
The tile's own timing is the more pessimistic there, and the top's tree and
its derates are charged to the top's stages.

The tile's constraints cannot take the measured transition. Sign-off asks for a
driving cell on every input (a trial with ``set_input_transition`` on
``min_in`` failed its sdc check: "no set_driving_cell for both edges, min and
max"), and a driving cell hides the transition. A heavier load would only move
the miss into the tile. The fix is therefore on the top's side of the contract.

Fix
---

The top's placement stage puts a buffer beside every tile's ``min_in`` and
``min_out`` pin after global placement (896 in all: a BUFx2 driving each
``min_in`` pin, a BUFx4 loading each ``min_out`` pin), keeps repair off the
pin nets and the buffers, and fixes the buffers in place once legalized. In the
first try they were not fixed, and the legalization after the clock tree moved
some up to 48.5 um away from their pins, which left 10.3 fF on ``min_out`` and
42.6 ps at ``min_in``. Fixed in place they stand 1.1 to 2.0 um from their pins.

Results
-------

Flat timing, func at SS, worst over the 16 tiles (ps):

=====================  ======  =======================  ======================
segment                budget  before (layout 5c8a20c)  after (layout 4eaf30c)
=====================  ======  =======================  ======================
tile stage 1           693     +32.5                    +32.5
tile output share      110     -5.4 (11 tiles miss)     +18.3
top stage 2            583     +45.8                    +71.1
top stage 3            598     +72.9                    +62.4
tile input share       95      +8.1                     +20.3
tile stage 4           693     +22.3                    +22.3
=====================  ======  =======================  ======================

=====================================  =======================  ======================
context at SS                          before                   after
=====================================  =======================  ======================
load on ``min_out`` drivers            7.0 to 26.0 fF           4.1 to 4.3 fF
transition at ``min_in`` pins          88.9 to 116.7 ps         14.9 to 16.9 ps
flat setup, hold SS, hold FF           +15.0, +19.2, +6.5       +15.0, +19.5, +6.5
clock skew SS                          109.3                    111.5
top routed setup, hold (flow)          +57.1, +13.2             +71.7, +10.2
top cell area                          144,754.5 um2            144,731.3 um2
=====================================  =======================  ======================

The top's sign-off timing groups on the new layout (placement, electrical,
slack, clocks, sdc) passed, with setup +66.1 ps and hold +6.0 ps. The tile is
unchanged, so its views and sign-off stand.

Still open
----------

The other inputs that the top drives still arrive with slow transitions
(``left``, ``column``, ``slot``, ``p1``, ``p2``, ``top_edge``, ``rf_in`` and
the links across the centre at up to 139 ps at SS) against the tile's BUFx2
model, and ``win_*``, ``east_out`` and ``west_out`` carry up to 24 fF. These
are no loop segments, and flat timing covers their real paths with the whole
design's setup slack of +15.0 ps. The transition at ``min_in`` (up to 16.9 ps)
is slower than the 9.5 ps that the BUFx2 model gives the tile alone.
