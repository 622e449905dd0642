Oise-SGM integration
====================

Oise-SGM is delivered to chip integration as two hardened blocks. ``sgm_top``
is the block that the chip places. It holds the 16 copies of ``sgm_tile``, the
32 ``fakeram7_256x256`` SRAMs and the top's own logic, and its views already
contain the tiles. The views of ``sgm_tile`` are delivered as well, because
the top's timing model was written with them and a hierarchical timing run
at chip level reads them under the top. The function and the ports are
defined in the Oise-SGM specification and the Oise-SGM interface description.

``make handoff`` writes the views of both levels into ``build/handoff/sgm_tile``
and ``build/handoff/sgm_top``, and ``make handoff-check`` reads each of them
back. The tools that run each step and their versions are listed in the Tools
description, section Versions.

Runs
----

Every figure below names one of these runs. Figures of the top at SS or FF
rest on the SRAM's typical-only Liberty (see `Not checked`_) and are marked
(est.).

================  ===========================================================
run               content
================  ===========================================================
sign-off          the clean rebuild of release 1.0.1 (commit 3ef99a4): ``make
                  signoff`` on a fresh clone with an empty build folder,
                  SIGNOFF PASS for both levels, with its flat timing, IR drop
                  sum, scan shift and hand-off check runs
first pass        the run record "First full pass", for the bump pads of the
                  IR drop analysis
hand-off check    ``make handoff-check`` in the same clean rebuild
release 1.3.1     the clean rebuild of release 1.3.1 (commit 0f4f0ba): ``make
                  signoff`` on a fresh clone with an empty build folder and
                  home, SIGNOFF PASS for every level and grade, with the scan
                  shift run of each; its excerpts are committed under
                  ``runs/signoff``
================  ===========================================================

Speed grades
------------

The blocks come in two speed grades of the same RTL: 1.4 GHz (``clk`` at
714 ps) and 1.5 GHz (666 ps). ``make handoff-1500`` writes the 1.5 GHz
grade's views into ``build/grade_1500/handoff`` with the same file names, and
``make handoff-check-1500`` reads them back. ``make grade-views`` compares the
two grades' abstracts and models.

The grades are drop-ins for each other in outline, signal pins (names,
layers and shapes) and the 50 um bump grid of each rail; ``make
grade-views`` compares the hand-off abstracts and the slow models' pins and
reports them equal. From release 1.2 the 1.5 GHz top's M8 and M9 supply
straps are wider and at another pitch (see `Power`_), so a bump lands on
that grade's M9 straps at positions of its own
(``signoff/sgm_top_1500.bumps.toml`` against ``signoff/sgm_top.bumps.toml``),
and a chip's bump connection is made for one grade. The tile's supply pins
are the same in both grades. The top replays the 1.4 GHz release's
pin positions in both grades. The constraints differ in the ``clk`` period
alone: the port delays are the same picoseconds at both grades (``in_*``
320 ps, ``out_*`` 285 ps, APB 5 ns each way), measured from the same
reference, the register nearest the block's mean clock arrival. The
neighbours keep their share at 1.5 GHz, and the block's own paths behind its
inputs and ahead of its outputs have 48 ps less.

What differs is inside. The timing models of each grade were written from
its own layout, so their arcs differ, and each grade's models must be used
with the period that they were closed at. Power and drop at the workload,
from the sign-off runs of the release 1.1 rebuild:

==========================================  ==============  ==============
figure                                      1.4 GHz         1.5 GHz
==========================================  ==============  ==============
``clk`` period                              714 ps          666 ps
top power at the workload (est.)            483.1 mW        522.5 mW
tile power at the workload                  14.8 mW         15.96 mW
SRAM access power charged                   3 mW each       3.25 mW each
top's own drop VDD, VSS                     2.30%, 2.35%    2.48%, 2.54%
tile's own drop VDD, VSS                    0.34%, 0.36%    0.39%, 0.39%
sum VDD, VSS (3%)                           2.64%, 2.71%    2.87%, 2.93%
drop split, tile and top                    0.5%, 2.5%      0.45%, 2.55%
==========================================  ==============  ==============

The rest of this description gives the 1.4 GHz grade's figures unless it
names the 1.5 GHz grade.

Release 1.2
-----------

