Release 1.3: clean rebuild
==========================

Release 1.3 takes release 1.2's change (Z of THRESHOLD, ID 0x5347_4D02) into
the RTL, which is the database of record from now on, and builds from the same
tree the derivative ``sgm_top_2k`` for rows of up to 2,048 pixels on the 16
tiles of the 1.4 GHz grade. The change in the RTL is commit fc2dd8e (the
project's copy of the locked files, the twelve runs, the configurations'
entries and both tops laid out again); the derivative is commits 203b7d3 and
915867a (``runs/derivative_2k.rst``). Commit 9bcf5d6 writes the planted
faults again on the parameterized sequencer and records the derivative's
sign-off figures; de08c84 leaves the derivative out of ``make all`` at
1.5 GHz; c0e3afb adds two planted faults to the derivative's sign-off (the
tiles' column wrapping at 1,024, banks 4 to 7 aliased onto 0 to 3); 477303b
leaves the derivative's mutants out of continuous integration. The release
commit is 477303b, the commit that the release rebuild below ran on.

Release rebuild
---------------

Commit 477303b was cloned afresh next to the locked limits, ``build/`` was
linked to an empty folder, and ``make signoff`` ran with an empty home folder.
The run started at 09:02 on 26 December and took 2 hours 42 minutes 41
seconds, with the sign-off command at ``-j 12`` and the layout tools at 4
threads, its first 28 minutes beside a continuous-integration rehearsal. It
built every level from synthesis to the hand-off views and ended with::

    SIGNOFF PASS sgm_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS sgm_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS sgm_tile_1500: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS sgm_top_1500: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS sgm_top_2k: 31 passed; not applicable: frozen, antenna, rebuilt
    signoff: 0 open steps listed in runs/open_steps
    signoff: 73 passed, 0 failed

The lock, the outline goals (the derivative's die area in its configuration),
the planted faults (3 for each tile, 4 for each released top, 6 for the
derivative) and the record (every main figure within 2% of
``runs/signoff.csv``) were checked in all five runs, and each top's levels
check read its grade's tile run. The 73 project steps are each grade's 24
steps, ``make grade-views``, the comparison of both grades' tile layouts and
views with release 1.2's (``make tile-unchanged`` and its fault), and the
derivative's 22: its build and sign-off, every check of the top level on it
(the ``-2k`` twins) with their faults, its hand-off and the comparison of its
benches and constraints with the released ones. The report excerpts in
``runs/signoff/`` were written from this run (``make signoff-excerpts``, with
the suffix ``_1500`` for the 1.5 GHz grade and ``_2k`` for the derivative).

Every figure in the tables below is this run's. Each equals that of the
first rebuild of release 1.3, on commit 9bcf5d6 (below): the commits between
change no RTL, constraint or layout setting, and the flow repeats exactly at
a fixed thread count. Against that run's excerpts, only the checks' run
times and the derivative's count of planted faults (4 then, 6 now) differ.

Results
-------

Sign-off figures are from each configuration's run, the others from the
project's checks of the same build (flat timing at SS and FF, tile context,
latency on the netlists, the IR sum of both levels, the SLVT share). Release
1.2's figures are from its clean rebuild, for its base and its metal-only
change; the tiles of release 1.3 are release 1.2's, byte for byte.

1.4 GHz grade (``clk`` at 714 ps):

==================================  ==================  ==================  ==================
figure                              1.2 base            1.2 change          1.3
==================================  ==================  ==================  ==================
tile sign-off setup / hold          +2.7 / +3.0 ps      the base's tile     +2.7 / +3.0 ps
top sign-off setup / hold           +45.1 / +9.7 ps     +45.4 / +9.7 ps     +10.9 / +6.7 ps (a)
flat setup (SS)                     +14.1 ps            +13.9 ps            +14.2 ps
flat hold SS, FF                    +19.6, +3.0 ps      +19.6, +3.0 ps      +19.2, +3.0 ps (a)
loop budget, worst segment          output +19.6 ps     output +19.6 ps     stage 2 +4.6 ps (b)
skew SS, FF                         95.5, 70.2 ps       95.5, 69.8 ps       101.6, 69.3 ps (a)
abutting tiles' clock pins          8.9 ps              8.9 ps              8.7 ps
SRAM lead at FF                     41.5 to 54.0 ps     41.5 to 54.0 ps     44.6 to 56.3 ps
static IR top VDD, VSS (2.5%)       2.31%, 2.36%        2.31%, 2.36%        2.31%, 2.36%
IR sum VDD, VSS (3%)                2.67%, 2.72%        2.67%, 2.72%        2.67%, 2.72%
power at the workload, top (est.)   485.3 mW            485.4 mW            485.1 mW
SLVT share tile, top, whole         9.8%, 9.6%, 9.7%    9.8%, 9.6%, 9.7%    9.8%, 10.5%, 9.9%
placed cells top, whole design      42,454, 248,262     42,454, 248,262     42,887, 248,695
latency                             14 cycles, 40 of    14 cycles, 48 of    14 cycles, 48 of
                                    40 runs             48 runs             48 runs
