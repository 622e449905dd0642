Release 1.2: clean rebuild
==========================

Release 1.2 gives THRESHOLD (0x008) a bit 16, Z ("invalid as zero"): for an
invalid pixel of a frame with Z set, ``out_disparity`` and ``out_cost`` read
0, and ID reads 0x5347_4D02. It comes in two steps on both speed grades. The
base puts spare cells into both levels and closes them again with release
1.1's function (``runs/spare_cells.rst``): commit e09193f for both grades,
and commit 1cf8169, which closes the 1.5 GHz grade again with faster tile
scan outputs and a wider M8/M9 mesh. The change is made on each grade's
routed base top in the metal layers alone (``runs/eco_1_2.rst``). The
release commit is 5b5297d. The rebuild below ran on commit e3bf684, which
has the same tree (``git rev-parse 5b5297d^{tree}`` gives 6f3d8be for both);
only its commit message was reworded afterwards.

The release commit was cloned afresh next to the locked limits, ``build/``
was linked to an empty folder, and ``make signoff`` ran with an empty home
folder. The run started at 22:44 on 25 December and took 2 hours 31 minutes 29 seconds, beside
a continuous-integration run, with the sign-off command at ``-j 12`` and the
layout tools at 4 threads. It built both grades from synthesis to the
hand-off views, made the change on each grade's routed base top, and ended
with::

    SIGNOFF PASS sgm_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS sgm_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS sgm_tile_1500: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS sgm_top_1500: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS sgm_top_eco: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS sgm_top_1500_eco: 32 passed; not applicable: antenna, rebuilt
    signoff: 2 open steps listed in signoff/pending
    signoff: 101 passed, 0 failed

The lock, the outline goals, the planted faults, the record (every main
figure within 2% of ``runs/signoff.csv``) and, for the changed tops,
``frozen`` against each grade's routed base were checked in all six runs.
Each top's levels check read its grade's tile run. The 101 project steps are
each grade's 24 steps of the base, ``make grade-views``, and each grade's
change: its patched copy and case diff with their faults, the change's
model and testbench, the change itself with its flow gate, and every check
of the top level on the changed top (the ``-eco`` twins), with the
open-tool proof and its fault and the comparison of the changed top's views
with the base's. The two open steps are the project's own proofs of the
changed tops, which end without an answer (exit 2). The report excerpts are
in ``runs/signoff/``, with the suffix ``_1500`` for the 1.5 GHz grade and
``_eco`` for the change.

Results
-------

Each grade's figures against release 1.1's clean rebuild. Sign-off figures
are from each configuration's run, the others from the project's checks of
the same build (flat timing at SS and FF, tile context, latency on the
netlists, the IR sum of both levels, the SLVT share).

1.4 GHz grade (``clk`` at 714 ps):

==================================  ==================  ==================  ==================
figure                              release 1.1         1.2 base            1.2 change
==================================  ==================  ==================  ==================
tile sign-off setup / hold          +1.9 / +6.2 ps      +2.7 / +3.0 ps (a)  the base's tile
top sign-off setup / hold           +46.6 / +8.3 ps     +45.1 / +9.7 ps     +45.4 / +9.7 ps
flat setup (SS)                     +16.9 ps            +14.1 ps (b)        +13.9 ps (b)
flat hold SS, FF                    +24.6, +6.5 ps      +19.6, +3.0 ps (b)  +19.6, +3.0 ps (b)
loop budget, worst segment (ps)     output +20.2        output +19.6 (b)    output +19.6 (b)
skew SS, FF                         110.0, 73.0 ps      95.5, 70.2 ps       95.5, 69.8 ps
abutting tiles' clock pins          12.7 ps             8.9 ps              8.9 ps
SRAM lead at FF                     45.0 to 59.0 ps     41.5 to 54.0 ps     41.5 to 54.0 ps
static IR top VDD, VSS (2.5%)       2.30%, 2.35%        2.31%, 2.36% (c)    2.31%, 2.36% (c)
static IR tile VDD, VSS (0.5%)      0.34%, 0.36%        0.36%, 0.36% (c)    the base's tile
IR sum VDD, VSS (3%)                2.64%, 2.71%        2.67%, 2.72% (c)    2.67%, 2.72% (c)
power at the workload, top (est.)   483.1 mW            485.3 mW (c)        485.4 mW (c)
power at the workload, tile         14.80 mW            14.86 mW (c)        the base's tile
SLVT share tile, top, whole         9.8%, 9.5%, 9.8%    9.8%, 9.6%, 9.7%    9.8%, 9.6%, 9.7%
placed cells tile, top              12,667, 38,307      12,863, 42,454 (d)  the base's cells
whole design placed cells           240,979             248,262 (d)         248,262
spare cells used (top)              none                none                100 of 882
latency                             14 cycles, 40 of    14 cycles, 40 of    14 cycles, 48 of
                                    40 runs             40 runs             48 runs
throughput                          1.4006 Gpixel/s     1.4006 Gpixel/s     1.4006 Gpixel/s
mutants tile (all, control)         28 of 30, 16 of 20  28 of 30, 16 of 20  the base's tile
mutants top (all, control)          29 of 30, 20 of 20  29 of 30, 20 of 20  29 of 30, 20 of 20
coverage (lines, branches)          100%, 100%          100%, 100%          100%, 100%
hand-off, tile model                within 0.29 ps      within 0.29 ps SS,  the base's tile
                                                        0.18 ps FF