Release 1.2 adds bit 16 of THRESHOLD (0x008), Z, "invalid as zero": RW,
reset 0, a setting of the frame like T. For a pixel of a frame with Z = 1
whose ``out_invalid`` is 1, ``out_disparity`` and ``out_cost`` are 0;
``out_invalid``, ``out_valid`` and the markers are unchanged, and the
latency stays 14 cycles. ID reads 0x5347_4D02 (0x5347_4D01 before). With
Z = 0 the block behaves as release 1.1 cycle for cycle. The specification
and interface description of release 1.2 are the patched copies that
``make eco-source`` writes into ``build/eco/src/doc``; the committed
documents describe the base.

It comes in two steps, and the views of each are delivered separately:

=================  ==================================================  ==================================
step               what changed against release 1.1                    views
=================  ==================================================  ==================================
base               spare cells in both blocks of both grades, the      ``make handoff``,
                   layouts closed again; function, ports, register     ``make handoff-1500``
                   map and ID as release 1.1; at 1.5 GHz the tile's    (``build/handoff``,
                   scan output paths in SLVT and the top's M8/M9       ``build/grade_1500/handoff``)
                   straps 2.0 um at 6.0 um
change             the top's metal layers alone, on the spare cells    ``make handoff-eco``,
                   of the base top; the tile is the base's             ``make handoff-eco-1500``
                                                                       (``build/handoff/eco``,
                                                                       ``build/grade_1500/handoff/eco``)
=================  ==================================================  ==================================

For the chip, the change's views replace the top's. The outline, pins
(names, layers, shapes and order), supply straps, bumps and every cell's
place and size are the base's, so the floorplan and the chip's power grid
do not change; sign-off's ``frozen`` check compares each changed top with
its grade's routed base. The tile's views under ``handoff/eco`` are the base
tile's, written again from the same layout. The top's timing models,
netlist, parasitics and GDS are written from the changed layout: the change
adds logic on ``apb_pwdata[16]``, which the base left unread (it now drives
a buffer), in the APB read data's cone (bit 16 and the ID), and ahead of
the output port registers of ``out_disparity`` and ``out_cost``. The
models' arcs are those of the base but for ``apb_pwdata[16]``, which gains
a setup and a hold arc on ``apb_clk`` (compared on the 1.4 GHz slow models
of the change's build). ``make handoff-check-eco`` reads the changed views back against
the changed layout, and ``make change-views`` compares the changed top's
abstract and slow model with the base top's of the same grade (outline, pins
and model pins equal). Power at the workload (sign-off runs of release
1.2's clean rebuild; the top's figures est.): the 1.4 GHz top 485.3 mW for
the base and 485.4 mW for the change (483.1 mW in release 1.1), the 1.5 GHz
top 521.8 mW for the base and 521.9 mW for the change (522.5 mW), the tile
14.86 and 15.94 mW (14.80 and 15.96 mW). The drop of the 1.5 GHz top on VSS
is 2.44% against its 2.55% share in the base and the change (2.53% before
its M8/M9 straps were widened); its sum with the tile is 2.86% against 3%.


Release 1.3
-----------

Release 1.3 holds release 1.2's change in the RTL, which is the database of
record from now on, and both grades' tops are laid out again from it with
release 1.2's flow and spare-cell rule. Function, ports, register map, ID
(0x5347_4D02) and latency are release 1.2's changed engine's, and the tiles'
layouts and views are release 1.2's, byte for byte (``make tile-unchanged``).
For the chip, the tops' views of release 1.3 replace release 1.2's changed
views: outline, signal pins (names, layers, shapes and order), supply straps
and bumps are the same, while every cell of the top and its timing models,
netlist, parasitics and GDS come from the new layout. ``make handoff`` and
``make handoff-1500`` write them as before; the change's own hand-off
(``handoff/eco``) is no longer built.

Derivative sgm_top_2k
~~~~~~~~~~~~~~~~~~~~~

``sgm_top_2k`` is the engine for another camera chip, with rows of up to
2,048 pixels (the specification, section "Derivative for 2,048-pixel rows").
It is delivered as its own hardened block, at 1.4 GHz alone, with the 16
``sgm_tile`` of the 1.4 GHz release inside unchanged. ``make handoff-2k``
writes its views into ``build/handoff/2k/sgm_top_2k`` (GDS, LEF, SS, TT and FF
Liberty, netlist, SPEF and the SDC of each mode, with the tile's views in
``build/handoff/2k/sgm_tile``), and ``make handoff-check-2k`` reads them back.
What differs from ``sgm_top``:

