Runs
====

Layout runs that decided something, with the flow's own figures on extracted
wires where the stage is routed. Records: tile sizing in ``sizing.rst``, the
tile's timing closure in ``tile_closure.rst``.

==========================  ===========  ========  =========  ========  =========  ======  ==============
run (commit)                stage        WNS (ps)  TNS (ps)   hold      overflow   DRC     cell area um2
==========================  ===========  ========  =========  ========  =========  ======  ==============
tile, builder tree          routed       -23.9     -6,719.3   -10.7     0          0       about 2,159
(d32b431)
tile, hand trunk, port      routed       +1.3      0.0        +6.0      0          0       2,185.7
cells (0a83409)
tile, south pins on M5      routed       +0.3      0.0        +5.5      0          0       2,186.0
(6d896e3)
top, stand-in tile views    placed       +47       0.0        n/a       62 tracks  n/a     n/a
(1549677)
top, tile south pins on M4  routed       +58.3     0.0        +4.1      0          2,578   n/a
(6cbb24b)
top, tile south pins on M5  routed       +74.9     0.0        +0.2      0          0       144,521.9
(6d896e3)
==========================  ===========  ========  =========  ========  =========  ======  ==============

The top's 2,578 router violations sat where the tile's south M4 pins met the
tile abstract's M3 to M5 obstructions, since a pin on a layer that runs along
its edge can only be reached by a via inside the tile. Moving the south pins to
M5, which crosses the edge, let the top route with none. The tile's whole
sign-off passed before that move and failed in drc and lvs after it, which
has not been examined yet.
