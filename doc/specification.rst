Oise-SGM specification
======================

Oise-SGM is the semi-global-matching disparity engine of a stereo camera chip.
It receives one left and one right 48-bit 7x7 census descriptor per core clock
from the rectification block, in four-row wavefront order, and returns one
disparity per clock in the same order, a fixed 14 cycles later. At 1.4 GHz
(714 ps) that is 1.4 Gpixel/s, enough for a 1024x1024 stereo pair at 1,200
frames/s. The search range is 96 disparities, computed by 16 copies of one tile
(`sgm_tile`) that own 6 disparities each. The top (`sgm_top`) holds the input
stage, the band sequencer, the reduction and broadcast network, the winner tree,
the stream register file of 32 SRAMs, the output stage and the APB registers.
The engine is built in ASAP7 and closed at the SS corner.

The ports and registers are specified in the Oise-SGM interface description,
which this document refers to by signal name. The Python reference model in
model/ implements the function section below, and every result of the engine is
bit-exact to it.

Function
--------

Image, costs and paths
~~~~~~~~~~~~~~~~~~~~~~

A frame has a row width W of 128 to 1,024 pixels and a height H that is a
multiple of 4. Pixel (x, y) has a left descriptor ``left(x, y)`` and a right
descriptor ``right(x, y)``. The number of disparities is
D = 16 x `DISPARITIES_PER_TILE` = 96.

The matching cost of disparity d at pixel (x, y) is the Hamming distance

    C(x, y, d) = popcount(left(x, y) XOR right(x - d, y))     for d <= x
    C(x, y, d) = 48                                           for d > x

A candidate with d > x lies past the left border. It takes the largest cost that
a descriptor pair can have (48), takes part in path aggregation and in every
path minimum like any other candidate, and is never chosen as the winner.

Costs are aggregated along four paths r, each with a predecessor offset
(dx, dy):

============  ========  =======
path          dx        dy
============  ========  =======
left          -1        0
up-left       -1        -1
up            0         -1
up-right      +1        -1
============  ========  =======

The predecessor of (x, y) on path r is (x + dx, y + dy). It exists when
0 <= x + dx < W and y + dy >= 0, where y counts rows from the top of the current
frame. A path therefore starts at column 0 (left and up-left), at column W - 1
(up-right) and in the first row of the frame (up-left, up and up-right). The
first row of a frame never reads a predecessor from the previous frame.

Where the predecessor does not exist, ``L_r(x, y, d) = C(x, y, d)``. Otherwise,
with ``Lp(d) = L_r(x + dx, y + dy, d)`` and ``m = min over all d of Lp(d)``
(all 96 disparities, border candidates included):

    M3 = min(Lp(d), Lp(d - 1) + P1, Lp(d + 1) + P1)
    L_r(x, y, d) = C(x, y, d) + min(M3 - m, P2)

where a term whose disparity lies outside 0 to 95 is left out of M3. This is the
usual recursion ``C + min(Lp(d), Lp(d+-1) + P1, m + P2) - m``, normalized by the
predecessor's minimum. Because 0 <= M3 - m and C <= 48, every path cost lies in
0 to 48 + 63 = 111 and is held in 7 bits without saturation. Intermediate sums
such as ``Lp(d - 1) + P1`` need 8 bits.

The path sum is ``S(x, y, d) = L_left + L_up-left + L_up + L_up-right``, at most
444, held in 9 bits.

Winner and threshold
~~~~~~~~~~~~~~~~~~~~

The winner of pixel (x, y) is the disparity d <= x with the lowest S. Of equal
sums the lower disparity wins. Because d = 0 is never past the border, every
pixel has a winner. The engine outputs the winner (``out_disparity``), its sum
(``out_cost``) and ``out_invalid``, which is 1 when the sum is greater than the
threshold T (0 to 511). The reset value T = 511 never marks a pixel invalid.

When the setting Z (invalid as zero) is 1, an invalid pixel is output with
``out_disparity`` = 0 and ``out_cost`` = 0 in place of its winner and sum.
``out_invalid`` is still 1, so such a pixel is told apart from a valid winner
at disparity 0 with sum 0. Valid pixels are not affected, and with Z = 0 every
pixel is output as described above.

Settings
~~~~~~~~

=========  =====================  =======  ======================================
setting    range                  reset    use
=========  =====================  =======  ======================================
P1         0 to 62, P1 < P2       10       small-change penalty
P2         1 to 63                40       large-change penalty
T          0 to 511               511      invalid threshold on the winning sum
Z          0 or 1                 0        invalid pixels output as 0
W          128 to 1,024           1,024    row width in pixels
=========  =====================  =======  ======================================