=====================  ===================================  ===================================
item                   ``sgm_top``                          ``sgm_top_2k``
=====================  ===================================  ===================================
outline                616.464 x 342.360 um (1.80 to 1)     616.464 x 532.440 um (1.158 to 1)
pin places             as listed for release 1.0.1          same edges, order, layers and
                                                            shapes; west and east pins
                                                            95.04 um higher, north pins
                                                            190.08 um higher, south pins
                                                            where they are
WIDTH (0x00C)          [10:0], 128 to 1,024, reset 1,024    [11:0], 128 to 2,048, reset 2,048
ID (0x000)             0x5347_4D02                          0x5347_4B02
SRAMs                  32 ``fakeram7_256x256``              64 ``fakeram7_256x256``
M6 and M8 straps       offset 1.35 um                       offset 4.59 um (over the tiles as
                                                            in ``sgm_top``)
bumps a rail           72 on the 50 um grid                 120 on the same grid
scan chains 0 to 15    3,622 to 3,624 flip-flops, ending    3,620 to 3,632 flip-flops, ending
                       with tile i's chain                  on a top flip-flop beside
                                                            ``scan_out[i]`` after tile i
scan chain 16          79 flip-flops                        80 flip-flops
=====================  ===================================  ===================================

Ports, their timing budgets, clocks, modes, the scan ports, the steps of the
shift procedure and the latency of 14 cycles are ``sgm_top``'s. The chains are
the derivative's own: their lengths above and their inversions in section Scan
are from release 1.3.1's clean rebuild, and loading or unloading every chain
takes at least 3,632 shift cycles. At the workload the derivative draws 709.9
mW (est.) against ``sgm_top``'s 485.1 mW, the 32 more SRAMs taking 219.0 mW of
the difference, and its top's static drop is 2.30% on VDD and 2.24% on VSS
(sums with the tile 2.66% and 2.60% against 3%), in release 1.3's clean
rebuild (``runs/release_1_3.rst``).


Release 1.3.1
-------------

Release 1.3.1 changes the derivative's layout alone, with no RTL change: its
clock tree is built in SLVT cells, each SRAM's clock lead is aimed at the
tree stage, and its outline is a locked goal. For the chip, the derivative's
views of release 1.3.1 replace release 1.3's: outline, signal pins, supply
straps, bumps, ports, their budgets and the latency are the same, while the
top's cells, timing models, netlist, parasitics and GDS come from the new
layout. Its sign-off setup at SS is +19.0 ps (release 1.3: +2.1 ps) and its
hold +8.3 ps, in release 1.3.1's clean rebuild (``runs/release_1_3_1.rst``).
Both grades' released tops and tiles, and so their views, are release 1.3's
byte for byte (``make top-unchanged``, ``make tile-unchanged``).


Views
-----

Each folder holds the files below, with ``LEVEL`` standing for ``sgm_tile``
or ``sgm_top``. ``MANIFEST.txt`` lists every file with its SHA-256 and the
commit that its sources match, or ``modified`` where a source differs from
that commit, with the sources that differ.

=====================  ======================================================
file                   content
=====================  ======================================================
``LEVEL.gds``          layout, streamed from the final DEF with the cells'
                       GDS (the top's contains the tile's)
``LEVEL.lef``          abstract with outline, pins, supply pins and
                       obstructions
``LEVEL_ss.lib``       timing model at SS (ASAP7 SS cell libraries)
``LEVEL_ff.lib``       timing model at FF
``LEVEL_tt.lib``       timing model at TT
``LEVEL.v``            final netlist, with the fill and tap cells
``LEVEL.spef``         parasitics of the final layout
``LEVEL_func.sdc``     constraints of the ``func`` mode
``LEVEL_shift.sdc``    constraints of the ``shift`` mode
``MANIFEST.txt``       checksums and provenance
=====================  ======================================================

Each timing model is written in a session with its corner alone, from the
final layout with its extracted parasitics and from the committed
constraints without their driving cells. A driving cell on a clock port would
be counted into every arc of the model. The top's models time the tiles by
the tile's own models and the SRAMs by the kit's typical Liberty with the
constraints' 10% derate, as the top's layout stages do. The constraints are
written by the timer after reading the committed constraints with the final
layout, so that they hold plain numbers. Their port delays keep the reference
pin that the constraints chose, a register of the block near the mean clock
arrival (see `Port budgets`_).

The models' setup and hold checks include the block's 5% on-chip variation,
but their clock-to-output arcs do not, and the chip's own derate is expected
on them. An output's own net appears as the output pin's capacitance, and the
delay tables are indexed by that capacitance plus the external load.

