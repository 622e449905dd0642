Release 1.3.1: clean rebuild
============================

Release 1.3.1 makes the derivative ``sgm_top_2k`` ready for hand-off to its
chip, with no RTL change and no function added. Its commits after release
1.3 (477303b):

- e866e51 takes the derivative's outline goal (328,000 to 328,400 um2 on
  ``die_area_um2``) from the locked limits and drops its configuration's own
  copy.
- b62fd68 commits the hashes of both grades' released tops from release 1.3's
  clean rebuild (``runs/top_1_3.sha256``) and adds ``make top-unchanged`` with
  its fault.
- b862dfd mends the spare-cell procedure at its cause: the member of a group
  nearest the group's mean is picked among those with a register clock pin,
  while the mean keeps every member; the derivative's own copy of the groups
  goes.
- e104712 records the derivative's paths read against ``sgm_top`` before any
  change, and b26d411 builds the derivative's clock tree in SLVT cells and
  aims each SRAM's lead at the tree stage on globally routed clock nets,
  behind settings of the derivative alone (``runs/derivative_2k.rst``).
- d64945f analyses the derivative's surviving mutant 13
  (``runs/mutant_13_2k.rst``), and 8203ff9 writes the hand-off check excerpts
  of every configuration.
- 0f4f0ba records the derivative's new sign-off figures in
  ``runs/signoff.csv`` (``make signoff-sgm_top-2k SIGNOFF_FLAGS=--record``),
  lets continuous integration compare both grades' final tops with the
  committed hashes (``make top-unchanged-final``) and adds each SRAM's leaf
  cell to the derivative's excerpts (``runs/signoff/sram_leaves_2k.txt``).

The release commit is 0f4f0ba, the commit that the release rebuild below
ran on.

Release rebuild
---------------

Commit 0f4f0ba was cloned afresh next to the locked limits, ``build/`` was
linked to an empty folder, and ``make signoff`` ran with an empty home folder.
The run started at 15:29 on 26 December and took 2 hours 40 minutes 39 seconds, with the
sign-off command at ``-j 12`` and the layout tools at 4 threads, its first 24
minutes beside a continuous-integration rehearsal. It built every level from
synthesis to the hand-off views and ended with::

    SIGNOFF PASS sgm_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS sgm_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS sgm_tile_1500: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS sgm_top_1500: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS sgm_top_2k: 31 passed; not applicable: frozen, antenna, rebuilt
    signoff: 0 open steps listed in runs/open_steps
    signoff: 75 passed, 0 failed

The lock, the outline goals (the derivative's die area now from its locked
limits), the planted faults (3 for each tile, 4 for each released top, 6 for
the derivative) and the record (every main figure within 2% of
``runs/signoff.csv``) were checked in all five runs. The 75 project steps are
release 1.3's 73 and the comparison of both grades' released tops with
release 1.3's (``make top-unchanged`` and its fault). The report excerpts in
``runs/signoff/`` were written from this run (``make signoff-excerpts`` and
its ``-1500`` and ``-2k`` twins), the hand-off checks of every level and the
derivative's list of SRAM leaves among them, and so were the pictures in
``doc/images`` (``make doc-pictures``).

A first clean rebuild, of commit b26d411, was stopped after 41 minutes, when
it was seen that ``runs/signoff.csv`` still held the derivative's figures of
release 1.3: its sign-off setup of +19.0 ps against the recorded +2.1 ps, and
its cell area 3.5% lower, would have failed the record's 2% in its sign-off.
Commit 0f4f0ba records them from a whole sign-off run of the derivative in
the working build (``make signoff-sgm_top-2k SIGNOFF_FLAGS=--record``, SIGNOFF
PASS, 4,008 s), adds ``make top-unchanged-final`` to continuous integration
and the list of SRAM leaves to the excerpts, and changes nothing of the
layout.

Results
-------

Sign-off figures are from each configuration's run, the others from the
project's checks of the same build. Release 1.3's figures are from its clean
rebuild (``runs/release_1_3.rst``).

Both grades' released tops and tiles are release 1.3's layouts, byte for
byte: ``make top-unchanged`` compared each grade's final DEF, GDS, netlist,
parasitics, hand-off abstract, three timing models and two constraint files
(20 files) with ``runs/top_1_3.sha256``, and ``make tile-unchanged`` the
tiles' 16 files with ``runs/tile_1_2.sha256``; both found every file equal,
and each fault failed as it must. Their sign-off and check figures equal
release 1.3's: at 1.4 GHz sign-off setup
+10.9 ps and hold +6.7 ps at the top, flat setup +14.2 ps, SRAM leads 44.6 to
56.3 ps, IR sums 2.67% and 2.72%, 485.1 mW; at 1.5 GHz +19.3 and +5.3 ps,
flat +14.5 ps, leads 41.6 to 58.1 ps, IR sums 2.76% and 2.86%, 521.1 mW;
the tiles +2.7 / +3.0 ps and +3.8 / +5.6 ps. The tables of
``runs/release_1_3.rst`` therefore stand for them unchanged.

