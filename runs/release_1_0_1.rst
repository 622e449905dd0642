Release 1.0.1: clean rebuild
============================

Release 1.0.1 is commit 3ef99a4. It was cloned afresh next to the locked
limits, ``build/`` was linked to an empty folder, and ``make signoff`` ran
with an empty home folder. The run started at 03:24 and took 55 minutes 14 seconds, from
synthesis of both levels to the hand-off views, with the sign-off command at
``-j 12`` and the layout tools at 4 threads. It ended with::

    SIGNOFF PASS sgm_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS sgm_top: 31 passed; not applicable: frozen, antenna, rebuilt
    signoff: 0 open steps listed in signoff/pending
    signoff: 24 passed, 0 failed

The lock, the outline goals on die area, the planted faults and the record
(tile 20 of 20, top 22 of 22 figures within 2% of ``runs/signoff.csv``; faults tile 3 of 3 and top 4 of 4 caught) were checked at both levels. The tile's levels check is not
applicable because the tile has no hardened block below it, and antenna is
not applicable because ASAP7's LEFs carry no antenna rules. The report
excerpts are in ``runs/signoff/``.

Against release 1.0 the release changes the tile's port constraints and
re-closes the tile, buffers every tile pin at the top, adds the tile context
check (``tile_context.rst``), declares the stream cut by a core reset illegal
with a testbench assertion and an illegal case (``cut_frame.rst``), and
analyses top mutant 12 (``mutant_12.rst``). The RTL did not change. The top's
pins stay on the same edges and layers, but the pin placer moved them within
their edges (the west inputs now span y 155.5 to 196.1 um, against 166.2 to
196.1 um), so the hand-off LEF differs from release 1.0's, as the
integration notes give it.

Results
-------

================================  ===============================  ===============================
figure                            sgm_tile                         sgm_top
================================  ===============================  ===============================
setup, hold (sign-off)            +1.9 ps, +6.2 ps                 +46.6 ps, +8.3 ps
die area (locked goal)            3,129.7 um2 (3,100 to 3,130)     211,052.6 um2 (210,000 to 211,100)
placed cells                      12,667                           38,307 and 32 SRAMs
static IR drop VDD, VSS           0.34%, 0.36%                     2.30%, 2.35%
power at the workload             14.8 mW                          483.1 mW (est.)
router violations, drc            0, 0                             0, 0 on 434 of 2,170 windows
mutants (all, control)            28 of 30, 16 of 20               29 of 30, 20 of 20
================================  ===============================  ===============================

The project's checks on the same build:

=========================  =================================================================
check                      result
=========================  =================================================================
flat timing                setup +16.9 ps SS; hold +24.6 ps SS, +6.5 ps FF; skew 110.0 ps SS,
                           73.0 ps FF;
                           SRAM lead 45.0 to 59.0 ps FF; tile links hold at least
                           +82.8 ps FF, +190.6 ps SS; abutting tiles' clock pins within 12.7 ps
loop budget (flat, SS)     tile stage 1 +22.4, output share +20.2, top stage 2 +26.9, top
                           stage 3 +35.1, input share +24.9, tile stage 4 +28.0 ps, every
                           segment passing in all 16 tiles
tile context               PASS at SS and FF: 5,304 inputs, 4,352 outputs and 16 clock pins
                           judged, 120 pins on constants; least transition margin
                           1.24 ps setup and 0.45 ps hold at SS, 0.55 ps and 0.31 ps
                           at FF; loads at least 2.4 fF under 4 fF; linked tiles'
                           clocks within 13.8 ps against 60; the planted
                           constraints failed with 24,613 misses
latency                    14 cycles for every pixel, 40 of 40 runs (RTL, synthesized, mixed
                           and final netlists)
IR drop sum                2.64% VDD, 2.71% VSS against 3%
SLVT share                 whole design 9.8%, tile 9.8%, top 9.5%
scan shift                 tile 1 chain, top 17 chains: PASS on the final netlists
equivalence                both final netlists equivalent to the RTL
hand-off check             both levels PASS; tile model within 0.29 ps over 2,428 arcs, top
                           model within 0.90 ps (SS) and 0.59 ps (FF) of the routed
                           top over 864 arcs
illegal stream             the testbench stops on the cut-frame case with the rule's message
checks on bad inputs       latency, X, scan, SLVT share, flat timing, tile context and
                           hand-off check each failed on its planted fault
=========================  =================================================================

Against release 1.0
-------------------

=====================================  ===========  ===========  ==============================
figure                                 1.0          1.0.1        reason where worse
=====================================  ===========  ===========  ==============================
tile setup, hold (sign-off)            +1.4, +5.0   +1.9, +6.2
top setup (sign-off)                   +66.1        +46.6        hold margin at the top
top hold (sign-off)                    +6.0         +8.3
flat setup                             +15.0        +16.9
flat hold SS, FF                       +19.5, +6.5  +24.6, +6.5
tile stage 1                           +32.5        +22.4        tile re-closed
output share                           +18.3        +20.2
top stage 2                            +71.1        +26.9        hold margin at the top
top stage 3                            +62.4        +35.1        hold margin at the top
input share                            +20.3        +24.9
tile stage 4                           +22.3        +28.0
skew SS, FF                            111.5, 73.6  110.0, 73.0
abutting tiles' clock pins             8.9          12.7         new tree, within 40
tile links hold at FF                   +72.7        +82.8
IR sum VDD, VSS                        2.63, 2.73   2.64, 2.71   VDD +0.01%: more top cells
SLVT share, whole design               10.5%        9.8%
tile, top outline (um2)                unchanged    unchanged
=====================================  ===========  ===========  ==============================

Figures are in ps unless a unit is given. The top's hold repair now keeps 5 ps
in hand at FF, because a run with none ended 0.1 ps short after detailed
routing. Each picosecond of hold padding at FF costs about 2.4 ps at SS, and
the top's worst setup path (``in_right[32]`` to ``u_input.right_1[32]``) is an
input-port path whose hold buffers went from about 128 to 153 ps, while the
top's mean clock arrival, from which the port budget counts, moved by the same
30 ps as the capturing register's. The worst stage 2 path (tile 11) now has
two hold buffers at the centre register (72 ps), and its pin buffer drives
the 15 fF net to the centre alone. The tile was re-closed against slower
drivers on every input and 330 ps on the links, and its stage 1 came out
10 ps lower, still with 22 ps to spare. The VDD IR sum grew by 0.01% with the
top's 3,612 more cells.

Every figure of the top at SS or FF rests on the SRAM's typical-only Liberty
with a 10% derate and is an estimate. The placed count (240,979 with the
tiles) is 12% under the mission's 275,000 and is reported, not padded.

Continuous integration ran ``.ci/run`` on a clean clone of commit 3ef99a4 with
an empty home folder: "ci: 19 passed, 0 failed" in 34 minutes 20 seconds,
while the clean rebuild ran beside it.
