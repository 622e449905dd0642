Spare cells (base of release 1.2)
=================================

Release 1.2 changes the engine in the metal layers alone, so both levels of
both grades first get spare cells and are closed again with release 1.1's
function. This record holds the rule, what it placed, what it cost and the
re-closure. The change itself is in ``runs/eco_1_2.rst``.

Rule
----

The rule follows the design's register style and was set before the change
was made. Every register of the design has a synchronous reset and most sit
behind a clock gate, so a spare flip-flop used for a new register needs a
reset gate and a hold multiplexer beside it.

A cluster holds 22 cells in two rows:

==========================  =====  ==========================================
cell                        count  use
==========================  =====  ==========================================
``SDFHx1`` (scan)           2      new registers
``AND2x2``                  2      their reset gates
``AO22x1``                  3      their hold multiplexers and one more (ASAP7
                                   has no 2-to-1 multiplexer cell)
``NAND2x1``                 2      logic
``NOR2x1``                  2      logic
``INVx2``                   2      logic, the hold's select and state
``BUFx2``, ``BUFx8``        1, 1   a buffer and a driver for a 100 um net
``AOI22x1``, ``OAI22x1``    1, 1   logic
``XOR2x1``                  1      logic
``ICGx1``                   1      the flip-flops' clock gate
``NAND2x1``                 1      the gate's enable
``TIELOx1``, ``TIEHIx1``    1, 1   every spare input held low; the high tie
                                   for a used gate's enable
==========================  =====  ==========================================

The flip-flops run on their cluster's gate, whose test enable is
``scan_en``, so they shift with their chain. The gate's enable is high while
either flip-flop holds a 1 (a NAND of their QN), and both load their tied-low
D at the first edge that passes, so the gate closes within one edge in
function and the spares draw no clock after that. A change that uses a
flip-flop moves the enable to the high tie. Gates and ties are kept from
optimization, the flip-flops and the gate are left to the clock tree.

Clusters stand on a grid over the rows: columns at most 20 um apart in the
tile and 60 um in the top, and in each column points at most that far apart
over every stack of rows that the column crosses. The top adds one cluster
beside the registers of each of its own modules (input, minimum, winner and
threshold, sequencer, settings, output and the eight register-file columns)
and two beside the APB registers on ``apb_clk``. Clusters are made after
global placement (``flow/common/spares.tcl``), before the scan chains are
stitched, so that their flip-flops join the chains.

What was placed
---------------

==========  ========  ======  ===========  ===============  ===============  ==================
level       clusters  cells   flip-flops   share at         share of the     farthest logic cell
                                           placement        routed cells     from a cluster
==========  ========  ======  ===========  ===============  ===============  ==================
tile        9         198     18           1.67% (1.63%)    1.54% (1.51%)    18.0 um (17.9 um)
top         49        1,078   98           3.01% (2.99%)    2.54% (2.69%)    53.4 um (53.1 um)
==========  ========  ======  ===========  ===============  ===============  ==================

Figures in parentheses are the 1.5 GHz grade's where they differ; the
distance is Manhattan, from the placement stage's report (``spares.rpt``).
Two of the top's clusters stand on ``apb_clk`` beside the APB registers, 47
on ``core_clk``. By cell, a level holds 22 times its cluster count: the top
98 ``SDFHx1``, 147 ``AO22x1``, 147 ``NAND2x1`` (49 of them the gates'
enables), 98 each of ``AND2x2``, ``NOR2x1`` and ``INVx2``, 49 each of
``BUFx2``, ``BUFx8``, ``AOI22x1``, ``OAI22x1``, ``XOR2x1``, ``ICGx1``,
``TIELOx1`` and ``TIEHIx1``; the tile 9 clusters of the same.

The plan asked for about 1.5% of each level's placed cells. The tile's grid
of 3 by 3 clusters comes to 1.7%. The top's standard cells stand in three
strips (the two SRAM stage strips and the centre, 11 to 27 um tall and
77 um apart) and at the two row ends, so a pitch of 60 um needs 33 grid
clusters, and with the 16 module clusters the top holds 3.0% of its placed
cells, twice the plan's share. The count follows the rule as written and was
not cut to the share.

Clock of the spares
-------------------

