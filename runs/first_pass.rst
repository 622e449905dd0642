First full pass
===============

Both levels taken to GDS and through the whole sign-off, with the top's scan
chains stitched and flat timing of the whole design. Figures are from the
layout of commit 94a9383 unless a line says otherwise. The last section gives
the figures of the layout that signed off (commit 5c8a20c).

Top scan chains
---------------

Before, the top's 7,312 scan flip-flops had open SI pins. The flow gate counted
them as unconstrained endpoints, the equivalence tool refused the netlist and
there was no chain to shift through, so all three stood in the pending list.

The place stage now stitches 17 chains after global placement. Chain i (0 to
15) takes a share of the core flops cut by tile column and row (452 to 454
flops, 695 to 1,089 um of stitch wire), enters tile i at its ``scan_in`` and
leaves at ``scan_out[i]``. Chain 16 holds the 74 APB flops. A synchronizer's
first stage feeds only its own second stage. The chain check walks each chain
through the tiles, counting the tile's 3,145 flops and 3,183 inversions from
its report; on the unstitched database it failed with no scan pin reached on
any chain.

====================  ================  ===============
top, routed           before (6d896e3)  after (501516a)
====================  ================  ===============
setup WNS             +74.9 ps          +29.8 ps
hold WNS              +0.2 ps           +1.7 ps
router violations     0                 0
cells (without fill)  32,291            34,397
====================  ================  ===============

Routed chains: 3,597 to 3,599 flops for chains 0 to 15 and 74 for chain 16;
``make top-scan`` shifts 256 bits through every chain of the final netlists
(PASS), and ``make top-equiv`` proves the final netlist equal to the RTL
(EQUIVALENT, 5 s). The flow gate now finds set_max_delay endpoints by timing a
path to each one (7,355: scan enables, the reset synchronizers' first stages,
the tiles' ``scan_en``), and with an empty list it fails on all of them.

Tile drc and lvs after the south-pin move
-----------------------------------------

The tile's whole sign-off had failed drc and lvs after its south pins moved
to M5. The GDS dated from before the move: its stamp hashed the DEF, but
nothing had asked for the GDS since. Rebuilt, the tile passed the whole
sign-off (SIGNOFF PASS, setup +1.4 ps, hold +5.0 ps, IR 0.34% VDD and 0.39%
VSS). The GDS writer now leaves out time stamps, so that the same layout gives
the same file, and takes LEF and GDS paths as absolute, because the reader
counted relative ones from the DEF's folder and lost the tile in the top.

Top final stage
---------------

The first final stage read hold WNS -77.7 ps. Its extraction had not reached
the timer, which takes parasitics only through write_spef and read_spef, so
the figures were from unrouted nets. With the SPEF read back, the final stage
gives setup +29.8 ps and hold +1.7 ps, as the routing stage does.

Flat timing
-----------

``make flat-timing`` links the 16 routed tile netlists under the routed top
with both levels' SPEF, one session a mode and corner.

================================  ================  ================
figure                            SS                FF
================================  ================  ================
setup WNS, func                   +15.0 ps          not timed
hold WNS, func and shift          +19.7 ps          +4.7 ps
clock spread, all core registers  107.3 ps          69.5 ps
SRAM lead over its column         70.0 to 86.5 ps   41.0 to 53.8 ps
worst hold at a tile link         +182.7 ps         +73.7 ps
================================  ================  ================

Loop segments at SS: tile stage 1 +32.5 ps, stage 2 +49.9 ps, stage 3
+105.8 ps, tile stage 4 +22.3 ps. Abutting tiles' clocks differ by 7.6 ps at
most. The output share measures 97.4 to 117.4 ps against its 110 ps budget.
That figure runs to the cell that drives ``min_out`` and leaves out the top's
clock tree, so it is reported and not judged; stage 2, which takes the rest,
has +49.9 ps. The flat setup WNS (+15.0 ps inside tile 2) is better than the
tile's own +1.4 ps because the tile's constraints charge its ports the
budget shares.

The SRAM lead check of the top's tree stage took the sequencer's column
registers into some columns' means; it now takes only the register file's
column registers. The tree itself did not change.

Not run here: the flat check does not time the SRAMs' internal arcs beyond
their typical Liberty, which both corners read.

First whole sign-off of the top
-------------------------------

``make signoff`` on the layout of commit 94a9383 passed the tile and failed
the top in four checks:

====================  ====================================================  ==============================
check                 report                                                fix
====================  ====================================================  ==============================
structure             18 unread inputs: ``apb_pwdata[14]`` to ``[31]``      listed under [[allow]]: no
                                                                            register field reaches them
equiv, rtl            16 macro inputs differ: ``u_tile_*/scan_in``          held low under [[inserted]],
                                                                            as the RTL ties them
ir                    VDD 3.13%, VSS 4.84% (limit 2.5%), at the tiles       top grid, below
====================  ====================================================  ==============================

The earlier runs without the tile's own sign-off run on the same GDS had
read 1.25% and 1.32%, because the tiles then drew no power. Each tile draws
14.7 mW on 3,130 um2. In the current files, the worst tile's 21 mA entered
through 50 single-cut M5 to M6 vias on the tile's pins, up to 1 mA each.

==================================================  ========  ========
top grid                                            VDD       VSS
==================================================  ========  ========
M6 0.288 um every 10.8 um, M8/M9 1.6 um every 10    3.13%     4.84%
M6 0.576 um every 5.4 um                            3.01%     2.98%
and M8/M9 1.6 um every 5.4 um (5.0 broke the        2.29%     2.34%
1 um spacing of wide M8/M9 with 380 markers)
==================================================  ========  ========

The dense mesh puts three M9 straps of each rail under every 16 um bump
(648 feed points a rail). With the tile's 0.34% and 0.39% the sums are 2.63%
and 2.73%, under 3%.

Signed-off layout
-----------------

``make signoff`` on commit 5c8a20c: SIGNOFF PASS for ``sgm_tile`` and
``sgm_top``, and every project check passed (excerpts in ``runs/signoff/``).

==============================  ==================  ==================
figure                          before (94a9383)    after (5c8a20c)
==============================  ==================  ==================
top setup, sign-off             +29.8 (flow)        +56.2 ps
top hold, sign-off              +1.7 (flow)         +7.8 ps
flat setup, func SS             +15.0 ps            +15.0 ps
flat hold, SS / FF              +19.7 / +4.7 ps     +19.2 / +6.5 ps
loop stages 1, 2, 3, 4          +32.5, +49.9,       +32.5, +76.9,
                                +105.8, +22.3 ps    +101.2, +22.3 ps
clock spread, SS / FF           107.3 / 69.5 ps     109.3 / 67.6 ps
SRAM lead at FF                 41.0 to 53.8 ps     44.3 to 56.9 ps
top IR, VDD / VSS               3.13 / 4.84%        2.29 / 2.34%
SLVT share, whole design        10.3%               10.9%
==============================  ==================  ==================
