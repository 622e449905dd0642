Design review
=============

The plan was reviewed before design work against the requirements alone. Each
row is a fault that was shown with a failing case, the fix that the plan and
the specification took, and the test or run that covers it. A second reading
of the plan added row R7, and the tile's first routed layout added row R8.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Row 0 read its predecessors one column ahead. For W = 128, band 1,
       column 5, the stored minima reached the tile's input register in the
       cycle that stage 4 needed them, so a read in any slot but the first came
       1 to 3 cycles late. One idle group between bands made the first two
       words late in every band.
     - medium
     - Row 0 reads two columns ahead and holds three words. The first two words
       of the next band are read at the end of each band's row 0 and held, so a
       band start needs no look-ahead of the input.
     - Testbench runs ``workload``, ``idle`` (1 and 5 idle groups) and
       ``wide`` (W = 1,024) against the model.
   * - R2
     - With frames back to back and every setting changed at the frame start,
       about 12 pixels of the old frame still entered in slots 1 to 3 and
       about 12 more were in flight before the threshold stage, so about 24
       pixels used the wrong settings, and row 3's column counter was wrong
       after W changed.
     - medium
     - Settings are copied per slot at that slot's first pixel of a frame, and
       P1, P2 and T travel with the pixel to the stage that uses them.
     - Testbench run ``frames`` (every setting changed between frames, W 256
       to 128), each frame against the model with its own settings.
   * - R3
     - The tile's loop port shares (70 ps out, 50 ps in) were below the cells'
       own delays at SS (97 ps out and 82 ps in, derated). A tree of two-input
       minimums over 16 tiles is about 30 gate levels against about 20 that
       fit stages 2 and 3.
     - high
     - Shares of 100 ps out and 85 ps in, loop port registers within 10 ps of
       the tile's mean clock, the 16-way minimum as two flat 4-way stages and
       the tile's 6-way minimum flat.
     - Placed timing at SS of both levels at the trial netlist; loop budget and
       routed slack per segment from flat timing at RTL freeze.
   * - R4
     - Single feed points at a 50 um bump pitch read about 3% of static drop at
       the top, over its 2.5% share, at about 1.75 W/mm2 over the die and
       4 W/mm2 over the tile rows.
     - medium
     - Each rail is fed through 16 um bump pads on the M9 straps, 50 um apart,
       with a dense M8/M9 mesh. The split stays 0.5% tile and 2.5% top.
     - Static IR analysis of both levels at the first full pass, with the
       sources in the top's sign-off configuration, and the sum of both drops
       against 3%.
   * - R5
     - The right chain and neighbour ports (104 inputs at each of 14 tile
       boundaries) arrive 77 ps after the launch clock at FF. With 120 ps
       between tile clocks, hold fails by 56 ps, and by 116 ps with the port
       register window, and a plain channel has no room to pad them.
     - medium
     - The tile's SDC sets a minimum input delay of -60 ps on its west and
       east inputs so that the tile pads them, and the top's clock tree feeds
       each tile row from one spine with abutting tiles' clock pins within
       40 ps.
     - Flat hold at FF and SS across all 14 boundaries, with the clock
       difference at each boundary reported.
   * - R6
     - Four SRAMs in 133 um with facing pin edges left 4.5 um channels for
       about 1,044 pins and about 290 vertical tracks, and the macro's 50 ps
       hold against 33 ps clock to output at FF needed about five buffers on
       each of 8,512 inputs.
     - medium
     - 8 um pin channels (a group of about 149 um), escape on M5 to M7 over the
       macros with power straps spaced for it, and the SRAMs clocked 40 to
       60 ps before their read and write stage registers from a branch of
       their own.
     - Global-route congestion map of the SRAM rows at the first placement of
       the top; hold at FF on SRAM pins and the count of hold buffers in the
       run record.
   * - R7
     - The first pixels of slots 0 to 3 enter at cycles 0, 9, 18 and 27 of a
       frame. A settings transfer that reached the core at cycle 12 gave slots
       0 and 1 the old value and slots 2 and 3 the new one for a whole frame,
       and with a new W, slots 2 and 3 wrapped at the wrong column. Ordinary
       tests that write between frames or in mid-frame miss the 27-cycle
       window.
     - medium
     - The frame's set is sampled once, when row 0's first pixel of the frame
       enters. Slots 1 to 3 load that frame copy at their own first pixels and
       keep the previous frame's set until then.
     - Testbench run ``race``: the settings write swept over 40 consecutive
       cycles across the window, every frame matching exactly the old or the
       new settings.
   * - R8
     - After the clock tree, on extracted wires at SS, every group of tile
       ports missed its share while every internal path met: setup -23.9 ps
       (TNS -6,719 ps) and hold at FF -10.7 ps. An output needed about 104 ps
       of its 100 ps (clock to QN 64 ps, inverter 13 ps, port buffer 27 ps)
       before the tree, whose 150 to 165 ps in four levels cost 15 to 26 ps
       through the derates, and the gated ``rf_*`` registers sat 23 ps after
       the mean arrival. Inputs with a minimum input delay of 0 missed hold at
       FF, and padding them took about 24 ps of setup at SS from the 85 ps
       share.
     - high
     - A hand-built trunk with one level of leaves (mean arrival 116 ps at SS,
       port registers within 6 ps of it), output registers in SDFHx4 with
       their own inverter as the port buffer, shares of 110 ps out and 95 ps
       in, and a minimum input delay of 26.7 ps on the inputs that the top's
       flip-flops drive.
     - Routed tile timing at SS and FF in the tile closure run record, and the
       tile's whole sign-off run there; the loop from flat timing at RTL
       freeze.

