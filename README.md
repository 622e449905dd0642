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
its bump landing, are its own (`doc/integration.rst`).

![routed top](doc/images/sgm_top.png)

RTL freeze: `rtl/` holds the change of release 1.2 (Z of THRESHOLD, ID
0x5347_4D02) from release 1.3 on, because the RTL is the database of record
and the metal-only patch of release 1.2 was meant to be taken into it. The
model, the testbench, the cases and the specification hold it as well, and
both grades' tops are laid out again from this RTL with release 1.2's flow
and spare-cell rule; the tiles' RTL and layouts are release 1.2's, byte for
byte. The scripts of the metal-only change stay as a kit for a later change
(`eco/README.rst`). Release 1.3 is in progress; the figures below are
release 1.2's until its rebuild.

Release 1.2 is commit 5b5297d. It gives THRESHOLD (0x008) a bit 16, Z
("invalid as zero"): an invalid pixel of a frame with Z set leaves with
disparity and cost 0, its valid flag and markers unchanged, and ID reads
0x5347_4D02. With Z = 0 the engine is release 1.1's cycle for cycle, and the
latency stays 14 cycles. The release comes in two steps on both grades. The
base puts spare cells into both levels and closes them again with release
1.1's function, RTL and testbench: commit e09193f for both grades, and
commit 1cf8169, which closes the 1.5 GHz grade again with faster tile scan
outputs and a wider M8/M9 mesh (`runs/spare_cells.rst`). The change is made
on each grade's routed base top in the metal layers alone, from 100 and 95
of the top's 882 spare cells (`make eco`, `make eco-1500`, and
`runs/eco_1_2.rst`): the RTL, model, testbench and case changes are the
patch in `eco/`, which make applies to a copy, and the changed tops sign off
as `sgm_top_eco` and `sgm_top_1500_eco`. RTL freeze: `rtl/` is the base,
release 1.1's RTL unchanged since commit d32b431; the change lives in `eco/`.

A clean rebuild of the release (a fresh clone next to the locked limits,
`build/` linked to an empty folder, an empty home folder, `make signoff`)
gave SIGNOFF PASS for `sgm_tile`, `sgm_top`, `sgm_tile_1500`,
`sgm_top_1500`, `sgm_top_eco` and `sgm_top_1500_eco`, with the lock, the
outline goals, the planted faults, `frozen` and the record checked. Of the
project checks of both grades for the base and the change, 101 passed, none
failed and 2 stayed open (2 hours 31 minutes): the project's own proof of
each changed top ends without an answer, and an open-tool proof stands in
for that step and passes (`signoff/pending`). The run is recorded in `runs/release_1_2.rst`, with a
table for each grade against release 1.1. The rebuild and the CI rehearsal
ran on commit e3bf684, whose tree 5b5297d keeps unchanged (only the commit
message was reworded).