One frame is computed with one set of settings. The set is taken from the
core's copy of the APB registers when the first pixel of the frame (row 0,
column 0, with ``in_frame_start``) is accepted. Each of the four rows of a band
(each slot, below) switches to the new frame's set at its own first pixel of the
frame and keeps the previous frame's set until then, because the last band of a
frame and the first band of the next one share the stream for up to six pixel
groups. The set travels with every pixel to the stages that use it (P1 and P2 to
the tiles, T to the threshold stage, Z to the output port registers, W to the
band sequencer), so that a change never alters the pipeline's timing.

A settings write that reaches the core in the same clock cycle as a frame start
is not seen by that frame. The APB side of the transfer is described under
Clocks and resets.

Stream order
~~~~~~~~~~~~

Pixels arrive in bands of four rows. The four rows of a band are interleaved
cycle by cycle, so that the stream forms pixel groups of four cycles in which
slot s (0 to 3) carries row s of the band. Each row trails the row above it by
two pixels: in group g the band that started in group g0 carries column
x = g - g0 - 2s in slot s, for 0 <= x < W. A band therefore spans W + 6 groups,
and the cycle of pixel (x, s) is 4(g0 + x + 2s) + s.

Bands follow each other with no gap in every slot (g0 of the next band is
g0 + W), or after any number of idle groups (g0 + W + G). Frames follow each
other in the same way, and the first band of a frame may start while the last
band of the previous frame is still entering in slots 1 to 3, except after a
core reset (below). Every cycle that carries no pixel has ``in_valid`` low.

``in_line_start`` is asserted with column 0 of every row. ``in_frame_start`` is
asserted with row 0, column 0 of the first band of a frame only, and sets the
slot phase: its cycle is slot 0. The slot counter then runs freely modulo 4. A
frame start in another phase is legal only when no pixel of the previous frame
is still to enter. Markers are read only in cycles with ``in_valid`` high.

After a core reset, pixels are dropped (never output) until the first accepted
frame start. In each of slots 1 to 3, the first pixel with ``in_valid`` high
after that frame start must carry ``in_line_start``, so that no pixel of the
frame cut by the reset follows the frame start. A stream that breaks this rule
is not allowed. The engine accepts the pixels of slots 1 to 3 that come before
their slot's first line start and returns a result for each of them 14 cycles
later, with ``out_valid`` high and ``out_frame_start`` and ``out_line_start``
low. Their disparity, cost and invalid flag are not defined, because they are
computed from the state that the reset left, with the reset settings and with
columns counted from 0 in each slot. Every pixel of the new frame and of the
frames after it is computed exactly.

Output
~~~~~~

The result of a pixel leaves on ``out_*`` in the same order, with
``out_valid``, ``out_frame_start`` and ``out_line_start`` copied from the input.
In every cycle with ``out_valid`` low, all other ``out_*`` outputs are 0.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The latency is 14 cycles for every pixel and every setting: the result of the
pixel sampled on ``in_*`` at rising edge n of ``clk`` is sampled on ``out_*`` at
rising edge n + 14, driven by the output port register that is loaded at edge
n + 13. The engine accepts one pixel in every cycle and has no backpressure.

Pipeline
--------

Cycle k of a pixel is the cycle after edge n + k - 1, so that cycle 0 is the
cycle in which it is on the input pins and the register of stage k holds it
during cycle k.

=====  =======  ==========================================================
cycle  level    register loaded at the end of the previous cycle
=====  =======  ==========================================================
1      top      input port registers, slot and column counters
2      top      broadcast registers (left descriptor and tile control),
                entry of the right chain into tile 0
3      tile     tile input registers (tile phase 1)
4      tile     XOR and partial popcount
5      tile     matching costs C, border cost applied
6      tile     path costs L (stage 4 of the loop)
7      tile     path sums S; tile loop output registers (stage 1)
8      tile     local winner (tile output); centre registers of the loop
9      top      winner tree, first 4-way stage
10     top      winner tree, second 4-way stage
11     top      threshold and invalid flag
12     top      output pipeline towards the east edge
13     top      output pipeline towards the east edge
14     top      output port registers, disparity and cost cleared for an
                invalid pixel with Z = 1
=====  =======  ==========================================================

The tile phase of a pixel is its top cycle minus 2: the tile sees the left
descriptor on its pins in tile phase 0 and holds the pixel's path costs in its L
registers in tile phase 4 (cycle 6).

The four-cycle loop
~~~~~~~~~~~~~~~~~~~

The next pixel of a row arrives four cycles after the previous one, so the left
path closes its recursion in exactly four cycles. The loop has four register
stages:

=====  =====  ===================================  =========================================
stage  level  from, to                             work
=====  =====  ===================================  =========================================
1      tile   L register, tile loop output         minimum of the tile's six costs per path
                register (``min_out``)
2      top    ``min_out`` pins, centre register    wire to the centre, first flat 4-way
                                                   minimum (over four tiles)
3      top    centre register, tile loop input     last flat 4-way minimum, broadcast to 16
              register (``min_in``)                tiles