Status at the first full pass
-----------------------------

Flat timing and both sign-off runs on the layout of commit 5c8a20c give these
results for the rows that named them, and row R3 has the flat timing of the
clean rebuild of release 1.0.1 (commit 3ef99a4).

====  ========================================================================
id    result
====  ========================================================================
R3    Every loop segment meets its budget in all 16 tiles at SS, with stages
      2 and 3 split at the tile's pins: tile stage 1 +22.4 ps, output share
      +20.2 ps, stage 2 +26.9 ps, stage 3 +35.1 ps, input share +24.9 ps,
      tile stage 4 +28.0 ps. The split first showed the output share 5.4 ps
      over its budget, because the top left up to 26 fF on ``min_out`` and
      117 ps of transition at ``min_in``. A buffer beside each of those pins
      at the top mended it (the loop budget run record). Release 1.0.1
      buffers every tile pin and closes the tile for what the top gives it,
      which the tile context check confirms on every build (the tile context
      run record).
R4    The first whole run of the top read 3.13% on VDD and 4.84% on VSS with
      M8/M9 straps every 10 um and M6 every 10.8 um. With the mesh every
      5.4 um and M6 twice as dense and wide over the tiles, the top reads
      2.29% and 2.34%, and with the tile's 0.34% and 0.39% the sums are
      2.63% and 2.73%.
R5    All 15 links are timed (the 14 abutting pairs and tiles 7 and 8 across
      the centre). The worst hold is +76.1 ps at FF and +186.6 ps at SS, and
      the tiles' clocks differ by 11.8 ps at most.
R6    The SRAMs lead their column's registers by 44.3 to 56.9 ps at FF.
R8    The tile signs off with setup +1.4 ps and hold +5.0 ps.
====  ========================================================================

1.5 GHz grade
-------------