Outline and placement
---------------------

==========  ====================  ==============  =================================
block       outline (um)          origin          content
==========  ====================  ==============  =================================
sgm_tile    55.728 x 56.160       lower left      one tile, placed R0 and R180 in
                                                  the top
sgm_top     616.464 x 342.360     lower left      16 tiles, 32 SRAMs, top logic
==========  ====================  ==============  =================================

The outlines are from the LEF abstracts, equal to the final layouts' die
(hand-off check), and the specification's section Floorplan derives them.
Both abstracts are class ``BLOCK``. The top's abstract obstructs every layer
from M1 to M9 over the whole outline, so the chip cannot route over the block,
and its pins and supply straps are reached through the pin shapes only. The
tile's abstract obstructs M1 to M5.

Inside the top, the core starts 1.08 um in from the die edge, the SRAM rows
stand 4 um from the north and south edges, and standard cells are kept out of
the tile rows and the SRAM rows and 1.08 um around them. The project sets no
halo around the block at chip level.

The top's GDS holds the 32 SRAMs as empty cells named ``fakeram7_256x256``,
because the kit's SRAM model has no layout. Their abstract is the kit's
``fakeram7_256x256.lef``.

Pins
----

Every signal pin of both blocks lies on the outline. The tables are read from
the LEF abstracts (hand-off check) and give the bits on each edge and layer.
The interface description gives each port's function.

sgm_top, 239 signal pins (pin shapes 0.024 x 0.084 um on M4 and M5, 0.032 x
0.069 um on M6 and M7):

.. list-table::
   :header-rows: 1
   :widths: 8 8 6 60 18

   * - edge
     - layer
     - bits
     - ports
     - span (um)
   * - west
     - M4
     - 59
     - ``in_left`` (31), ``in_right`` (27), ``in_valid``
     - y 155.6 to 196.1
   * - west
     - M6
     - 40
     - ``in_left`` (17), ``in_right`` (21), ``in_frame_start``, ``in_line_start``
     - y 155.5 to 196.1
   * - east
     - M4
     - 12
     - ``out_cost`` (4), ``out_disparity`` (4), ``out_frame_start``, ``out_invalid``, ``out_line_start``, ``out_valid``
     - y 171.9 to 177.6
   * - east
     - M6
     - 8
     - ``out_cost`` (5), ``out_disparity`` (3)
     - y 171.9 to 177.6
   * - north
     - M5
     - 49
     - ``apb_rst_n``, ``apb_paddr`` (8), ``apb_pwdata`` (19), ``apb_prdata`` (19), ``apb_pwrite``, ``apb_pslverr``
     - x 258.3 to 358.2
   * - north
     - M7
     - 34
     - ``apb_clk``, ``apb_paddr`` (4), ``apb_pwdata`` (13), ``apb_prdata`` (13), ``apb_psel``, ``apb_penable``, ``apb_pready``
     - x 314.0 to 358.2
   * - south
     - M5
     - 23
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in`` (10), ``scan_out`` (10)
     - x 258.3 to 358.2
   * - south
     - M7
     - 14
     - ``scan_in`` (7), ``scan_out`` (7)
     - x 307.5 to 358.2

sgm_tile in R0, 612 signal pins (pin shapes 0.024 x 0.096 um on M5 and
0.096 x 0.024 um on M4):

.. list-table::
   :header-rows: 1
   :widths: 8 8 6 60 18

   * - edge
     - layer
     - bits
     - ports
     - span (um)
   * - south
     - M5
     - 152
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``, ``tile_index`` (4), ``left`` (48), ``column`` (10), ``slot`` (2), ``last_column``, ``top_edge``, ``p1`` (6), ``p2`` (6), ``min_in`` (28), ``min_out`` (28), ``win_sum`` (9), ``win_index`` (3), ``win_none``
     - x 2.5 to 53.2
   * - north
     - M5
     - 252
     - ``rf_in`` (126), ``rf_out`` (126)
     - x 3.8 to 51.9
   * - west
     - M4
     - 104
     - ``right_in`` (48), ``west_in`` (28), ``west_out`` (28)
     - y 3.4 to 52.8
   * - east
     - M4
     - 104
     - ``right_out`` (48), ``east_in`` (28), ``east_out`` (28)
     - y 3.4 to 52.8

Power
-----

Both blocks have one supply, ``VDD``, and ground ``VSS``. The models are
written at 0.63 V (SS), 0.70 V (TT) and 0.77 V (FF). The chip's grid attaches
to the top on M9:

==================  ===================================================
item                sgm_top
==================  ===================================================
supply pins         ``VDD`` and ``VSS``, 114 M9 straps each (1.5 GHz:
                    102 ``VDD`` and 103 ``VSS``)
strap               1.6 um wide (1.5 GHz: 2.0 um), vertical, from y 1.071
                    to 341.289 um
pitch               5.4 um for each rail, ``VDD`` and ``VSS`` alternating
                    2.7 um apart, the first ``VSS`` strap centred 2.43 um
                    from the west edge (1.5 GHz: 6.0 um, 3.0 um apart,
                    the first ``VSS`` strap at 2.58 um)
below M9            M8 straps of the same width and pitch, M7 straps
                    0.544 um every 10.8 um, M6 straps 0.576 um every
                    5.4 um over the tiles' M5 supply pins, M5 straps over
                    the SRAMs' M4 supply pins
==================  ===================================================

The M8 and M9 straps carry no signal. The tile's supply pins are ten M5
straps of each rail, 0.12 um wide, which the top's M6 straps cross. The pin
and strap figures are read from the LEF abstracts (hand-off check) and agree
with the top's layout settings.

The static drop limit of 3% per rail is split as 0.5% in the tile and 2.5% in
the top (specification, section Power). The top's analysis fed each rail
through 16 um bump pads centred on its M9 straps, on a 50 um grid for each
rail with the two rails' grids offset by half a pitch, and three straps of
the rail under each pad (first pass). The chip's bumps or grid must feed the
block at least that densely for the figures below to hold.

