Metal-only change of release 1.2
================================

Release 1.2 gives THRESHOLD (0x008) a bit 16, Z ("invalid as zero"): for an
invalid pixel of a frame with Z set, ``out_disparity`` and ``out_cost`` read
0. ID reads 0x5347_4D02. The change is made on each grade's routed base top
(``runs/spare_cells.rst``) in the metal layers alone, and the tiles do not
change. ``rtl/``, the model, the testbench and the cases stay as the base has
them; the change is the patch ``eco/threshold_zero.patch``, which make
applies to a copy (``eco/README.rst``).

This is the record of release 1.2 (commit 5b5297d). Release 1.3 takes the
patch into ``rtl/`` and lays both tops out again from it
(``runs/release_1_3.rst``), so the patch, the changed tops' configurations
and their design descriptions are no longer in the tree; the scripts stay as
the kit for a later metal-only change (``eco/README.rst``).

Stages
------

``make eco`` (and ``eco-1500``) runs these on the grade's routed base top,
in ``build/sgm_top_eco`` (``flow/sgm_top_eco``):

#. ``eco-source``: the patched copy in ``build/eco/src``, its cases written
   again by its model and compared with the released cases.
#. Synthesis of the patched RTL with the project's script, the cells
   restricted to the spare cells' kinds (and flip-flops and clock gates).
#. ``patch``: the base top as synthesized takes on that netlist in a
   session of its own; the cells that come, the inputs that move and the
   nets that they read are written to ``patch.txt``.