The plan of the 1.5 GHz grade was reviewed before its first run against the
requirements, the plan of the 1.4 GHz design, the grade's limits and release
1.0.1. Each row is a fault that would have made the grade fail sign-off or
sign off wrongly.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The top's static drop at 1.4 GHz is 2.35% on VSS against its 2.5%
       share. The power that the analysis uses scales with the clock
       (714/666 = 1.072) and the SRAM charge with 3.25/3 mW, so the top would
       read about 2.53% at 666 ps and fail, while the tile rises only to about
       0.39% of its 0.5%.
     - high
     - The grade splits the 3% per rail as 0.45% in the tile and 2.55% in
       the top, and the top's M8/M9 mesh and its vias are checked at the
       grade's power, with each tile at its own run's power.
     - Sign-off ``ir`` of ``sgm_tile_1500`` and ``sgm_top_1500``; ``make
       ir-sum-1500`` against 3% per rail.
   * - G2
     - The tile's floorplan sizes the core from the synthesized area at 62%.
       Only about 7 um2 of synthesized area gives a die inside the locked
       3,100 to 3,130 um2, so synthesis at 666 ps moves the die out of the
       goal either way.
     - high
     - The grade's tile die is the 1.4 GHz die (55.728 x 56.160 um), set
       directly, and its starting utilization must stay within 60 to 64%.
     - Sign-off goal ``die_area_um2`` at both grade levels; ``make
       ci-floorplan-1500`` (die as set, starting utilization).
   * - G3
     - The plan charged the 48 ps per cycle to every segment, the tile's
       output and input shares included, which are physical delays. Per
       register-to-register cycle the grade starts at stage 1 -25.6, stage 2
       -0.8, stage 3 +12.2, stage 4 -20.0 ps and the tile's non-loop worst
       -31.1 ps, so the levers were aimed at the top and too little at the
       tile.
     - medium
     - The budget is per cycle with the shares held in ps, and the tile's
       stages 1 and 4 and its non-loop paths come first.
     - The specification's loop budget of the grade; ``make
       flat-timing-1500`` reports each cycle and segment against it.
   * - G4
     - An RTL change for the grade redraws sign-off's mutants. With the
       testbench locked, a new survivor could not get a better test and would
       fail mutants in both grades.
     - medium
     - No RTL change: both grades build from release 1.0.1's RTL.
     - Mutants and coverage of all four configurations in the release
       rebuild, equal between the grades.

Status of the 1.5 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clean rebuild of release 1.1 gives these results for the four rows.

====  ========================================================================
id    result
====  ========================================================================
G1    The grade's top reads 2.48% on VDD and 2.54% on VSS against its 2.55%,
      with each tile at its own run's 15.96 mW, and the tile 0.39% on both
      rails against 0.45%. The sums are 2.87% and 2.93% against 3%. The
      mesh is the 1.4 GHz one; the top's VSS share is met by 0.013%.
G2    The grade tile's die is 55.728 x 56.160 um (3,129.7 um2), and its
      starting utilization is 62.5%.
G3    Flat timing at 666 ps passes every segment in all 16 tiles: stage 1
      +12.0, output share +18.3, stage 2 +3.9, stage 3 +4.9, input share
      +24.2, stage 4 +12.6 ps.
G4    Mutants catch 28 of 30 and 16 of 20 control mutants in the tile and
      29 of 30 and 20 of 20 at the top in both grades, with 100% line and
      branch coverage at both levels of both grades.
====  ========================================================================

Spare cells and the metal-only change of release 1.2
----------------------------------------------------

