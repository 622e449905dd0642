Release 1.1: clean rebuild
==========================

Release 1.1 is commit f9c2f4b. It adds the 1.5 GHz speed grade (``clk`` at
666 ps) beside the 1.4 GHz grade of release 1.0.1, both from the same RTL and
tree. The commit was cloned afresh next to the locked limits, ``build/`` was
linked to an empty folder, and ``make signoff`` ran with an empty home
folder. The run started at 10:10 and took 81 minutes 24 seconds, beside a
continuous-integration run, with the sign-off command at ``-j 12`` and the
layout tools at 4 threads. It built both
grades from synthesis to the hand-off views and ended with::

    SIGNOFF PASS sgm_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS sgm_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS sgm_tile_1500: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS sgm_top_1500: 31 passed; not applicable: frozen, antenna, rebuilt
    signoff: 0 open steps listed in signoff/pending
    signoff: 49 passed, 0 failed

The lock (3 of 3 items, the testbench now among the locked files), the
outline goals, the planted faults (tile 3 of 3, top 4 of 4 at each grade) and
the record (tile 20 of 20, top 22 of 22 figures within 2% of
``runs/signoff.csv`` at each grade) were checked for all four
configurations. The 1.5 GHz top's levels check read the 1.5 GHz tile's run.
The 49 project steps are the 24 of release 1.0.1 for each grade and
``make grade-views``, which found the two grades' abstracts and slow models
equal in outline and pins at both levels. The report excerpts are in
``runs/signoff/``, with the suffix ``_1500`` for the new grade.

The 1.4 GHz grade's final tile netlist and GDS and final top DEF are byte for
byte those of release 1.0.1, so all its figures are unchanged. Between the
releases the constraints came to read the period from the grade, a repair
stage on the routed top (``eco``) was added, which changes nothing at
1.4 GHz, the top's pins came to be replayed from the 1.0.1 floorplan, which
gives the same floorplan, and the chain check came to tell buffers and
inverters by their function.

Results
-------

================================  ========================  ========================
figure                            1.4 GHz                   1.5 GHz
================================  ========================  ========================
``clk`` period                    714 ps                    666 ps
tile setup, hold (sign-off)       +1.9 ps, +6.2 ps          +1.8 ps, +2.1 ps
top setup, hold (sign-off)        +46.6 ps, +8.3 ps         +9.0 ps, +10.4 ps
flat setup (SS)                   +16.9 ps                  +7.0 ps
flat hold SS, FF                  +24.6 ps, +6.5 ps         +25.4 ps, +3.0 ps
loop stage 1                      +22.4 ps                  +12.0 ps
tile output share                 +20.2 ps                  +18.3 ps
top stage 2                       +26.9 ps                  +3.9 ps
top stage 3                       +35.1 ps                  +4.9 ps
tile input share                  +24.9 ps                  +24.2 ps
loop stage 4                      +28.0 ps                  +12.6 ps
skew SS, FF                       110.0 ps, 73.0 ps         103.2 ps, 67.5 ps
abutting tiles' clock pins        12.7 ps                   5.2 ps
tile links hold FF, SS            +82.8 ps, +190.6 ps       +73.8 ps, +188.2 ps
SRAM lead at FF                   45.0 to 59.0 ps           43.5 to 55.3 ps
tile context, least margin        setup 1.24 / 0.55 ps,     setup 1.30 / 2.44 ps,
(SS / FF)                         hold 0.45 / 0.31 ps       hold 0.44 / 0.31 ps
static IR top VDD, VSS            2.30%, 2.35% (2.5%)       2.48%, 2.54% (2.55%)
static IR tile VDD, VSS           0.34%, 0.36% (0.5%)       0.39%, 0.39% (0.45%)
IR sum VDD, VSS (3%)              2.64%, 2.71%              2.87%, 2.93%
power at the workload, top        483.1 mW (est.)           522.5 mW (est.)
power at the workload, tile       14.8 mW                   15.96 mW
SLVT share tile, top, whole       9.8%, 9.5%, 9.8%          10.7%, 19.5%, 12.2%
placed cells tile, top            12,667, 38,307            12,819, 41,112
whole design placed cells         240,979                   246,216
latency                           14 cycles, 40 of 40 runs  14 cycles, 40 of 40 runs
throughput                        1.4006 Gpixel/s           1.5015 Gpixel/s
mutants tile (all, control)       28 of 30, 16 of 20        28 of 30, 16 of 20
mutants top (all, control)        29 of 30, 20 of 20        29 of 30, 20 of 20
coverage (lines, branches)        100%, 100%                100%, 100%
hand-off, tile model              within 0.29 ps,           within 0.26 ps SS and
                                  2,428 arcs                0.18 ps FF, 2,428 arcs
hand-off, top model               within 0.90 ps SS and     within 1.02 ps SS and
                                  0.59 ps FF, 864 arcs      0.71 ps FF, 864 arcs
================================  ========================  ========================

Both grades also passed the scan shift of both levels on the final netlists,
both equivalence proofs (EQUIVALENT, exit 0), the X check, the floorplan
checks (the 1.5 GHz tile on its set die, starting utilization 62.5%), the
flow gates, the illegal stream, and every check on its planted fault.

The 1.5 GHz grade's worst places: sign-off's top setup is the stream input
``in_right[12]`` into ``u_input.right_1[12]``, behind hold buffers, flat
timing's worst setup is inside tile 7 (``path_costs`` to ``sums``), the loop's tightest segments are the top's
parts of stages 2 and 3, and the top's VSS drop is 0.013% under its share. An
earlier commit of this release (41ac356) signed off the same way with the top
at +0.4 ps of setup, on a scan input in ``func``; its eco stage kept no setup
in hand (attempt 5 in the grade's run record).

1.4 GHz against release 1.0.1
-----------------------------

Every 1.4 GHz figure equals release 1.0.1's, since the layouts are the same.
The sign-off excerpts differ only in the lock (3 items, against 2) and the
folder names.

Not run or not checked
----------------------

The same as release 1.0.1 for both grades: antenna stands N/A (no antenna
rules in ASAP7's LEFs), the top's drc ran on a sample of 434 of 2,170 windows,
ASAP7 has no LVS deck, and the SRAMs' typical-only Liberty makes every SS and
FF figure of the top an estimate. Continuous integration was rehearsed on a
clean clone of the release commit with an empty home folder: ``ci: 27
passed, 0 failed`` in 24 minutes 34 seconds, run beside the rebuild (18
minutes 49 seconds alone, on commit 2a4b935).
