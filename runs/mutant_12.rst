Top mutant 12: inverted clock at a tile's register-file input gate
==================================================================

The tile registers its 126-bit ``rf_in`` port in ``rf_q`` through the clock
gate ``u_rf_in_gate``, whose enable is ``reset | (slot_q == 2)``. ``slot_q``
holds the slot of the previous cycle, so the gate opens in tile phase -1 of a
row-0 pixel, while the register file drives that pixel's cross-row costs, and
``rf_q`` holds them in phase 0 (``slot_q`` at 3, ``row_zero`` high). Phase 0 is
the only cycle in which the up-left, up and up-right paths load them into
their predecessor registers.

The top's last sign-off mutant run left one mutant of its ``all`` draw
alive::

    12,all,survived,,rtl/sgm_clock_gate.sv:8: u_register_file.g_column[0].u_column.g_bank[0].u_sram.clk inverted at pin CLK of u_tile_14.u_rf_in_gate.u_cell

The mutant model takes the tiles from the RTL and drives this one CLK pin
with the core clock inverted. The net carries the name of an SRAM clock pin
on the same clock. The other 15 tiles keep the true clock. The mutant changes
no output of the top, and the testbench cannot catch it. What it changes is
timing, which static timing would see in a netlist, and the real netlist does
not contain it.

Effect in zero-delay simulation
-------------------------------

The gate's simulation model holds ``ENA | SE`` in a latch that is open while
``CLK`` is low, and drives ``GCLK = CLK & latch``. With the true clock, the
latch follows the enable through the low half of a cycle and ``GCLK`` rises
with the next rising edge. With the inverted clock, the latch follows the
enable through the high half. It closes at the falling edge, and ``GCLK`` rises
there, half a cycle early. The enable comes from the tile's ``reset`` and
``slot_q`` registers, and ``scan_en`` is held low in every run. Both versions
therefore latch the same value for the same cycle and load once in every
cycle in which the enable is 1.

Both load ``reset ? 0 : rf_in``, with the values of that cycle. ``rf_in`` of
tile 14 comes straight from registers: ``up_right``, ``up`` and ``up_left`` of
the first tile slot in macro column 7's read stage, clocked by a gated
rising-edge clock. No register in the RTL acts on a falling edge, so ``rf_in``,
``reset`` and ``slot_q`` stay constant from just after one rising edge to the
next. After every rising edge the two ``rf_q`` are equal. They differ only
from the falling edge of a cycle with the enable at 1 to the rising edge that
ends that cycle. At that edge, readers see the new word in the mutant and the
old word in the original.

``rf_q`` has one reader, the predecessor register of the three cross paths in
``sgm_tile_path``. That register loads 0 when ``reset`` is 1, otherwise
``rf_q`` when ``row_zero`` (``slot_q == 3``) is 1, otherwise its delay line. A
cycle with the enable at 1 has ``reset`` at 1 or ``slot_q`` at 2. Such a cycle
never has ``reset`` at 0 together with ``slot_q`` at 3. At every rising edge
where the two ``rf_q`` differ, the predecessor registers load 0 or the delay
line, and neither depends on ``rf_q``. This holds in any cycle and for any
order of slots, including the restart of ``slot`` at 0 with a frame start.

Cycle n is the cycle after rising edge n. Edges are counted as the testbench
counts them, from 1.

==========  ========  ======  ==========  ==========================  ==========================  =====================
cycle       slot_q    enable  row_zero    original ``rf_q``           mutant ``rf_q``             predecessor loads
                                                                                                  at the cycle's end
==========  ========  ======  ==========  ==========================  ==========================  =====================
n           2         1       0           old word, new from edge     new word from the falling   delay line
                                          n + 1                       edge in cycle n
n + 1       3         0       1           new word                    new word                    ``rf_q``, equal
n + 2       0         0       0           new word                    new word                    delay line
n + 3       1         0       0           new word                    new word                    delay line
reset       any       1       any         0 from the next edge        0 from the falling edge     0
==========  ========  ======  ==========  ==========================  ==========================  =====================

In the workload run (four states, seed 1), tile 14's ``rf_in`` first carries a
non-zero word in cycle 1138, with ``slot_q`` at 2. The mutant's ``rf_q`` takes
that word at the falling edge in cycle 1138 and the original's at edge 1139.
At edge 1140, where ``row_zero`` is 1, both present the same word to the
predecessor registers.

Core reset
~~~~~~~~~~

``rst_n`` reaches the tile's ``reset`` register through the two-flop
synchronizer and the ``tile_rst_n`` register. In every cycle with ``reset`` at
1 the gate is open. Both versions load 0, the mutant at the falling edge and
the original at the next rising edge, and the predecessor registers load 0
at that edge. ``slot_q`` is reset too, so the first cycle after a reset has
``slot_q`` at 0 and the enable at 0, and both versions hold 0 until the next
cycle with ``slot_q`` at 2. The cycles going into and out of a core reset
therefore follow the reset row of the table, and the state is equal on both
sides before and after.