4      tile   tile loop input register, L          ``L = C + min(M3 - m, P2)``, with M3
              register                             prepared in earlier cycles
=====  =====  ===================================  =========================================

M3 does not depend on the broadcast and is computed while the minimum travels
through stages 1 to 3. Each flat 4-way minimum compares all six pairs and selects
one operand by a one-hot code, because a tree of two-input minimums over 16 tiles
is about 30 gate levels deep and would not fit stages 2 and 3 with their wires.

The cross-row paths use the same network. Row s of a band (s >= 1) takes its
up-right, up and up-left predecessors from row s - 1, whose costs were in the L
registers 5, 9 and 13 cycles earlier. Their minima leave the network 1, 5 and 9
cycles before they are needed and are delayed in the top, so that every tile
receives the predecessor minimum of every path in the same tile phase. Row 0
takes its cross-row predecessors, costs and minima, from the stream register
file.

Loop budget
~~~~~~~~~~~

The budget splits the 714 ps period of each stage. Uncertainty (21 ps) and the
derates are charged to every stage. Stages 1 and 4 lie inside the tile from
register to register. Stages 2 and 3 cross the tile's edge: the tile's output
share is the start of stage 2 and its input share the end of stage 3, and the
top has what remains of each.

============================================  ======  ============  ================
segment                                       budget  routed slack  note
============================================  ======  ============  ================
tile stage 1 (L to ``min_out`` registers)     693 ps  +22.4 ps      714 - 21
tile output share (clock pin to ``min_out``)  110 ps  +20.2 ps      start of stage 2
top stage 2 (``min_out`` to centre register)  583 ps  +26.9 ps      714 - 21 - 110
top stage 3 (centre register to ``min_in``)   598 ps  +35.1 ps      714 - 21 - 95
tile input share (``min_in`` to setup)        95 ps   +24.9 ps      end of stage 3
tile stage 4 (``min_q`` to L registers)       693 ps  +28.0 ps      714 - 21
============================================  ======  ============  ================

