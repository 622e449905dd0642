Tile timing closure after the clock tree
========================================

The tile's layout flow met timing at placement but not after the clock tree.
On extracted wires every group of ports missed at SS while every internal
path met, and inputs missed hold at FF. This record covers the clock tree,
the port cells and shares, the scan chain and the whole sign-off run that
followed. All layout runs used four threads and repeat exactly.

Cause
-----

The tree builder made a tree of four levels with 145 to 165 ps of latency
(``CTS-0901`` in the clock tree log of the first run). A port path loses the
tree's latency through the 5% derates on both clock paths, and an input path
gets no reconvergence credit, because its launch is counted from the register
at the mean arrival. The output path alone was over its share before any of
that::

    64.0  209.0 v g_path[3].u_path.predecessor[38]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
    13.3  222.4 ^ _11599_/Y (INVx1_ASAP7_75t_SL)
    26.7  249.1 ^ output355/Y (BUFx2_ASAP7_75t_SL)
   -12.3   slack (VIOLATED)

The two clock gates sat on the builder's tree one level deep, so the
``rf_out`` and ``rf_q`` registers arrived 23 ps after the mean. Inputs with a
minimum input delay of 0 missed hold at FF by up to 10.7 ps, and the hold
buffers that repair put on them took about 24 ps of setup at SS, which the
85 ps share did not have.

Fix
---

The clock tree stage builds the trunk itself: a root BUFx24 in SLVT between
the clock pin and the middle of the registers, eight taps of 361 or 362
registers each from a balanced split, and a BUFx12f of its own for the two
clock gates, which stand in the middle of their registers. The builder adds
the leaves under each tap and gate only. With the shallow tree alone the
ports still missed (the trunk row below), so the port cells and shares were
changed next.

Each output that has an inverter of its own behind a register keeps that
inverter as the port's buffer, sized to INVx3 and kept from repair, and the
register becomes an SDFHx4, whose clock to QN is about 15 ps shorter than an
SDFHx1's at that load. The 13 outputs whose inverter also feeds logic get a
buffer. The shares went to 110 ps out and 95 ps in. The inputs that the top's
flip-flops drive got a minimum input delay of 26.7 ps, the fastest clock to
QN of an SDFHx1 at FF, and no longer need hold buffers. ``scan_out`` is timed
at half the period, like ``scan_en``.

The scan chain was stitched in the same runs, after the first global
placement, so every figure below the first row includes it.

Results
-------

Slacks are the flow's own, on extracted wires, worst over both corners
unless a corner is named. Cells leave out taps and fill.

=============================  ========  ======  ======  ========  =========  ========  ======  ======
run                            placed    placed  placed  routed    routed     routed    routed  routed
                               WNS (ps)  cells   util.   WNS (ps)  TNS (ps)   hold      cells   util.
=============================  ========  ======  ======  ========  =========  ========  ======  ======
builder tree, 100/85 shares,   0.0       11,908  73.1%   -23.9     -6,719.3   -10.7     12,660  75.4%
commit d32b431
hand trunk, 100/85 shares,     -15.9     ..      72.5%   -26.2     -7,970.2   -9.0      ..      76.5%
not committed
hand trunk, port cells,        +15.4     11,710  72.5%   +1.3      0.0        +6.0      12,591  75.6%
110/95 shares, commit 0a83409
=============================  ========  ======  ======  ========  =========  ========  ======  ======

Counts marked .. were not kept. Placed slack is with ideal clocks, and the
second run's placed miss was ``scan_out`` at the full output share. The placed
hold of the last run is -46.6 ps on the neighbour links, which are padded
after the tree, and the first run's report prints 0.0 where nothing misses.
For the last run the corners are:

=======  =========  ==========
corner   setup WNS  hold WNS
=======  =========  ==========
SS       +1.3 ps    +14.7 ps
FF       +42.5 ps   +6.0 ps
=======  =========  ==========

The tightest paths are the neighbour links (``right_in`` to the right chain),
whose hold padding for the -60 ps minimum input delay takes their setup
slack. By port group the routed setup slack at SS was +2.1 ps on ``east_out``
(a buffered one), +3.9 ps on ``west_out``, +4.7 ps on ``rf_out``, +6.8 ps on
``min_out``, +7.8 ps on ``min_in`` and +11.8 ps on ``rf_in``.

The tree of the last run, midway between early and late arrival:

=======  ==============  ============  ====================  ====================
corner   mean arrival    registers     loop port registers   all port registers
=======  ==============  ============  ====================  ====================
SS       117.3 ps        113.9 to      within 3.2 ps         within 5.8 ps
                         122.4 ps
FF       76.4 ps         70.7 to
                         79.3 ps
=======  ==============  ============  ====================  ====================

About 19 ps of the SS latency is the modelled driver of the clock port. A
register sees the root, a tap and a leaf, and a gated register the gates'
driver, the gate and two builder levels. The first run's mean arrival was
133.3 ps at SS.

Scan chain
----------

One chain runs from ``scan_in`` through all 3,145 flip-flops to
``scan_out``, up the west half and down the east half in bands of four rows
(3,686 um of stitches by Manhattan distance). Each flip-flop passes the
complement of its state from QN to the next SI, so the chain has 3,145
inversions. ``scan_out`` takes the last flip-flop's QN through the buffer that
synthesis had put behind its tie cell, and carries the complement of the bit
that entered 3,145 shifts earlier. At the final stage the walk of the chain
counts 3,177 inversions, the 32 more being inverters that repair put on
stitch nets, so the parity is still odd. The walk was seen to fail on the
routed tile with one SI opened (``0 scan pins reached from net _02894_``).

Sign-off
--------

The whole sign-off of commit 0a83409 (``signoff run signoff/sgm_tile.toml -j 4
--out build/signoff/tile_full``) passed 26 checks and failed one:

::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for sgm_tile: run once with --record, and commit it

It read setup +2.4 ps (``right_in[18]`` at SS), hold +5.7 ps (``right_in[31]``
at FF), a mean clock arrival of 116.4 ps at SS, 8.5 ps of clock skew, port
registers within 5.6 ps of the mean and a clock slew of 26 ps at TT. The
specification's loop budget was updated after this run, with the same shares.

An earlier whole run of the same flow failed structure, equiv and rtl on 13
outputs that the flow had buffered: the output's old net kept the port's name
without the port, and the netlist written from the DEF joined it to the port
beside the buffer. The flow now keeps the port on its own net. That run also
showed that the bench needs the SRAM's macro entry and that ``tile_index``
needs a crossing entry, both now in the sign-off configuration, and the run
before it stopped on a net and an instance that were both named
``clk_tap_0``.

Not checked
-----------

No shift simulation of the stitched chain was run here, and sign-off does not
trace chains. The loop across tiles is judged only by flat timing of the whole
design, which was not run. No ECO stage was needed.