The plan of the spare cells and of the change (THRESHOLD bit 16, Z) was
reviewed before its first run against the requirements, the plans, the locked
limits and release 1.1. Each row is a fault that would have made release 1.2
fail sign-off, sign off wrongly or be impossible as planned.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Z needs a copy of THRESHOLD in the ``apb_clk`` domain, read back on
       ``apb_prdata[16]``. With every spare flip-flop on ``core_clk``, moving
       one to the ``apb_clk`` tree changes the tree's sinks and fails
       ``frozen`` (clock_tree), and leaving it on ``core_clk`` takes
       ``apb_pwdata[16]`` across domains without a synchronizer.
     - high
     - The top has spare clusters in each clock domain of its own logic:
       two ``apb_clk`` clusters beside the APB registers at the north edge.
     - ``frozen`` and ``crossings`` of ``sgm_top_eco`` and
       ``sgm_top_1500_eco``; the change's run record names the
       ``apb_clk`` spare used.
   * - E2
     - Four released cases (``apb``, ``race``, ``reset_apb``, ``reset_both``)
       and the X-check testbench expect ID 0x5347_4D01, so the changed RTL
       fails them and the X check of the changed tops.
     - high
     - The patch changes the ID in copies of the model and of the X-check
       testbench and writes the cases again into the copy. A diff of each
       released case against its copy may show only ID words, and every
       other case must be identical.
     - ``make eco-source`` (case diff) and ``eco-source-fault``; the bench
       of both changed configurations; ``make xcheck-eco``.
   * - E3
     - About 720 spare flip-flops on the ungated clock would add 1.5 to 3 mW
       at 1.5 GHz, while the 1.5 GHz top's VSS drop meets its 2.55% share
       with about 2.7 mW to spare.
     - medium
     - Each cluster's flip-flops sit behind their own clock gate with the
       scan enable as test enable, and using one changes only the gate's
       enable. Each grade's IR run counts the spares' power.
     - Sign-off ``ir`` of all four base and both changed configurations;
       ``make ir-sum`` and ``ir-sum-eco`` of both grades.
   * - E4
     - The router moves neighbours and clock trunks on an ECO, and fixed or
       dont_touch wires do not stop it, while ``frozen``'s clock_tree covers
       cells, places and sinks, not wires, and the tile context holds 0.31 ps
       of hold margin at FF.
     - medium
     - Only the changed nets are routed. Every other net is held as a
       special net in the routing session, and only the changed nets'
       wiring goes back into the layout.
     - ``frozen``'s nets_rerouted; the wiring comparison of each changed top
       with its base (``wiring.rpt``, clock nets shown unchanged); tile
       context, SRAM lead and skew on both changed tops.
   * - E5
     - The change needs a reset gate for each new flip-flop (about 19) and a
       hold multiplexer for each gated copy (five), plus about five
       multiplexers for the slot select and 16 zeroing gates. With one
       multiplexer a cluster at a 60 um pitch, the sequencer's logic would
       come from clusters 100 um or more away on 666 ps paths.
     - medium
     - A cluster carries a reset AND2 and a hold multiplexer for each of its
       two flip-flops and one more multiplexer, and the top adds a cluster
       beside each of its own modules. The rule follows the design's
       register style, not this change.
     - The change's run record: spares used by cluster with their distances,
       and the changed paths' timing in both grades.

Status of release 1.2
~~~~~~~~~~~~~~~~~~~~~

Results of the base and the change in release 1.2's clean rebuild
(``runs/release_1_2.rst``), with the attempts in ``runs/spare_cells.rst``
and ``runs/eco_1_2.rst``.

====  ========================================================================
id    result
====  ========================================================================
E1    ``u_apb.zero`` took ``spare_apb_1_flop_1`` at 1.4 GHz and
      ``spare_apb_1_flop_0`` at 1.5 GHz, both on ``apb_clk``. Sign-off's ``crossings``
      of both changed tops passes, and ``frozen`` passes with its clock_tree
      item at 0 changes.
E2    ``make eco-source``: only ID words differ, in ``apb`` (2),
      ``race`` (44), ``reset_apb`` (15) and ``reset_both`` (1); every other
      released case is identical, and ``eco-source-fault`` fails on both
      planted words. ``make xcheck-eco``: 512 results and no error at both
      grades.
E3    The spares' power is in each run (their gates close after the first
      edge). The 1.5 GHz top's M8/M9 straps went to 2.0 um at a 6.0 um
      pitch, the layers' largest width at the spacing that long edges need;
      its VSS drop fell from 2.53% to 2.44% against the 2.55% share (sum
      with the tile 2.86% against 3%), VDD 2.38%. The margin is 0.11% of the
      share; the drop fell by less than the mesh's conductance rose, and
      the rest of it was not located. The 1.4 GHz top keeps its mesh (2.36%
      against 2.5%).
E4    Only the changed nets were routed; at 1.4 GHz one more round routed 9
      held signal nets within 0.3 um of the router's violations again, and
      no clock net's wiring differs at either grade (0 of 778 and 0 of 647).
      Tile context passes on both changed tops; skew and SRAM lead pass in
      flat timing of both (skew 95.5 and 96.6 ps at SS, SRAM lead 41.5 to
      54.0 and 46.5 to 57.9 ps at FF).
      Sign-off's ``frozen``: 0 cells resized or moved.
