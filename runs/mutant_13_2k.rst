Derivative mutant 13: inverted clock at tile 14's register-file input gate
==========================================================================

The tile registers its 126-bit ``rf_in`` port in ``rf_q`` through the clock
gate ``u_rf_in_gate``, whose enable is ``reset | (slot_q == 2)``. ``rf_q``
loads in tile phase -1 of a row-0 pixel and holds the word in phase 0
(``slot_q`` at 3, ``row_zero`` high), the only cycle in which the up-left, up
and up-right paths load it into their predecessor registers. ``sgm_top_2k``
places the same 16 tiles as ``sgm_top``, and the tile's RTL is byte-identical
in both.

The last sign-off mutant run of ``sgm_top_2k``, in the clean rebuild of
release 1.3 (commit 477303b), caught 29 of the 30 mutants of its ``all`` draw
that were not proved equivalent (96.667 %, at least 85). One mutant was left
alive::

    13,all,survived,,rtl/sgm_clock_gate.sv:8: u_register_file.g_column[0].u_column.g_bank[0].u_sram.clk inverted at pin CLK of u_tile_14.u_rf_in_gate.u_cell

This is the change that survived in ``sgm_top`` as top mutant 12. The mutant
model drives tile 14's gate with the core clock inverted. The net that it
names is an SRAM clock pin on the same clock. The other 15 tiles keep the
true clock. The run kept the log of the run wide for this mutant, which
ended ``BENCH PASS`` in Verilator (ones, seed 1).

The survival has the same cause as in ``sgm_top``. The mutant moves the load
of ``rf_q`` half a cycle earlier, and no register reads ``rf_q`` in a cycle in
which the two versions differ. It changes no output of the derivative for any
row width. The derivative's cases do not leave a gap here, and no change to
them is proposed.

Effect in zero-delay simulation
-------------------------------

The tile, the gate's simulation model and the tile's reset and slot logic are
those of ``sgm_top``, so the argument of the record "Top mutant 12: inverted
clock at a tile's register-file input gate" (section Effect in zero-delay
simulation) holds unchanged, provided that ``rf_in`` of tile 14 is still held
constant from just after one rising edge to the next.

With the true clock, the gate's latch follows the enable through the low half
of a cycle and ``GCLK`` rises with the next rising edge. With the inverted
clock, it follows the enable through the high half, and ``GCLK`` rises at the
falling edge, half a cycle early. Both versions latch the same enable for the
same cycle and load ``reset ? 0 : rf_in`` with the values of that cycle. After
every rising edge the two ``rf_q`` are equal. They differ only from the
falling edge of a cycle with the enable at 1 to the rising edge that ends it.
The predecessor register loads 0 when ``reset`` is 1, ``rf_q`` when
``row_zero`` is 1, and otherwise its delay line. A cycle with the enable at 1
has ``reset`` at 1 or ``slot_q`` at 2, so it never has ``reset`` at 0 together
with ``row_zero``. At every rising edge where the two ``rf_q`` differ, the
predecessor registers therefore load 0 or the delay line.

Source of tile 14's ``rf_in``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the derivative as in ``sgm_top``, tile 14 takes ``rf_in`` from bits [125:0]
of macro column 7 of the stream register file. These are the registers
``up_right[0]``, ``up[0]`` and ``up_left[0]`` of that column's read stage,
which hold parts of the last three words read. The derivative changes two
things on this path (Oise-SGM specification, section Derivative for 2,048-pixel
rows):

* the column has eight banks, selected by column bits [10:8], and its read
  word is the OR of two row words, one for banks 0 to 3 and one for banks 4 to
  7;
* the read stage's clock gate takes its enable from a register of its own,
  which equals the OR of the bank selects, instead of the OR itself.

Both are in front of the read stage, which still loads at a rising edge of its
gated clock. No register of the derivative's RTL acts on a falling edge, and
the only latch is the one in the gate's simulation model. ``rf_in``,
``reset`` and ``slot_q`` of tile 14 are therefore constant from just after one
rising edge to the next, whichever bank supplied the word and whatever the
row width. The saturation of the tiles' ``column`` at 1,023 reaches only the
border mask and the path starts, not the gate's enable or the predecessor
select.