The routed slack is the worst over the 16 tiles at SS in ``func``, from flat
timing of the routed top with all 16 routed tiles and their parasitics (``make
flat-timing`` in the clean rebuild of release 1.0.1, commit 3ef99a4, which judges
every segment in every tile and lists each tile's figures). Stages 1 and 4 are
timed from register to register. Stages 2 and 3 are split at the tile's pins,
whose arrival and required times the timer gives on the hierarchically linked
netlist. A tile is referred to the arrival at its clock pin plus its mean
insertion delay, late where it launches and early where it captures, so the
top's clock tree and its derates are charged to stages 2 and 3, as the tile's
own constraints assume. The two slacks at a pin add up to the slack of the path
through it.

The top keeps its side of the contract with a buffer beside every tile pin
that it drives or loads (a BUFx2 driving each input, a BUFx4 loading each
output), whose pin nets repair leaves alone. The neighbour links join abutting
tiles straight across their plain channel, which has no rows, but tiles 7 and
8 meet across the centre and get buffers like every other pin. The tile is
closed for what that gives it, port class by port class:

=================================  ================================================
ports                              tile's constraints (setup / hold)
=================================  ================================================
inputs from the top                BUFx2 with a 200 ps input transition through
                                   0.3 fF / BUFx2 with an ideal input, no wire
neighbour links                    BUFx2 with a 200 ps input transition through
                                   4 fF / BUFx6f with an ideal input, no wire
every output                       4 fF / none
``clk``                            BUFx2 with an ideal input
=================================  ================================================

Every tile input has its own buffer at its pin, so that the wire behind the
pin does not load the top or the neighbour. The project's tile context check
compares each of the 16 tiles' pins in the routed top with these, at SS and
FF. Before the buffers, the routed top put up to 26 fF on ``min_out`` and up to
130 ps of transition on the tile inputs, against a BUFx2 with an ideal input
that gives 9 ps.

The tile's shares were set from its routed layout on extracted wires at SS, as
the tile closure run record gives them. An output leaves from an SDFHx4
register through the inverter that drives the pin (about 90 ps with derate),
and the clock tree adds 10 to 15 ps through the derates and the register's
offset from the mean arrival. An input passes the input buffer and the
synchronous reset gate to the register's setup (about 60 ps), and the clock
paths add about 25 ps, because the launch is counted late from the register
at the mean arrival and the capture early. The routed tile met the output
share with 2 ps to spare and the input share with 8 ps.

Inputs that the top drives from its own flip-flops (every south and north
input but ``clk``, ``scan_en`` and ``tile_index``) have a minimum input delay
of 26.7 ps, the fastest clock to QN of an SDFHx1 at FF, so that the tile pads
none of them for hold. The neighbour links keep a minimum input delay of
-60 ps and a share of 330 ps, as the floorplan section describes.

The tile's loop port registers sit within 10 ps of the tile's mean clock
arrival. The budget, the latency of 14 cycles and both outlines are fixed at
RTL freeze.

Loop budget of the 1.5 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.5 GHz grade runs the same loop at 666 ps. The tile's output and input
shares are physical delays and stay at 110 and 95 ps, as do the neighbour
links' 330 ps, so each register-to-register cycle loses 48 ps from its
remainder. The tile's constraints at this grade differ from the 1.4 GHz ones
in the period alone.

============================================  ======  ============  ================
segment                                       budget  routed slack  note
============================================  ======  ============  ================
tile stage 1 (L to ``min_out`` registers)     645 ps  +12.0 ps      666 - 21
tile output share (clock pin to ``min_out``)  110 ps  +18.1 ps      start of stage 2
top stage 2 (``min_out`` to centre register)  535 ps  +16.7 ps      666 - 21 - 110
top stage 3 (centre register to ``min_in``)   550 ps  +16.2 ps      666 - 21 - 95
tile input share (``min_in`` to setup)        95 ps   +24.3 ps      end of stage 3
tile stage 4 (``min_q`` to L registers)       645 ps  +12.6 ps      666 - 21
============================================  ======  ============  ================

The routed slack is the worst over the 16 tiles at SS in ``func``, from ``make
flat-timing-1500`` in the clean rebuild of release 1.1 (commit f9c2f4b), measured as for the 1.4 GHz grade.

Tile
----

Each tile owns disparities 6k to 6k + 5, where k = ``tile_index`` is tied at the
top, so one layout serves all 16 copies. Its ports are listed in the interface
description. The timing contract of the ports, in tile phases of the pixel p
whose left descriptor is on ``left`` in phase 0, is:

===================  =============  ===============================================
port                 tile phase     content
===================  =============  ===============================================
``rf_in``            -1             p's cross-row predecessor costs when p is in row 0
``left``, control    0              p's left descriptor, column, slot, flags, P1, P2
``right_in``         0              ``right(x - 6k, y)`` of p's row
``right_out``        0              ``right(x - 6k - 6, y)``, from the 24th stage
``west_out``         1              p's ``Lp(6k)`` of each path
``east_out``         1              p's ``Lp(6k + 5)`` of each path
``west_in``          1              p's ``Lp(6k - 1)`` of each path, from tile k - 1
``east_in``          1              p's ``Lp(6k + 6)`` of each path, from tile k + 1
``min_in``           2              each path's predecessor minimum ``m`` of p
``min_out``          5              each path's minimum over the tile's costs of p
``win_*``            6              p's local winner
``rf_out``           5 to 8         p's up-left, up and up-right costs when p is in row 3
===================  =============  ===============================================

Tile units:

* right-descriptor chain, 24 stages of 48 bits (6 disparities times 4 rows),
  from ``right_in`` to ``right_out``, so that the stage 4j + 1 holds
  ``right(x - 6k - j)`` in tile phase 1;
* six matching costs (XOR and 48-bit popcount, 6-bit result) over two cycles,
  with the border cost 48 for 6k + j > column;
* path aggregation of four paths for six disparities, 7-bit costs;
* cross-row delay lines from the L registers of row s - 1, and the choice of
  ``rf_in`` for row 0;
* the exchange of edge predecessor costs with the neighbouring tiles
  (``west_*``, ``east_*``), flip-flop to flip-flop, one cycle before M3 is
  formed, since M3 of disparity 6k needs ``Lp(6k - 1)`` of tile k - 1 and M3 of
  6k + 5 needs ``Lp(6k + 6)`` of tile k + 1;
* flat 6-way path minima, one per path;
* the path sums and the local winner: the lowest sum among the tile's
  disparities that are not past the border, ties to the lower index, with
  ``win_none`` when all six are past the border.

``west_in`` of tile 0 and ``east_in`` of tile 15 are tied to all ones (127 on
every path). A cost of 127 plus P1 is larger than any real M3, which never
exceeds 111, so the missing neighbours of disparities 0 and 95 drop out of M3
without extra logic.

A path start (``L = C``) is decided in the tile from the column (0 starts the
left and up-left paths), ``last_column`` (starts up-right) and ``top_edge``
(row 0 of the first band of a frame, which starts up-left, up and up-right).

Top
---

Input stage
~~~~~~~~~~~

The west input ports are registered (cycle 1). The left descriptor and the tile
control are broadcast through one register stage (cycle 2) to all 16 tiles.
In the same cycle the right descriptor enters the chain at tile 0.

Band sequencer
~~~~~~~~~~~~~~

The sequencer works on the pixel in the input port registers (cycle 1) and
loads the tile control into the broadcast registers (cycle 2). It keeps the
slot phase, a column counter for each slot, the first-band flag of slot 0, the
pending-frame flags of slots 1 to 3 and a copy of the settings for each slot.

An accepted frame start sets the slot phase to 0, and the phase then advances
by one in every cycle, with or without a pixel. The tiles' ``slot`` pins carry
it in every cycle. After a core reset no pixel is accepted until a frame start,
and a pixel that is not accepted travels through the pipeline as an empty
cycle. A slot's column counter is cleared by ``in_line_start`` and advances with
every accepted pixel of that slot. ``last_column`` is column = W - 1 of the
slot's W. ``top_edge`` is slot 0 in a band whose row 0 carried
``in_frame_start``.

Slot 0 loads its settings from the core's copy with the frame start and keeps
them for the whole frame, so it also holds the frame copy. A frame start marks
slots 1 to 3 pending, and each of them loads slot 0's set with its next pixel
that carries ``in_line_start``, which is its first pixel of the frame. A pixel
that loads its slot's copy already carries the new set.

The sequencer also issues the register-file reads of row 0 and writes of row 3,
in the slots given below.

Reduction and broadcast network
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each of the four paths, the 16 tiles' ``min_out`` values are reduced in two
flat 4-way stages (stage 2 ends in the centre register, stage 3 in the tiles'
``min_in`` registers). The left path's result goes straight back to the tiles.
The up-right, up and up-left results are delayed by 1, 5 and 9 cycles, and for
a row-0 pixel replaced by the minima read from the register file.

Winner tree
~~~~~~~~~~~

The 16 local winners are reduced in two flat 4-way stages (cycles 9 and 10) by
the lowest sum, ties to the lower tile, with tiles that report ``win_none``
left out. The disparity is 6k plus the tile's index. The threshold stage
(cycle 11) compares the sum with the pixel's T. The pixel's Z is carried
beside the result from the threshold stage to the output stage.

Stream register file
~~~~~~~~~~~~~~~~~~~~

The register file holds the previous band's last row: for each column, the
up-left, up and up-right costs of all 96 disparities and the three path minima
of the row-3 pixel. One word is 16 tiles x 3 paths x 6 disparities x 7 bits
plus 3 x 7 bits = 2,037 bits.

It is built from 32 single-port SRAMs (`fakeram7_256x256`, 256 words of
256 bits) behind the wrapper `sgm_sram`. Eight macros side by side form a
2,048-bit word, and four banks of eight cover 1,024 columns, with the bank
given by column bits [9:8] and the address by column bits [7:0]. Macro column
j (0 to 7) holds tiles 2j and 2j + 1 in bits [125:0] and [251:126], in the
order of ``rf_out`` (up-left, up and up-right from bit 0, each as disparities
0 to 5 of 7 bits). The minimum of cross path r (0 up-left, 1 up, 2 up-right)
keeps its bits [3:0] in bits [255:252] of macro column 2r and its bits [6:4] in
bits [254:252] of macro column 2r + 1. The remaining bits are written as 0.

Each macro column has its own address, enable and write registers and its own
read and write stages between its four macros and its two tiles. Every pixel
group makes at most one read and one write, in fixed and different slots, so
single-port macros suffice, and at most 16 macros are accessed in one group and
8 in one cycle. The slot of an access is that of the cycle in which the macro
samples it.

======  ====  ========================================  ==========================================
access  slot  made for                                  content
======  ====  ========================================  ==========================================
read    3     row-0 pixel of column x, in its cycle 3   word x + 2, valid in the next cycle only
write   1     row-3 pixel of column x, in its cycle 10  ``rf_out`` and the three minima, taken by
                                                        the write stage at the end of cycle 9
======  ====  ========================================  ==========================================

Row 0 reads two columns ahead. The read stage takes the word at the end of the
cycle after the read, which is the edge that samples the row-0 pixel of column
x + 1 at the input pins when the band runs without a gap. Word c gives its
up-right part to the pixel of column c - 1, its up part to column c and its
up-left part to column c + 1. The read stage therefore holds one up-right, two
up and three up-left parts of every tile (4,032 bits) and shifts them with each
word that arrives. The three parts that drive ``rf_in`` are stable from that
edge until the next word arrives, which covers cycle 1 of the pixel. The three
stored minima are staged in the same way and replace the network's cross-row
minima in cycle 3 of every slot-0 pixel, so that they reach ``min_in`` in
cycle 4.

The row-0 pixels of columns W - 2 and W - 1 read columns 0 and 1 for the next
band instead of W and W + 1. The read stage shifts only when a word arrives and
holds them for any number of idle groups, so a band start needs no look-ahead
of the input. The first band of a frame makes no reads for its own row 0, whose
cross-row paths start there, but reads columns 0 and 1 at its end like every
band.

The band that starts in group g0 writes column x in group g0 + x + 9, after its
minima have left the network. The next band, starting in group g1 >= g0 + W,
reads column x in group g1 + x - 2, or columns 0 and 1 in groups g0 + W - 2 and
g0 + W - 1, and overwrites it in group g1 + x + 9, after that read. The read
stage, the staged minima and the write stage are clock-gated, so that they load
only in the cycle after a read and in cycle 9 of a row-3 pixel.

The SRAMs are clocked 40 to 60 ps before their read and write stage registers,
from a branch of their own, to meet the macro's 50 ps hold without rows of hold
buffers. The macro's Liberty is typical only, so its timing carries a 10%
derate and figures that rest on it are estimates.

Output stage
~~~~~~~~~~~~

The threshold stage's result travels towards the east edge in two pipeline
stages and leaves through the output port registers (cycle 14). Where the
pixel's Z and its invalid flag are both 1, the disparity and cost are cleared
at the inputs of these registers, so that the zeroing adds no register stage
and the latency stays 14 cycles.

Clocks, resets, modes and scan
------------------------------

=================  ===============  ===========  ===========
clock (SDC name)   port             func         shift
=================  ===============  ===========  ===========
``core_clk``       ``clk``          714 ps       10 ns
``apb_clk``        ``apb_clk``      10 ns        10 ns
=================  ===============  ===========  ===========

``apb_clk`` is asynchronous to ``core_clk``. Within the periods above the
clocks may run at any ratio, and either may stop outside the resets; a settings
transfer, and a settings write that waits for one, completes once both clocks
run. Uncertainty is 21 ps for setup and 8 ps for hold in both modes, and OCV is
5% (10% on the SRAMs). Setup is signed off at SS with maximum RC and hold at SS
and FF.

Resets
~~~~~~

``rst_n`` (core) and ``apb_rst_n`` (APB) are active low and asynchronous at the
pin. Each passes a two-flip-flop synchronizer (`sgm_sync`) into its domain and
is then used synchronously by every flip-flop. The core reset passes one
pipeline register in the top for each tile and one more inside the tile, and
one pipeline register for the top's core logic. The input port registers take
the synchronizer's output directly, so that the first pixel is accepted at the
third edge after the reset pin rises. The minimum lengths are:

=============  ==================================================  ===============
reset          minimum low time                                    clears
=============  ==================================================  ===============
``rst_n``      16 ``clk`` cycles and 8 ``apb_clk`` cycles          core pipeline,
                                                                   sequencer,
                                                                   settings copies
``apb_rst_n``  8 ``apb_clk`` cycles and 16 ``clk`` cycles          APB registers,
                                                                   transfer state
=============  ==================================================  ===============

A core reset alone clears the pipeline, so ``out_valid`` is low from the fifth
rising edge of ``clk`` after ``rst_n`` falls until results of the first frame
after the reset leave. Results that leave before that edge are correct. The
frame cut by the reset must not go on entering after the next frame start, as
the stream order section requires.
The core's settings return to their reset values, and the APB side sends its
current registers again once it sees the core out of reset. A frame that starts
before that transfer has completed uses the values the core then holds. If its
rows are shorter than the reset W (1,024, or 2,048 in ``sgm_top_2k``), its
disparity, cost and invalid flag are not defined, while ``out_valid``, the
markers and the frames that start after the transfer are exact. APB transfers
continue through a core reset, and STATUS reports it.

An APB reset alone returns the APB registers to their reset values and sends
them to the core after the reset ends, so frames that start after that transfer
use the reset values. Pixel processing continues undisturbed.

No port accepts a transfer while the logic behind it is in reset: the core
drops pixels while in reset and until the next frame start, and ``apb_pready``
stays low while the APB logic is in reset. The first edge at which a port
accepts is the third rising edge of its clock after its reset pin rises. At the
APB port that edge samples the first setup phase, or an access held through the
reset, and ``apb_pready`` is first high after it, so that this access completes
at the fourth edge.

Settings transfer
~~~~~~~~~~~~~~~~~

The APB registers are copied into the core by a four-phase handshake
(``req`` from the APB domain, ``ack`` from the core, each through `sgm_sync`).
The APB side raises ``req`` after an accepted write, or when the core has been
reset, and holds the registers stable while ``req`` or the synchronized ``ack``
is high. The core captures the whole set when it sees ``req`` while ``ack`` is
low. A settings write that arrives during a transfer waits with ``apb_pready``
low until it has completed. If the core is reset during a transfer, ``req``
falls and the transfer is made again after the core reset.

Modes and scan
~~~~~~~~~~~~~~

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 by case
analysis and both clocks run at 100 MHz. Every flip-flop uses a synchronous
reset and lies on a scan chain. The top has 17 chains (``scan_in[16:0]``,
``scan_out[16:0]``): chain i (0 to 15) passes a share of the top's core
flip-flops and then tile i, and chain 16 holds the APB domain. No chain mixes
clock domains or ends on a synchronizer's first stage. The tile has one chain
(``scan_in``, ``scan_out``). The RTL declares the scan ports with outputs tied
low, and the chains are stitched after placement.

Clock gating
~~~~~~~~~~~~

Registers that load less often than every cycle are clock-gated by
`sgm_clock_gate` (an ``ICGx1`` with its test enable on ``scan_en``): the tile's
``rf_out`` and ``rf_q`` registers, the register file's read and write stages, the settings
copies and the APB registers. A gate's enable includes the synchronous reset, so
that a reset always reaches the gated registers.

Floorplan
---------

::

                 north: APB pins (centre), routed over the SRAMs
   +--------------------------------------------------------------------+
   |  SRAM row N: 16 macros, 4 over each tile pair (banks 0 to 3)       |
   |  read and write stage N                                            |
   W  T0   T1   T2   T3   T4   T5   T6   T7      tiles R0, chain east   E
   |  centre: loop reduction and broadcast, winner tree, sequencer, APB |
   |  T15  T14  T13  T12  T11  T10  T9   T8     tiles R180, chain west  |
   |  read and write stage S                                            |
   |  SRAM row S: 16 macros                                             |
   +--------------------------------------------------------------------+
     west: descriptor inputs       south: clk, rst_n, scan       east: outputs

The tiles form a 2 by 8 array in disparity order along a serpentine, so that
the right chain and every neighbour link join abutting tiles, and tile 7 meets
tile 8 across the centre at the east end. North-row tiles are placed R0 and
south-row tiles R180, so that every tile's inner (south) edge, which carries
the loop ports, faces the centre strip, and its outer edge faces its SRAM row.

With a tile in R0, its pins are:

=======  ======  =================================================================
edge     layer   pins
=======  ======  =================================================================
north    M5      ``rf_in``, ``rf_out``
south    M5      ``min_in``, ``min_out``, ``win_*``, ``left``, control,
                 ``tile_index``, ``clk``, ``rst_n``, ``scan_*``
west     M4      ``right_in``, ``west_in``, ``west_out``
east     M4      ``right_out``, ``east_in``, ``east_out``
=======  ======  =================================================================

The right chain and the neighbour links run flip-flop to flip-flop across a
plain channel. The tile's SDC gives its west and east inputs a minimum input
delay of -60 ps, so that the tile pads them itself, and the top's clock tree
feeds each tile row from one spine and keeps abutting tiles' clock pins within
40 ps.

The tile is 55.728 um by 56.160 um, sized for 62% utilization of its
synthesized cells after the scan swap (61.8% at the start, 75.6% routed with
the tree, repair and hold buffers). Plain channels between tiles are 8.208 um
and the tile pitch is 63.936 um. The macro is 33.25 um by 84 um with its pins
on one 84 um edge. Four macros over each tile pair stand with their pin edges
facing in pairs across an 8.114 um pin channel. The read and write stages are
about 12 um high and the centre strip about 30 um. The die is 616.464 um by 342.360 um,
1.80 to 1. Top-level signals cross tiles on M6 and M7 and cross SRAMs on
M5 to M7, since the macro blocks M1 to M4. The register-file bus stays inside
each tile pair's column and does not cross the centre strip, which keeps the
centre's tracks for the loop.

Power
-----

The tile's grid has M1 rails, M2 followpins, M3 and M5 straps and its supply
pins on M5. The top's grid has M5 and M6 over the SRAMs and to the tiles' M5
pins, M7 straps and an M8/M9 mesh that carries the power. The static drop limit
of 3% per rail is shared as 0.5% in the tile and 2.5% in the top. The top's
analysis feeds each rail through bump pads of about 16 um on the M9 straps, 50
um apart for each rail, which stand for the camera chip's micro-bump array over
the block. Every SRAM is charged 3 mW, the accessed figure, which bounds the 16
accessed and 16 idle macros of any group.

Derivative for 2,048-pixel rows
-------------------------------

``sgm_top_2k`` is the engine for sensors up to 2,048 pixels wide, for another
camera chip. It is built from the same RTL on the same 16 hardened tiles of
the 1.4 GHz grade, and differs from ``sgm_top`` in these items alone:

====================  =================================  =================================
item                  ``sgm_top``                        ``sgm_top_2k``
====================  =================================  =================================
row width W           128 to 1,024                       128 to 2,048
WIDTH (0x00C)         [10:0] W, reset 1,024              [11:0] W, reset 2,048
stream register file  32 ``fakeram7_256x256``,           64 ``fakeram7_256x256``,
                      4 banks in each of 8 columns       8 banks in each of 8 columns
ID (0x000)            0x5347_4D02                        0x5347_4B02
scan chains 0 to 15   top flip-flops, then tile i        top flip-flops, tile i, then a
                                                         top flip-flop beside
                                                         ``scan_out[i]`` (section
                                                         "Floorplan of the derivative")
====================  =================================  =================================

Ports, the other registers, the latency of 14 cycles, one pixel a clock, the
modes, the scan ports and every timing target are ``sgm_top``'s. A WIDTH write
outside 128 to 2,048 is refused with ``apb_pslverr``, and bits above the field
are ignored, as in ``sgm_top``.

Both tops are modules of their own on one body (``rtl/sgm_top_body.svh``)
with three parameters: the widest row, the banks of a column and the ID.
``sgm_top`` sets them to the released values, and its synthesized netlists at
714 and 666 ps are byte-identical to those of the RTL before the parameters.
A column's bank is its column number's bits [10:8] and its address bits
[7:0], and each column still makes at most one access a cycle, so one macro
in eight of a column is enabled in any cycle. In the derivative each column's
read word is the OR of two row words, one for banks 0 to 3 and one for banks
4 to 7, each kept as a net of its own, and the read stage's clock gate takes
its enable from a register of its own that equals the OR of the bank
selects. The tiles' 10-bit ``column`` input serves only the left-border test
below column 96, so the derivative gives the tiles its column saturated at
1,023, which an assertion in the band sequencer checks on every clock.

The derivative's own cells were estimated at 31,000. The first synthesis
gave 28,010, and the RTL at the derivative's freeze gives 30,040 (the kept
row words and the read gate's register add about 2,000), so the
specification plans 30,000 top cells at synthesis. Sign-off's size check
counts the synthesized cells, buffers and ties aside, against the locked
limits' 62,000 (at most 93,000).

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

                 north: APB pins, order and x as released
   +--------------------------------------------------------------------+
   |  SRAM row N outer: banks 4 to 7, clock ends south                  |
   |  outer strip N: outer rows' buffers, both rows' clock ends         |
   |  SRAM row N inner: banks 0 to 3, read data ends south              |
   |  read and write stage N                                            |
   W  T0 ... T7 / centre / T15 ... T8, as released                      E
   |  read and write stage S                                            |
   |  SRAM row S inner, outer strip S, SRAM row S outer                 |
   +--------------------------------------------------------------------+

The outline is the derivative's own, the smallest found that closes, long
west to east: 616.464 um by 532.440 um (328,229 um2, 1.158 to 1). It keeps
the released top's width, tile rows, centre strip and stage strips, and
adds a second SRAM row outside the first on each side. Each outer row's band
of 95.04 um (84 um of SRAM and an 11.04 um strip of cells between the rows)
is a multiple of 8.64 um, so that everything between the bands stands as in
``sgm_top``, moved up by one band, with its rows in the same orientation and
its M4 and M6 tracks in the same places. Channels between tiles are
8.208 um and pin channels between facing SRAMs 8.114 um, as released.

Banks 0 to 3 stand in the inner row and banks 4 to 7 in the outer row, each
macro over its inner twin, so that a column's bus stays inside its tile
pair's span and reaches the outer row through the inner row's pin channels
and over the inner macros on M5 to M7. The inner rows take the other side's
orientations (north ``MY R0 MY R0``, south ``R180 MX R180 MX``) and the outer
rows the released ones, so that the inner rows' read data ends face the
stage strips and the clock and control ends of both rows face the strip
between the rows. The macros' places follow from the floorplan script's
rules and are listed in its macro report.

Every pin stays on its released edge in the released order and on the same
tracks: south pins at the released places, west and east pins 95.04 um
higher with the centre strip, north pins 190.08 um higher. Each tile's scan
chain starts on the top flop nearest its scan input and leaves its tile
into a top flop beside its scan output, since the tiles stand 95 um further
from the south edge.

The power grid is ``sgm_top``'s over the whole die, with the M6 and M8
straps' offsets moved by 3.24 um (the band's remainder on their 5.4 um
pitch), so that they stand over the tiles where they stand in ``sgm_top``.
The bumps keep the released density, 120 a rail on the 50 um grid, and every
SRAM is charged 3 mW. The clock tree keeps every SRAM, the outer rows
included, 40 to 60 ps ahead of its column's stage registers at FF.

RTL freeze of the derivative: this RTL, outline, channel widths, pin order
and macro places.

Release 1.2
-----------

Release 1.2 adds the setting Z (invalid as zero) to the top, as bit 16 of the
THRESHOLD register, and changes the ID register to 0x5347_4D02. Z is taken and
carried like T (sections Settings and Settings transfer). The APB register, the
core's copy, the four slot copies of the band sequencer, the broadcast register
and every stage of the pixel pipeline from cycle 3 to cycle 13 hold one more
bit, and the output port registers clear the disparity and cost of an invalid
pixel when the pixel's Z is 1. The tile, the ports, the latency of 14 cycles, the other registers and the
timing targets are those of release 1.1. With Z = 0 the engine is release
1.1's, cycle for cycle.

Release 1.2 made the change as an ECO on the release 1.1 database, with the
RTL, model, testbench and cases kept unchanged and the change to them held as
a patch. From release 1.3 the RTL, the model, the testbench and the cases
hold the change, and the RTL freeze of release 1.3 is this RTL: the RTL is the
database of record, and both tops are laid out again from it.