E5    100 spares at 1.4 GHz and 95 at 1.5 GHz from 13 of the 49 clusters,
      the farthest pin 126.4 and 108.5 um away; the long patch wires take
      spare ``BUFx8`` drivers (11 and 10) and four new registers at most a
      spare ``BUFx2`` for hold. The changed paths keep at least +68.5 and
      +36.9 ps of setup and +29.1 and +24.6 ps of hold.
====  ========================================================================

The change in the RTL and the 2K derivative (release 1.3)
---------------------------------------------------------

The plan of release 1.3 (the change of release 1.2 taken into the RTL, and
``sgm_top_2k`` for rows of up to 2,048 pixels) was reviewed before its first
run against the requirements, the plans, the locked limits and testbench, the
macro's views and release 1.2. P1 and P2 come from the review of a power
plan that was withdrawn, and apply to the change in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The locked testbench becomes release 1.2's changed one (ID 0x5347_4D02
       in ``xcheck_tb.sv`` and four cases, the new cases ``zero`` and
       ``threshold_z``) before the tree holds it, so the lock and the bench
       fail on every landing until the change is in the RTL, and the patch
       of release 1.2 no longer applies to the locked files.
     - high
     - The change in the RTL lands in one piece with the project's copy of
       the locked files, the design descriptions with twelve runs, the
       configurations' entries and CI without the steps of release 1.2's
       change.
     - ``signoff lock`` and ``make ci`` on that landing.
   * - P2
     - With Z in the RTL, the planted fault of R7 (settings sampled per slot)
       no longer applies, since Z's lines sit in its context in the
       sequencer; ``crossings`` finds ``u_apb.zero`` unlisted, and the
       ``unread_input`` entry still names ``apb_pwdata[16]``.
     - high
     - The fault is written again on the folded sequencer (slots 1 to 3 take
       the pending settings, Z included), and both top configurations take
       the crossing and unread-input entries of release 1.2's change.
     - ``faults``, ``crossings`` and ``structure`` of ``sgm_top`` and
       ``sgm_top_1500``, with the rewritten fault failing ``race``.
   * - D1
     - The locked bench instantiates ``sgm_top`` as ``dut`` and sign-off's
       bench may neither override a parameter nor reach inside ``dut``, so a
       derivative built as a parameterized ``sgm_top`` fails the bench's
       ``dut`` item, and the locked cases expect ID 0x5347_4D02 and refuse
       W = 2,047. A testbench assertion on the tiles' saturated column
       cannot be written.
     - high
     - ``sgm_top_2k`` is a top module of its own on the shared body. Its
       benches are copies of the locked ones that differ in the top's name
       and the ID alone, written by ``scripts/derive_benches.py``, with their
       own case folder. The saturation is an assertion in the RTL.
     - ``signoff run`` of ``sgm_top_2k`` and of ``sgm_top`` with ``lock``,
       ``design`` and ``bench``; ``make derived-benches``.
   * - D2
     - The project's X check reads ID first and fails unless it is
       0x5347_4D02, and the X, scan and latency benches name ``sgm_top``, so
       none of them elaborates on the derivative's netlists.
     - high
     - The derivative's copies of those benches come from the same
       generator, and a planted fault makes the derivative read 0x5347_4D02,
       which its X check must fail.
     - ``make xcheck-2k``, ``top-scan-2k``, ``latency-2k`` on the
       synthesized and final netlists, and the fault in ``check-faults-2k``.
   * - D3
     - The bench has twelve runs after the change, sign-off's maximum, so
       W = 2,048 runs cannot be added; frames at 2,048 fit beside some runs
       but not beside ``race`` or ``reset_core`` within 65,536 lines, and
       ``wide`` would grow to 16,384 pixels at a 2,048 reset.
     - medium
     - The derivative keeps the twelve released names: ``wide`` carries
       W = 2,048 and 2,047 across every bank boundary and the 1,023/1,024
       column, ``frames`` changes W between frames, ``apb`` writes WIDTH at
       127, 128, 2,047, 2,048 and 2,049 and reads the derivative's ID, and
       runs that relied on the 1,024 reset write WIDTH.
     - ``design`` (runs) and ``bench`` (time) of ``sgm_top_2k``; coverage of
       banks 4 to 7 and the saturation.
   * - D4
     - The plan held every requirement for the derivative in about 616 by
       530 um (1.16:1), while the requirements give the top 1.8:1, which with
       the doubled register file needs about 954 by 530 um, a third of it
       empty.
     - high
     - The 1.8:1 outline stays the target of ``sgm_top`` and
       ``sgm_top_1500``, the block's place in the camera chip. The
       derivative is for another chip, so its outline is its own, the
       smallest that closes, long west to east, fixed in the specification
       at its RTL freeze and then locked as a die-area goal.
     - ``goals`` of ``sgm_top_2k`` once the outline is locked; ``make
       ci-floorplan-2k``.