The runs below confirm this for the derivative's cases. In the runs wide and
frames, macro column 7 read banks 4 to 7 and tile 14's ``rf_q`` loaded words
whose three parts all came from those banks. A count of the twelve runs, made
in the simulator with four states and seed 1 on the unmodified RTL, gave:

===========  ===========  ===============  ===============  ====================
run          rows (W)     reads of column  reads of column  ``rf_q`` loads with
                          7, banks 0 to 3  7, banks 4 to 7  all three parts
                                                            from banks 4 to 7
===========  ===========  ===============  ===============  ====================
wide         2,048 and    2,052            2,047            2,043
             2,047
frames       2,048, 128,  2,184            2,047            2,043
             2,047, 128
other ten    released     4 to 1,434 per   0                0
             widths       run
===========  ===========  ===============  ===============  ====================

The other ten runs keep the released runs' widths, and in them tile 14's
words come from bank 0 alone. ``reset_core`` and ``reset_both`` each run a
frame at the reset width of 2,048, but neither run reads column 7 beyond bank
0.

Start and core reset
~~~~~~~~~~~~~~~~~~~~

``rst_n`` reaches the tile's ``reset`` register through the same synchronizer
and ``tile_rst_n`` register as in ``sgm_top``, so every tile's ``reset`` is 1
in cycle 4 (cycle n is the cycle after rising edge n, counted as the testbench
counts them, from 1). This held in every trace of the runs below. Before edge
5 the two versions can hold different ``rf_q``, because the original can load
at edge 1 while the mutant cannot, and because Verilator takes a mutant
``GCLK`` that starts at 1 as a rising edge at time 0. A difference read at an
edge up to 4 reaches at most the registers of tiles 13 to 15, and edge 5
clears it, before it reaches an output that the top reads. The testbench
judges outputs from edge 5 on. Around a core reset, both versions load 0,
the mutant at the falling edge and the original at the next rising edge.

Runs
----

The mutant was planted in a copy of the RTL outside the repository. In the
copy, ``sgm_tile`` has an extra input, and its gate takes
``clk ^ invert_rf_in_clock``. The body of the two tops ties that input to 0
in 15 tiles and, in tile 14, to 1 when the copy is compiled with ``MUT13``
defined or to 0 when it is not. Both versions have the same hierarchy and
flip-flops, and each simulator gave them the same random start: ``rf_in``,
``reset``, ``row_zero`` and the enable of tile 14 were equal at every rising
edge of every pair.

A copy of the derivative's generated testbench kept all of the bench's checks
and wrote three traces per run:

* every output, at each falling edge of ``clk`` and ``apb_clk``;
* tile 14's ``reset``, ``row_zero``, enable, ``rf_q`` and ``rf_in``, 1 ps
  before each rising edge of ``clk``, which is what the registers clocked at
  that edge take in;
* ``rf_in``, the three predecessor registers, ``rf_out`` and ``win_sum`` of
  tile 14, at each falling edge.

The copy also counted the rising edges at which ``rf_in`` differed from its
value at the preceding falling edge. A script compared the traces of the two
versions pair by pair. A read of ``rf_q`` is a rising edge with ``reset`` not
1 and ``row_zero`` not 0, so an X select counts as a read.

The Verilator runs used version 5.046 and the X options of the sign-off
mutant run::

    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique --top-module sgm_tb [-DMUT13] -f files.f -o bench
    obj_dir/bench +verilator+seed+S +verilator+rand+reset+R +cases=tests/cases_2k +test=T +period_ns=0.714 +trace_out=F +trace_tile=F +trace_fall=F