mutants top (all, control)          29 of 30, 20 of 20  29 of 30, 20 of 20  29 of 30, 20 of 20
coverage (lines, branches)          100%, 100%          100%, 100%          100%, 100%
proof of the top                    equivalent          no answer (open-    equivalent
                                                        tool proof stood
                                                        in)
==================================  ==================  ==================  ==================

1.5 GHz grade (``clk`` at 666 ps):

==================================  ==================  ==================  ==================
figure                              1.2 base            1.2 change          1.3
==================================  ==================  ==================  ==================
tile sign-off setup / hold          +3.8 / +5.6 ps      the base's tile     +3.8 / +5.6 ps
top sign-off setup / hold           +26.4 / +9.2 ps     +26.4 / +9.3 ps     +19.3 / +5.3 ps (a)
flat setup (SS)                     +14.5 ps            +14.5 ps            +14.5 ps
flat hold SS, FF                    +23.9, +6.9 ps      +23.9, +6.9 ps      +17.2, +4.3 ps (a)
loop budget, worst segment          stage 2 +18.1 ps    stage 2 +18.1 ps    stage 3 +13.2 ps (b)
skew SS, FF                         96.6, 65.6 ps       96.5, 65.6 ps       92.8, 68.4 ps
abutting tiles' clock pins          9.7 ps              9.7 ps              10.4 ps
SRAM lead at FF                     46.5 to 57.9 ps     46.5 to 57.9 ps     41.6 to 58.1 ps (a)
static IR top VDD, VSS (2.55%)      2.38%, 2.44%        2.38%, 2.44%        2.38%, 2.44%
IR sum VDD, VSS (3%)                2.76%, 2.86%        2.76%, 2.86%        2.76%, 2.86%
power at the workload, top (est.)   521.8 mW            521.9 mW            521.1 mW
SLVT share tile, top, whole         9.5%, 17.3%, 10.8%  9.5%, 17.3%, 10.8%  9.5%, 23.1%, 11.8% (c)
placed cells top, whole design      40,785, 250,497     40,785, 250,497     42,448, 252,160
latency                             14 cycles, 40 of    14 cycles, 48 of    14 cycles, 48 of
                                    40 runs             48 runs             48 runs
proof of the top                    equivalent          no answer (open-    equivalent
                                                        tool proof stood
                                                        in)
==================================  ==================  ==================  ==================

Where a figure is worse than release 1.2's, the reason:

(a) Both tops were laid out anew from the RTL that holds Z, a netlist of 18
    more registers and their logic in the APB block, the sequencer, the
    winner and the output stage, so every cell of the top stands elsewhere.
    The flow repairs setup to no margin on its own timing and hold to 5 ps,
    so sign-off's slack is what that layout leaves and not a figure that the
    flow raises: the worst setup path at 1.4 GHz is now tile 0's ``win_sum``
    into the winner's ``group_sum``, which release 1.2's layout had placed
    closer. Every figure stays inside its limit, and flat setup, the binding
    one, holds at +14.2 and +14.5 ps.