#. ``apply``: on the routed base, each new register takes a spare
   flip-flop of its clock on the nearest cluster, with a hold multiplexer
   where the patched RTL put it behind a clock gate (the spare runs on its
   cluster's gate, whose enable moves to the high tie); each new gate takes
   a spare of its kind, or an inverter a NAND2 or NOR2; a base net is read
   from the net of its buffer tree with the same value that the spare loads
   least; a gate that would drive more than four moved inputs is copied
   onto more spares. Inputs that the patch joins more than 40 um from a
   weak driver (a spare gate or a register's QN) move to a spare ``BUFx8``
   beside that driver, and a new register whose D keeps less than 10 ps of
   hold before routing takes a spare ``BUFx2`` in front of D. A used spare
   flip-flop takes the name of its register. Outputs of the base that a
   spare now drives are disconnected; no cell is added, moved, resized or
   removed.
#. ``route``: in a session read from the DEF, every net but the changed ones
   is held as a special net, and only the changed nets are routed. Their
   wiring is spliced into the patched DEF. Where the router leaves a
   violation, the held signal nets within 0.3 um of it are routed again
   in the next round (clock nets never), and are listed.
#. ``final``: the spliced layout, chain check, extraction, and the wiring
   comparison with the base (``wiring.rpt``).

Logical patch
-------------

The patched RTL adds 18 one-bit registers (``eco/README.rst``) and changes
existing cones in the APB block (read data bit 16, which returns Z, and the
ID word) and in front of the output port registers of ``out_disparity`` and
``out_cost``, which load 0 when Z and the invalid flag are both 1.
Synthesis of the patched RTL with the spare cells' kinds alone, taken onto
the base as synthesized, gives the patch (``patch/patch.txt``, 1.4 GHz):

* the 18 registers, each with the cells of its input cone: a NOR2 or AND2
  as its synchronous reset, the four slot copies' select like T's, the
  carry of Z through the winner's lines;
* 16 base NOR2 gates in front of output port registers whose B input moves
  to a new net (Z and invalid, through a NOR2 and an inverter), and the D
  input of the register of ``apb_prdata[16]``, which moves to a new OAI22;
* two base gates (``_40622_``, ``_51979_``) whose output net a new gate now
  drives, with the base gate's output as one of its inputs: the base gate
  stays in place and drives only the new net.

That is 19 base inputs or outputs moved, and no base cell removed.

Patch on the spares, per grade (``apply/patch.rpt``; the change's build of
each grade, on the base layouts described in ``runs/spare_cells.rst``):

=============================  ===============  ===============
spare cells used               1.4 GHz          1.5 GHz
=============================  ===============  ===============
``SDFHx1`` (registers)         18               18
``INVx2``                      16               15
``NOR2x1``                     24               22
``AND2x2`` (reset gates)       9                5
``AO22x1``                     8                7
``NAND2x1``                    8                9
``OAI22x1``                    3                4
``BUFx2`` (port, hold)         3                5
``BUFx8`` (long wires, hold)   11               10
total                          100 of 882       95 of 882
clusters used                  13 of 49         13 of 49
cells copied (fan-out)         3                3
long wires on a spare driver   11               10
hold buffers                   2                4
base inputs moved              19               19
nets changed                   178              169
=============================  ===============  ===============

Each grade's first clusters are those beside the modules (``sequencer_0``,
``settings_0``, ``minimum_0``, ``winner_0``, ``output_0``, ``apb_0`` and
``apb_1``) and the grid clusters around them. Distance is the Manhattan
distance from a used spare to the farthest pin of its nets; the largest per
cluster at 1.4 GHz:

======================  ======  ==============
cluster                 used    farthest pin
======================  ======  ==============
``apb_0`` (apb_clk)     8       49.0 um
``apb_1`` (apb_clk)     11      50.8 um
``sequencer_0``         14      101.9 um
``settings_0``          10      107.5 um
``minimum_0``           10      105.4 um
``winner_0``            5       126.4 um
``output_0``            3       58.3 um
``grid_14``             5       63.4 um
``grid_17``             15      57.7 um
``grid_18``             6       126.4 um
``grid_20``             4       72.3 um
``grid_21``             2       50.8 um
``grid_23``             7       101.9 um
======================  ======  ==============


The long nets are the carry of Z to the output registers of all 20 output
bits, which stand along the top's centre strip, and the reset and broadcast
nets of the sequencer; none of them misses timing.

Spares left: 782 of 882 at 1.4 GHz and 787 at 1.5 GHz, with 80 flip-flops
each. The port buffer joins ``apb_pwdata[16]``, which the base left unread, to
the new cone.
The used spare flip-flops take the names of their registers; their
cells, places and clock pins are the base's.

Wiring
------

``final/wiring.rpt`` compares every net of the change with the base's DEF.
At 1.4 GHz, 178 nets changed (rerouted or new). The first routing round
left violations against held nets, so the second released the 9 held
signal nets within 0.3 um of them and routed them again with the changed
nets, with no violation left (``route/released_nets.txt``); no other net's
wiring differs, and none of the 778 clock nets. At 1.5 GHz: 169 changed,
no held net released, 0 others, 0 of 647 clock nets. Two base outputs lose
their nets in each grade (``_46539_/Y`` and ``_52017_/Y`` at 1.5 GHz,
``apply/patch.rpt``).

Timing of the changed paths
---------------------------

The slack through each base input that the patch moves and into each new
register, the worst over the SS and FF corners with the flow's extraction
(``apply/changed_paths_before.rpt`` on the routed base,
``final/changed_paths.rpt`` on the change):

=====================================  ================  ================
worst                                  1.4 GHz           1.5 GHz
=====================================  ================  ================
setup through moved inputs, before     184.5 ps          100.7 ps
setup of all changed paths, after      68.5 ps           36.9 ps
hold through moved inputs, before      42.0 ps           49.9 ps
hold of all changed paths, after       29.1 ps           24.6 ps
top's flow setup / hold, base          +52.5 / +10.4 ps  +25.2 / +10.4 ps
top's flow setup / hold, change        +47.6 / +10.1 ps  +25.1 / +10.4 ps
=====================================  ================  ================

The change's flow makes no timing repair by cells, since no cell may
change; it spends spare drivers and buffers where its own timing before
routing asks for them. The worst changed path at 1.5 GHz is the carry of Z
and the invalid flag from ``u_winner.output_line[20]`` to
``u_output.out_cost[8]``. At 1.4 GHz the top's worst setup fell from +52.5
to +47.6 ps, on base paths that share nets which the change reads (see the
attempts); at 1.5 GHz the top's worst setup and hold stayed the base's
(the other base paths' losses were not listed).

Frozen
------

The changed tops' sign-off compares each with its grade's routed base
(``[frozen]``, keep base layers, ports, pins, pin order, outline and clock
tree). The flip-flops that the change uses are listed under ``except``,
since their names change (the clock-tree item counts a register of a new
name as added and the spare's old name as removed). Sign-off's figures for
the changed tops (their runs in the change's build):

===================  ==========  ==========
figure               1.4 GHz     1.5 GHz
===================  ==========  ==========
cells added          28          28
cells removed        18          18
cells resized        0           0
cells moved          0           0
nets rerouted        187         169
===================  ==========  ==========

The instance lists that the check wrote for the base and the change
(``frozen/start.txt``, ``frozen/final.txt`` in its run folder) differ by
the 18 renamed spare flip-flops alone in both grades, with the same cell at
the same place under each pair of names. Every item passed: base layers,
ports, pins, pin order, outline and clock tree with 0 changes, and no name
under ``except`` that matches no change.

The count of 28 added cells against 18 removed was traced after the release
in the check's own files of both grades' runs in the change's build (the
instance lists, and the DEF and Verilog that it wrote beside them). Compared
by name, cell and place, the lists give 18 added and 18 removed in each
grade, the DEFs give the same 18 and 18, and the netlists give the same 18
and 18 with no cell of another kind under a kept name. No cell of either
layout stands behind the other 10. Their number equals the number of
renamed registers whose names end in a bus index just before the cell
suffix (``u_winner.zero_line[7:0]`` and ``u_winner.zero_output_line[1:0]``),
while those with the index inside the name (``g_settings[0..3].zero_q``) and
the names without one are not among them. This points at the figure counting
each of those 10 names once more, escaped and unescaped, but the check's own
code was not read, so the cause stays an inference from its files. The
figure is the same in both grades because the same 18 registers were
renamed.

Attempts
--------

#. The first mapping took the nearest spare of each kind and read base nets
   at their drivers; the reset of a new register came through an inverter
   100 um away, and setup on it was -162 ps at SS. The patch now reads a
   base net at the nearest tap of its buffer tree with the same value (or
   the complement through a spare inverter), takes the spare of its own kind
   within 20 um before a nearer one of another kind, and copies a cell that
   drives more than six moved inputs.
#. On an earlier layout of the 1.4 GHz base the change's own timing read
   -29.4 ps on a base path (``u_sequencer.phase[1]`` to
   ``u_sequencer.p2[1]``), which the base met by +48.5 ps: the spare that
   reads ``phase[1]`` for the slots' select took the register's own output,
   the nearest tap, and its pin and wire slowed the SDFHx2's output by 36 ps
   and the slews behind it. The changed-path report had not shown it, since
   it covers the paths through moved inputs and into new registers, not the
   base paths that share a tapped net. Taking buffer- or inverter-driven
   taps first moved the load onto a BUFx3 ahead of a BUFx12f (-13.4 ps). A
   tap is now weighed by its distance over its driver's drive strength,
   which took that layout to +13.5 ps (the base's +41.2 ps; the rest was the
   load of the inverted value on an INVx1 of that tree) and left the 1.5 GHz
   change at its base's figures. On the final bases the change keeps
   +46.6 ps against +50.1 ps at 1.4 GHz and the base's +7.0 ps at 1.5 GHz. A
   spare inverter on a strong tap of the other value, in place of a weak tap
   of the right one, was not tried.
#. The router left violations against held nets next to two changed nets
   at 1.5 GHz once; held signal nets within 0.3 um of a violation are routed
   again in the next round and listed. The final 1.4 GHz change needed one
   such round (10 nets), the 1.5 GHz change none.
#. The change's proof and its netlist simulation failed on a base in which
   16 of the 49 spare clock gates hung on leaves behind a functional clock
   gate, so that a used spare flip-flop clocked only when that gate opened.
   The base now hangs them on ungated leaves (``runs/spare_cells.rst``).
#. The same proof found four base nets whose names hold the complement of
   their name in the base as synthesized (repair rebuilt an inverter pair).
   ``scripts/net_match.py`` now relates base nets by a 4,096-bit random
   simulation of the base as synthesized against its final netlist, and the
   patch reads the net of the right value.
#. On the 1.5 GHz base with faster scan outputs and the wider mesh
   (``runs/spare_cells.rst``), whose layout differs throughout, the change's
   own timing read -12.7 ps of setup on the carry of Z into
   ``u_output.out_cost[8]`` and -3.7 ps of hold at FF into
   ``u_winner.zero_line[2]``. On the setup path a spare ``NAND2x1`` drove
   six moved inputs 30 to 80 um apart (17 fF, 223 ps of slew) behind two
   ``NOR2x1`` over 100 um each; ``zero_line[1]`` and ``[2]`` had taken the
   two flip-flops of one cluster, with only the reset gate between them.
   The hold buffers alone (a spare ``BUFx2`` in front of D below 10 ps)
   mended the hold; a split at four inputs left the setup at -12.5 ps;
   with the long wires moved onto spare ``BUFx8`` drivers beside their
   weak drivers the path keeps +36.9 ps. The 1.4 GHz change was made again
   with the same rules, which keeps its worst setup at +47.6 ps.

Checks on the changed tops
--------------------------

Project checks of each grade on its changed top (the ``-eco`` twins) in
release 1.2's clean rebuild (``runs/release_1_2.rst``):

=======================  ===============================  ===============================
check                    1.4 GHz                          1.5 GHz
=======================  ===============================  ===============================
flow gate                setup +47.6 ps, hold +10.1 ps    setup +25.1 ps, hold +10.4 ps
latency on netlists      48 of 48 runs at 14 cycles       48 of 48 runs at 14 cycles
X check                  512 results, 0 errors            512 results, 0 errors
scan shift               PASS, every chain whole          PASS, every chain whole
SLVT share               top 9.6%, whole 9.7%             top 17.3%, whole 10.8%
tile context             PASS at SS and FF                PASS at SS and FF
flat timing              PASS: setup +13.9 ps, hold       PASS: setup +14.5 ps, hold
                         +3.0 ps FF, skew 95.5 ps SS,     +6.9 ps FF, skew 96.5 ps SS,
                         SRAM lead 41.5 to 54.0 ps,       SRAM lead 46.5 to 57.9 ps,
                         every segment                    every segment
hand-off views           built and read back, PASS        built and read back, PASS
views against the base   outline, pins, model pins equal  outline, pins, model pins equal
planted faults           each check fails on its fault    each check fails on its fault
proof against the RTL    no answer (exit 2), listed       no answer (exit 2), listed
open-tool proof          EQUIVALENT; planted fault found  EQUIVALENT; planted fault found
=======================  ===============================  ===============================

The chain check of each changed top (``final/scan_check.rpt``) finds every
chain whole from its scan input to its scan output with the count of flops
of the base, the used spare flip-flops among them under their register
names, and the scan shift simulation flushes them.

Sign-off of the changed tops in the same rebuild (``make
signoff-sgm_top_eco`` and its ``-1500`` twin):

=======================  ===============================  ===============================
item                     1.4 GHz                          1.5 GHz
=======================  ===============================  ===============================
verdict                  SIGNOFF PASS, 31 passed          SIGNOFF PASS, 31 passed
equiv (patched RTL)      PASS                             PASS
rtl (patched RTL)        PASS                             PASS
crossings                PASS, with the ``apb_clk``       PASS, with the ``apb_clk``
                         spare (``u_apb.zero``)           spare (``u_apb.zero``)
frozen                   PASS, 7 of 7                     PASS, 7 of 7
faults                   PASS (the resize fault fails     PASS
                         ``frozen``)
setup / hold             +45.4 / +9.7 ps                  +26.4 / +9.3 ps
top's IR drop            2.36%                            2.44%
IR drop sum (3%)         VDD 2.67%, VSS 2.72%             VDD 2.76%, VSS 2.86%
power at the workload    485.4 mW (est.)                  521.9 mW (est.)
=======================  ===============================  ===============================

Pictures: ``doc/images/sgm_top_eco.png`` and ``sgm_top_1500_eco.png`` are
the changed tops from the change's final stage, reduced to 1,000 pixels and
64 colours.

Open
----

* The project's own proof of each changed top against the patched RTL ends
  without an answer (exit 2: no relation found between the registers). With
  the patched RTL's synthesis stages as hints every compare point is settled
  but the next states of the six new registers that the RTL puts behind its
  clock gates (``u_apb.zero``, ``u_settings.zero`` and the four
  ``g_settings[k].zero_q``), which the change holds with a multiplexer on an
  ungated spare; with the base's stages none is. Also tried: no hints, the
  resets named, clock gates as enables, registers chosen after reset, and a
  copy without the unused spare cells (each attempt capped at 14 minutes).
  An open-tool proof stands in for this step (``make top-equiv-open-eco``
  and its ``-1500`` twin, ``scripts/open_equiv.sh``): Yosys reads the same
  reference and netlist, and ABC's ``dprove`` proves them equal, with ideal
  clocks, the tiles and SRAMs compared at their pins, ``scan_en`` held low
  and any power-up of the netlist for runs that begin with 8 ticks of both
  resets. Its verdict rests on ABC's induction, which nothing checks again.
  ``make top-equiv-open-fault-eco`` inverts one input of the patch ahead of
  ``u_winner.zero_output_line[0]`` through an unused spare inverter, and the
  proof finds it (disproved in frame 21). The rows stay in
  ``signoff/pending``; sign-off's equivalence check passes.
* The change's own timing judges the base paths that share a net which the
  change reads only as the whole top's worst slack and in flat timing; they
  are not listed one by one.
* On two trial layouts of the 1.5 GHz base (faster scan outputs alone, and
  M6 at half pitch) the patch stopped: repair had rebuilt a base gate
  (``_40688_``, ``_40682_``) so that neither the gate nor a driver of its
  output net was left for the change to move an input on. The released
  bases do not meet it, and ``flow/sgm_top_eco/apply.tcl`` was not taught to
  find such a gate through the net match.
