Derivative sgm_top_2k
=====================

``sgm_top_2k`` takes rows of up to 2,048 pixels on the 16 hardened tiles of the
1.4 GHz grade, with a stream register file of 64 SRAMs, 8 banks in each of the
8 columns (the specification, section "Derivative for 2,048-pixel rows"). This
record gives the floorplan and its reasons, each attempt, and the figures
against ``sgm_top``. The figures of the closed layout are from the release's
clean rebuild (``runs/release_1_3.rst``); those of the attempts are from the
flow's own reports and flat timing in the working build.

Size
----

The derivative's own cells were estimated at 31,000. The first synthesis of
the parameterized RTL gave 28,010 top cells (``sgm_top``: 23,635), mostly
AO332 and OA21 gates of the eight-bank read selection (+4,087 and +2,086).
Keeping each row's read word as a net of its own and the read gate's own
register (attempts 2 and 4) took it to 30,040, so the specification plans
30,000. Sign-off's size check counts the synthesized cells, buffers and ties
aside, against the locked limits' 62,000 (at most 93,000); it read 30,021.

Floorplan
---------

The plan's floorplan keeps ``sgm_top``'s width (616.464 um), tile rows, centre
strip and stage strips, and adds an outer SRAM row on each side for banks 4
to 7, each macro over its inner twin, so that a column's bus stays inside
its tile pair's span and crosses the inner row through the pin channels and
over the macros on M5 to M7.

The band of an outer row is 95.04 um: 84 um of SRAM and an 11.04 um strip of
cells between the rows. The strip is the smallest that holds rows inside the
macros' 1.08 um halos and keeps the band a multiple of 8.64 um, the step at
which the rows keep their orientation (0.54 um) and the M4 and M6 tracks of
the side pins repeat (0.192 um). Everything between the bands then stands as
in ``sgm_top``, moved up by one band, and every pin keeps its edge, order and
track (west and east pins 95.04 um higher, north pins 190.08 um). The die is
616.464 by 532.440 um (328,229 um2, 1.158 to 1). A strip of 2.4 um (band
86.4 um, the next step down) would hold no row, and the outer rows' read
logic and buffers would then have to reach the stage strips across the
inner row.

Attempts
--------

#. The plan as written, with the inner rows in the released orientation and
   the read word as one OR of the eight banks. Both rows' read data ends then
   face the outer strip, and placement put both rows' read selection there.
   Placement: setup WNS -113.2 ps, on ``read_select[7]`` of column 6 through
   a buffer tree that crossed the inner row three times (87 um unbuffered
   each way), and the global router's estimate 2,449 tracks over on 2,422
   gcell edges (2,139 congestion reports against 44 for ``sgm_top``), all in
   the outer strips. A spare cluster's search for the register nearest a
   register-file group's mean found an SRAM, which has no CLK pin; the
   derivative's settings leave the SRAMs out of those groups. After the
   clock tree, tile 7's chain end missed ``scan_out[7]`` by 64.1 ps, the
   tiles being 95 um further from the south edge.
#. Each row's read word kept as a net (RTL, derivative only), and each
   tile's chain ending on a top flop beside its scan output. Overflow fell to
   61 tracks, but a chain's last flop was ``read_select[2]`` of column 7,
   whose output already fanned out wide, and its port wire took placement
   to -251.5 ps. Only flops whose output drives at most one pin besides the
   chain may end a chain now.
#. The inner rows turned (the other side's orientations), so that their
   read data ends face the stage strips and both rows' clock ends face the
   strip between the rows. Placement: -0.2 ps and 116 tracks over. After the
   tree, ``scan_in[0]`` missed by 117.4 ps (chain 0's nearest flop stood
   440 um from the port), and detailed routing left 183 violations (154
   shorts, 29 spacing) between tile pin wires and the VDD straps on M5 and
   M6 along the tiles' inner edges: the band is not a multiple of the 5.4 um
   strap pitch, so the M6 and M8 straps stood 3.24 um off their places over
   ``sgm_top``'s tiles. Routed setup -47.1 ps, on the read gate's enable at
   the far end of a chained 256-load select buffer tree.