The spare gates first went to the tree builders as sinks. In the tile the
nine gates on the gate driver lengthened its net across the tile and clocked
the gated output registers 50 ps late, so they now hang on the nearest tap
of the hand-built trunk and stay out of its split. At the top the builder
moved a column's stage registers 10 ps against its SRAMs; hung on the net
that feeds a leaf buffer they loaded the SRAMs' own branches, and on a stage
register's leaf net they delayed that column. Each gate now joins the built
tree on the leaf net whose buffer is nearest, among the leaves of registers
outside the register file's stage registers that reach the clock port
through buffers alone, with at most two spare gates a leaf. The first such layout took leaves behind the design's own clock
gates as well, so that 16 of the 49 clusters would have clocked a used spare only
when a functional gate opened; the change's equivalence proof and its
netlist simulation found it (``runs/eco_1_2.rst``).

With an enable tied low, the timer took the tie as a constant that stops the
gate's clock in both modes, left the chain through the spares untimed and
failed sign-off's ``constrained`` check on the next flip-flop's SI. An enable
declared unknown had no arrival (the gate's ENA unconstrained), and an
enable from one flip-flop left the other's next state undecided in the
equivalence proof. The NAND of both QN settles both.

Re-closure
----------

Tile. The first layout with spares ended routing at -0.7 ps on
``east_out[13]``: its port register's clock sat late on its tap, and setup
repair on global routes was taken back for making things worse. The tile
now repairs its routed and extracted layout once more (an ``eco`` stage as
the top has), keeping rounds of small gain and letting the repair move a
late register's clock at the end of a narrow miss, which gave +2.6 ps. The
tile context then found ``east_in[3]`` of every tile 0.7 ps slower at FF
than the tile's constraints allow a link input: the router had taken the
neighbour's 2.6 um from its output inverter to the pin on M4, and the
resistance of that wire is not in the lumped model of the constraints
(a BUFx2 through 4 fF). A larger output inverter (INVx4) left it 0.5 ps
over, so the link inputs now take 5 fF for setup, 4 fF that the tile allows
on its outputs and 1 fF for the wire. An output inverter of its own for each
output whose inverter also feeds logic, in place of a buffer behind it, was
tried and taken back: it moved 20 ps of stage 2 from the tile's output share
onto the top, where flat timing holds each segment to its own budget.

The clean rebuild of the first base commit (b7066bf) then failed the tile's
flow gate: the tile's own timing of its routed layout read -0.8 ps on
``rf_out[9]`` (and -0.3 ps on ``rf_out[40]`` and ``rf_out[11]``), where
sign-off read +2.5 ps on the same layout; the flow times a port against the
clock of the register nearest the mean arrival, sign-off against its own
reference. The launching registers sit 32 ps late on their tap, and the
routed repair's rounds on them were undone for too little gain. The tile's
``eco`` stage now gives a port path left short of 0 the SLVT twin of its
launching register and of the cells between it and the port (same outline
and pins, so no wire moves): the three ``rf_out`` registers, which took the
flow's figure to +0.1 ps. The 1.5 GHz tile has no such path and is
unchanged. The same rebuild showed that a top stage was not made again when
only the tile's timing views changed (their names, not their contents, were
in the stages' stamps), so the top's layout stages now hash the macros'
views.

Sign-off of the top made again on the new tile views then failed
``clocks`` on the port skew: the chain of ``scan_in[12]`` began at
``spare_grid_16_flop_0``, the flop nearest its pin, which reads a scan input
port and so is a port register, and whose clock sat 49 ps after the mean
arrival at SS (35.7 ps allowed). The spare flip-flops run behind their
cluster's gate on a late leaf, so a chain now never starts on one (nor ends
on one where the chain ends at a port): the nearest other flop takes that
place. Both grades' chains of ``scan_in[12]`` had started on that spare,
so both tops were made again. Their sign-off then failed ``clocks`` on the
clock-pin slew at TT (62.5 ps against 60 ps, 81.6 ps at SS): seven spare
gates of the east strip had all taken the one ungated leaf near them, whose
only registers were two reset flip-flops, and drew 42 fF of wire onto it
(eight gates on one leaf at 1.5 GHz). A leaf now takes at most two spare
gates, each gate the nearest leaf buffer with room. The 1.4 GHz top's sign-off
then failed ``electrical``: setup repair in the tree stage had taken out
the buffer of ``rst_n`` with those it rebuilt, so the port met its
synchronizer's D pin. The tree stage now puts a port buffer back on any
port whose net reaches a cell other than a buffer or inverter (``rst_n``
at 1.4 GHz, none at 1.5 GHz).

Top. The clock gates of the spare clusters as sinks of the tree builder
moved a column's stage registers 10 ps later against its SRAMs, so they join
the tree after it is built. Flat timing then read a skew over 120 ps at
1.5 GHz; its list of registers held the SRAMs, which are clocked ahead on
purpose, although the report says that it leaves them out (the SRAM's
Liberty does not mark it a macro). It now leaves them out by name, which
took the skew from 129 to 71 ps at 1.5 GHz. The SRAM lead at FF is held to
40 to 60 ps for each SRAM in flat timing, and with the spares the four
SRAMs of a column landed up to 20 ps apart:

====================================================  ================  ================
attempt                                               1.4 GHz (flat)    1.5 GHz (flat)
====================================================  ================  ================
release 1.1, no spares                                45.0 to 59.0 ps   43.5 to 55.3 ps
gates as sinks of the tree builder                    over 60 ps        over 60 ps (tree)
gates on the net that feeds their nearest leaf        44.3 to 63.7 ps   46.3 to 61.3 ps
and a buffer at each SRAM over 55 ps at the tree      35.8 to 53.7 ps   not run
and a buffer or an earlier net on the routed tree     26.4 to 96.4 ps   not run
gates on ungated leaves, not the stage registers'     36.7 to 55.7 ps   44.0 to 58.7 ps
and a 6 ps higher lead target (1.4 GHz)               up to 61.6 ps     not run
the same, on the tile with its port registers' twins  42.0 to 67.4 ps   (tile unchanged)
and no scan chain starting on a spare flip-flop       44.8 to 55.1 ps   45.2 to 58.9 ps
the base: two gates a leaf, stage 2 margin, rst_n     41.5 to 54.0 ps   43.2 to 55.5 ps
====================================================  ================  ================

The tree's estimate missed a single SRAM's routed lead by up to 10 ps, so no
correction made at the tree held, and one on the routed tree moved the
SRAMs by steps of 10 to 40 ps. The base keeps the gates on ungated leaves
outside the register file's stage registers. At 1.4 GHz the layout before
the tile's port twins left two SRAMs of column 7 under the window (36.7 and
36.9 ps), and the one made again on the tile's new views two SRAMs of
column 6 over it (67.4 and 67.1 ps). The base's layout, whose chains no
longer start on a spare flip-flop (above), held all 32 SRAMs within 44.8
to 55.1 ps, and the base's final layout within 41.5 to 54.0 ps; the 1.4 GHz
grade's flat timing passes.

At 1.5 GHz the top's part of loop stage 2 came out 3.9 ps over its budget in
one layout, where the tile's output share ended 17.7 ps inside its own; a
20% late timing of the tiles' arcs in the layout stages (so that the top's
repair saw the full share) mended stage 2 but left stage 3 at -5.1 ps and a
scan output at -5.7 ps, and was taken back. The layout of the first base
commit met every segment at 1.5 GHz and left flat setup at -0.3 ps on tile
7's last chain flip-flop to ``scan_out[7]``, where the top's own timing with
the tile's model kept 5 ps; a repair margin of 10 ps in the top's last stage
had moved that miss to -11.1 ps on ``scan_out[0]``. That layout also fails
sign-off's port skew (``spare_grid_16_flop_0`` at the start of the chain of
``scan_in[12]``, 37.7 ps against 33.3 ps; a sign-off run of ``clocks`` alone
on the clean rebuild of b7066bf), so the scan rule above applies to both
grades. The base's 1.5 GHz layout with that rule misses three limits in
flat timing: setup -7.8 ps on the same ``scan_out[7]`` path, hold -1.5 ps
at FF from ``in_left[3]`` to ``u_input.left_1[3]``, and the top's part of
stage 2 -14.2 ps at ``u_tile_7/min_out[22]``, where the top's own timing
with the tile's models keeps +7.2 ps setup and +6.0 ps hold. The leaf rule then
left stage 2 at -1.8 ps at 1.4 GHz and -10.3 ps at 1.5 GHz, with the 1.5 GHz
``scan_out[7]`` path at -6.7 ps and a hold of -1.9 ps at FF.

Flat timing holds the top's part of stage 2 to the cycle less the tile's
output share of 110 ps, while the top's own timing reads each tile's real
clock-to-output from its model, up to 18 ps inside that share, so repair
stopped short of the segment's budget. The top's layout stages now time the
112 centre registers that the tiles' ``min_out`` pins reach with 20 ps more
setup uncertainty than the constraints' 21 ps (``layout_margins`` in
``flow/sgm_top/config.tcl``; sign-off, flat timing and the views read the
constraints alone). That passed flat timing at 1.4 GHz and left one miss at
1.5 GHz, -10.0 ps on tile 0's chain end to ``scan_out[0]``: the same
model-against-flat gap on the tiles' scan outputs. Giving ``scan_out[0]`` to ``[15]`` 15 ps more
output delay in the 1.5 GHz grade's layout stages was tried and taken back:
the top's repair could not buy it (the path is the tile's chain end, its
``scan_out`` pin, a buffer and the port), flat timing still read -7.7 ps on
``scan_out[0]``, and stage 3 came out -4.5 ps at ``u_tile_15/min_in[5]``.
Mending it needs the tile's scan output faster or its chain end nearer its
pin, which changes the tile.