hand-off, top model                 within 0.90 ps SS,  within 0.70 ps SS,  within 0.69 ps SS,
                                    0.59 ps FF          0.51 ps FF          0.51 ps FF (868
                                    (864 arcs)          (864 arcs)          arcs)
==================================  ==================  ==================  ==================

1.5 GHz grade (``clk`` at 666 ps):

==================================  ==================  ==================  ==================
figure                              release 1.1         1.2 base            1.2 change
==================================  ==================  ==================  ==================
tile sign-off setup / hold          +1.8 / +2.1 ps      +3.8 / +5.6 ps      the base's tile
top sign-off setup / hold (ps)      +9.0 / +10.4        +26.4 / +9.2 (e)    +26.4 / +9.3 (e)
flat setup (SS)                     +7.0 ps             +14.5 ps            +14.5 ps
flat hold SS, FF                    +25.4, +3.0 ps      +23.9, +6.9 ps (e)  +23.9, +6.9 ps (e)
loop budget, worst segment          stage 2 +3.9 ps     stage 2 +18.1 ps    stage 2 +18.1 ps
skew SS, FF                         103.2, 67.5 ps      96.6, 65.6 ps       96.5, 65.6 ps
abutting tiles' clock pins          5.2 ps              9.7 ps (e)          9.7 ps (e)
SRAM lead at FF                     43.5 to 55.3 ps     46.5 to 57.9 ps     46.5 to 57.9 ps
static IR top VDD, VSS (2.55%)      2.48%, 2.54%        2.38%, 2.44%        2.38%, 2.44%
static IR tile VDD, VSS (0.45%)     0.39%, 0.39%        0.37%, 0.42% (c)    the base's tile
IR sum VDD, VSS (3%)                2.87%, 2.93%        2.76%, 2.86%        2.76%, 2.86%
power at the workload, top (est.)   522.5 mW            521.8 mW            521.9 mW
power at the workload, tile         15.96 mW            15.94 mW            the base's tile
SLVT share tile, top, whole         10.7%, 19.5%,       9.5%, 17.3%, 10.8%  9.5%, 17.3%, 10.8%
                                    12.2%
placed cells tile, top              12,819, 41,112      13,107, 40,785 (d)  the base's cells
whole design placed cells           246,216             250,497 (d)         250,497
spare cells used (top)              none                none                95 of 882
latency                             14 cycles, 40 of    14 cycles, 40 of    14 cycles, 48 of
                                    40 runs             40 runs             48 runs
throughput                          1.5015 Gpixel/s     1.5015 Gpixel/s     1.5015 Gpixel/s
mutants tile (all, control)         28 of 30, 16 of 20  28 of 30, 16 of 20  the base's tile
mutants top (all, control)          29 of 30, 20 of 20  29 of 30, 20 of 20  29 of 30, 20 of 20
coverage (lines, branches)          100%, 100%          100%, 100%          100%, 100%
hand-off, tile model                within 0.26 ps SS,  within 0.28 ps SS,  the base's tile
                                    0.18 ps FF          0.17 ps FF
hand-off, top model                 within 1.02 ps SS,  within 1.13 ps SS,  within 1.14 ps SS,
                                    0.71 ps FF          0.76 ps FF (e)      0.77 ps FF (868
                                                                            arcs)
==================================  ==================  ==================  ==================

Where a figure is worse than release 1.1's, the reason:

(a) The tile was closed again with 198 spare cells (1.7% of its cells) on
    the same die; its eco stage repairs the routed layout with a margin of
    2 ps, and hold keeps +3.0 ps at 1.4 GHz.
(b) The top's 1,078 spare cells (3.0%) and the spare clock gates on the
    tree's leaves made the top's layout again; every flat figure stays
    inside its limit, and the change keeps the base's margins within
    0.6 ps.
(c) The spare cells' clock pins and leakage (their gates close after the
    first edge) and, in the tile at 1.5 GHz, the SLVT twins on the scan
    outputs: about 2 mW of the top at 1.4 GHz and up to 0.03% of drop.
(d) The spare cells themselves, which the rule sets at about 1.5% a level
    and the top's 60 um grid takes to 3.0%.
(e) The 1.5 GHz top was laid out again on the new tile views and mesh;
    hold keeps +9.2 ps at sign-off and +6.9 ps flat at FF, and the
    abutting tiles' clocks stay 30 ps inside their 40 ps.


Not run or not checked
----------------------

The project's own proof of each changed top (``make top-equiv-eco`` and
its ``-1500`` twin) ended without an answer (exit 2), as listed in
``signoff/pending``; the open-tool proof that stands in passed on both
changed tops and found its planted fault on both (``runs/eco_1_2.rst``,
section Open). The rest is as in release 1.1 for both grades: antenna
stands N/A (no antenna rules in ASAP7's LEFs), the top's drc ran on a sample
of its windows, ASAP7 has no LVS deck, and the SRAMs' typical-only Liberty
makes every SS and FF figure of the top an estimate. The 1.5 GHz top's VSS
drop keeps 0.11% of its share, the margin that the wider M8/M9 mesh gave
(``runs/spare_cells.rst``), and that grade's M9 supply straps now differ
from the 1.4 GHz top's. Continuous integration was rehearsed on a clean
clone of the release commit with an empty home folder, beside the rebuild:
``ci: 31 passed, 0 failed`` with 1 open step listed in ``signoff/pending``,
in 24 minutes 56 seconds.