Start
~~~~~

The testbench holds ``rst_n`` low from time 0. The synchronizer's output is
low from edge 2 at the latest and ``tile_rst_n`` from edge 3, so every tile's
``reset`` register is 1 in cycle 4, whatever the flip-flops held at time 0.
Before that, the two versions can hold different ``rf_q``, for two reasons.

* The original's latch is open from time 0 to edge 1 and holds the enable of
  the initial state. If that enable is 1, the original loads at edge 1. The
  mutant has no load at that point.
* The mutant's latch is closed from time 0 to edge 1 with its own initial
  value, and ``GCLK`` starts at that value. Verilator takes a start at 1 as a
  rising edge and loads ``rf_q`` at time 0. In seed 61 of the sweep below, for
  example, the mutant's ``rf_q`` at edge 1 equals the initial value of
  ``rf_in``. The simulator made no such load in 200 random starts.

From a four-state start, ``rf_q`` is X in both versions up to edge 4. At edge
5 the mutant holds 0 and ``reset`` is 1, and from edge 6 both versions hold 0.
While ``reset`` and ``slot_q`` are X, the predecessor registers take the delay
line. ``slot_q`` stays X until ``reset`` is known, so ``row_zero`` cannot be 1
while ``reset`` is X.

From a two-state random start, a cycle before cycle 4 can have ``reset`` at 0
and ``slot_q`` at 3. A predecessor register can therefore load differing
costs at any edge up to edge 4. A difference loaded at edge r reaches
``inner_q`` at r + 1, ``smooth_q`` at r + 2 and ``path_costs`` at r + 3. It also
reaches tiles 13 and 15 through ``west_out`` and ``east_out``, which are wired
from the predecessor register, and arrives in their ``west_q`` or ``east_q``,
``smooth_q`` and ``path_costs`` at the same offsets. Other registers (``sums``,
``minimum``, ``rf_out`` and the delay lines) read ``path_costs``, so the
earliest of them would take the difference at edge r + 4, which is at least
edge 5. Every register on this path has a synchronous reset, and every tile's
``reset`` is 1 in cycle 4, so edge 5 clears the difference. By then it has not
reached a tile output that the top reads. The testbench judges outputs from
edge 5 on.

Shift mode
~~~~~~~~~~

With ``scan_en`` high the gate is open in every cycle. The original's
``rf_q`` then loads at every rising edge and the mutant's at every falling
edge. The RTL has no scan path, because the chains are stitched in the layout,
so in the RTL this only moves the loads half a cycle earlier. The same
inversion in a stitched netlist would pass data through the chain half a cycle
early where it enters ``rf_q`` and again where it leaves. A shift test would
then see the chain one stage short. Shift mode is outside output equivalence
and was not simulated.

Runs
----

The mutant was planted by hand in a copy of the RTL outside the repository.
In the copy, ``sgm_tile`` has an extra input, and its gate takes
``clk ^ invert_rf_in_clock``. The top ties that input to 0 in 15 tiles and, in
tile 14, to 1 when the copy is compiled with ``MUT12`` defined or to 0 when
it is not. Both versions have the same hierarchy and flip-flops, so each
simulator gives them the same random start. A first planting through a
parameter made tile 14 a separate module in Verilator, whose random start then
differed from the original's.

A copy of the testbench kept all of the bench's checks and wrote three traces
per run:

* every output, at each falling edge of ``clk`` and ``apb_clk``;
* tile 14's ``reset``, ``row_zero``, enable, ``rf_q`` and ``rf_in``, at each
  rising edge, where ``rf_q`` is the value that the readers see;
* ``rf_in``, the three predecessor registers, ``rf_out`` and ``win_sum``, at
  each falling edge.

The copy also counted the rising edges at which ``rf_in`` differed from its
value at the preceding falling edge. A script compared the traces of the two
versions pair by pair::

    verilator --binary --timing -Wno-fatal --top-module sgm_tb [-DMUT12] -f files.f
    obj_dir/Vsgm_tb +verilator+seed+S +verilator+rand+reset+R +test=T +period_ns=0.714 +trace_out=F +trace_tile=F

The simulator ran with the file list and options of the project's ``sim``
rule (four states from X, and two states from a random start of ``sgm_top``'s
flip-flops, seeds 1 and 2), plus the macro and the trace plusargs.

==================================  ========  ==========  ============  ==========  ============  ===========
setting (both versions)             runs      BENCH PASS  output        rising      of them       tile state
                                                          traces that   edges with  read by the   differing
                                                          differ        ``rf_q``    predecessor   at a
                                                                        differing   registers     falling
                                                                                                  edge