Release 1.1 is commit f9c2f4b (`runs/release_1_1.rst`): both grades signed
off from one tree, 49 of 49 project steps. Release 1.0.1 is commit 3ef99a4
(`runs/release_1_0_1.rst`). Chip integration finds the views, their checks
and what changed between releases in `doc/integration.rst`. The loop budget
of each grade with each segment's routed slack, the latency and both
outlines are in the specification (sections "Loop budget", "Loop budget of
the 1.5 GHz grade" and "Floorplan").

## Targets and results

Every figure is from release 1.2's clean rebuild, for the base and, after
the slash, the change. The report excerpts are in `runs/signoff/` (no suffix
for 1.4 GHz, `_1500` for 1.5 GHz, `_eco` for the change): sign-off at both
levels, flat timing, tile context, latency, scan, SLVT share and IR drop. The
picture is the routed 1.4 GHz top, drawn without the power grid;
`doc/images/` also holds the 1.5 GHz top and both changed tops.

| target | limit | 1.4 GHz grade (base / change) | 1.5 GHz grade (base / change) |
|---|---|---|---|
| core clock, setup at SS | 714 ps / 666 ps | flat (top with its 16 routed tiles) +14.1 / +13.9 ps; sign-off tile +2.7 ps, top +45.1 / +45.4 ps | flat +14.5 / +14.5 ps; sign-off tile +3.8 ps, top +26.4 / +26.4 ps |
| hold at SS and FF | 0 ps | flat +19.6 ps SS, +3.0 ps FF (both); sign-off tile +3.0 ps, top +9.7 / +9.7 ps | flat +23.9 ps SS, +6.9 ps FF (both); sign-off tile +5.6 ps, top +9.2 / +9.3 ps |
| loop budget, routed slack per segment (flat, SS, worst of 16 tiles) | each segment's budget | stage 1 +31.3, output share +19.6, stage 2 +33.3 / +33.4, stage 3 +22.9 / +22.3, input share +25.0, stage 4 +22.7 ps | stage 1 +26.1, output share +17.4, stage 2 +18.1, stage 3 +41.8 / +41.6, input share +24.5, stage 4 +19.8 ps against the grade's budget |
| tile ports in the routed top | within the tile's constraints at SS and FF | every pin of the 16 tiles, base and change | every pin of the 16 tiles, base and change |
| latency | at most 22 cycles, constant | 14 cycles for every pixel on RTL, synthesized, mixed and final netlists (40 of 40 runs; the change 48 of 48 with its Z cases) | the same (40 of 40, 48 of 48) |
| throughput | 1.4 / 1.5 Gpixel/s | 1.000 pixel per cycle, 1.4006 Gpixel/s | 1.000 pixel per cycle, 1.5015 Gpixel/s |
| skew across tiles and top | 120 ps | 95.5 ps SS, 70.2 / 69.8 ps FF | 96.6 / 96.5 ps SS, 65.6 ps FF |
| abutting tiles' clocks | 40 ps | 8.9 ps | 9.7 ps |
| SRAM clock lead | 40 to 60 ps at FF | 41.5 to 54.0 ps | 46.5 to 57.9 ps |
| SLVT share | at most 25% | tile 9.8%, top's own cells 9.6%, whole design 9.7% (both) | tile 9.5%, top's own cells 17.3%, whole design 10.8% (both) |
| static IR drop | 3% per rail; tile 0.5%, top 2.5% (1.4 GHz) and 0.45%, 2.55% (1.5 GHz) | tile 0.36%/0.36%, top 2.31%/2.36% (VDD/VSS); sum 2.67%/2.72% (both) | tile 0.37%/0.42%, top 2.38%/2.44%; sum 2.76%/2.86% (both); the top's VSS share has 0.11% to spare |
| power at the workload | reported | top 485.3 / 485.4 mW (est.), tile 14.86 mW | top 521.8 / 521.9 mW (est.), tile 15.94 mW |
| tile outline | 3,100 to 3,130 um2 (locked goal), square | 55.728 x 56.160 um, 3,129.7 um2 | the same die |
| top outline | 210,000 to 211,100 um2 (locked goal), 1.8:1 | 616.464 x 342.360 um, 211,052.6 um2 | the same, with the same signal pins |
| channels between tiles | at most 10 um | 8.208 um | 8.208 um |
| routing layers | tile M1-M5, top M1-M7 | tile M2-M5, top M2-M7 signals, supplies to M9; 0 router violations | the same |
| scan | every flop on a chain | tile 1 chain of 3,163 flops, top 17 chains (3,621 to 3,623 flops through tiles and top, 78 on `apb_clk`); shift simulation passes on the final netlists, base and change | the same chains; shift simulation passes |
| spare cells | about 1.5% of each level, a tenth flip-flops | tile 9 clusters, 198 cells (1.7%); top 49 clusters, 1,078 cells (3.0%); the change uses 100 of the top's 882 | the same rule and counts; the change uses 95 |
| cells | about 275,000 as placed | 248,262 placed (16 x 12,863 tile, 42,454 top) plus 32 SRAMs | 250,497 placed (16 x 13,107 tile, 40,785 top) plus 32 SRAMs |
| hand-off views | GDS, LEF, SS/TT/FF models, netlist, SPEF, SDC | both levels read back; tile model within 0.29 ps over 2,428 arcs, top within 0.70 ps SS and 0.51 ps FF over 864 arcs (change 0.69 and 0.51 ps over 868); the change's abstract and model pins equal the base's | both levels read back; tile model within 0.28 ps SS and 0.17 ps FF, top within 1.13 ps SS and 0.76 ps FF (change 1.14 and 0.77 ps over 868 arcs); footprint and signal pins equal to the 1.4 GHz views |
| mutants and coverage | sign-off's bars | tile 28 of 30, 16 of 20; top 29 of 30, 20 of 20 (change the same); 100% lines and branches | the same |
| sign-off | SIGNOFF PASS | tile, top and changed top PASS | tile, top and changed top PASS |

Continuous integration (`make ci`, called by `.ci/run`) runs the model tests,
sign-off's lock, design, testbench, coverage and mutant checks at both levels,
the testbench in the simulator, the illegal stream, both levels of both grades
through layout to the final stage held to the flow gates, the floorplan
checks of both grades, sign-off's early checks, both equivalence proofs, the
netlist latency, X and scan checks, the SLVT share and flat timing and tile
context of both grades, and the 1.4 GHz change to its final stage with its
flow gate, source checks and proofs. It leaves to `make signoff` the sign-off
runs themselves, the 1.5 GHz grade's proofs and netlist simulations but scan,
the 1.5 GHz change, the IR sum, the hand-off views and the checks on bad
inputs. The last rehearsal, on a clean clone of the release with an empty home
folder beside the release rebuild, took 24 minutes 56 seconds (`ci: 31
passed, 0 failed`, 1 open step listed in `signoff/pending`).

Open and unchecked:

- The project's own proof of each changed top ends without an answer
  (exit 2), after every set-up tried (`runs/eco_1_2.rst`). Yosys with ABC's
  `dprove` proves the same netlists equal and finds a planted patch fault;
  its verdict rests on ABC's induction, which nothing checks again.
- The 1.5 GHz top's VSS drop is 2.44% against its 2.55% share (sum with the
  tile 2.86% against 3%), a margin of 0.11%. The drop at the tiles follows
  the distance from each tile's centre, where the analysis draws its
  current, to the top's nearest M6 strap; M6 at half pitch was tried and
  moved the SRAM lead out of its window, so that margin is what the wider
  M8/M9 mesh gave. The 1.4 GHz top's VSS drop is 2.36% against 2.5%.