Status of release 1.3
~~~~~~~~~~~~~~~~~~~~~

Results in release 1.3's clean rebuild (``runs/release_1_3.rst``), with the
derivative's attempts in ``runs/derivative_2k.rst``.

====  ========================================================================
id    result
====  ========================================================================
P1    The change in the RTL landed in one commit (fc2dd8e) with the project's
      copy of the locked files, the four design descriptions with twelve
      runs and CI without the change's steps; ``signoff lock`` passes on it
      and on every later commit, and ``make signoff-record`` on that commit
      gave SIGNOFF PASS for the four released configurations.
P2    The fault of R7 is written again on the sequencer that holds Z (and
      again on the parameterized one); it fails ``race`` on ``sgm_top`` and
      ``sgm_top_1500`` and on the derivative's ``race``. ``crossings`` and
      ``structure`` pass on both tops with ``u_apb.zero`` listed and
      ``apb_pwdata[16]`` read.
D1    ``sgm_top_2k`` is a module of its own; its sign-off passes ``lock``,
      ``design`` and ``bench`` with benches that ``make derived-benches``
      holds to the locked ones, and so does ``sgm_top``'s. The saturation
      is an assertion in the sequencer, which the derivative's ``wide`` and
      ``frames`` runs cross.
D2    ``make xcheck-2k``, ``top-scan-2k`` and ``latency-2k`` pass on the
      derivative's synthesized and final netlists, and the X check fails on
      the netlist copy that reads the released ID.
D3    The derivative's twelve runs keep the released names; ``wide`` and
      ``frames`` carry W = 2,048 and 2,047 across every bank boundary, the
      largest run has 34,322 lines, and sign-off's coverage of the
      derivative is 100% of lines and branches. The derivative's sign-off
      plants a fault that wraps the tiles' column at 1,024 (the assertion
      bent to match) and one that aliases banks 4 to 7 onto 0 to 3, and each
      must fail ``wide``.
D4    The derivative's outline, 616.464 by 532.440 um, is fixed in the
      specification and held by a die-area goal in its configuration, which
      passes; ``make ci-floorplan-2k`` checks it against the floorplan's rules.
====  ========================================================================

Review of the release 1.3.1 plan
--------------------------------