==================================  ========  ==========  ============  ==========  ============  ===========
Verilator, zeros                    20        20          0 of 10       3,013       0             0
Verilator, ones, seed 1             20        20          0 of 10       3,043       0             0
Verilator, random, seed 1           20        20          0 of 10       3,023       0             0
Verilator, random, seed 2           20        20          0 of 10       3,043       0             0
simulator, four states, seed 1      20        20          0 of 10       3,023       0             0
simulator, four states, seed 2      20        20          0 of 10       3,023       0             0
simulator, random start, seed 1     20        20          0 of 10       3,013       0             0
simulator, random start, seed 2     20        20          0 of 10       3,023       0             0
Verilator, random, seeds 3 to 302,  600       600         0 of 300      1,595       16            16 samples
apb run only
simulator, random start, seeds 3    400       400         0 of 200      1,027       11            11 samples
to 202, apb run only
==================================  ========  ==========  ============  ==========  ============  ===========

The second Verilator setting is the one used by the sign-off mutant run. In
the settings of ten runs, the predecessor registers read ``rf_q`` at 26,410
or 26,411 rising edges per two-state setting, and at 26,451 with four states,
where an X select is counted as a read. In every setting, each rising edge at
which the two ``rf_q`` differed either closed a cycle with the enable at 1 or
fell before edge 5. No run saw ``rf_in`` change between a falling edge and the
next rising edge.

In the Verilator sweep, 15 of the 300 random starts read a differing
``rf_q``, 16 times in all: 8 times at edge 1, 4 at edge 2 and 4 at edge 3. In
the simulator's sweep, 11 of the 200 random starts read one, 7 times at edge 2
and 4 at edge 3, each after a load of the original at edge 1 that the mutant
lacks. In both sweeps the only differing tile samples came in cycles 1 to 3,
the last differing ``rf_q`` outside a load cycle was at edge 4, and the
outputs matched in every pair.

The comparison was checked once on a case that must differ. Tile 14 alone
(on ``tile_index``) was given ``row_zero`` from ``slot_q == 2``, so that the
predecessor registers read ``rf_q`` in the load cycle, and the workload run
was repeated in Verilator (ones, seed 1, with ``+verilator+error+limit`` raised
so that the run goes on after a mismatch) for both versions. Both runs ended
``BENCH FAIL`` with 12 mismatches, because the change alters the function.
Compared with each other, they showed 429 reads of a differing ``rf_q``, tile
state differing at 1,129 falling edges from cycle 1139 on, and one result
with a different cost (0x1c against 0x1d).

Testbench
---------

The testbench cannot catch this mutant. From edge 5 on, for any input
sequence, the two versions hold the same ``rf_q`` after every rising edge and
load equal values into every other register at every rising edge, so every
output is equal. Before edge 5 the difference stays
inside tiles 13 to 15, and the reset clears it. A bench that drives and
samples at the falling edge and compares outputs with the model therefore
sees nothing. To see the mutant, a check would have to sample ``rf_q`` inside
tile 14 between a falling edge and the next rising edge. The specification
gives ``rf_in`` by tile phase only (Oise-SGM specification, section Tile), and
the register file holds it stable through that cycle (section Stream register
file). Such a check would therefore test the RTL's choice of clock edge rather
than the specification, so no bench change is proposed.

Timing
------

The mutant changes when ``rf_q`` loads, by half a period (357 ps at 1.4 GHz).
In a netlist this would turn ``rf_in`` to ``rf_q`` into a half-cycle path, and
``rf_q`` to the predecessor registers into another. Static timing would find
that, and the bench would not.

The real netlist does not contain the mutant. In the routed tile netlist of
the last sign-off run, the gate's CLK pin is on ``clk_gate_trunk``, which a
non-inverting BUFx12f (``clk_gate_root``) drives from the ``clk`` port. The
gate's GCLK clocks the 126 ``rf_q`` flip-flops (SDFHx1, rising edge) through
the tree. The tile's sign-off times this pin, and its worst setup path at TT
ends at ``rf_q`` (release 1.0 excerpt of the tile's sign-off report)::

    pass  setup/func/TT: 0.031519 ns (at least 0), rf_in[11] to rf_q[11]$_SDFF_PP0_/D
    pass  port_skew/func/TT/core_clk: 0.0047545 ns (at most 0.0357), rf_q[114]$_SDFF_PP0_/CLK at 0.08601, mean 0.09076; 0 of 3145 port registers over

If the pin were inverted, this path would lose half a period and miss by
about 0.33 ns. That figure is an estimate from these numbers, not a timing
run. All 16 tiles are instances of this one layout, so tile 14's gate is the
one timed. The top's sign-off times the tiles through their timing views, and
the inversion exists only in the mutant model, which flattens the tiles' RTL.

Not run or not covered
----------------------

* No formal proof was run. The equivalence rests on the argument above and on
  the runs.
* Shift mode was not simulated.
* No netlist was timed or simulated with the inversion. The 0.33 ns miss is
  arithmetic.
* The ten runs used seeds 1 and 2 only. The seed sweeps used the apb run
  only, which is the shortest.
* Whether the tile's equivalence proof would catch an inverted clock pin was
  not checked.
* The runs used the bench and cases of commit bbd0019.

The specification's section Clock gating lists the tile's ``rf_out`` register
among the gated registers but not ``rf_q``, which the RTL also gates.
