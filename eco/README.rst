Release 1.2 ECO
===============

Release 1.2 adds the setting Z (invalid as zero) to the top. It is bit 16 of
THRESHOLD, reset 0, and with Z = 1 an invalid pixel leaves with
``out_disparity`` and ``out_cost`` at 0. ID reads 0x5347_4D02. Everything else,
including the tile, the ports and the latency of 14 cycles, is release 1.1's,
and with Z = 0 the engine is release 1.1's cycle for cycle.

The base of release 1.2 (release 1.1's function, with spare cells in its
layouts) is frozen, so that make rebuilds its databases from the base's RTL
and scripts. The change to the sources is ``threshold_zero.patch``, a
unified diff against the released files, which make applies to a copy.

The patch
---------

=============================  ======================================================
files                          change
=============================  ======================================================
``rtl/sgm_top_apb.sv``         Z register beside T, written from ``apb_pwdata[16]``
                               and read back on ``apb_prdata[16]``; ID 0x5347_4D02
``rtl/sgm_top_settings.sv``    Z in the core's copy
``rtl/sgm_top_sequencer.sv``   Z in the four slot copies, selected like T, and in
                               the broadcast registers
``rtl/sgm_top_winner.sv``      Z carried beside T to the threshold stage and on
                               through the output pipeline
``rtl/sgm_top_output.sv``      disparity and cost cleared at the output port
                               registers' inputs when Z and the invalid flag are
                               both 1
``rtl/sgm_top.sv``             connections
``model/``                     Z in the model and the stream, ID, two new
                               scenarios and a model test
``tb/``                        ID in ``xcheck_tb``, the new runs in the testbench
                               notes
``doc/``                       Z in the specification and the interface description
``designs/sgm_top.json``       the new runs in the bench's run list
=============================  ======================================================

The new registers hold one bit each. Every one has a synchronous reset to 0,
and those in the copies load through the clock gates of their neighbours.
The winner carries Z in lines of its own, so that no register of the release
changes its name or bit number after synthesis.

=====================================================  ========  ==========================================
register                                               clock     clock gate
=====================================================  ========  ==========================================
``u_apb.zero``                                         apb_clk   ``u_apb.u_threshold_gate``
``u_settings.zero``                                    clk       ``u_settings.u_gate``
``u_sequencer.g_settings[0..3].zero_q``                clk       ``u_sequencer.g_settings[s].u_gate``
``u_sequencer.zero``                                   clk       none
``u_winner.zero_line[7:0]``                            clk       none
``u_winner.threshold_zero``                            clk       none
``u_winner.zero_output_line[1:0]``                     clk       none
=====================================================  ========  ==========================================

The testbench itself is not changed. The patch adds two runs, ``zero`` and
``threshold_z``, which the Testbench document describes in its section Runs.
``zero`` holds frames with Z = 1 mixed with frames at Z = 0, frames back to back
whose Z differs while slots of both are in flight, and THRESHOLD writes raced
against frame starts. ``threshold_z`` holds the register's reads and writes, its
reset value and the reads of ID. Two runs are the most that the design can add,
because the sign-off allows twelve runs a design and the release has ten.

Make targets
------------

The Makefile includes ``eco/rules.mk``. The copy is written to
``build/eco/src`` and serves both grades. Each target has a ``-1500`` twin that
runs at the 1.5 GHz grade's core period, and the simulator's logs go to
``build/eco/sim`` and ``build/eco/sim_1500``. The simulator's command line for a
random start is set in the tools folder (``eco_bench.mk``).

======================  ====================================================================
target                  work
======================  ====================================================================
``eco-source``          copies the released ``rtl``, ``model``, ``tb``, ``tests``, ``doc``,
                        ``designs/sgm_top.json`` and ``scripts/bench_files.py``, applies
                        the patch, writes every case again with the copy's
                        ``model/make_cases.py`` and compares the cases with the release's
``eco-source-fault``    passes only when the comparison fails on a copy of the cases with
                        two words changed by hand
``eco-designs``         checks both sign-off design descriptions of the changed top
                        against the released ones and the copy
``eco-designs-fault``   passes only when that check fails on a description with one RTL
                        path left in ``rtl/`` and the last run dropped
``eco-model``           the model's tests in the copy
``eco-sim``             every run of the copy's design description on the patched RTL and
                        testbench, four states from X and two states from a random start,
                        seeds 1 and 2, started in the copy
======================  ====================================================================

The patch must apply exactly. ``scripts/eco_source.py`` applies it with
``patch -p1`` and no fuzz, and fails on a rejected hunk and on a hunk that
applies at an offset. The patch log is ``patch.log`` in the copy.

Case comparison
---------------

Every case folder of the release (``tests/cases`` and ``tests/illegal``) is
compared file by file with the copy's. The cases ``apb``, ``race``,
``reset_apb`` and ``reset_both`` read ID, so in them a line may differ only in
its data field, from 0x53474D01 in the release to 0x53474D02 in the copy. Every
other released case must be byte-identical. These cases run at Z = 0, so when
they pass in ``eco-sim`` they show, on their own stimulus, that the patched
engine gives release 1.1's results and APB responses in the same cycles.

The report ``case_diff.rpt`` in the copy gives one line a case: ``identical``,
the number of ID words changed, ``new in the copy``, or ``FAIL`` with the first
line that differs. Any failure makes ``eco-source`` fail.
``scripts/eco_source.py --check-only RELEASED COPY`` compares two repository
roots without copying or patching, which ``eco-source-fault`` uses.

Sign-off design descriptions
----------------------------

``designs/sgm_top_eco.json`` and ``designs/sgm_top_1500_eco.json`` describe the
changed top for sign-off at the two grades. Each is the released description of
its grade with the RTL, the testbench, the case folder, the specification and
the model taken from ``build/eco/src``, so ``make eco-source`` must have run
first. The runs are the copy's twelve. Each names the copy's case folder
(``+cases=build/eco/src/tests/cases +test=NAME``), because the testbench runs
from the project root. Clocks, resets, macros and the flow are the released
ones.

``scripts/eco_source.py --check-design DESIGN RELEASED COPY`` compares a
description with the released one and the copy's run list, and checks that
every path in it exists. Any other difference fails.

Renewing the patch
------------------

Edit a copy of the released files and write the patch again from the
repository root's view, with ``a/`` and ``b/`` prefixes, for example
``diff -ruN a/rtl b/rtl`` for each changed folder. Case folders are left out,
because ``eco-source`` writes them.
