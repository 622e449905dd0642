Runs
====

Layout runs that decided something, with the flow's own figures on extracted
wires where the stage is routed. Records: tile sizing in ``sizing.rst``, the
tile's timing closure in ``tile_closure.rst``, the first full pass (top scan,
final stages, flat timing and both sign-off runs) in ``first_pass.rst``, the loop
budget judged at the tile pins and the top's loop pin buffers in ``loop_budget.rst``,
the clean rebuild of release 1.0 in ``release_1_0.rst``, every tile port in
its routed context in ``tile_context.rst``, the stream cut by a core reset and
tile mutant 26 in ``cut_frame.rst``, top mutant 12 in ``mutant_12.rst``, and the
clean rebuild of release 1.0.1 in ``release_1_0_1.rst``, the 1.5 GHz grade's
budget and attempts in ``grade_1500.rst``, the clean rebuild of release 1.1
in ``release_1_1.rst``, the spare cells and re-closure of release 1.2's base
in ``spare_cells.rst``, release 1.2's metal-only change in
``eco_1_2.rst``, the clean rebuild of release 1.2 in
``release_1_2.rst``, the derivative ``sgm_top_2k``'s floorplan and attempts
in ``derivative_2k.rst``, the clean rebuild of release 1.3 in
``release_1_3.rst``, and the derivative's mutant 13 in ``mutant_13_2k.rst``.

==========================  ===========  ========  =========  ========  ==========  ======  ==============
run (commit)                stage        WNS (ps)  TNS (ps)   hold      overflow    DRC     cell area um2
==========================  ===========  ========  =========  ========  ==========  ======  ==============
tile, builder tree          routed       -23.9     -6,719.3   -10.7     0           0       about 2,159
(d32b431)
tile, hand trunk, port      routed       +1.3      0.0        +6.0      0           0       2,185.7
cells (0a83409)
tile, south pins on M5      routed       +0.3      0.0        +5.5      0           0       2,186.0
(6d896e3)
top, stand-in tile views    placed       +47       0.0        n/a       62 tracks   n/a     n/a
(1549677)
top, tile south pins on M4  routed       +58.3     0.0        +4.1      0           2,578   n/a
(6cbb24b)
top, tile south pins on M5  routed       +74.9     0.0        +0.2      0           0       144,521.9
(6d896e3)
top, 17 scan chains         routed       +29.8     0.0        +1.7      0           0       144,694.9
stitched (501516a)
top, dense M6 and M8/M9     routed       +57.1     0.0        +8.2      0           0       144,754.5
grid (5c8a20c)
top, loop pin buffers       routed       +71.7     0.0        +10.2     0           0       144,731.3
(4eaf30c)
tile, ports for the top's   routed       +1.4      0.0        +6.5      2 tracks    0       2,187.8
buffers (95a1187)
top, buffers at 6,640 tile  routed       +40.3     0.0        +8.3      41 tracks   0       145,081.7
pins (95a1187)
1.5 GHz tile (f9c2f4b)      routed       +0.2      0.0        +1.8      0           0       2,221.8
1.5 GHz top, 1.4 GHz pins,  routed       +8.8      0.0        +10.7     104 tracks  0       145,382.1
eco (f9c2f4b)
tile, spare cells, port     routed       +0.1      0.0        +3.0      n/a         0       2,217.4
registers' twins (e09193f)
top, spare cells (e09193f)  routed       +47.6     0.0        +10.1     n/a         0       145,488.0
1.5 GHz top, spare cells    routed       +7.0      0.0        +10.7     n/a         0       145,377.8
(e09193f)
top, change (eco)           routed       +47.6     0.0        +10.1     n/a         0       as the base
1.5 GHz top, change (eco)   routed       +7.0      0.0        +10.7     n/a         0       as the base
==========================  ===========  ========  =========  ========  ==========  ======  ==============

The rows of release 1.2 are the flow's final stage in the working build of
the base's and the change's commits (``runs/spare_cells.rst``,
``runs/eco_1_2.rst``); the change's stage figures are those of its final
stage, where the base's cells and their area stay as they are.

The top's 2,578 router violations sat where the tile's south M4 pins met the
tile abstract's M3 to M5 obstructions, since a pin on a layer that runs along
its edge can only be reached by a via inside the tile. Moving the south pins to
M5, which crosses the edge, let the top route with none. The tile's whole
sign-off then failed in drc and lvs because its GDS dated from before the
move; rebuilt, it passed (``first_pass.rst``). Release 1.1 signs off the 1.4 GHz layouts of
95a1187 and the two 1.5 GHz rows.