- The 1.5 GHz top's M8/M9 straps (2.0 um at 6.0 um) differ from the 1.4 GHz
  top's (1.6 um at 5.4 um), so a chip's bump landing on the M9 supply pins
  is made for one grade.
- The top's spare cells are 3.0% of its placed cells against the plan's
  1.5%, because the rule's 60 um grid and its module clusters need 49
  clusters over the top's strips (`runs/spare_cells.rst`).
- The change's own timing judges the base paths that share a net which the
  change reads only as the whole top's worst slack and in flat timing.
- The placed count is 10% under the specification's 275,000 at both grades.
  The size follows from six disparities a tile, which the 32 SRAMs fix
  (`runs/sizing.rst`), so it is reported, not padded.
- The top's results move by several picoseconds, and its SRAM lead by up to
  20 ps, from one setting to the next (`runs/spare_cells.rst`,
  `runs/grade_1500.rst`), so its margins are what one run gave, not a trend.
  A clock lead on the stream input registers, which would let the top meet
  their hold with the clock instead of hold buffers, was tried at 1.5 GHz
  and moved the SRAM lead out of its limit; it is not used, and those paths
  keep up to five hold buffers.
- The tile context margins are small on the hold side (0.3 ps at FF), and
  the check has no tolerance.
- The chain check failures of two 1.0.1 trials were reproduced four times
  and were the check's fault; two of the logged failures (chain 4, and the
  run with a 30 ps setup margin) were not reproduced, since their settings
  were not kept.
- Antenna stands N/A: ASAP7's LEFs carry no antenna rules. Sign-off's drc ran
  on a sample of the top's windows. ASAP7 has no LVS deck, so the GDS's metal
  and vias were traced to the cells' pins.
- The SRAMs have typical Liberty only, with a 10% derate at every corner, so
  every SS and FF figure of the top is an estimate.
- Mutants: the top's survivor 12 (`runs/mutant_12.rst`) and the tile's
  survivors 26, 29, 97, 98, 102 and 112 are analysed in the run records
  (`runs/cut_frame.rst` for 26); each was planted by hand and run through all
  ten runs with no output changed, and none has a formal proof.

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
(`make sim-2k`), its sign-off bench, coverage and mutants, its placed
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
