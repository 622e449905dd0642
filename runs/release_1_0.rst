Release 1.0: clean rebuild
==========================

Release 1.0 is commit 3554daf. It was cloned afresh next to the locked limits,
``build/`` was linked to an empty folder, and ``make signoff`` ran with an
empty home folder. The run started at 21:34 and took 54 minutes 26 seconds,
from synthesis of both levels to the hand-off views, with the sign-off command
at ``-j 12`` and the layout tools at 4 threads. It ended with::

    SIGNOFF PASS sgm_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS sgm_top: 31 passed; not applicable: frozen, antenna, rebuilt
    signoff: 0 open steps listed in signoff/pending
    signoff: 21 passed, 0 failed

The lock, the outline goals on die area, the planted faults (tile 3 of 3, top
4 of 4 caught) and the record (tile 20 of 20, top 22 of 22 figures within 2%
of ``runs/signoff.csv``) were checked at both levels. The tile's levels check
is not applicable because the tile has no hardened block below it, and
antenna is not applicable because ASAP7's LEFs carry no antenna rules. The
report excerpts are in ``runs/signoff/``.

A rebuild of commit 29d5f24 (the same layout, without the faults and the
hand-off) had run the same way a little earlier and given the same timing, area and IR
figures:
18 of 18 steps passed in 48 minutes 42 seconds, with the lock not applicable
because that clone lay away from the locked limits.

Results
-------

================================  ===============================  ===============================
figure                            sgm_tile                         sgm_top
================================  ===============================  ===============================
setup, hold (sign-off)            +1.4 ps, +5.0 ps                 +66.1 ps, +6.0 ps
die area (locked goal)            3,129.7 um2 (3,100 to 3,130)     211,052.6 um2 (210,000 to 211,100)
placed cells                      12,633                           34,695 and 32 SRAMs
static IR drop VDD, VSS           0.34%, 0.39%                     2.29%, 2.34%
power at the workload             14.7 mW                          480.6 mW (est.)
router violations, drc            0, 0                             0, 0 on 434 of 2,170 windows
mutants (all, control)            28 of 30, 16 of 20               29 of 30, 19 of 20
================================  ===============================  ===============================

The project's checks on the same build:

=========================  =================================================================
check                      result
=========================  =================================================================
flat timing                setup +15.0 ps SS; hold +19.5 ps SS, +6.5 ps FF; skew 111.5 ps SS,
                           73.6 ps FF; SRAM lead 41.2 to 58.8 ps FF; tile links hold at least
                           +72.7 ps FF
loop budget (flat, SS)     tile stage 1 +32.5, output share +18.3, top stage 2 +71.1, top
                           stage 3 +62.4, input share +20.3, tile stage 4 +22.3 ps, every
                           segment passing in all 16 tiles
latency                    14 cycles for every pixel, 40 of 40 runs (RTL, synthesized, mixed
                           and final netlists)
IR drop sum                2.63% VDD, 2.73% VSS against 3%
SLVT share                 whole design 10.5%, tile 10.5%, top 10.0%
scan shift                 tile 1 chain, top 17 chains: PASS on the final netlists
equivalence                both final netlists equivalent to the RTL
hand-off check             both levels PASS; top model within 1.10 ps (SS) and 0.71 ps (FF)
                           of the routed top over 864 arcs
checks on bad inputs       latency, X, scan, SLVT share, flat timing and hand-off check each
                           failed on its planted fault
=========================  =================================================================

Every figure of the top at SS or FF rests on the SRAM's typical-only Liberty
with a 10% derate and is an estimate. The placed count (236,823 with the
tiles) is 14% under the mission's 275,000 and is reported, not padded.

Continuous integration ran ``.ci/run`` on a clean clone of commit 3554daf with
an empty home folder: "ci: 16 passed, 0 failed" in 27 minutes 54 seconds,
while the clean rebuild ran beside it.
