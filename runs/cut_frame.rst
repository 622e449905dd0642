Cut frame after a core reset
============================

A core reset in the middle of a frame leaves that frame cut. The stream order
lets the next frame's first band start while the previous frame's last band is
still entering in slots 1 to 3. When that next frame start is the first one
after a core reset, the pixels of the cut band that follow it are accepted and
computed from the state that the reset left. The specification did not say what
they give, and tile mutant 26 (``rtl/sgm_tile_cost.sv:58``, bit 4 of the
constant in ``cost <= '0;`` inverted in the logic of ``g_cost[0].u_cost.cost``)
survives the sign-off mutant run because it changes only these pixels. The
stream is now declared illegal, the engine's behaviour for it is stated, and
the testbench refuses it.

The runs below were made on the working tree on top of commit bbd0019, with the
RTL unchanged. The probes and the mutant were run on copies of the RTL and of
the bench outside the repository.

Rule
----

The Oise-SGM specification (section Stream order) and the Oise-SGM interface
now require that, after a core reset, the first pixel with ``in_valid`` high in
each of slots 1 to 3 after the first accepted frame start carries
``in_line_start``. Slots are counted from that frame start. For a stream that
breaks the rule, the engine accepts the pixels of slots 1 to 3 that come before
their slot's first line start and returns a result for each of them 14 cycles
later with ``out_valid`` high and both markers low. Their disparity, cost and
invalid flag are not defined. The new frame and every later frame are exact.

Engine on the illegal stream
----------------------------

The case ``cut_frame`` (``tests/illegal/``, written by ``model/make_cases.py``)
holds two frames of one band at the reset settings (W = 1,024, random
descriptors) back to back. A core reset falls in the first frame's band, and the
second frame starts in the first accepted cycle, the third edge after ``rst_n``
rises (r + 2, where r is the first edge at which ``rst_n`` is high). Slots 1 to
3 then still carry 2, 4 and 6 pixels of the first frame. Run in the simulator
with the bench as it was before the new check, the clean RTL gave (the copy of
the case is named ``cut_k0``)::

   cut_k0: line 4098 enters at clk edge 4128, 3 after rst_n rose
   ERROR: ... pixel 4085 (line 4099, frame 1, edge 4143): got disparity 0 cost 116 invalid 0
          frame_start 0 line_start 0, expected disparity 55 cost 115 invalid 0 ...
   cut_k0: 7983 results checked, 124 dropped by resets, 85 skipped, 0 APB accesses, 1 resets, 8300 cycles
   FIGURE latency_cycles 14

Exactly 12 results differed from the model, those of the 12 cut pixels. Every
other result matched, among them all 4,096 pixels of the frame that starts after
the reset. The cut pixels left with the usual latency, ``out_valid`` high and
both markers low:

======  ====  ======  =======================  =======================
line    slot  cycle   model                    clean RTL
                      (disparity, cost)        (disparity, cost)
======  ====  ======  =======================  =======================
4099    1     f + 1   55, 115                  0, 116
4100    2     f + 2   23, 123                  0, 104
4101    3     f + 3   95, 120                  0, 92
4103    1     f + 5   55, 93                   0, 88
4104    2     f + 6   18, 104                  0, 100
4105    3     f + 7   31, 120                  0, 76
4108    2     f + 10  17, 114                  0, 84
4109    3     f + 11  70, 121                  0, 88
4112    2     f + 14  36, 116                  0, 88
4113    3     f + 15  44, 106                  0, 83
4117    3     f + 19  70, 114                  0, 83
4121    3     f + 23  46, 104                  0, 96
======  ====  ======  =======================  =======================

``out_invalid`` was 0 for all of them, as the reset threshold of 511 gives. The
engine counts their columns from 0 in each slot, because no line start has
cleared the counters since the reset, so the border leaves only disparities up
to 5 and every left and up-left path starts at the slot's first cut pixel.

Mutant 26 planted by hand (a copy of ``sgm_tile_cost`` with ``cost <=
6'b010000;`` under the reset, used for ``g_cost[0]`` alone) changed only cut
pixels. The frame start was moved to k cycles after the first accepted edge by
letting the stream resume k lines earlier. Output traces of the clean and the
mutated RTL were compared edge by edge:

===  ===========  =============================================================
k    frame start  results that differ between clean RTL and mutant
===  ===========  =============================================================
0    r + 2        5 cut pixels (f + 2, 6, 10 in slot 2, f + 15, 23 in slot 3)
1    r + 3        4 cut pixels (f + 1, 5, 14, 23)
2    r + 4        none
3    r + 5        2 cut pixels (f + 3, 7)
4    r + 6        3 cut pixels (f + 2, 6, 19)
5    r + 7        2 cut pixels (f + 1, 5)
8    r + 10       none
12   r + 14       none
16   r + 18       none
===  ===========  =============================================================

Legal streams
-------------

The same nine streams with the cut pixels after the frame start taken out
(``in_valid`` low in their cycles), which keeps the rule, were run on the clean
and the mutated RTL with traces of tile 0's cost and L registers, ``min_out``,
sums and ``rf_out``, tile 15's L registers, the register-file write enable and
the write stages of all eight macro columns. Both versions ended BENCH PASS on every stream (7,971
results checked each), with no output and no register-file write stage
different in any cycle. The L registers differed only after the edges below,
all of them at pixels that the engine did not accept:

==========  =====================================
k           L registers differ after edge
==========  =====================================
0, 4        r + 4, 9, 13, 14, 22
1           r + 4, 9, 13, 14, 19, 22
2           r + 4
3           r + 4, 9, 13
5           r + 4, 9, 13, 14, 22, 31
8, 12, 16   r + 4, 9, 13, 14, 22
==========  =====================================

Mutant 26 under the rule
------------------------

The tile's registers take their reset values at every edge at which the tile's
registered reset is high, so the cost register's reset value is read only at
the first edge after it. ``rst_n`` reaches the tile through the two-flop
synchronizer, the top's pipeline register and the tile's own register, so the
tile's registers still see the reset at edge r + 3 and load normally from
r + 4. The cost register
therefore holds its reset value from r + 3 to r + 4 (0 in the clean design, 16
in the mutant, at disparity 6k of every tile), and at r + 4 the L registers of
all four paths load from it. Every other input of that load is still at its
reset value (``smooth_q``, ``min_q``, ``p2_3`` and ``start_3`` are 0), so L =
C, which is 0 against 16. These L registers hold the pixel whose input edge was
r - 1, inside the reset, which is never accepted. From r + 4 on the cost
register reloads from registers out of reset and is equal in both versions.
The ``min_out`` loaded from that L is 0 in both, since the tile's other five
costs are 0. Its sums differ, but they belong to a pixel with ``out_valid``
low, whose outputs are 0.

An L value reaches later results only as a predecessor: the left path 4 cycles
later in the same slot, the up-right, up and up-left paths 5, 9 and 13 cycles
later in the next slot, with the minimum of the same values through the
network. A path start (column 0, ``last_column``, ``top_edge``) replaces it by
C, a slot-0 pixel reads its cross-row predecessors from the register file, and
the register file writes only the row-3 pixels that the engine accepted. So a
difference reaches an output or a stored word only if a chain of predecessors
leads from an accepted pixel back to the pixel of edge r - 1.

In a legal stream no such chain exists. The first accepted pixel is the frame
start, at r + 2 or later. Slot 0 from there on carries row 0 of the new frame,
whose cross-row paths start at ``top_edge`` and whose left path starts at
column 0 and then reads its own row. By the rule, each of slots 1 to 3 is
accepted only from column 0 of the new frame's row, and the stream order places
the predecessors of row s at columns x - 1 to x + 1 of row s - 1 of the same
band, 13, 9 and 5 cycles earlier, which were accepted after the frame start.
Columns outside the row are path starts. Later bands read the register file,
which holds words written by accepted row-3 pixels. By induction every accepted
pixel depends only on accepted pixels at or after the frame start, whose costs
are loaded at their own input edge plus 4, at r + 6 or later. Every output and
every register-file write of a legal stream is the same in both versions, as
the legal runs above show. The bench cannot catch mutant 26 with a legal stream,
so it stays a survivor of the sign-off mutant run, which counts it within the
tile's bars. The sign-off command's proof of no effect starts from zeros with
any inputs, the illegal stream included, and so cannot replace it.

Without the rule, a cut pixel in slot s after the frame start takes its
cross-row predecessors from slot s - 1 5, 9 and 13 cycles earlier. For the
first cut pixels these are pixels that entered around the reset, among them the
pixel of edge r - 1 when the frame start comes at r + 2 or r + 3, and only the
first cut pixel of each slot has column 0. The differences in the mutant table
come from these chains.

Testbench check
---------------

``sgm_tb`` follows the rule on the DUT's inputs alone. It counts the edges of
``clk`` at which ``rst_n`` is high, takes the first valid frame start from the
third of them as the accepted one, opens slots 1 to 3 and closes each at its
first valid pixel. A valid pixel without ``in_line_start`` in an open slot is an
assertion failure, which goes through the bench's failure path and stops the
run. ``+cases=DIR`` lets the bench read a case from another folder, and ``make
bench-illegal`` runs ``cut_frame`` from ``tests/illegal`` in the simulator::

   illegal stream: line 4099 is a pixel in slot 1 without in_line_start before that slot's
   first line start after the frame start that follows a core reset (Oise-SGM specification,
   Stream order)
   pass cut_frame: BENCH FAIL on the stream rule

The target was also seen to fail when the run ends otherwise: with
``ILLEGAL_CASES=tests/cases ILLEGAL_RUN=workload`` (BENCH PASS) and with a case
that does not exist (BENCH FAIL without the rule's message) it printed ``FAIL``
and exited with an error. The nine illegal variants above all stopped at the
same line, and the nine legal ones all passed. In the ten runs, a copy of the
bench that counted the check's activity saw it watch one frame start in each of
eight runs, 20 in ``reset_core`` and 2 in ``reset_both``, and every time all
three slots were closed by a line start.

Runs
----

===============================================  ===============================================
command                                          result
===============================================  ===============================================
``python3 model/make_cases.py``                  ten case folders byte-identical to before,
                                                 ``tests/illegal/cut_frame`` new; a second run
                                                 gives the same files
``python3 -m pytest model -q``                   20 passed
``make sim`` (ten runs, four-state and random    40 of 40 pass, 23 s
start, seeds 1 and 2)
Verilator build of the bench and RTL, ten runs   20 of 20 BENCH PASS; ``cut_frame`` stops at the
with seeds 1 and 2, ``+verilator+rand+reset+2``  assertion with Verilator's own message
``make bench-illegal``                           pass, BENCH FAIL on the stream rule
mutant 26 with the new bench, ten runs, four     40 of 40 BENCH PASS (survives)
states and random start, seeds 1 and 2
``signoff run signoff/sgm_top.toml``             lock, design and bench PASS (14 of 14 bench
``--only lock,design,bench -j 4``                items); SIGNOFF PARTIAL, as with any ``--only``
===============================================  ===============================================

Not run: the sign-off mutant step and a whole sign-off, ``make latency``, which
runs the bench on the netlists, and coverage. The probes used one
pair of frames from one seed, and frame starts from r + 2 to r + 7 and at
r + 10, r + 14 and r + 18. The general case rests on the argument above. The
check assumes a reset of at least the specification's minimum, so that the
core accepts from the third edge at which ``rst_n`` is high. It stops at the
first pixel that breaks the rule, so the illegal case shows only the first one.
