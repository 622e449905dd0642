1.5 GHz grade
=============

The 1.5 GHz grade is release 1.0.1's RTL closed at a 666 ps core clock at SS
(0.63 V, 100 C, with OCV), hold at FF. Ports, pin edges, outlines, latency,
modes and the external port budgets are those of the 1.4 GHz grade. Both
grades build from one tree: ``GRADE=1500`` (or any target with the suffix
``-1500``) builds under ``build/grade_1500`` and signs off as ``sgm_tile_1500``
and ``sgm_top_1500``.

Budget
------

The budget was drawn up before the first run, from the flat timing report
(``make flat-timing``) and the sign-off reports of release 1.0.1's clean
rebuild. Each register-to-register cycle loses 48 ps at
666 ps. The tile's output share (110 ps), input share (95 ps) and link share
(330 ps) are physical delays, held in ps at both grades, so the loss falls on
the register-to-register remainder of each cycle.

====================================  =========  =========  ============  ==============
cycle or segment                      budget at  budget at  1.0.1 slack   start at 666 ps
                                      714 ps     666 ps
====================================  =========  =========  ============  ==============
tile stage 1 (L to ``min_out``)       693 ps     645 ps     +22.4 ps      -25.6 ps
tile output share                     110 ps     110 ps     +20.2 ps      +20.2 ps
top stage 2 (``min_out`` to centre)   583 ps     535 ps     +26.9 ps      -21.1 ps
stage 2 as a cycle (share and top)    693 ps     645 ps     +47.2 ps      -0.8 ps
top stage 3 (centre to ``min_in``)    598 ps     550 ps     +35.1 ps      -12.9 ps
tile input share                      95 ps      95 ps      +24.9 ps      +24.9 ps
stage 3 as a cycle (top and share)    693 ps     645 ps     +60.2 ps      +12.2 ps
tile stage 4 (``min_q`` to L)         693 ps     645 ps     +28.0 ps      -20.0 ps
====================================  =========  =========  ============  ==============

Stages 2 and 3 are split at the tile's pins. The shares had 20.2 and 24.9 ps
to spare at 1.4 GHz, so the top's part of either cycle can take up to that
much from the tile's share without a change of the tile's constraints. The
shares stay at 110 and 95 ps in the grade's constraints, and any spare moves
only as measured by flat timing.

The paths outside the loop start as follows.

==========================================  ============  ==============  ==========================
path                                        1.0.1 slack   start at 666    note
==========================================  ============  ==============  ==========================
tile, register to register (flat worst)     +16.9 ps      -31.1 ps        ``path_costs`` to ``sums``
tile sign-off worst (right-chain link in)   +1.9 ps       +1.9 ps         link share held in ps
top sign-off worst (``in_right`` input)     +46.6 ps      -1.4 ps         behind 153 ps of hold buffers
==========================================  ============  ==============  ==========================

Levers, with what each was expected to gain:

* Tile: SLVT and sizing on stage 1's six-way minimum, stage 4's update and
  the path-sum cone. The tile held 9.8% SLVT at 1.4 GHz against a limit of
  25%; a third of an LVT cell's delay is about what SLVT saves, so 30 ps on
  these cones costs a few points of share.
* Tile: loop and link port registers at their pins, as at 1.4 GHz, with the
  same context contract at the top (the tile context check at SS and FF).
* Top: stage 2 at -0.8 ps and stage 3 at +12.2 ps as cycles, to be met by
  the top's repair with the tile pin buffers and the centre registers where
  they stand. An input-port path that needs hold padding is mended at the
  capture clock or by sizing rather than by a chain of buffers.
* Clock: skew across tiles and top within 120 ps at SS, abutting tiles within
  40 ps, SRAM lead 40 to 60 ps at FF, as at 1.4 GHz.
* Power grid: the same mesh at about 7% more power, against the grade's
  split of 0.45% (tile) and 2.55% (top) of the 3% per rail.

Attempts
--------

Each attempt was judged on the routed top's own timing and on flat timing of
the top with its 16 routed tiles (``make flat-timing-1500``), before any
sign-off run. All runs are at 4 threads.

Attempt 0: the 1.4 GHz settings at 666 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile closed as it stood. Its repair met the clock after the tree and on
extracted wires with 152 cells more than at 1.4 GHz (12,819 placed), SLVT at
10.7%, and sign-off gave setup +1.8 ps and hold +2.1 ps. The budget's start
of -25.6 ps (stage 1), -20.0 ps (stage 4) and -31.1 ps (path sum) was what
the 1.4 GHz layout would have read at 666 ps; the tile's own repair at the new
clock closed it, mostly by the Vt swaps and sizing of lever 1. The starting
utilization was 62.5% on the fixed die.