#. The M6 and M8 straps' offsets moved by 3.24 um, the read gate's enable
   from a register of its own (RTL, derivative only), and each chain
   starting on the top flop nearest its scan input, from any tile's chain
   (96 to 111 um from the ports). Routing clean, setup +4.2 ps and hold
   +10.4 ps after the ECO stage. Flat timing passed every loop segment, but
   the clock skew was 161.5 ps at SS (limit 120): the latest registers were
   spare flops in the outer strips, whose gates hung on leaves far away,
   because the strips hold only stage registers, whose leaves take no spare
   gate. Tile context missed on four ``rf_in`` pins of tile 0 (rise
   transition up to 1.4 ps over the tile's).
#. A stage register's leaf takes a spare gate that has no other leaf within
   30 um. Skew 86.9 ps at SS and 53.6 at FF; routed setup +42.9 ps, hold
   +8.5 ps. Three SRAMs' leads at FF stood outside 40 to 60 ps (61.5, 38.3
   and 60.7) while the tree had held every column's mean within 44.0 to
   56.1 ps: with two rows a column, single SRAMs moved by -6.4 to +8.6 ps
   between the tree's estimate and the routed wires.
#. The ECO stage takes each SRAM whose routed lead at FF lies outside 42 to
   58 ps one threshold flavour towards the window, on the leaf buffer that
   clocks it alone (same footprint and pins, so no cell moves and no wire
   changes). On attempt 5's layout this took the twelve SRAMs outside the
   window to 40.6 to 58.2 ps, and flat timing passed. Tile context still
   missed on three ``rf_in`` pins of tile 0 (rise transition 0.4 to 1.3 ps
   over): their pin buffers stood up to 2 um from the pins among the 126
   others and were fed at about 180 ps through 42 um from an INVx1.
#. Each tile pin buffer fed more slowly than 100 ps after placement gets a
   buffer of its own beside it (781 of 6,640). Tile context passes, flat
   timing passes (setup +5.1 ps, skew 101.8 ps, SRAM lead 40.0 to 57.6 ps),
   and so does every other check of the top.

Closed layout
-------------

The layout of attempt 7 signs off in the release's clean rebuild, with every
project check of the top passing (``runs/release_1_3.rst``). After placement
the global router's estimate left 105 tracks over on 105 gcell edges (44
congestion reports for ``sgm_top``), spread over the outer strips and the
stage strips; detailed routing left no violation. The outer rows' paths
meet timing in every check: sign-off setup +2.1 ps and hold +9.5 ps at the
top, flat setup +5.1 ps with stage 2 of the loop the tightest segment
(+3.5 ps), none of them on an outer-row path. Every SRAM leads its column's
stage registers by 40.0 to 57.6 ps at FF (``sgm_top``: 44.6 to 56.3 ps); the
trim took 9 of the 64 leaf buffers to another flavour, and the lowest lead
is on an SRAM whose buffer is already SLVT. The skew is 101.8 ps at SS.

=================================  =================  =================
figure                             ``sgm_top``        ``sgm_top_2k``
=================================  =================  =================
power at the workload (est.)       485.1 mW           709.9 mW
macros (tiles and SRAMs)           463.2 mW           682.2 mW
static drop top VDD, VSS           2.31%, 2.36%       2.30%, 2.24%
sum with the tile VDD, VSS         2.67%, 2.72%       2.66%, 2.60%
bumps a rail                       72                 120
synthesized top cells              23,635             30,040 (31,000
                                                      estimated)
placed top cells                   42,887             62,944
=================================  =================  =================

The drop stays at ``sgm_top``'s level although the SRAMs' charge doubles,
since the bumps keep their density over the larger die and the outer rows
stand under bumps of their own.

Release 1.3.1: the margins read before any change
-------------------------------------------------

Release 1.3 left the derivative at sign-off setup +2.1 ps (``in_right[19]``
into ``u_input.right_1[19]``), flat setup +5.1 ps (``u_input.frame_start``
into ``u_sequencer.threshold[1]``) and a lowest SRAM lead of 40.0 ps at FF.
Before any change the final layouts of release 1.3's clean rebuild (commit
477303b) of both tops were read in the layout's timer with their extracted
parasitics and constraints: the clock arrival of every register, tile and
SRAM clock pin at SS and FF (midway between early and late), and the three
paths below at SS (setup) and FF (hold). The timer's figures differ from
sign-off's by a few tenths of a picosecond.