The simulator ran with the file list and options of the project's ``sim``
rule for ``sgm_top_2k`` (four states from X, and two states from a random
start of ``sgm_top_2k``'s flip-flops, seeds 1 and 2), plus the macro and the
trace plusargs. Every run used the twelve runs of ``tests/cases_2k``, the
derivative's generated testbench and the RTL of commit e866e51, which equal
those of commit 477303b.

==================================  ======  ==========  ============  ==========  ============  ===========
setting (both versions)             runs    BENCH PASS  output        rising      of them       tile state
                                                        traces that   edges with  read by the   differing
                                                        differ        ``rf_q``    predecessor   at a
                                                                      differing   registers     falling
                                                                                                edge
==================================  ======  ==========  ============  ==========  ============  ===========
Verilator, zeros, seed 1            24      24          0 of 12       9,940       0             0
Verilator, ones, seed 1             24      24          0 of 12       9,976       0             0
Verilator, random, seed 1           24      24          0 of 12       9,952       0             0
Verilator, random, seed 2           24      24          0 of 12       9,976       0             0
simulator, four states, seed 1      24      24          0 of 12       9,952       0             0
simulator, four states, seed 2      24      24          0 of 12       9,952       0             0
simulator, random start, seed 1     24      24          0 of 12       9,940       0             0
simulator, random start, seed 2     24      24          0 of 12       9,952       0             0
Verilator, random, seeds 3 to 302,  600     600         0 of 300      1,593       16            16 samples
apb run only
simulator, random start, seeds 3    400     400         0 of 200      1,025       11            11 samples
to 202, apb run only
Verilator, random, seeds 3 to 52,   200     200         0 of 100      397,132     2             2 samples
runs wide and frames only
simulator, random start, seeds 3    100     100         0 of 50       198,576     2             2 samples
to 27, runs wide and frames only
==================================  ======  ==========  ============  ==========  ============  ===========

The second setting is the one used by the sign-off mutant run. In the
settings of twelve runs, the predecessor registers read ``rf_q`` at 49,085
rising edges in Verilator, 49,082 in the simulator from a random start and
49,130 in the simulator with four states, where X selects are counted. In
every setting, each rising edge at which the two ``rf_q`` differed either
closed a cycle with the enable at 1 or fell before edge 5, and the last
differing ``rf_q`` outside a load cycle was at edge 4. No run saw ``rf_in``
change between a falling edge and the next rising edge.

The run wide and the run frames carry most of the differing edges. In the
sign-off setting (Verilator, ones, seed 1), the twelve runs gave:

===========  ============  ====================  =======================
run          rising edges  reads of ``rf_q``     rising edges with
                                                 ``rf_q`` differing
===========  ============  ====================  =======================
workload     4,801         1,170                 295
penalties    11,197        2,769                 517
wide         32,951        8,208                 3,942
idle         5,204         1,270                 315
frames       34,903        8,696                 4,004
apb          3,474         838                   7
race         26,106        6,478                 91
reset_core   26,415        6,021                 61
reset_apb    17,042        4,230                 558
reset_both   9,953         2,429                 7
zero         22,044        5,473                 172
threshold_z  6,134         1,503                 7
===========  ============  ====================  =======================

None of these differing edges was a read. In the Verilator sweep, 15 of the
300 random starts read a differing ``rf_q``, 16 times in all: 8 times at edge
1, 4 at edge 2 and 4 at edge 3. Nine of these starts had the mutant's
``rf_q`` differ at edge 1, where the mutant holds the initial ``rf_in`` (seed
61, for example), and six had a load of the original at edge 1 that the
mutant lacks. In the simulator's sweep, 11 of the 200 random starts read one,
7 times at edge 2 and 4 at edge 3, each after a load of the original at edge
1 that the mutant lacks. The two sweeps over the runs wide and frames, which
carry the derivative's widest rows, each read a differing ``rf_q`` twice, both
times at edge 2. In all four sweeps the only differing tile samples came in
cycles 1 to 3, the last differing ``rf_q`` outside a load cycle was at edge 4,
and the outputs matched in every pair.

Checks of the comparison
~~~~~~~~~~~~~~~~~~~~~~~~

The comparison was checked once on a case that must differ. Tile 14 alone
(on ``tile_index``) was given ``row_zero`` from ``slot_q == 2``, so that the
predecessor registers read ``rf_q`` in the load cycle, and the workload run
was repeated in Verilator (ones, seed 1, with ``+verilator+error+limit``
raised so that the run goes on after a mismatch) for both versions. Both runs
ended ``BENCH FAIL`` with 12 mismatches, because the change alters the
function. Compared with each other, they showed 429 reads of a differing
``rf_q``, tile state differing at 1,129 falling edges from cycle 1139 on, and
one result with a different cost (0x1c against 0x1d). These figures equal
those of top mutant 12, because the derivative's workload run is the released
one at the released width and tile 14's words come from bank 0 in it.

The count of ``rf_in`` changes was checked once on a bad input. With the
falling-edge value kept only at every fourth falling edge, the workload run
(simulator, four states, seed 1) counted 584 changes.

Testbench
---------

The testbench cannot catch this mutant, and no run of the derivative's case
generator would. From edge 5 on, for any input sequence and any row width
from 128 to 2,048, the two versions hold the same ``rf_q`` after every rising
edge and load equal values into every other register at every rising edge, so
every output is equal. Before edge 5 the difference stays inside tiles 13 to
15, and the reset clears it. The twelve runs already drive tile 14 with words
from every bank of macro column 7, across column 1,023/1,024 and with bands
back to back, and the result is the same as with the released widths. To see
the mutant, a check would have to sample ``rf_q`` inside tile 14 between a
falling edge and the next rising edge. The specification gives ``rf_in`` by
tile phase only (Oise-SGM specification, section Tile), and the register file
holds it stable through that cycle (section Stream register file). Such a
check would test the RTL's choice of clock edge rather than the
specification, so no bench change is proposed, and ``tests/cases_2k`` stays
as it is.

Timing
------

The mutant changes when ``rf_q`` loads, by half a period (357 ps at 1.4 GHz).
In a netlist this would turn ``rf_in`` to ``rf_q`` into a half-cycle path, and
``rf_q`` to the predecessor registers into another. Static timing would find
that, and the bench would not.

The real netlist does not contain the mutant. The derivative places the
released 1.4 GHz tile layout (Oise-SGM specification, section Derivative for
2,048-pixel rows). In the routed tile netlist of release 1.3's clean rebuild,
the gate's CLK pin is on ``clk_gate_trunk``, which a non-inverting BUFx12f
(``clk_gate_root``) drives from the ``clk`` port. The gate's GCLK clocks the
126 ``rf_q`` flip-flops (SDFHx1, rising edge) through five buffers. The tile's
sign-off of that rebuild times this pin. Its committed excerpt reports the
worst hold path at SS into ``rf_q`` and the worst setup path at TT
elsewhere::

    pass  hold/func/SS: 0.012185 ns (at least 0), rf_in[94] to rf_q[94]$_SDFF_PP0_/D
    pass  setup/func/TT: 0.028977 ns (at least 0), p2[2] to p2_q[2]$_SDFF_PP0_/D

The timing table of the same sign-off run gives the worst setup slack into
``rf_q`` as 0.032715 ns at TT and 0.010763 ns at SS, both on ``rf_in[12]`` to
``rf_q[12]``. These lines are not in the committed excerpt. If the pin were
inverted, this path would lose half a period and miss by about 0.32 ns at TT
and 0.35 ns at SS. These figures are estimates from these numbers, not a
timing run. All 16 tiles are instances of this one layout, so tile 14's gate
is the one timed.
The derivative's sign-off times the tiles through their timing views, and the
inversion exists only in the mutant model, which flattens the tiles' RTL.

Not run or not covered
----------------------

* No formal proof was run. The equivalence rests on the argument above and on
  the runs.
* Shift mode was not simulated. With ``scan_en`` high the gate is open in every
  cycle, and the inversion would move every shift into ``rf_q`` half a cycle
  earlier in a stitched netlist.
* No netlist was timed or simulated with the inversion. The 0.32 ns and
  0.35 ns misses are arithmetic.
* The twelve runs used seeds 1 and 2 only. The larger sweeps (300 and 200
  random starts) used the apb run only, which is the shortest, and the sweeps
  over wide and frames used 50 and 25 random starts. The other eight runs
  were not swept.
* Whether the tile's equivalence proof would catch an inverted clock pin was
  not checked.
* The bank counts were made in the simulator with four states and seed 1 on
  the original RTL only. ``rf_in`` was equal in both versions at every rising
  edge of every pair, so the mutant's counts were not made separately.
* The Verilator builds did not use the sign-off run's other options
  (``-DFUNCTIONAL``, ``-DUNIT_DELAY=``, output grouping), which concern cell
  models and build speed.
