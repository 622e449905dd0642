# Oise-SGM

Oise-SGM is the semi-global-matching disparity engine of a stereo camera chip.
It takes one left and one right 48-bit census descriptor per clock in
four-row wavefront order and returns one disparity per clock in the same order,
14 cycles later, in ASAP7. Sixteen copies of one hardened tile (`sgm_tile`, six
disparities each) aggregate matching costs along four paths, and the top
(`sgm_top`) holds the loop's reduction network, the winner tree, the band
sequencer, a stream register file of 32 SRAMs and the APB registers. It comes
in two speed grades of the same RTL, built from one tree: 1.4 GHz (714 ps,
`sgm_tile` and `sgm_top`) and 1.5 GHz (666 ps, `sgm_tile_1500` and
`sgm_top_1500`, built with `GRADE=1500` or any target's `-1500` twin). The
grades have the same ports, signal pins, outlines and latency, so either drops
in for the other; from release 1.2 the 1.5 GHz top's M9 supply straps, and so
its bump landing, are its own (`doc/integration.rst`). A derivative for
sensors up to 2,048 pixels wide, `sgm_top_2k`, is built from the same tree on
the 1.4 GHz tiles, with 64 SRAMs and an outline of its own.

Release 1.3.1 is commit 0f4f0ba, the commit that its clean rebuild ran on. It
makes the derivative `sgm_top_2k` ready for hand-off to its chip, with no RTL
change and no function added. The derivative's outline is a locked goal
(328,000 to 328,400 um2). Its clock tree is built in SLVT cells, which cuts
the tree builder's latency by about 157 ps at SS, to below `sgm_top`'s, and each SRAM's
clock lead is aimed at the tree stage on globally routed clock nets by the
size and flavour of its own leaf buffer. Its sign-off setup went from +2.1 to
+19.0 ps and its flat setup from +5.1 to +15.0 ps, and every SRAM leads its
column's stage registers by 43.1 to 56.1 ps at FF, with the trim after
routing taking one leaf one flavour. The spare-cell procedure no longer takes
an SRAM as a group's anchor. Both grades' released tops and tiles are
byte-identical to release 1.3's (`make top-unchanged`, `make
tile-unchanged`). A clean rebuild of 0f4f0ba (a fresh clone next to the locked
limits, `build/` linked to an empty folder, an empty home folder, `make
signoff`) gave SIGNOFF PASS for `sgm_tile`, `sgm_top`, `sgm_tile_1500`,
`sgm_top_1500` and `sgm_top_2k`, with the lock, the outline goals, the
planted faults and the record checked, and passed all 75 project steps, in
2 hours 41 minutes (`runs/release_1_3_1.rst`). The derivative's
attempts are in `runs/derivative_2k.rst`; what stays open is listed below
the targets.

Release 1.3 is commit 477303b, the commit that its clean rebuild ran on. It takes release 1.2's change into the RTL
and builds, from the same tree, the derivative `sgm_top_2k` for sensors up
to 2,048 pixels wide. RTL freeze: `rtl/` holds the change of release 1.2
(bit 16 of THRESHOLD, Z, "invalid as zero", and ID 0x5347_4D02), because the
RTL is the database of record from release 1.3 on and release 1.2's
metal-only patch was meant to be taken into it; the model, the testbench,
the cases and the specification hold it too, and with Z = 0 the engine is
release 1.1's cycle for cycle. Both grades' tops are laid out again from this
RTL with release 1.2's flow and spare-cell rule, and the tiles' layouts and
views are release 1.2's, byte for byte (`make tile-unchanged`). The change
landed in one commit, fc2dd8e. The scripts of release 1.2's metal-only change
stay as a kit for a later change (`eco/README.rst`); release 1.2 stays
buildable from its own commit.

`sgm_top_2k` has W from 128 to 2,048 (WIDTH [11:0], reset 2,048), a stream
register file of 64 SRAMs in 8 banks a column, ID 0x5347_4B02, the 16 tiles
of the 1.4 GHz grade unchanged, and every port, register, latency and timing
target of `sgm_top`. Both tops are modules of their own on one RTL body, and
`sgm_top`'s synthesized netlists are byte-identical to those before the sizes
became parameters. Its outline is its own, for another chip: 616.464 by
532.440 um, with a second SRAM row outside the first on each side
(specification, sections "Derivative for 2,048-pixel rows" and "Floorplan of
the derivative"; `runs/derivative_2k.rst` for the floorplan's reasons and
attempts).

![routed derivative](doc/images/sgm_top_2k.png)

Release 1.3's clean rebuild (a fresh clone of 477303b next to the locked
limits, `build/` linked to an empty folder, an empty home folder, `make
signoff`) gave SIGNOFF PASS for `sgm_tile`, `sgm_top`, `sgm_tile_1500`,
`sgm_top_1500` and `sgm_top_2k`, with the lock, the outline goals, the
planted faults and the record checked, and passed all 73 project steps of
both grades and the derivative, in 2 hours 42 minutes. The run is recorded
in `runs/release_1_3.rst`, with a table for each top against release 1.2 and
the derivative against `sgm_top`, and with the first rebuild, of commit
9bcf5d6, whose one failed step (`make all` at 1.5 GHz asked for the
derivative, which has no 1.5 GHz grade) commit de08c84 fixed.

Release 1.2 is commit 5b5297d (`runs/release_1_2.rst`): Z of THRESHOLD made
on each grade's routed top in the metal layers alone, from spare cells, with
the RTL change held as a patch; its base is commits e09193f and 1cf8169.
Release 1.1 is commit f9c2f4b (`runs/release_1_1.rst`): both grades signed
off from one tree. Release 1.0.1 is commit 3ef99a4
(`runs/release_1_0_1.rst`). Chip integration finds the views, their checks
and what changed between releases in `doc/integration.rst`. The loop budget
of each grade with each segment's routed slack, the latency and the outlines
are in the specification (sections "Loop budget", "Loop budget of the 1.5 GHz
grade", "Floorplan" and "Floorplan of the derivative").

## Targets and results

Every figure is from release 1.3.1's clean rebuild, of commit 0f4f0ba; both
released tops and both tiles are release 1.3's layouts byte for byte, and so
are their figures. The report excerpts are in
`runs/signoff/` (no suffix for 1.4 GHz, `_1500` for 1.5 GHz, `_2k` for the
derivative): sign-off of each level, flat timing, tile context, latency,
scan, SLVT share, IR drop and the hand-off check of each level, all written
by `make signoff-excerpts` (with its -1500 and -2k twins) from the same
build. Release 1.2's changed tops keep theirs in `runs/signoff/release_1_2/`. The pictures are the routed derivative (above)
and, in `doc/images/`, both grades' routed tops, drawn without the power
grid.

| target | limit | `sgm_top` (1.4 GHz) | `sgm_top_1500` | `sgm_top_2k` (1.4 GHz) |
|---|---|---|---|---|
| core clock, setup at SS | 714 ps / 666 ps | flat (top with its 16 routed tiles) +14.2 ps, `u_tile_0/win_sum[1]` to `u_winner.group_sum[2]`; sign-off tile +2.7 ps, top +10.9 ps | flat +14.5 ps, `u_tile_9/g_path[1].u_path.path_costs[30]` to `u_tile_9/sums[43]`; sign-off tile +3.8 ps, top +19.3 ps | flat +15.0 ps, `u_tile_5/g_path[0].u_path.path_costs[16]` to `u_tile_5/sums[25]`; sign-off top +19.0 ps, `in_left[32]` to `u_input.left_1[32]` (tile as `sgm_top`) |
| hold at SS and FF | 0 ps | flat +19.2 ps SS, +3.0 ps FF; sign-off tile +3.0 ps, top +6.7 ps | flat +17.2 ps SS, +4.3 ps FF; sign-off tile +5.6 ps, top +5.3 ps | flat +19.6 ps SS, +3.0 ps FF; sign-off top +8.3 ps |
| loop budget, routed slack per segment (flat, SS, worst of 16 tiles) | each segment's budget | stage 1 +31.3, output share +19.4, stage 2 +4.6, stage 3 +41.0, input share +24.7, stage 4 +22.7 ps | stage 1 +26.0, output share +17.5, stage 2 +21.1, stage 3 +13.2, input share +24.9, stage 4 +19.8 ps against the grade's budget | stage 1 +31.4, output share +19.6, stage 2 +7.4, stage 3 +19.8, input share +25.4, stage 4 +22.7 ps |
| tile ports in the routed top | within the tile's constraints at SS and FF | every pin of the 16 tiles | every pin of the 16 tiles | every pin of the 16 tiles |
| latency | at most 22 cycles, constant | 14 cycles for every pixel on RTL, synthesized, mixed and final netlists, 48 of 48 runs | the same | the same, W up to 2,048 |
| throughput | 1.4 / 1.5 Gpixel/s | 1.000 pixel per cycle, 1.4006 Gpixel/s | 1.5015 Gpixel/s | 1.4006 Gpixel/s |
| skew across tiles and top | 120 ps | 101.6 ps SS, 69.3 ps FF | 92.8 ps SS, 68.4 ps FF | 90.5 ps SS, 71.4 ps FF |
| abutting tiles' clocks | 40 ps | 8.7 ps | 10.4 ps | 13.0 ps |
| SRAM clock lead | 40 to 60 ps at FF, each SRAM | 44.6 to 56.3 ps | 41.6 to 58.1 ps | 43.1 to 56.1 ps, outer rows included; each SRAM's leaf cell in `runs/signoff/sram_leaves_2k.txt` |
| SLVT share | at most 25% | tile 9.8%, top's own cells 10.5%, whole design 9.9% | tile 9.5%, top 23.1%, whole 11.8% | tile 9.8%, top 13.5%, whole 10.6% |
| static IR drop | 3% per rail; tile 0.5%, top 2.5% (1.4 GHz) and 0.45%, 2.55% (1.5 GHz) | tile 0.36%/0.36%, top 2.31%/2.36% (VDD/VSS); sum 2.67%/2.72% | tile 0.37%/0.42%, top 2.38%/2.44%; sum 2.76%/2.86%; the top's VSS share has 0.11% to spare | tile as `sgm_top`, top 2.30%/2.24%; sum 2.66%/2.60% |
| power at the workload | reported | top 485.1 mW (est.), tile 14.86 mW | top 521.1 mW (est.), tile 15.94 mW | top 710.1 mW (est.; 64 SRAMs charged 3 mW each) |
| outline | tile 3,100 to 3,130 um2 square; top 210,000 to 211,100 um2, 1.8:1 (locked); derivative 328,000 to 328,400 um2 (locked) | tile 55.728 x 56.160 um; top 616.464 x 342.360 um, 211,052.6 um2 | the same dies and signal pins | 616.464 x 532.440 um, 328,230.1 um2 (goal 328,000 to 328,400 um2) |
| channels between tiles | at most 10 um | 8.208 um | 8.208 um | 8.208 um |
| routing layers | tile M1-M5, top M1-M7 | tile M2-M5, top M2-M7 signals, supplies to M9; 0 router violations | the same | the same |
| scan | every flop on a chain | tile 1 chain of 3,163 flops; top 17 chains (79 to 3,624 flops through tiles and top, the last on `apb_clk`); shift simulation passes on the final netlists | the same chains | 17 chains, each starting and ending on a top flop beside its ports; shift simulation passes |
| spare cells | about 1.5% of each level, a tenth flip-flops | tile 9 clusters, 198 cells (1.7%); top 49 clusters, 1,078 cells (3.0%) | the same rule and counts | 71 clusters, 1,562 cells (2.7%) |
| cells | about 275,000 as placed | 248,695 placed (16 x 12,863 tile, 42,887 top) plus 32 SRAMs | 252,160 placed (16 x 13,107 tile, 42,448 top) plus 32 SRAMs | 264,549 placed (58,741 top) plus 64 SRAMs; 30,040 synthesized top cells against the plan's 31,000 |
| hand-off views | GDS, LEF, SS/TT/FF models, netlist, SPEF, SDC | both levels read back; tile model within 0.29 ps SS and 0.18 ps FF over 2,428 arcs, top within 1.03 ps SS and 0.77 ps FF over 868 arcs | both levels read back; tile model within 0.28 ps SS and 0.17 ps FF, top within 0.72 ps SS and 0.47 ps FF over 868 arcs; footprint and signal pins equal to the 1.4 GHz views | read back; top within 0.88 ps SS and 0.53 ps FF over 868 arcs |
| mutants and coverage | sign-off's bars | tile 28 of 30, 16 of 20; top 29 of 30, 20 of 20; 100% lines and branches | the same | top 29 of 30, 19 of 20 (control mutant 94, proved equivalent in release 1.3's run, survived); 100% lines and branches |
| proof of the top against its RTL | equivalent | equivalent | equivalent | equivalent |
| sign-off | SIGNOFF PASS | tile and top PASS | tile and top PASS | PASS |

Continuous integration (`make ci`, called by `.ci/run`) covers what the
section Building lists: the model, the testbench with coverage and mutants,
both grades' tiles and tops to their final stage with the flow gates and the
floorplan, early, proof, netlist, scan, SLVT, flat-timing and tile-context
checks, and the derivative through synthesis, its testbench, its placed
floorplan and the comparison of its benches and constraints with the
released ones. It leaves to `make signoff` the sign-off runs themselves, the
1.5 GHz grade's proofs and netlist simulations but scan, the derivative's
mutants (its body's RTL is the released top's, whose mutants CI runs), the
derivative's layout past placement and every check of it there, the IR sums, the hand-off
views, the rest of the comparison of the released tops and tiles with their
committed hashes (`make top-unchanged` and `make tile-unchanged`: the GDS and
hand-off views, which CI does not build) and the checks on bad inputs but
tile context's; CI compares both grades' final top DEF, netlist and
parasitics with those hashes (`make top-unchanged-final`). The last rehearsal, on a clean clone of the
release commit 0f4f0ba with an empty home folder beside the release
rebuild's first half hour, took 24 minutes 15 seconds (`ci: 35 passed, 0
failed`, no open step).

Open and unchecked:

- The derivative's lowest SRAM lead at FF is 43.1 ps, 1.1 ps inside the
  42 ps that the release aimed at, and 26 of its 64 SRAM leaves stay in the
  fastest flavour that the tree builder gave them, so the trim can only take
  those leads down. On global routes a lead moved by up to 5.7 ps more than
  the timer had predicted from one round to the next, and the routed leads
  came up to 7 ps below those on global routes where the leaf is a BUFx4f,
  so the aim at the tree stage holds the leads to a few picoseconds, not to
  a tenth.
- The derivative's saturated tile column and its banks 4 to 7 are shown by
  the assertion in the RTL, by sign-off's full line and branch coverage and
  by two planted faults in the derivative's sign-off configuration
  (`tests/faults/tile_column_wraps.patch`, the column wrapping at 1,024 with
  the assertion bent to match, and `tests/faults/upper_banks_alias.patch`,
  banks 4 to 7 aliased onto 0 to 3), each of which must fail `wide`; a
  `signoff run --only faults` of the derivative saw both fail it.
- The 1.5 GHz top's VSS drop is 2.44% against its 2.55% share (sum with the
  tile 2.86% against 3%), a margin of 0.11%. The drop at the tiles follows
  the distance from each tile's centre, where the analysis draws its
  current, to the top's nearest M6 strap; M6 at half pitch was tried and
  moved the SRAM lead out of its window, so that margin is what the wider
  M8/M9 mesh gave. The 1.4 GHz top's VSS drop is 2.36% against 2.5%.
- The 1.5 GHz top's M8/M9 straps (2.0 um at 6.0 um) differ from the 1.4 GHz
  top's (1.6 um at 5.4 um), so a chip's bump landing on the M9 supply pins
  is made for one grade; the derivative's M6 and M8 straps stand 3.24 um off
  the released offsets.
- The tops' spare cells are 3.0% of their placed cells against the plan's
  1.5%, because the rule's 60 um grid and its module clusters need 49
  clusters over the top's strips (71 in the derivative, 2.7% of its cells).
- The scripts of release 1.2's metal-only change are kept as a kit, but no
  step of `make ci` or `make signoff` runs them now.
- The placed count of the released tops is 10% under the specification's
  275,000 at both grades. The size follows from six disparities a tile,
  which the 32 SRAMs fix (`runs/sizing.rst`), so it is reported, not padded.
- The top's results move by several picoseconds, and its SRAM lead by up to
  20 ps, from one setting to the next (`runs/spare_cells.rst`,
  `runs/grade_1500.rst`, `runs/derivative_2k.rst`), so its margins are what
  one run gave, not a trend.
- The tile context margins are small on the hold side (0.3 ps at FF), and
  the check has no tolerance.
- Antenna stands N/A: ASAP7's LEFs carry no antenna rules. Sign-off's drc ran
  on a sample of the top's windows. ASAP7 has no LVS deck, so the GDS's metal
  and vias were traced to the cells' pins.
- The SRAMs have typical Liberty only, with a 10% derate at every corner, so
  every SS and FF figure of the tops is an estimate.
- Mutants: the top's survivor 12 (`runs/mutant_12.rst`) and the tile's
  survivors 26, 29, 97, 98, 102 and 112 are analysed in the run records
  (`runs/cut_frame.rst` for 26); each was planted by hand and run through all
  ten runs with no output changed, and none has a formal proof. The
  derivative's one survivor, mutant 13, is the same inverted clock at tile
  14's register-file input gate (`runs/mutant_13_2k.rst`): planted by hand
  and run through all twelve of its runs, it changed no output, since it
  moves only when that gate loads, by half a cycle; its cases leave no gap
  there, and it has no formal proof either. The derivative's control mutant
  94 (`u_reset.u_core_sync.stage_2` stuck at 1 in the logic of
  `u_input.frame_start`), which release 1.3's run proved equivalent,
  survived release 1.3.1's rebuild (19 of 20 control mutants), while the same
  run proved mutant 17, the same change in another draw, equivalent; it was
  not analysed apart.

## Building

`make` rebuilds every result from the committed files into `build/`: synthesis,
layout stages, views and GDS of each level (`make tile`, `make top`, or a
single stage such as `make top-place`). Each 1.5 GHz result lies under
`build/grade_1500/`, and every target has a twin with the suffix `-1500`
(`make tile-1500`, `make flat-timing-1500`). The derivative `sgm_top_2k`
builds under `build/sgm_top_2k/` with the scripts of `flow/sgm_top` and its
own settings in `flow/sgm_top_2k/config.tcl`, and every top-level target has
a twin with the suffix `-2k` (`make top-2k`, `make flat-timing-2k`), which
runs on the derivative in folders of its own (`build/checks/2k`,
`build/handoff/2k`, `build/sim/2k`).

`make ci` runs what continuous integration runs, and `.ci/run` installs what
it needs and calls it: the model's tests, the testbench, its coverage and
mutants of the 1.4 GHz tile and top, the bench on the illegal stream, both
grades' tiles and tops to their final stage with the flow gates, the
floorplan check, the early sign-off checks, both proofs of equivalence,
latency and X check on the netlists, scan, SLVT share, flat timing and tile
context, and the derivative through synthesis, its testbench runs
(`make sim-2k`), its sign-off bench and coverage (its mutants run in
`make signoff`), its placed
floorplan with the floorplan check and the early checks, and the comparison
of its benches and constraints with the released ones. The sign-off runs,
the IR sums, the hand-off views, the faults of the project's checks (tile
context's aside), and the
derivative's layout past placement with every check of its top run only in
`make signoff`.

`make signoff` builds every level to GDS, runs the sign-off command on the
tile and then the top of each grade and then on the derivative, and then the
project's own checks of each (flat timing, the tile ports' context in the
routed top, latency, X and scan simulations, equivalence, SLVT share,
floorplan, flow gates, the IR drop of both levels, the hand-off views, the
testbench on an illegal stream, the tiles against release 1.2's layouts and
each check on a bad input), and names the steps that failed; `make
signoff-grade GRADE=1500` runs one grade's steps alone. A step that cannot
pass yet stands in `runs/open_steps`; sign-off's own open items stand in the
locked `tb/pending`. `make top-congestion` draws the placed top's congestion
map. `make signoff-record` runs `make signoff` and renews
`runs/signoff.csv`, which every later run is compared with. `make handoff`
builds the views that chip integration receives into `build/handoff/`
(`build/grade_1500/handoff/` for `make handoff-1500`, `build/handoff/2k/` for
`make handoff-2k`), `make handoff-check` reads them back, and `make
grade-views` compares the two grades' views. The scripts of release 1.2's
metal-only change stay as a kit for a later one (`eco/README.rst`, `make
signoff-change ECO_PATCH=...`). The flow needs the installed sign-off command
`signoff` and the tools named in `tools/README.rst`, which also says which
tool runs each step.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the tile, both tops and their shared body |
| `tb/`, `tests/cases/`, `tests/illegal/` | testbench, its generated cases and the illegal stream case |
| `tb/sgm_top_2k/`, `tests/cases_2k/` | the derivative's benches (generated from the locked ones) and cases |
| `model/` | bit-exact reference model and the case generator |
| `eco/` | the kit of a metal-only change (release 1.2's, now in the RTL) |
| `constraints/` | SDC of each level, both modes in one file |
| `flow/` | layout scripts and settings of each level |
| `signoff/` | sign-off configurations and locked limits |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