Derivative ``sgm_top_2k``, release 1.3 against release 1.3.1, both at
1.4 GHz on the same tiles, with ``sgm_top`` of this release beside them:

==================================  ==================  ==================  ==================
figure                              ``sgm_top``         ``sgm_top_2k`` 1.3  ``sgm_top_2k``
                                                                            1.3.1
==================================  ==================  ==================  ==================
top sign-off setup / hold           +10.9 / +6.7 ps     +2.1 / +9.5 ps      +19.0 / +8.3 ps (a)
flat setup (SS)                     +14.2 ps            +5.1 ps             +15.0 ps
flat hold SS, FF                    +19.2, +3.0 ps      +19.6, +3.0 ps      +19.6, +3.0 ps
loop budget, worst segment          stage 2 +4.6 ps     stage 2 +3.5 ps     stage 2 +7.4 ps
skew SS, FF                         101.6, 69.3 ps      101.8, 58.5 ps      90.5, 71.4 ps (b)
abutting tiles' clock pins          8.7 ps              25.3 ps             13.0 ps
SRAM lead at FF (each SRAM)         44.6 to 56.3 ps     40.0 to 57.6 ps     43.1 to 56.1 ps
static IR top VDD, VSS (2.5%)       2.31%, 2.36%        2.30%, 2.24%        2.30%, 2.24%
IR sum VDD, VSS (3%)                2.67%, 2.72%        2.66%, 2.60%        2.66%, 2.60%
power at the workload, top (est.)   485.1 mW            709.9 mW            710.1 mW (c)
SLVT share tile, top, whole         9.8%, 10.5%, 9.9%   9.8%, 13.9%, 10.7%  9.8%, 13.5%, 10.6%
placed cells top, whole design      42,887, 248,695     62,944, 268,752     58,741, 264,549
spare cells (top)                   3.0%                3.0%                2.7%
latency                             14 cycles, 48 of    14 cycles, 48 of    14 cycles, 48 of
                                    48 runs             48 runs             48 runs
mutants top (all, control)          29 of 30, 20 of 20  29 of 30, 20 of 20  29 of 30, 19 of 20 (d)
coverage (lines, branches)          100%, 100%          100%, 100%          100%, 100%
proof of the top                    equivalent          equivalent          equivalent
hand-off, top model                 within 1.03 ps SS,  within 1.03 ps SS,  within 0.88 ps SS,
                                    0.77 ps FF (868     0.65 ps FF (868     0.53 ps FF (868
                                    arcs)               arcs)               arcs)
==================================  ==================  ==================  ==================

Where a figure of the derivative is worse than release 1.3's, the reason:

(a) Sign-off hold fell from +9.5 to +8.3 ps (the limit is 0): the repair
    inserts hold buffers to its 5 ps margin on its own timing, and with the
    earlier tree the derivative needed 4,200 fewer cells, most of them hold
    buffers; the worst hold path is now a scan path inside column 4 at FF.
(b) The skew at FF grew from 58.5 to 71.4 ps (the limit is 120 ps at each
    corner): an SLVT tree's delays shrink less from SS to FF than an L
    tree's, so the spread at FF is a larger share of that at SS, which fell
    from 101.8 to 90.5 ps.
(c) Power rose by 0.2 mW (0.03%), within the estimate's noise; SLVT clock
    cells leak more than L cells.
(d) Control mutant 94 (``u_reset.u_core_sync.stage_2`` stuck at 1 in the
    logic of ``u_input.frame_start``) survived this run, where release 1.3's
    run had proved it equivalent and the working build's record run had set
    it aside by rule and redrawn. It changes the same line as mutant 17 of
    the ``all`` draw, which this run proved equivalent, so the proof's
    answer for the same change differs from run to run; the RTL did not
    change. 19 of 20 stays above sign-off's bar. It was not analysed apart.


Not run or not checked
----------------------

Antenna stands N/A (no antenna rules in ASAP7's LEFs), the tops' drc ran on a
sample of their windows, ASAP7 has no LVS deck, and the SRAMs' typical-only
Liberty makes every SS and FF figure of the tops an estimate. The
derivative's control mutant 94 was not analysed apart (note (d)).
Continuous integration was rehearsed on a clean clone of the release commit
0f4f0ba with an empty home folder, beside the release rebuild's first 24
minutes: ``ci: 35 passed, 0 failed``, no open step, in 1,455 s (24 minutes 15
seconds); a rehearsal of b26d411 took 1,579 s with 34 steps.
