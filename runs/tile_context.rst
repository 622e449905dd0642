Tile ports in their routed context
==================================

Release 1.0 closed the tile for a BUFx2 with an ideal input driving each
input and 4 fF on each output, and gave only ``min_in`` and ``min_out`` a
buffer of the top's beside the pin. Every other tile pin saw whatever the
routed top gave it. This record covers the port context check, the change of
the tile's port constraints and the top's buffers that made every pin of the
16 tiles lie within them, and what that cost. All layout runs used four
threads and repeat exactly.

Check
-----

``make tile-context`` (``scripts/tile_context.py`` with
``scripts/tile_context.tcl``) opens four timer sessions, one corner each. Two
read the routed tile with its own constraints and give, for every port, the
transition that the driving cells produce at the pin for setup (max) and hold
(min), the load range on each output and the clock transition. Two read the
routed top with the tile's timing view, its parasitics and its constraints, and
give the transition at every tile input pin, the load on every tile output
(wire and load pins, without the tile's own pin), the clock at every tile's
``clk`` and the tile pairs that a link joins. A pin fails when its transition
is slower than the tile's for setup or faster than the tile's for hold, or its
load lies outside the tile's range, on either edge and at SS or FF. Every pin
is judged, or named as tied to a constant or open, or the check stops. Linked
tiles' clock pins are compared early with early and late with late against the
60 ps that the links' minimum input delay allows. The clock's transition is
judged for setup only, because the tile's port budgets count from its mean
register arrival, not from the pin.

``make tile-context-fault`` runs the check against a copy of the tile's
constraints with an ideal driver input and 0.2 fF on the outputs, and passes
only if both an input and an output fail at SS. In the clean rebuild of
release 1.0.1 it failed with 24,613 misses.
Both run in ``make signoff``, and ``make ci`` runs them too.

Release 1.0 against its own constraints
---------------------------------------

Run on the clean rebuild of release 1.0 (commit 3554daf) with that commit's
tile constraints, the check gave 4,195 misses at SS alone. Every input class
but ``min_in`` arrived at 82 to 130 ps where the tile assumed 9 to 10 ps at SS,
and ``min_in`` arrived at 16.7 ps behind its buffer, because the tile's BUFx2
had an ideal input and the top's buffer a slow one. Outputs carried up to
22 fF. Two causes lay inside the tile: the placer had pulled some input
buffers up to 30 um away from their pins, which put up to 6.3 fF of the tile's
own wire on the neighbour's output (``east_in[8]``), and output inverters stood
up to 36 um from their pins, which slowed the neighbour's link inputs to 30 ps.

Fix
---

The tile is now closed for what the top can give, port class by port class,
and the top gives exactly that:

* Every input that the top drives gets a BUFx2 of the top's beside the pin.
  The tile's constraints take that BUFx2 with a 200 ps input transition through
  0.3 fF of wire for setup, which covers the slowest net into such a buffer
  (156 ps at SS), and with an ideal input and no wire for hold.
* Every output to the top gets a BUFx4 of the top's beside the pin. The tile
  keeps the specification's 4 fF on every output for setup, and no load for
  hold. A run with 2 fF on the outputs to the top closed more easily but
  failed sign-off's sdc check, which holds every output to at least 4 fF.
* Links between abutting tiles stay one straight wire across the plain
  channel, which has no rows. Buffers there were legalized up to 34 um away in
  the first run. Link inputs take the BUFx2 through the same 4 fF that the
  tile allows on its outputs for setup, and a BUFx6f with an ideal input for
  hold, the strongest cell that drives a tile output. Tiles 7 and 8 meet across
  the centre and are buffered like every other pin.
* Each tile input buffer is placed at its pin after global placement and kept
  there. Output cells stay with their logic: placed at the pins, they cost the
  output share up to 9.9 ps.
* The links' share inside the tile went from 300 to 330 ps, since the slower
  driver and the 4 fF put the hold-padded links 4 to 5 ps short. The link
  still has time in the channel, and flat timing gives its hold at least
  68.5 ps at FF.
* The seven output buffers that the tile adds where a port's inverter also
  feeds logic became BUFx4 in SLVT. A BUFx2 in LVT took 30 ps into 4 fF and
  missed the output share by 0.6 ps. Setup repair keeps 3 ps in hand.

The tile routed at +1.4 ps setup and +6.5 ps hold (the flow's figures) and
signed off at +1.9 ps and +6.2 ps. The
top's place stage inserts 6,640 pin buffers and leaves 2,912 link pins
straight, and the top was run again for each tile change. Its hold repair now
keeps 5 ps in hand, because one run ended 0.1 ps short at FF after detailed
routing (``in_left[16]``), and its SRAM lead target went from 92 to 95 ps.

Worst margin per port class, release 1.0 and now
------------------------------------------------

Figures are the worst pin of the class over the 16 tiles: the real transition
(ps) or load (fF) and the tile's own figure at that pin, from the clean
rebuilds of release 1.0 (commit 3554daf, judged against its own constraints)
and release 1.0.1 (commit 3ef99a4). Negative margins are misses.

============  =====  =======================  =======================
class         side   1.0 SS (real / tile)     now SS (real / tile)
============  =====  =======================  =======================
left          setup  104.9 / 9.3   (-95.7)    16.6 / 18.6   (+2.0)
column        setup  106.4 / 9.3   (-97.2)    16.7 / 18.5   (+1.9)
p1            setup  103.7 / 9.8   (-93.9)    18.4 / 20.6   (+2.1)
rf_in         setup  129.8 / 9.3   (-120.5)   17.1 / 18.7   (+1.6)
min_in        setup  16.7 / 9.9    (-6.8)     16.5 / 19.0   (+2.5)
rst_n         setup  88.7 / 21.4   (-67.3)    11.4 / 18.4   (+7.0)
scan_en       setup  95.4 / 9.9    (-85.5)    25.8 / 27.1   (+1.2)
west_in       setup  122.9 / 10.0  (-112.9)   20.0 / 32.1   (+12.1)
east_in       hold   26.1 / 32.7   (-6.6)     9.0 / 6.7     (+2.3)
win_sum       load   22.4 / 4.0    (-18.4)    0.8 / 4.0     (+3.2)
rf_out        load   10.7 / 4.0    (-6.7)     1.0 / 4.0     (+3.0)
east_out      load   22.0 / 4.0    (-18.0)    1.4 / 4.0     (+2.6)
clk           setup  26.6 / 37.9   (+11.3)    25.2 / 36.6   (+11.4)
============  =====  =======================  =======================

At FF the classes keep 0.55 to 11.2 ps for setup and 0.3 to 1.5 ps for hold.
The smallest setup margin is on a link input (``east_in`` at FF, 18.7 ps
against 19.3 ps), whose driver is the neighbour's output inverter with its
wire inside the neighbour. The smallest hold margins compare a BUFx2 of the
top's with a slow input with the same cell with an ideal one (0.3 ps on
``rf_in`` at FF). The full report of the release run is in ``runs/signoff/tile_context.txt``.

Runs that did not serve
-----------------------

======================================  ===========================================
run                                     result
======================================  ===========================================
buffers on every pin, links included    link buffers legalized up to 34 um from
                                        their pins (no rows in the channels),
                                        east_in up to 33.8 ps, 4,195 misses
links straight, tile unchanged          link inputs 30 ps against 18 ps, loads on
                                        west_out 7.6 fF from the neighbour's far
                                        input buffer
input buffers at their pins, 320 ps     tile routed -0.8 ps on east_in (links)
output cells at their pins too          tile routed -9.9 ps on east_out
links 4 fF, share 330 ps, output        tile routed -0.6 ps (BUFx2 in LVT into
buffers BUFx2                           4 fF)
2 fF on the outputs to the top          tile routed +2.2 ps, sign-off's sdc check
                                        failed on the 4 fF port load
SRAM lead target 91 to 94 ps, top       flat SRAM lead at FF 38.9, 39.0, 60.6 and
hold margin 0                           39.5 ps (limit 40 to 60)
SRAM lead target 95 ps, hold margin 0   top routed 0.1 ps short of hold at FF
SRAM lead target 93, 94, 96 ps, top     93 stopped at the tree stage (lead at FF
hold margin 5                           out of range), 94 failed the final chain
                                        check on chain 11 (see below), 96 flat
                                        lead 60.8 ps
top setup margin 15 or 30 ps            15: stage 3 at +12.3 ps; 30: the final
                                        chain check failed on chain 2
======================================  ===========================================

Each of these top runs changed the tree and the repair that follows it,
so their figures moved by tens of picoseconds from a change of one setting.
The final settings (lead target 95 ps, hold margin 5 ps) were the one pair
tried whose flat timing and final stage both passed. The cost against release
1.0 is listed with the release run in ``release_1_0_1.rst``. In two of the
runs the final stage's chain check reported a broken chain.

The chains were whole; the check was wrong. Fourteen later runs of the top
with lead targets 91 to 96 ps and hold margins 0 to 5 ps, with the chain
check and a map of every SI pin's driver after each repair command,
reproduced the failure four times (91/0, 91/2, 94/0, 94/5). Each time the
setup repair on global routes resized an inverter on a chain into a clock
inverter, ``CKINVDCx16_ASAP7_75t_SL`` (at 94/5, ``rebuffer5479`` between the
QN net ``_00472_`` of ``u_minimum.centre[62]`` and the SI pin of
``u_minimum.centre[61]``). Its nets and loads stayed as they were, but the
check passed only cells named BUF, INV or HB, so it stopped there. Every SI
pin and tile ``scan_in`` was still fed by the same flop or port through
single-input cells with the same inversions, and the scan shift simulation
passed on those netlists. The check now tells buffers and inverters by their
Liberty function. With it, the 94/5 run passes the chain check, and its
layout and the release's are byte for byte what they were. Keeping repair off
``CKINVDC`` cells instead was tried and cost 10 to 30 ps of setup. The check
still fails where an SI pin is moved to a logic gate's output (tried by hand
on ``u_minimum.centre[61]``). The failure of the setup-margin-30 run and the
one logged on chain 4 were not reproduced, since their settings were not
kept; no run showed repair moving an SI pin onto another net.

Not checked
-----------

The comparison has no tolerance, so a pin a hundredth of a picosecond out
fails. The tile's driver for the links stands for the neighbour's output
cell and is not that cell: the check compares the results, not the cells. The
flat timing report's own table of what the top presents counts the tile's
inner wire into the loads (5.8 fF on ``min_out``), so its loads are not the
figures that the tile's constraints bound.