Scan outputs and supply mesh at 1.5 GHz
---------------------------------------

Flat timing of that layout gave the path in full (func at SS): tile 0's
chain end ``chain[977]`` (``SDFHx1`` in LVT, 90.5 ps from clock to QN into
4.9 fF), a ``BUFx2`` in RVT at the tile's ``scan_out`` pin (46.5 ps), then
the top's pin buffer, six SLVT inverters and a ``BUFx12f`` over the 180 ps
from tile 0 to the port, arriving 10.0 ps after the port's required time.
In the tile alone the same path keeps 150 ps against its budget of half a
period, so the tile's repair never touched it. The 1.5 GHz tile's ``eco``
stage now gives the cells of each ``scan_out`` path their SLVT twins
whatever their slack (``fast_port_paths`` in
``flow/sgm_tile/grade_1500.tcl``): the chain end and its buffer, on the
same outline and pins, so no wire moves. The 1.4 GHz tile is unchanged,
byte for byte. On the new tile the top's layout came out different
throughout (its synthesis reads the tile's views), and flat timing passed
at +7.1 ps with the top's part of stage 2 at +4.0 ps.

The same run set the 1.5 GHz top's supply mesh. The top's drop peaks at the
tiles of the lower row (tile 12 read 17.7 mV on VSS, the die's average
1.3 mV): each tile draws about 23 mA over 56 um square, and the VSS bumps
stand at its corners. An estimate put most of that drop in the spread
through the M8/M9 mesh, which carries no signal, so its straps went from
1.6 um at a 5.4 um pitch to 2.0 um (the layers' largest width) at 6.0 um,
which keeps the 1.0 um that long edges need; the bump feed points were
written again for the new straps (``signoff/sgm_top_1500.bumps.toml``).
The change moved the top's layout once more, and its sign-off read the VSS
drop at 2.44% against the 2.55% share (2.53% before), VDD at 2.38%. The
mesh is 12% more conductive and the drop fell by 3.6%, so less of the drop
lies in M8/M9 than the estimate said. The run's node voltages show where it
lies: standard cells 10 um below tile 12 read about 3 mV on VSS, the tile
16.9 mV. The analysis draws a tile's current at its centre, on the tile's
0.12 um M5 supply straps, and the current runs along them to the nearest
M6 strap of the rail, so a tile's drop follows that distance: 1.89 um for
VSS in the lower row (16.9 mV) and 0.81 um in the upper row (12 mV), with
the opposite for VDD. At a 5.4 um pitch no offset brings both rails of both
rows nearer than 1.89 um, since the rows stand 85.32 um apart. M6 straps at
half the pitch (within 0.95 um of every centre) were tried on the 1.5 GHz
top and taken back: the new layout put two SRAMs of column 6 at a lead of
67.1 and 61.2 ps in flat timing, and the change's patch stopped on a base
gate that repair had rebuilt (its flow gate passed at +12.2 ps). The same
M8/M9 mesh on the 1.4 GHz top moved two SRAMs of column 4 to a lead of
37.3 and 37.7 ps (window 40 to 60 ps), so the 1.4 GHz grade keeps its mesh
and layout (rebuilt byte for byte), with its VSS drop at 2.36% against its
2.5% share.

The grades therefore differ in their M8 and M9 straps and so in where the
chip's bumps land on the top's M9 supply pins: the 1.5 GHz top's straps are
2.0 um wide at a 6.0 um pitch for each rail, the 1.4 GHz top's 1.6 um at
5.4 um, and a bump placed for one grade's straps can stand over the other
rail's strap in the other grade. Outline, signal pins, timing views and the
bump grid of 50 um for each rail are the same (``doc/integration.rst``).

=========================================  ==================  ==================
1.5 GHz top                                base before         base now
=========================================  ==================  ==================
flat setup (SS), worst path                -10.0 ps,           +14.5 ps, in the
                                           ``scan_out[0]``     winner
loop budget, worst segment (flat)          stage 3 +2.9 ps     stage 2 +18.1 ps
sign-off setup / hold                      +8.6 / +10.0 ps     +26.4 / +9.2 ps
SRAM lead at FF (flat)                     43.2 to 55.5 ps     46.5 to 57.9 ps
top's static drop VDD / VSS (share 2.55%)  2.48% / 2.53%       2.38% / 2.44%
IR drop sum VDD / VSS (3%)                 2.85% / 2.96%       2.76% / 2.86%
=========================================  ==================  ==================

Results
-------

The base's layouts are those of the commit that adds the section on scan
outputs and the supply mesh (the 1.4 GHz grade's are those of e09193f,
which first added this record). Their figures come from the working build
of those commits: sign-off of each
configuration run on its own (``make signoff-sgm_tile``, ``signoff-sgm_top``
and the ``-1500`` twins, with ``--record``) and the project's checks run
one by one (``make flat-timing``, ``tile-context``, ``latency``, ``xcheck``,
``tile-scan``, ``top-scan``, ``tile-equiv``, ``top-equiv``, ``vt-share``,
``check-faults``, ``handoff``, ``handoff-check`` and the ``-1500`` twins).
Release 1.2's clean rebuild (``runs/release_1_2.rst``) runs the base
again from an empty build folder; the clean rebuild of the first base commit (b7066bf, started at 14:53 on 25 December and stopped in the
1.5 GHz top's sign-off) is the one that found the tile's flow gate miss and
the record's cell area, and a sign-off run of ``clocks`` alone on its
1.5 GHz top found the port skew.

========================================  ==================  ==================
check                                     1.4 GHz             1.5 GHz
========================================  ==================  ==================
sign-off ``sgm_tile``                     PASS, 28 items      PASS, 28 items
sign-off ``sgm_top``                      PASS, 30 items      PASS, 30 items
tile sign-off setup / hold                +2.7 / +3.0 ps      +3.8 / +5.6 ps
top sign-off setup / hold                 +45.1 / +9.7 ps     +26.4 / +9.2 ps
flat setup / hold (SS, FF)                +14.1 / +3.0 ps     +14.5 / +6.9 ps
loop budget, worst segment                output +19.6 ps     stage 2 +18.1 ps
skew (SS)                                 95.5 ps             96.6 ps
abutting tiles' clock pins                8.9 ps              9.7 ps
SRAM lead at FF                           41.5 to 54.0 ps     46.5 to 57.9 ps
tile context at SS and FF                 PASS                PASS
latency on netlists                       PASS                PASS
X check, tile and top scan                PASS                PASS
equivalence, tile and top                 PASS                PASS
SLVT share (tile, top, whole)             9.8%, 9.5%, 9.7%    9.5%, 17.3%, 10.8%
IR drop sum (3%)                          VDD 2.67%, VSS      VDD 2.76%, VSS
                                          2.72%               2.86%
flow gates                                PASS                PASS
hand-off views built and read back        PASS                PASS
========================================  ==================  ==================

Every check above passes. The 1.5 GHz column is the layout of the section
before, in the working build of its commit (sign-off of ``sgm_tile_1500``
and ``sgm_top_1500`` run again with ``--record``, and the grade's project
checks one by one); the 1.4 GHz layouts did not change.

Cost
----

Against release 1.1's clean rebuild (sign-off figures of each
configuration):

========================================  ==================  ==================
figure                                    1.4 GHz             1.5 GHz
========================================  ==================  ==================
tile cell area                            2,187.8 -> 2,217.4  2,221.8 -> 2,252.8
                                          um2 (+1.4%)         um2 (+1.4%)
tile utilization                          76.2% -> 77.3%      77.4% -> 78.5%
tile leakage                              27.1 -> 27.9 uW     29.1 -> 28.7 uW
tile power at the workload                14.80 -> 14.86 mW   15.96 -> 15.94 mW
tile IR drop                              0.357% -> 0.363%    0.389% -> 0.422%
tile sign-off setup / hold                +1.9 / +6.2 ->      +1.8 / +2.1 ->
                                          +2.7 / +3.0 ps      +3.8 / +5.6 ps
top cell area (own cells)                 5,630.8 -> 6,037.1  5,931.2 -> 5,912.0
                                          um2 (+7.2%)         um2 (-0.3%)
top placed cells (sign-off count)         38,307 -> 42,454    41,112 -> 40,785
top leakage                               4.206 -> 4.214 mW   4.279 -> 4.262 mW
top power at the workload (est.)          483.1 -> 485.3 mW   522.5 -> 521.8 mW
top IR drop (its own, worst rail)         2.35% -> 2.36%      2.54% -> 2.44%
top sign-off setup / hold                 +46.6 / +8.3 ->     +9.0 / +10.4 ->
                                          +45.1 / +9.7 ps     +26.4 / +9.2 ps
========================================  ==================  ==================

The spare flip-flops sit behind their own gates, whose enables close after
the first edge, so the spares' power at the workload is their gates' clock
pins and leakage; the IR runs count it with the rest.