==========================================  ==========  ==========  ==========
figure                                      VDD         VSS         run
==========================================  ==========  ==========  ==========
top's own drop (specification's 2.5%)       2.30%       2.35%       sign-off
tile's own drop (specification's 0.5%)      0.34%       0.36%       sign-off
sum (specification's 3%)                    2.64%       2.71%       sign-off
top power at the workload (est.)            483.1 mW                sign-off
tile power at the workload                  14.8 mW                 sign-off
==========================================  ==========  ==========  ==========

The workload is sign-off's testbench run on the final netlist at the 714 ps
period. The top's drop charges each tile its own run's power and each SRAM
3 mW, its accessed figure.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock (SDC name)
     - port
     - ``func``
     - ``shift``
     - relation
   * - ``core_clk``
     - ``clk``
     - 714 ps
     - 10 ns
     - asynchronous to ``apb_clk``
   * - ``apb_clk``
     - ``apb_clk``
     - 10 ns
     - 10 ns
     - asynchronous to ``core_clk``

The constraints carry 21 ps of setup and 8 ps of hold uncertainty on both
clocks. Insertion delay is counted from the clock pin, with the SDC's driving
cell on the pin in the sign-off and flat timing figures and with an ideal edge
at the pin in the models:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - SS
     - FF
     - run
   * - ``core_clk``, mean of the top's 135 port registers
     - 510.2 ps (est.)
     - 324.6 ps (est.)
     - sign-off
   * - ``core_clk``, all 57,590 core registers of top and tiles, earliest to latest
     - 412.1 to 522.1 ps (est.)
     - 260.0 to 333.1 ps (est.)
     - sign-off (flat timing)
   * - ``core_clk``, spread of the same registers (skew)
     - 110.0 ps (est.)
     - 73.0 ps (est.)
     - sign-off (flat timing)
   * - ``apb_clk``, mean of the top's 68 port registers
     - 235.6 ps (est.)
     - 139.4 ps (est.)
     - sign-off
   * - ``core_clk`` in ``sgm_top_ss.lib`` and ``sgm_top_ff.lib``, min to max
     - 353.9 to 479.7 ps (est.)
     - 235.9 to 318.9 ps (est.)
     - hand-off check
   * - ``apb_clk`` in the same models, min to max
     - 170.7 to 186.7 ps (est.)
     - 108.5 to 121.1 ps (est.)
     - hand-off check
   * - ``clk`` in ``sgm_tile_ss.lib`` and ``sgm_tile_ff.lib``, min to max
     - 83.6 to 103.7 ps
     - 56.8 to 69.1 ps
     - hand-off check

The skew figure is held to the specification's limit of 120 ps. The sign-off figures and the models' figures come from
the same layout but differ in the clock pin's driver and in the registers
that they count, so they are not comparable row by row.

The chip's clock tree must treat ``clk`` and ``apb_clk`` as pins with the
models' insertion delay and balance them against the logic that talks to the
block. The block's outputs leave late in the cycle when counted from the pin
(see the table below), which is met only if the pin is clocked early by about
the block's insertion delay.

Port budgets
------------

The block was closed against these port delays. They count from the block's
mean clock arrival (the reference pin in the SDC), not from the clock pin, so
a figure of 320 ps means 320 ps after the edge reaches the block's registers.
Every input is driven by a ``BUFx2_ASAP7_75t_L`` in the constraints.

.. list-table::
   :header-rows: 1
   :widths: 30 14 8 18 16 8

   * - ports
     - clock
     - mode
     - max delay
     - min delay
     - load
   * - ``in_*``
     - ``core_clk``
     - func
     - 320 ps input
     - 0
     -
   * - ``out_*``
     - ``core_clk``
     - func
     - 285 ps output
     - 0
     - 4 fF
   * - ``apb_p*`` inputs
     - ``apb_clk``
     - both
     - 5 ns input
     - 0
     -
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``apb_clk``
     - both
     - 5 ns output
     - 0
     - 10 fF
   * - ``scan_in[15:0]``
     - ``core_clk``
     - func
     - 320 ps input
     - 0
     -
   * - ``scan_out[15:0]``
     - ``core_clk``
     - func
     - 285 ps output
     - 0
     - 4 fF
   * - ``scan_in[16]``
     - ``apb_clk``
     - func
     - 5 ns input
     - 0
     -
   * - ``scan_out[16]``
     - ``apb_clk``
     - func
     - 5 ns output
     - 0
     - 4 fF
   * - ``scan_in``, ``scan_out``
     - both
     - shift
     - 4 ns
     - 0
     - 4 fF
   * - ``rst_n``, ``apb_rst_n``, ``scan_en``
     - none
     - both
     - one core period from the pin
     - no hold check
     -

In ``shift``, ``in_*`` and ``out_*`` keep their ``func`` delays at the 10 ns
clocks. ``rst_n`` and ``apb_rst_n`` are asynchronous at the pin and
``scan_en`` changes only with the clocks stopped, so each is bounded to one
core period (714 ps in ``func``, 10 ns in ``shift``) from the pin to its
first registers and has no hold check.

The models state the same ports from the clock pin. The table gives the
worst figure over each port group, as the hand-off check timed it on the
routed top with the layout's own parasitics, zero slew on the pins and no
uncertainty. A negative setup means that data may arrive after the edge
reaches the pin. Clock to output includes the derate of 5%.

==========================  ===========  =============  =============  ===========  ===========
ports                       clock        setup SS       setup FF       hold SS      hold FF
==========================  ===========  =============  =============  ===========  ===========
``in_valid``,               core_clk     -237.8 ps      -188.5 ps      399.3 ps     259.5 ps
``in_frame_start``,
``in_line_start``
``in_left``, ``in_right``   core_clk     -182.4 ps      -168.7 ps      354.5 ps     255.2 ps
``scan_in[15:0]``           core_clk     -225.8 ps      -180.8 ps      414.2 ps     269.7 ps
``apb_p*`` inputs           apb_clk      556.6 ps       257.2 ps       118.4 ps     83.3 ps
``scan_in[16]``             apb_clk      5.1 ps         -12.6 ps       75.2 ps      56.2 ps
==========================  ===========  =============  =============  ===========  ===========

==========================  ===========  =====================  =====================
ports                       clock        clock to output SS     clock to output FF
==========================  ===========  =====================  =====================
``out_*``                   core_clk     561.0 to 685.4 ps      361.1 to 446.5 ps
``scan_out[15:0]``          core_clk     608.8 to 802.8 ps      387.2 to 514.8 ps
``apb_prdata``,             apb_clk      305.3 to 392.6 ps      185.3 to 230.2 ps
``apb_pready``,
``apb_pslverr``
``scan_out[16]``            apb_clk      409.5 to 482.7 ps      229.8 to 263.3 ps
==========================  ===========  =====================  =====================

All of these figures are (est.) and come from the hand-off check. The hold
figures of ``in_*`` are large because the input registers are clocked late
against the pin, and they are met by the same early clocking of the pin.
``apb_pwdata[31:14]`` reach no register (see the interface description,
section APB registers) and have no arcs.

The tile's ports are timed inside the top and are described in the
specification (section Loop budget) with the tile's own constraints. The tile
assumes a minimum input delay of 26.7 ps on every input that the top drives
from its own flip-flops and -60 ps on ``right_in``, ``west_in`` and
``east_in``, and it pads those three itself.

Resets
------

Both resets are active low and asynchronous at the pin, and each passes a
two-flip-flop synchronizer into its domain. The minimum low times are the
specification's (section Resets):

=============  ==================================================  ================================
reset          minimum low time                                    clears
=============  ==================================================  ================================
``rst_n``      16 ``clk`` cycles and 8 ``apb_clk`` cycles          core pipeline, sequencer,
                                                                   settings copies
``apb_rst_n``  8 ``apb_clk`` cycles and 16 ``clk`` cycles          APB registers, transfer state
=============  ==================================================  ================================

The minimum low times count cycles of both clocks, so both clocks must run
during either reset. A port first accepts a transfer at the third rising edge
of its clock after its reset pin rises; at the APB port that edge samples the
first setup phase, and that access completes at the fourth edge (the
specification, section Resets). The tile's ``rst_n`` is a synchronous reset
driven by the top and is not a chip pin.

Scan
----

Every flip-flop uses a synchronous reset and lies on a scan chain. Each top
has 17 chains, chain i running from ``scan_in[i]`` to ``scan_out[i]``, and
the tile has one. The figures are the chain reports of the final netlists in
release 1.3.1's clean rebuild, whose scan shift runs shifted every chain of
those netlists. Each entry gives the chain's length in flip-flops and the
inversions between its scan input and its scan output, and the shift row the
longest chain, which is the fewest shift cycles that load or unload every
chain:

=======  ===========  ================  ================  ================
chain    clock        ``sgm_top``       ``sgm_top_1500``  ``sgm_top_2k``
=======  ===========  ================  ================  ================
0        ``clk``      3,622 / 3,666     3,622 / 3,698     3,631 / 3,671
1        ``clk``      3,622 / 3,664     3,622 / 3,702     3,631 / 3,701
2        ``clk``      3,622 / 3,652     3,622 / 3,694     3,631 / 3,681
3        ``clk``      3,622 / 3,660     3,622 / 3,692     3,631 / 3,669
4        ``clk``      3,622 / 3,658     3,622 / 3,704     3,628 / 3,694
5        ``clk``      3,623 / 3,653     3,623 / 3,691     3,630 / 3,668
6        ``clk``      3,622 / 3,658     3,622 / 3,694     3,631 / 3,673
7        ``clk``      3,622 / 3,660     3,622 / 3,700     3,631 / 3,683
8        ``clk``      3,623 / 3,659     3,623 / 3,691     3,632 / 3,698
9        ``clk``      3,622 / 3,656     3,622 / 3,694     3,631 / 3,669
10       ``clk``      3,622 / 3,654     3,622 / 3,692     3,632 / 3,678
11       ``clk``      3,622 / 3,654     3,622 / 3,692     3,620 / 3,666
12       ``clk``      3,623 / 3,675     3,623 / 3,695     3,632 / 3,680
13       ``clk``      3,624 / 3,654     3,624 / 3,694     3,632 / 3,692
14       ``clk``      3,622 / 3,656     3,622 / 3,700     3,632 / 3,672
15       ``clk``      3,622 / 3,666     3,622 / 3,710     3,631 / 3,679
16       ``apb_clk``  79 / 87           79 / 79           80 / 90
shift                 3,624             3,624             3,632
=======  ===========  ================  ================  ================

``sgm_tile``'s chain holds 3,163 flip-flops with 3,193 inversions, and 3,231
inversions in ``sgm_tile_1500``. Where a chain's inversions are odd, a bit
leaves its scan output inverted against the value shifted into its scan
input.

In ``sgm_top`` and ``sgm_top_1500``, chain i (0 to 15) starts on a top
flip-flop beside ``scan_in[i]``, passes a share of the top's core flip-flops
and ends with tile i's chain, whose last flip-flop drives ``scan_out[i]``. In
``sgm_top_2k``, chain i starts on the top flip-flop nearest ``scan_in[i]``
and leaves tile i into a top flip-flop beside ``scan_out[i]``, which ends the
chain. Chain 16 holds the APB domain. No chain mixes clock domains or ends on
a synchronizer's first stage.

Shift procedure:

#. Stop both clocks, then set ``scan_en`` to 1. This selects every scan
   input and holds every clock gate open.
#. Run ``clk`` and ``apb_clk`` at 10 ns (the ``shift`` mode) for at least
   the shift row's cycles to load or unload every chain: 3,624 in
   ``sgm_top`` and ``sgm_top_1500``, 3,632 in ``sgm_top_2k`` and 3,163 in
   ``sgm_tile``.
#. Stop both clocks before ``scan_en`` returns to 0 for capture.

Capture runs on the functional paths, which the ``func`` constraints time.
``scan_en`` itself is timed only as a static signal, so it must not switch
between two clock pulses at speed.

Read-back of the views
----------------------

``make handoff-check`` reads every view of both levels back and passes only
if every item below passes. The timer reads each LEF, Liberty and SDC file,
and KLayout's Python module reads each GDS. ``make handoff-check-fault`` runs
the check on three damaged copies of the top's views, where it must fail.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - item (hand-off check)
     - sgm_tile
     - sgm_top
   * - LEF outline equal to the final DEF's die, class ``BLOCK``
     - pass
     - pass
   * - LEF signal pins against the final netlist's ports, by name and
       direction, each on the outline
     - 612 of 612
     - 239 of 239
   * - LEF supply pins ``VDD`` and ``VSS``
     - M5
     - M9
   * - LEF pin shapes, supply straps included, equal to the final DEF's pins
     - 614 of 614
     - 241 of 241
   * - Liberty pins of the SS, TT and FF models against the netlist's ports
     - 612 of 612 each
     - 239 of 239 each
   * - ``func`` and ``shift`` constraints read by the timer and written again
       without a change
     - pass
     - pass
   * - GDS with the level as its only top cell, extent equal to the LEF outline
     - pass
     - pass
   * - GDS pin labels against the netlist's ports, each inside its LEF pin
     - 614 labels
     - 241 labels
   * - model arcs against the routed layout at SS, within tolerance
     - 2,428, worst -0.29 ps
     - 864, worst +0.90 ps
   * - model arcs against the routed layout at FF, within tolerance
     - 2,428, worst +0.18 ps
     - 864, worst +0.59 ps
   * - tile views equal to those that the top's flow read
     - pass
     -
   * - manifest checksums equal to the files
     - pass
     - pass

The model arcs are the setup and hold of every input against its clock and
the clock to output of every output, early and late, rising and falling.
They are compared with a session of the same timer that reads the final
layout, its SPEF and the hand-off ``func`` constraints, times each clocked
port from or to its clock pin with zero slew and no uncertainty, and gives
the setup and hold needed at each input and the arrival at each output. The
tolerance is 0.5 ps plus 0.5% of the layout's figure, which covers the
model's rounding to 0.01 ps and its linear interpolation along the load
axis, so that any larger difference points at a view written or read wrongly.

Not checked
-----------

* The SRAM's Liberty is typical only and carries a 10% derate at every
  corner, so every SS and FF figure of the top is an estimate.
* Sign-off's drc ran on a sample of the top's windows (434 of 2,170), as it
  does at this size.
* No antenna check ran at either level, and sign-off reports the step as not
  applicable.
* ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins, checked shorts, opens and the pin labels.
* The hand-off check compares the models with the same timer on the same
  extraction. It finds errors in writing, reading, indexing and corner
  selection of the views, but not errors of the timer itself.
* ``rst_n``, ``apb_rst_n`` and ``scan_en`` have setup arcs in the top's
  models that stand for their bound of one core period, and these were not
  compared.
* The models leave out path exceptions with a ``-through`` or ``-to`` point
  (here the bounds on the crossings between ``core_clk`` and ``apb_clk``),
  so they may be tighter than the block on those paths. The timer also warned that a model cannot
  show pins that are tied together or switch as one (each tile's
  ``tile_index`` and the tied neighbour inputs of tiles 0 and 15).
* The ``shift`` constraints are read back but not used to time the ports.
  The port arcs are compared in ``func`` alone.
* The check reports a manifest that says ``modified`` but does not fail on
  it.
* The hand-off reads the flow's final folders without locking them. A
  rebuild of a level while ``make handoff`` runs can mix two layouts in one
  hand-off, which the manifest then shows as modified only if the rebuild
  ended before the manifest was written.
* The check was seen to fail on three faults (``make handoff-check-fault``).
  The top's abstract without the pin ``apb_pready`` failed LEF pins, LEF pin
  shapes and GDS labels. The slow model copied in place of the fast one
  failed the port arcs at FF (863 of 864 beyond tolerance). The ``func``
  constraints with ``in_valid`` renamed to a missing port failed the
  constraints item (3 lines lost on reading) and then the port timing
  session. A fast model with only the slow clock to output in it was not
  tried.