The plan of release 1.3.1 (the derivative's outline locked, its SRAM leads
and setup margins brought off the edges of their windows, the released tops
shown unchanged) was reviewed once before its first change against the
requirements, the plans, the locked limits and the released project of
release 1.3. The die-area goal's name and range, the order of its landing and
the derivative's case generator held. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The SRAMs' leaf buffers are built in L cells and the trim's one step
       reaches the last flavour, so a trim with headroom left asks the tree
       alone to hold all 64 SRAMs at 42 to 58 ps, while single SRAMs move
       between the tree stage's estimate and the routed wires and the tree's
       one target leaves whole columns near either edge.
     - high
     - Each SRAM's lead is measured and corrected at the tree stage on
       globally routed clock nets, behind a setting of the derivative alone;
       the trim after routing takes at most one flavour step, and the record
       lists each SRAM's cell.
     - The derivative's tree check on global routes and flat timing at FF:
       every SRAM within 42 to 58 ps in the routed, extracted layout.
   * - H2
     - The derivative's register clocks come about 140 ps later than
       ``sgm_top``'s at SS, so on-chip variation takes more; the worst
       sign-off path ``in_right[19]`` is limited by hold, so moving pins or
       input registers does not reach +10 ps, and the worst flat path is
       ``u_input.frame_start`` to ``u_sequencer.threshold[1]``, not loop
       stage 2 as the README says.
     - high
     - Compare hold-buffer delay and clock offsets with ``sgm_top`` first;
       treat insertion delay, SRAM leads and input setup as one tree change,
       judged together on leads, stage 3, skew, hold and tile context; the
       README names the worst flat path as the report does.
     - Sign-off setup and flat setup of ``sgm_top_2k`` against +10 ps, with
       three recorded attempts if missed.
   * - H3
     - Taking the SRAMs out where a spare group is collected moves all eight
       register-file group means of ``sgm_top`` and ``sgm_top_1500``, and with
       them the picks, the clusters and the placement of the released tops.
     - medium
     - Members without a register clock pin are skipped only where the
       nearest member is chosen; the mean keeps its members.
     - Identical spare reports of both released tops at placement,
       ``tile-unchanged`` and ``top-unchanged``.
   * - H4
     - Only the tiles have committed hashes, and the derivative runs on
       ``sgm_top``'s scripts, so a change for the derivative rebuilds both
       released tops with nothing to show whether they changed.
     - high
     - Hash both grades' released top views at release 1.3's commit first,
       add ``top-unchanged`` with a planted fault, and put every derivative
       change behind a derivative setting.
     - ``top-unchanged`` and its fault in ``make signoff``.
   * - H5
     - The hand-off check excerpts in ``runs/signoff/`` were release 1.0.1's
       (864 arcs) while the README quotes 868 arcs; moving only release
       1.2's excerpts would leave them stale.
     - medium
     - ``make signoff-excerpts`` writes the hand-off check of every
       configuration; release 1.2's excerpts move under a folder that names
       it.
     - The release rebuild's ``runs/signoff/`` against the README.

Status of release 1.3.1
~~~~~~~~~~~~~~~~~~~~~~~

Results in release 1.3.1's clean rebuild (``runs/release_1_3_1.rst``), with
the derivative's attempts in ``runs/derivative_2k.rst``.

====  ========================================================================
id    result
====  ========================================================================
H1    The derivative's tree stage aims each SRAM's lead at FF on globally
      routed clock nets by its own leaf buffer's size and flavour
      (``sram_lead_aim`` in its settings); the trim after routing took one
      leaf one flavour, and flat timing at FF gives every SRAM 43.1 to
      56.1 ps. Each SRAM's leaf cell is listed in
      ``runs/signoff/sram_leaves_2k.txt``.
H2    The paths were read against ``sgm_top`` before the first change
      (``runs/derivative_2k.rst``); the tree in SLVT cells and the aimed
      leads, judged together, give sign-off setup +19.0 ps, flat setup
      +15.0 ps, hold +8.3 ps at sign-off and +3.0 ps flat at FF, every loop
      segment inside its budget (stage 2 +7.4 ps the least), skew 90.5 ps
      and tile context passing. The README names each top's worst flat path
      as the flat timing report does.
H3    The spare-cell procedure skips members without a register clock pin
      where it picks the nearest, and the mean keeps every member; both
      released tops' spare reports at placement are identical to release
      1.3's, and ``tile-unchanged`` and ``top-unchanged`` pass.
H4    ``runs/top_1_3.sha256`` holds both grades' released top views from
      release 1.3's clean rebuild; ``make top-unchanged`` and its fault run
      in ``make signoff``, and CI compares the final DEF, netlist and
      parasitics (``make top-unchanged-final``). Every change of the
      derivative sits behind a setting whose default leaves the released
      tops as they were.
H5    ``make signoff-excerpts`` writes the hand-off check of every level and
      grade from the same build as the other excerpts; release 1.2's
      changed tops' excerpts are in ``runs/signoff/release_1_2``.
====  ========================================================================