The top missed by 15.1 ps after routing (TNS -70.8 ps):

====================================================  ========  ===================================
path                                                  slack     cause read from the path
====================================================  ========  ===================================
``u_tile_8`` to ``scan_out[8]`` (func)                -15.1 ps  tile output buffer BUFx4 in RVT
                                                                takes 51 ps; 211 ps of top wire
``u_winner.group_sum`` to ``u_winner.best_index``     -9.8 ps   five OA332x1 in RVT left unsized;
                                                                repair stopped, judging area dearer
``u_tile_7`` to ``u_minimum.centre`` (stage 2)        -4.6 ps   the same RVT output buffer
``u_tile_7`` to ``u_winner.group_index``              -1.3 ps   the same RVT output buffer
====================================================  ========  ===================================

The repair's log gave the reason for the winner: further steps gained less
than they cost, at its default price of area against period.

Attempt 1: SLVT output buffers, repair priced for period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's top puts a BUFx4 in SLVT behind each tile output (the 1.4 GHz
grade keeps RVT), and setup repair prices 1% of period at 20% of area rather
than the default. The top has room: 69.5% of its core is filled, most of it
by macros.

================================  ==============  ==============
figure                            attempt 0       attempt 1
================================  ==============  ==============
top, placed                       -31.3 ps        -11.3 ps
top, after the tree               -84.1 ps        -57.2 ps
top, global route                 -58.3 ps        -22.0 ps
top, routed                       -15.1 ps        +3.9 ps
top, routed hold (FF)             +2.2 ps         +2.2 ps
top SLVT share                    -               19.5%
flat setup (SS)                   -               +1.3 ps
flat hold SS / FF                 -               +13.3 / +2.9 ps
================================  ==============  ==============

Flat timing passed, with every loop segment inside the grade's budget (stage
1 +12.0, output share +18.1, stage 2 +16.7, stage 3 +16.2, input share
+24.3, stage 4 +12.6 ps), skew 108.2 ps at SS and 70.0 ps at FF, SRAM lead
41.2 to 53.2 ps at FF, and the tile context check passed. Sign-off of the top
failed only hold at FF, by 0.6 ps on one end (``scan_in[13]`` to the SI pin of
``u_register_file.g_column[6].u_column.address[7]``), and the levels check,
since the grade tile had no record yet. The flow's own extraction had read
that end at +2.2 ps with both corners loaded and +0.8 ps with FF alone: the
port delays count from the register nearest the mean clock arrival, which
differs with the corners loaded, and the extraction differs a little from
sign-off's.

Attempt 2: repair on the routed, extracted top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A stage ``eco`` between routing and the final stage extracts the routed top,
reads the constraints again on those wires, and repairs the ends left short
of 5 ps of hold or of setup, routing around each change. The margin covers
the 2.8 ps by which sign-off read that end worse than the flow's extraction.

A trial that raised the global-route hold margin from 5 to 9 ps instead was
also run. It routed at +9.0 ps setup and +9.0 ps hold, and flat timing gave
setup +2.2 ps with stages 2 and 3 at +12.4 and +11.4 ps (attempt 1: +16.7
and +16.2 ps). It was not taken: the extra padding lands on every end that is
close on estimated wires, the input-port paths among them, and the shift from
global to detailed routing is still left unchecked. The top's figures also
move by several ps with any such setting, as at 1.4 GHz.

================================  ==============  ==============
figure                            attempt 1       attempt 2
================================  ==============  ==============
top, routed setup / hold          +3.9 / +2.2 ps  +3.9 / +2.2 ps
top after eco, setup / hold       -               +3.9 / +10.7 ps
hold buffers added by eco         -               195
flat setup (SS)                   +1.3 ps         +1.4 ps
flat hold SS / FF                 +13.3 / +2.9    +25.3 / +2.9 ps
================================  ==============  ==============

The flat worst setup path is the scan output of tile 0 in ``func``
(``u_tile_0/chain[1056]`` to ``scan_out[0]``): the tile's last chain flop
reaches its ``scan_out`` pin within half a period, as the tile's
constraints allow, and the top's wire to the port takes the rest. The loop
segments are unchanged from attempt 1.