Insertion delay. The tree of the derivative is about 150 ps later at SS and
100 ps at FF than ``sgm_top``'s, and the same for every kind of sink:

=================================  =================  =================
clock arrival, SS (FF), mean       ``sgm_top``        ``sgm_top_2k``
=================================  =================  =================
top registers                      544.2 (343.3) ps   694.0 (442.4) ps
tile clock pins                    424.6 (269.3) ps   573.2 (369.0) ps
SRAM clock pins                    460.6 (292.7) ps   615.8 (393.5) ps
tree builder's path depth          10 to 17           14 to 23
=================================  =================  =================

The tree's root stands beside the clock port on the south edge in both
(308 um, 90 um). The derivative's outer SRAM rows put its farthest SRAMs
190 um further from it (the north row at 486 um against 296 um), the SRAMs
are built about 80 ps (SS) ahead of their stage registers, and every other
sink is balanced to them: the tree is four to six levels deeper, each of 20
to 60 ps. On-chip variation (the constraints' 5% derates on cells and wires)
is charged on the whole insertion where a path has no common clock path,
as the input paths do: their launch is the reference pin's clock, which the
timer does not credit against the capture register's.

``in_right[19]`` to ``u_input.right_1[19]``, the worst sign-off path, is an
input path limited by hold. At SS the reference pin's clock comes 98.3 ps
after the capture register's (``sgm_top``: 63.4 ps), and five hold buffers
take 193.9 ps (``sgm_top``: 143.0 ps); the timer gives +2.4 ps
(``sgm_top``: +72.1 ps). At FF the same path holds by 33.0 ps
(``sgm_top``: 29.4 ps), so about 80 ps of its hold buffers at FF were
inserted at the tree stage, on placement estimates, and are not needed in
the routed layout. ``in_left[31]`` reads the same: 201.3 ps of hold buffers,
+3.2 ps at SS and 34.4 ps of hold at FF.

``u_input.frame_start`` to ``u_sequencer.threshold[1]``, the worst flat
path, is no loop segment. It launches at 741.3 ps and captures at 652.7 ps
(SS) with 33.4 ps of common path credited, and ends in four hold buffers
(178.0 ps at SS) in front of ``threshold[1]``. They serve the short path
from ``u_sequencer.g_settings[3].threshold_q[1]``, whose gated branch comes
65 ps before ``threshold[1]`` at FF with only 21.6 ps in common; in the
routed layout that path holds by 77.3 ps with them, so they are not needed
there either. In ``sgm_top`` the same short path has no hold buffer and
holds by 31.5 ps, and the long path keeps +104.9 ps.

The cause is therefore the tree: its insertion delay, about 150 ps over
``sgm_top``'s at SS, widens every derate charge and moved the hold repair
at the tree stage, which sees placement estimates, to buffers that the
routed layout does not need, on the paths that are short of setup. The SRAM
leads are set by the same tree: the tree stage holds each column's mean
lead on the placement estimate, and the routed leads before the trim
differed from that stage's estimate by -17.3 to +6.8 ps, SRAM by SRAM
(release 1.3's tree and trim reports), so column 7 came out at 38.6 to
43.6 ps and column 2 at 49.2 to 57.6 ps before the trim.

Release 1.3.1: attempts on the tree
-----------------------------------

Each attempt ran the stages from the tree to the final layout on the
placement of commit b862dfd (the spare-cell change, after which the
derivative's placement differs from release 1.3's by the register-file
clusters' places alone), in copies of the flow with the derivative's
settings changed, and was judged at the tree stage and on global routes
before the routed figures were read. Figures are the flow's own: the tree
builder's latency at SS, setup at SS and hold at FF as the flow's timer
reports them, and SRAM leads at FF against the column's stage registers.

================================  =============  =========  ===============================
attempt                           latency (SS)   route WNS  SRAM leads at FF
================================  =============  =========  ===============================
release 1.3's settings            531.6 to       +9.7 ps    tree's estimate 46.4 to 57.0 ps
                                  675.1 ps                  (column means)
1. tree in SLVT cells (root and   375.0 to       +18.5 ps   routed 40.8 to 62.3 ps; the trim
   buffers), lead target 92 ps    515.9 ps                  left 7 outside 42 to 58 ps
2. as 1, SRAM latencies moved     diverged                  on global routes 41.1 to 75.0,
   by their misses on global                                then 28.9 to 77.0, 7.1 to 68.8
   routes and the tree built                                and 24.4 to 107.8 ps
   again, four rounds
3. as 1, lead target 95 ps; each  375.0 to       +34.6 ps   on global routes 38.1 to
   SRAM's leaf resized, given a   515.9 ps                  57.7 ps after five rounds;
   buffer in front or clocked a                             routed 32.6 to 55.2 ps, those
   level up on global routes,                               with a buffer in front 9 to
   before the spare gates                                   22 ps below their global-route
                                                            figure
4. as 3 after the spare gates     as 3           n/a        oscillated: 38.7 to 81.6 ps
   and repair, six sizes                                    after seven rounds, hold
                                                            -45.9 ps at the tree stage
5. as 4 with the leaf's size and  as 3           +22.7 ps   on global routes 42.0 to
   flavour alone, aim 53 ps,                                61.9 ps; routed 40.8 to
   three rounds                                             56.1 ps, 43.1 to 56.1 ps
                                                            after a trim of one leaf
6. as 5, lead target 102 ps       365.2 to       n/a        on global routes 46.0 to
                                  500.3 ps                  72.3 ps: the slowest leaf
                                                            cannot take the early
                                                            SRAMs back
================================  =============  =========  ===============================

Attempt 2 failed because the builder does not keep its structure when single
SRAMs ask for other latencies: SRAMs whose latency did not change moved by
up to 13 ps between rounds. Attempts 3 and 4 show that a level more or less
in front of a leaf moves other SRAMs of the same branch as well, and that a
buffer in front of the leaf is timed on global routes 9 to 22 ps faster than
it is routed. A leaf's size and flavour move its SRAM alone; between rounds
a lead moved by up to 5.7 ps more than the timer had predicted, as the
global routes themselves change. Attempt 5 is the change taken into
the derivative's settings.

Closed layout of release 1.3.1
------------------------------

Attempt 5 signs off in release 1.3.1's clean rebuild (``runs/release_1_3_1.rst``),
with every project check of the top passing. Against release 1.3's layout,
on the same floorplan and placement rules:

=================================  =================  =================
figure                             release 1.3        release 1.3.1
=================================  =================  =================
tree builder's latency (SS)        606.3 to 748.5 ps  375.0 to 515.9 ps
sign-off setup / hold              +2.1 / +9.5 ps     +19.0 / +8.3 ps
worst sign-off setup path          ``in_right[19]``   ``in_left[32]``
flat setup (SS)                    +5.1 ps            +15.0 ps
flat hold SS, FF                   +19.6, +3.0 ps     +19.6, +3.0 ps
loop budget, worst segment         stage 2 +3.5 ps    stage 2 +7.4 ps
skew SS, FF                        101.8, 58.5 ps     90.5, 71.4 ps
abutting tiles' clock pins         25.3 ps            13.0 ps
SRAM lead at FF                    40.0 to 57.6 ps    43.1 to 56.1 ps
leaves trimmed after routing       9 of 64            1 of 64
placed top cells                   62,944             58,741
SLVT share of the top's cells      13.9%              13.5%
static IR top VDD, VSS             2.30%, 2.24%       2.30%, 2.24%
power at the workload (est.)       709.9 mW           710.1 mW
=================================  =================  =================

The skew at FF grew from 58.5 to 71.4 ps: the SLVT tree's delays shrink less
from SS to FF than the L tree's did, so the spread at FF is a larger share of
the spread at SS; it stays within the 120 ps limit. Sign-off hold fell from
+9.5 to +8.3 ps with the 4,200 fewer cells, most of them hold buffers that
the earlier tree had needed. Each SRAM's leaf cell, its lead on global
routes, its routed lead and the trim are listed in
``runs/signoff/sram_leaves_2k.txt``: after the tree stage 28 leaves are L
cells, 10 R and 26 SL, from BUFx4f to BUFx24.