(b) The worst loop segment moved with the centre strip's layout: stage 2
    (the tiles' ``min_out`` to the centre registers) at 1.4 GHz and stage 3
    at 1.5 GHz, each inside its budget.
(c) The 1.5 GHz top's repair took more SLVT cells in the new layout; the
    whole design stays at 11.8% against 25%.

Derivative ``sgm_top_2k`` against ``sgm_top`` of release 1.3, both at
1.4 GHz on the same tiles:

==================================  ==================  ==================
figure                              ``sgm_top``         ``sgm_top_2k``
==================================  ==================  ==================
outline                             616.464 x 342.360   616.464 x 532.440
                                    um, 211,052.6 um2   um, 328,230.1 um2
top sign-off setup / hold           +10.9 / +6.7 ps     +2.1 / +9.5 ps
flat setup (SS)                     +14.2 ps            +5.1 ps
flat hold SS, FF                    +19.2, +3.0 ps      +19.6, +3.0 ps
loop budget, worst segment          stage 2 +4.6 ps     stage 2 +3.5 ps
skew SS, FF                         101.6, 69.3 ps      101.8, 58.5 ps
abutting tiles' clock pins          8.7 ps              25.3 ps
SRAM lead at FF (each SRAM)         44.6 to 56.3 ps     40.0 to 57.6 ps,
                                    (32)                (64, outer rows
                                                        included)
static IR top VDD, VSS (2.5%)       2.31%, 2.36%        2.30%, 2.24%
IR sum VDD, VSS (3%)                2.67%, 2.72%        2.66%, 2.60%
power at the workload, top (est.)   485.1 mW            709.9 mW
SRAM power charged                  32 x 3 mW           64 x 3 mW
SLVT share tile, top, whole         9.8%, 10.5%, 9.9%   9.8%, 13.9%, 10.7%
synthesized top cells               23,635              30,040 (estimate
                                                        31,000)
placed cells top, whole design      42,887, 248,695     62,944, 268,752
scan chains                         17                  17, each starting
                                                        and ending beside
                                                        its ports
spare cells (top)                   49 clusters, 3.0%   71 clusters, 1,562
                                                        cells (3.0%)
latency                             14 cycles, 48 of    14 cycles, 48 of
                                    48 runs             48 runs (W up to
                                                        2,048)
mutants top (all, control)          29 of 30, 20 of 20  29 of 30, 20 of 20
coverage (lines, branches)          100%, 100%          100%, 100%
proof of the top                    equivalent          equivalent
hand-off, top model                 within 1.03 ps SS,  within 1.03 ps SS,
                                    0.77 ps FF (868     0.65 ps FF (868
                                    arcs)               arcs)
==================================  ==================  ==================

The derivative's power is 224.8 mW above ``sgm_top``'s: 219.0 mW more in
the macros, which are the 32 more SRAMs (3 mW charged each, and the rest the
clock energy of the SRAM's Liberty), and 5.8 mW more in the top's own cells.
Its drop stays below ``sgm_top``'s, because its bumps cover the larger die at
the same density (120 a rail against 72). Its sign-off setup of +2.1 ps is
the top's own timing on the tile's model; flat setup with the 16 routed tiles, the binding figure, is
+5.1 ps, on stage 2 of the loop (+3.5 ps).

Tiles and proofs
----------------

``make tile-unchanged`` compared both grades' tile DEF, GDS, netlist,
parasitics, LEF and three Liberty views (16 files) with
``runs/tile_1_2.sha256`` and found every one equal; the list's DEF and GDS
hashes are those that the tiles' sign-off reports of release 1.2's clean
rebuild give, and its fault (one hash changed) failed as it must. The
project's own proof answered EQUIVALENT for the tile and the top of each
grade and for the derivative (``make top-equiv``, ``top-equiv-1500``,
``top-equiv-2k``), so release 1.2's stand-in, the open-tool proof, runs in
neither ``make ci`` nor ``make signoff`` any more.

The first rebuild
-----------------

A first clean rebuild, of commit 9bcf5d6 in the same way, started at 05:24
on 26 December and took 2 hours 29 minutes 32 seconds. It gave SIGNOFF PASS
for the same five configurations, with 72 of 73 project steps passed. The
step ``all-1500`` failed: ``make all`` at 1.5 GHz built every level in its
list, which named the derivative at every grade, and the derivative's
constraints refuse a 666 ps clock (``sgm_top_2k.sdc: the derivative runs at
714 ps``). Commit de08c84 leaves the derivative out of the level list at
1.5 GHz and changes nothing else. In the release rebuild above,
``all-1500`` passed in 279 seconds.

Not run or not checked
----------------------

Antenna stands N/A (no antenna rules in ASAP7's LEFs), the tops' drc ran on a
sample of their windows, ASAP7 has no LVS deck, and the SRAMs' typical-only
Liberty makes every SS and FF figure of the tops an estimate. Continuous
integration was rehearsed on a clean clone of the release commit 477303b
with an empty home folder, beside the release rebuild's first half hour:
``ci: 34 passed, 0 failed``, no open step, in 28 minutes 4 seconds (1,684 s
from ``.ci/run``'s start to its end). Earlier rehearsals, on 915867a, de08c84
and 9c0257e, each with the derivative's mutants in CI, took 26 minutes 27
seconds, 27 minutes 12 seconds and 29 minutes 54 seconds.