Attempt 2 signed off (``SIGNOFF PASS sgm_top_1500``, 30 checks, setup +7.1 ps,
hold +10.4 ps, static drop 2.48% VDD and 2.54% VSS against the top's 2.55%).

Attempt 3: the 1.4 GHz pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A drop-in needs the same pins, not only the same edges. The hand-off
abstracts of attempt 2 had 197 of the top's 239 signal pins elsewhere on their
edges than the 1.4 GHz top's, because the placer puts pins by the netlist,
and the grade's netlist differs. Both grades now replay the pins of release
1.0.1's 1.4 GHz floorplan from a generated list; the 1.4 GHz top came out
byte-identical to the release.

================================  ==============  ==============
figure                            attempt 2       attempt 3
================================  ==============  ==============
top, routed setup / hold          +3.9 / +2.2 ps  +8.8 / +2.1 ps
top after eco, setup / hold       +3.9 / +10.7    +4.5 / +10.7 ps
flat setup (SS)                   +1.4 ps         +7.0 ps
flat hold SS / FF                 +25.3 / +2.9    +25.4 / +3.0 ps
stage 2 / stage 3 (top parts)     +16.7 / +16.2   +3.9 / +4.9 ps
skew SS                           108.2 ps        103.2 ps
SRAM lead at FF                   41.2 to 53.2    43.5 to 55.3 ps
tile context                      pass            pass
================================  ==============  ==============

The flat worst path moved into tile 7 (``path_costs`` to ``sums``), and the
scan output of attempt 2 has room now. Stages 2 and 3 lost margin to the
pins' positions but stay inside the budget.

Attempt 4: stream inputs held by the capture clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's worst port paths were the stream inputs, each behind up to five
hold buffers (``in_right[12]``: 156 ps of buffers at SS, setup +8.7 ps). The
99 registers that capture ``in_*`` were given a clock lead of 60 ps at the
tree builder, the way the SRAMs and the write stage get theirs, so that
their hold comes from the clock. ``in_right`` then had two hold buffers and
setup +36.3 ps, and the top routed at +7.7 ps after eco. Flat timing failed:
the SRAM lead at FF fell to 34.2 ps (limit 40) and the top's part of stage 3
to -6.2 ps in tile 15, as the builder rebalanced the tree around the new
sinks. The setting (``input_capture_lead``) stays in the top's clock stage,
off in both grades.

Attempt 5: setup kept in hand on the extracted top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Attempt 3 signed off with setup +0.4 ps at the top, on ``scan_in[13]`` to
the SI pin of ``u_register_file.g_column[6].u_column.address[1]`` in
``func``, which the flow's own extraction read at +4.3 ps. The eco stage had
repaired hold on extracted wires with no setup in hand, and its hold buffers
took the rest. The grade's eco stage now also keeps 5 ps of setup
(``eco_setup_margin``), the same margin as for hold.

================================  ==============  ==============
figure                            attempt 3       attempt 5
================================  ==============  ==============
top after eco, setup / hold       +4.5 / +10.7    +8.8 / +10.7 ps
top sign-off setup / hold         +0.4 / +10.4    +9.0 / +10.4 ps
top static drop VDD / VSS         2.48 / 2.54%    2.48 / 2.54%
flat setup, stages 2 and 3        +7.0, +3.9,     +7.0, +3.9,
                                  +4.9 ps         +4.9 ps
================================  ==============  ==============

Attempt 5 is the layout of release 1.1. Everything before the eco stage is
attempt 3's.

SLVT share by stage
-------------------

The share is counted on each stage's netlist of the release 1.1 rebuild
(attempt 5), fill, taps and decaps left out, against the limit of 25%. The
whole design counts 16 tiles and the top's own cells.

=========  ======================  ======================  ============
stage      tile                    top's own cells         whole design
=========  ======================  ======================  ============
synthesis  970 of 11,140, 8.7%     74 of 23,595, 0.3%      7.7%
placement  1,272 of 11,905, 10.7%  5,297 of 35,077, 15.1%  11.4%
tree       1,342 of 12,660, 10.6%  6,455 of 37,685, 17.1%  11.6%
routing    1,372 of 12,819, 10.7%  8,009 of 40,967, 19.5%  12.2%
final      1,372 of 12,819, 10.7%  8,008 of 41,160, 19.5%  12.2%
=========  ======================  ======================  ============

Scan chain check
----------------

In two top trials of release 1.0.1 the final chain check reported a broken
chain after timing repair. The cause was found for this release: setup
repair on global routes had resized an inverter on a chain into a clock
inverter (``CKINVDCx16_ASAP7_75t_SL``), which the check, passing only cells
named BUF, INV or HB, did not walk through. The chain itself was whole, and
the shift simulation passed on it. The check now tells buffers and inverters
by their Liberty function, and it stays in the placement and final stages of
both levels. The runs, cells and nets are in the tile context run record,
section on the top's trials.
