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
grades have the same ports, pins, outlines and latency, so either drops in for
the other.

![routed top](doc/images/sgm_top.png)

Release 1.2 is under way and is not signed off as a whole. It gives
THRESHOLD (0x008) a bit 16, Z: an invalid pixel of a frame with Z set leaves
with disparity and cost 0, and ID reads 0x5347_4D02. It comes in two steps.
The base (commit e09193f) puts spare cells into both levels of both grades
and is closed again with release 1.1's function, RTL and testbench
(`runs/spare_cells.rst`). The change (the commit after it, which adds
`runs/eco_1_2.rst`) is made on each
grade's routed base top in the metal layers alone (`make eco`, `make
eco-1500`): the RTL, model, testbench and case changes are the patch in
`eco/`, which make applies to a copy, and the changed tops sign off under
`sgm_top_eco` and `sgm_top_1500_eco` (`runs/eco_1_2.rst`). RTL freeze: `rtl/`
is the base (release 1.1's RTL, unchanged); the change lives in `eco/`.
In the working build of these commits, sign-off passes for
`sgm_tile`, `sgm_top`, `sgm_tile_1500` and `sgm_top_1500`, each run on its
own, and for the changed tops `sgm_top_eco` and `sgm_top_1500_eco` in every
check: their full runs failed only `faults`, since the planted resize
fault's build broke in its copy of the project, and a run of `faults` alone
passed once that build was mended. Every project check of both grades
passes on the base and on the change except those in `signoff/pending`:
flat timing at 1.5 GHz (setup -10.0 ps on `scan_out[0]` in the base,
-10.7 ps in the change) and the project's own proofs of the changed tops,
which end without an answer (sign-off's equivalence check passes).
Sign-off setup and hold: base 1.4 GHz top +45.1 / +9.7 ps, change
+45.4 / +9.7 ps; 1.5 GHz base +8.6 / +10.0 ps, change +6.6 / +10.0 ps. The
figures in the table below are still release 1.1's; release 1.2's clean
rebuild has not been run.

Release 1.1 is commit f9c2f4b. A clean rebuild of that commit (a fresh
clone, `build/` linked to an empty folder, an empty home folder, `make
signoff`) gave SIGNOFF PASS for `sgm_tile`, `sgm_top`, `sgm_tile_1500` and
`sgm_top_1500`, with the lock, the outline goals, the record and the planted
faults checked, and every project check passed for both grades (49 of 49 steps, 81 minutes).
`signoff/pending` is empty. The run is recorded in `runs/release_1_1.rst`,
the grade's budget, attempts and SLVT share by stage in
`runs/grade_1500.rst`, and only documents changed after that commit. The
1.4 GHz grade's layouts are byte for byte those of release 1.0.1 (commit
3ef99a4, `runs/release_1_0_1.rst`), so its figures are unchanged. The
release also finds the cause of the chain check failures of 1.0.1's trials
(the check, not the chains, was wrong; `runs/tile_context.rst`), adds a
repair stage on the routed and extracted top (`eco`), and fixes the top's pins
to the 1.4 GHz release's. Chip integration finds the views, their checks and
what differs between the grades in `doc/integration.rst`.

RTL freeze: the RTL is frozen as of commit d32b431, the last change to `rtl/`;
both grades build from it. The loop budget of each grade with each segment's
routed slack, the latency and both outlines are in the specification
(sections "Loop budget", "Loop budget of the 1.5 GHz grade" and "Floorplan").

## Targets and results

Every figure is from the clean rebuild of release 1.1. The report excerpts
are in `runs/signoff/` (files without a suffix for 1.4 GHz, with `_1500` for
1.5 GHz): sign-off at both levels, flat timing, tile context, latency, scan,
SLVT share and IR drop. The picture is the routed 1.4 GHz top, drawn without
the power grid; `doc/images/sgm_top_1500.png` is the 1.5 GHz top.

| target | limit | 1.4 GHz grade | 1.5 GHz grade |
|---|---|---|---|
| core clock, setup at SS | 714 ps / 666 ps | flat (top with its 16 routed tiles) +16.9 ps; sign-off tile +1.9 ps, top +46.6 ps | flat +7.0 ps; sign-off tile +1.8 ps, top +9.0 ps |
| hold at SS and FF | 0 ps | flat +24.6 ps SS, +6.5 ps FF; sign-off tile +6.2 ps, top +8.3 ps | flat +25.4 ps SS, +3.0 ps FF; sign-off tile +2.1 ps, top +10.4 ps |
| loop budget, routed slack per segment (flat, SS, worst of 16 tiles) | each segment's budget | stage 1 +22.4, output share +20.2, stage 2 +26.9, stage 3 +35.1, input share +24.9, stage 4 +28.0 ps | stage 1 +12.0, output share +18.3, stage 2 +3.9, stage 3 +4.9, input share +24.2, stage 4 +12.6 ps against the grade's budget |
| tile ports in the routed top | within the tile's constraints at SS and FF | every pin of the 16 tiles; least transition margin 1.24 ps (setup) and 0.45 ps (hold) at SS, 0.55 and 0.31 ps at FF | every pin of the 16 tiles; least margin 1.30 ps (setup) and 0.44 ps (hold) at SS, 2.44 and 0.31 ps at FF |
| latency | at most 22 cycles, constant | 14 cycles for every pixel, RTL and synthesized, mixed and final netlists (40 of 40 runs) | 14 cycles for every pixel, the same four netlists of the grade (40 of 40 runs) |
| throughput | 1.4 / 1.5 Gpixel/s | 1.000 pixel per cycle, 1.4006 Gpixel/s | 1.000 pixel per cycle, 1.5015 Gpixel/s |
| skew across tiles and top | 120 ps | 110.0 ps SS, 73.0 ps FF | 103.2 ps SS, 67.5 ps FF |
| abutting tiles' clocks | 40 ps | 12.7 ps; link hold at least +82.8 ps FF | 5.2 ps; link hold at least +73.8 ps FF |
| SRAM clock lead | 40 to 60 ps at FF | 45.0 to 59.0 ps | 43.5 to 55.3 ps |
| SLVT share | at most 25% | tile 9.8%, top's own cells 9.5%, whole design 9.8% | tile 10.7%, top's own cells 19.5%, whole design 12.2% (by stage in `runs/grade_1500.rst`) |
| static IR drop | 3% per rail; tile 0.5%, top 2.5% (1.4 GHz) and 0.45%, 2.55% (1.5 GHz) | tile 0.34%/0.36%, top 2.30%/2.35% (VDD/VSS); sum 2.64%/2.71%, margin 0.29% | tile 0.39%/0.39%, top 2.48%/2.54%; sum 2.87%/2.93%, margin 0.07%; the top's VSS share is met by 0.013% |
| power at the workload | reported | top 483.1 mW (est.), tile 14.8 mW | top 522.5 mW (est.), tile 15.96 mW |
| tile outline | 3,100 to 3,130 um2 (locked goal), square | 55.728 x 56.160 um, 3,129.7 um2 | the same die, set directly; starting utilization 62.5% |
| top outline | 210,000 to 211,100 um2 (locked goal), 1.8:1 | 616.464 x 342.360 um, 211,052.6 um2 | the same, with the same pins |
| channels between tiles | at most 10 um | 8.208 um | 8.208 um |
| routing layers | tile M1-M5, top M1-M7 | tile M2-M5, top M2-M7 signals, supplies to M9; 0 router violations | the same |
| scan | every flop on a chain | tile 1 chain of 3,145 flops, top 17 chains; shift simulation passes on the final netlists | the same chains; shift simulation passes |
| cells | about 275,000 as placed | 240,979 placed (16 x 12,667 tile, 38,307 top) plus 32 SRAMs | 246,216 placed (16 x 12,819 tile, 41,112 top) plus 32 SRAMs |
| hand-off views | GDS, LEF, SS/TT/FF models, netlist, SPEF, SDC | both levels read back; tile model within 0.29 ps over 2,428 arcs, top within 0.90 ps SS and 0.59 ps FF over 864 arcs | both levels read back; tile model within 0.26 ps SS and 0.18 ps FF over 2,428 arcs, top within 1.02 ps SS and 0.71 ps FF over 864 arcs; footprint and pins equal to the 1.4 GHz views |
| mutants and coverage | sign-off's bars | tile 28 of 30, 16 of 20; top 29 of 30, 20 of 20; 100% lines and branches | the same |
| sign-off | SIGNOFF PASS | tile PASS, top PASS | tile PASS, top PASS |

Continuous integration (`make ci`, called by `.ci/run`) runs the model tests,
sign-off's lock, design, testbench, coverage and mutant checks at both levels,
the testbench in the simulator, the illegal stream, both levels of both grades
through layout to the final stage held to the flow gates, the floorplan
checks of both grades, sign-off's early checks, both equivalence proofs, the
netlist latency, X and scan checks, the SLVT share and flat timing and tile
context of both grades. It leaves to `make signoff` the sign-off runs
themselves, the 1.5 GHz grade's proofs and netlist simulations but scan, the
IR sum, the hand-off views and the checks on bad inputs. The last rehearsal
on a clean clone with an empty home folder took 24 minutes 34 seconds on commit f9c2f4b, beside the release rebuild (27 passed, 0 failed); 18 minutes 49 seconds on commit 2a4b935 alone.

Open and unchecked:

- Release 1.2 (`signoff/pending` lists each row): the 1.5 GHz base's flat
  timing misses by 10.0 ps on tile 0's chain end to `scan_out[0]`, where the
  top's own timing with the tile's model meets it, and so does the 1.5 GHz
  change; the project's own proof of each changed top against the patched RTL
  ends without an answer (sign-off's equivalence check of the same netlist
  passes). Release 1.2's clean rebuild (six configurations) has not been
  run: the base and change figures are from sign-off and project runs in the
  working build of the commits named above, and the base's layouts changed
  three times after the clean rebuild of the first base commit (b7066bf)
  found a tile flow gate miss, a port skew and a clock slew failure. The
  change reads base nets at taps weighed by their drivers' strength; the
  base paths that share a tapped net are judged by the change's flow gate
  and flat timing, not listed one by one.
- Release 1.2's power grid: the 1.5 GHz top's VSS drop is 2.53% against
  its 2.55% share in the base and in the change (sum with the tile 2.96%
  against 3%), and loop stage 3 keeps +2.9 ps at 1.5 GHz. The mesh was not
  made denser where the drop peaks, so the review's call for real margin on
  that share (E3 in the design review) is open.
- The top's spare cells are 3.0% of its placed cells against the plan's
  1.5%, because the rule's 60 um grid and its module clusters need 49
  clusters over the top's strips (`runs/spare_cells.rst`).

- The 1.5 GHz top's static drop on VSS is 0.013% under its 2.55% share,
  with the 1.4 GHz mesh, and its loop stages 2 and 3 keep +3.9 and +4.9 ps.
  Both pass, but neither leaves room for more power or a longer wire
  without a new run. The mesh was not made denser for the grade.
- The placed count is 12% under the specification's 275,000 at 1.4 GHz and
  11% under at 1.5 GHz. The size follows from six disparities a tile, which
  the 32 SRAMs fix (`runs/sizing.rst`), so it is reported, not padded.
- The top's results move by several picoseconds from one setting to the next
  (`runs/tile_context.rst`, `runs/grade_1500.rst`), so its margins are what
  one run gave, not a trend. A clock lead on the stream input registers,
  which would let the top meet their hold with the clock instead of hold
  buffers, was tried at 1.5 GHz and moved the SRAM lead out of its limit; it
  is not used, and those paths keep up to five hold buffers.
- The tile context margins are small on the hold side (0.3 ps at FF at
  1.4 GHz), and the check has no tolerance.
- The chain check failures of two 1.0.1 trials were reproduced four times
  and were the check's fault; two of the logged failures (chain 4, and the
  run with a 30 ps setup margin) were not reproduced, since their settings
  were not kept.
- Antenna stands N/A: ASAP7's LEFs carry no antenna rules. Sign-off's drc ran
  on a sample of the top's windows (434 of 2,170). ASAP7 has no LVS deck, so
  the GDS's metal and vias were traced to the cells' pins.
- The SRAMs have typical Liberty only, with a 10% derate at every corner, so
  every SS and FF figure of the top is an estimate.
- Mutants: the top's survivor 12 (`runs/mutant_12.rst`) and the tile's
  survivors 26, 29, 97, 98, 102 and 112 are analysed in the run records
  (`runs/cut_frame.rst` for 26); each was planted by hand and run through all
  ten runs with no output changed, and none has a formal proof.

## Building

`make` rebuilds every result from the committed files into `build/`: synthesis,
layout stages, views and GDS of each level (`make tile`, `make top`, or a
single stage such as `make top-place`). `make ci` runs what continuous
integration runs, and `.ci/run` installs what it needs and calls it: the
model and testbench, the base of both grades to its final stage with the
flow gates, floorplan, flat timing, tile context, SLVT share and top scan,
and the 1.4 GHz change to its final stage with its flow gate, its source
checks and its equivalence proof, which ends without an answer and stands
in `signoff/pending` (19 min 35 s on a clean clone of this
release's change commit). The sign-off runs, the changed tops' other checks
and the 1.5 GHz change run only in `make signoff`.
`make signoff` builds every level of both grades to GDS, runs the sign-off
command on the tile and then the top of each grade, and then the project's own
checks of each grade (flat timing, the
tile ports' context in the routed top, latency, X and scan simulations,
equivalence, SLVT share, floorplan, flow gates, the IR drop of both levels,
the hand-off views, the testbench on an illegal stream and each check on a bad
input), then the change of release 1.2 on each grade's base (its patched
copy and checks, its sign-off and the -eco twins of the top's checks), and
names the steps that failed; `make signoff-grade GRADE=1500` runs
one grade's steps alone. Each 1.5 GHz result lies under `build/grade_1500/`,
and every target has a twin with the suffix `-1500` (`make tile-1500`,
`make flat-timing-1500`). `make top-congestion` draws the placed top's
congestion map. `make signoff-record` runs `make signoff` and renews `runs/signoff.csv`, which every later run is compared with. `make
handoff` builds the views that chip integration receives into `build/handoff/`
(`build/grade_1500/handoff/` for `make handoff-1500`), `make handoff-check`
reads them back, and `make grade-views` compares the two grades' views.
`make eco` makes the change of release 1.2 on the routed base top (the
patched copy, synthesis of the patched RTL, the logical patch, the spares,
the changed nets' routing and the comparison of every other net's wiring
with the base), and `CHANGE=eco` or the suffix `-eco` runs a top-level check
on the changed top (`make flat-timing-eco`, `make signoff-sgm_top_eco-1500`). The flow needs the installed sign-off command `signoff` and the tools named in
`tools/README.rst`, which also says which tool runs each step.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the tile, the top and the wrappers |
| `tb/`, `tests/cases/`, `tests/illegal/` | testbench, its generated cases and the illegal stream case |
| `model/` | bit-exact reference model and the case generator |
| `eco/` | the change of release 1.2 as a patch on a copy of RTL, model, testbench and documents |
| `constraints/` | SDC of each level, both modes in one file |
| `flow/` | layout scripts and settings of each level |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
