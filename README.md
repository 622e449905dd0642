# Oise-SGM

Oise-SGM is the semi-global-matching disparity engine of a stereo camera chip.
It takes one left and one right 48-bit census descriptor per clock in
four-row wavefront order and returns one disparity per clock in the same order,
14 cycles later, at 1.4 GHz (714 ps) in ASAP7. Sixteen copies of one hardened
tile (`sgm_tile`, six disparities each) aggregate matching costs along four
paths, and the top (`sgm_top`) holds the loop's reduction network, the winner
tree, the band sequencer, a stream register file of 32 SRAMs and the APB
registers.

![routed top](doc/images/sgm_top.png)

Release 1.0 is commit 3554daf. A clean rebuild of that commit (a fresh clone,
`build/` linked to an empty folder, `make signoff`) gave SIGNOFF PASS for
`sgm_tile` and `sgm_top`, with the outline goals, the record and the planted
faults checked, and every project check passed (21 of 21 steps, 54 minutes).
`signoff/pending` is empty. The run is recorded in `runs/release_1_0.rst`,
and only documents changed after that commit. Chip integration finds the
views, their checks and the integration notes in `doc/integration.rst`.

RTL freeze: the RTL is frozen as of commit d32b431, the last change to `rtl/`.
The loop budget with each segment's routed slack, the latency and both outlines
are in the specification (sections "Loop budget" and "Floorplan").

## Targets and results

Every figure is from the clean rebuild of release 1.0. The report excerpts are
in `runs/signoff/` (sign-off at both levels, flat timing, latency, scan, SLVT
share and IR drop). The picture is the routed top of that layout, drawn without
the power grid.

| target | limit | measured |
|---|---|---|
| core clock, setup at SS | 714 ps | flat (top with its 16 routed tiles) +15.0 ps; sign-off tile +1.4 ps, top +66.1 ps |
| hold at SS and FF | 0 ps | flat +19.5 ps SS, +6.5 ps FF; sign-off tile +5.0 ps, top +6.0 ps |
| loop budget, routed slack per segment (flat, SS, worst of 16 tiles) | each segment's budget | tile stage 1 +32.5, output share +18.3, top stage 2 +71.1, top stage 3 +62.4, input share +20.3, tile stage 4 +22.3 ps (specification, "Loop budget"; `runs/loop_budget.rst`) |
| latency | at most 22 cycles, constant | 14 cycles for every pixel of all ten runs, on RTL and on the synthesized, mixed and final netlists (40 of 40 runs, `runs/signoff/latency.txt`) |
| throughput | 1.4 Gpixel/s | 1.000 pixel per cycle, 1.4006 Gpixel/s (sign-off goal) |
| skew across tiles and top | 120 ps | 111.5 ps SS, 73.6 ps FF (flat, spread of the 57,590 core registers' arrivals; the SRAMs' intended lead and clock gates left out) |
| abutting tiles' clocks | 40 ps | 8.9 ps at most (flat); hold across the 15 tile links at least +72.7 ps at FF, +184.4 ps at SS |
| SRAM clock lead | 40 to 60 ps at FF | 41.2 to 58.8 ps (flat) |
| SLVT share | at most 25% | tile 10.5%, top's own cells 10.0%, whole design 10.5% |
| static IR drop | 3% per rail, 0.5% tile and 2.5% top | tile 0.34% VDD, 0.39% VSS; top 2.29% VDD, 2.34% VSS with bump sources; sum 2.63% and 2.73% |
| tile outline | 3,100 to 3,130 um2 (locked goal), square | 55.728 x 56.160 um, 3,129.7 um2; 61.8% at start, 76.2% routed |
| top outline | 210,000 to 211,100 um2 (locked goal), 1.8:1 | 616.464 x 342.360 um (1.80), 211,052.6 um2 |
| channels between tiles | at most 10 um | 8.208 um |
| routing layers | tile M1-M5, top M1-M7 | tile M2-M5, top M2-M7 signals, supplies to M9; 0 router violations at both levels |
| scan | every flop on a chain | tile 1 chain of 3,145 flops; top 17 chains (3,597 to 3,599 flops through the tiles, 74 in the APB domain); shift simulation passes on the final netlists |
| cells | about 275,000 as placed | 236,823 placed without fill and taps (16 x 12,633 tile, 34,695 top) plus 32 SRAMs |
| hand-off views | GDS, LEF, SS and FF models | both levels, read back; top model within 1.1 ps of the routed top at SS and FF |
| sign-off | SIGNOFF PASS | tile PASS, top PASS |

Open and unchecked:

- The placed count is 14% under the specification's 275,000. The size follows from
  six disparities a tile, which the 32 SRAMs fix (`runs/sizing.rst`), so it is
  reported, not padded.
- The tiles' other inputs from the top (`left`, `column`, `slot`, `p1`, `p2`,
  `top_edge`, `rf_in`) arrive with transitions of up to 139 ps at SS, where the
  tile's constraints assume a BUFx2 driver, and the `win_*` outputs carry up to
  24 fF against 4 fF. These are no loop segments, and flat timing covers their
  real paths (whole design +15.0 ps), but the tile's own sign-off does not.
- The IR drop sum leaves 0.27% of margin on VSS. Each tile is charged its own
  run's power (14.7 mW), and each SRAM 3 mW.
- Antenna stands N/A at both levels: neither the ASAP7 technology LEF nor its
  cell LEFs carry antenna rules or pin areas, so no antenna check ran.
- Sign-off's drc ran on a sample of the top's windows (434 of 2,170), as it
  does at this size. ASAP7 has no LVS deck, so the GDS's metal and vias were
  traced to the cells' pins and no device was extracted.
- The SRAMs have typical Liberty only; their arcs carry a 10% derate at every
  corner, so every SS and FF figure of the top is an estimate.
- Mutants: sign-off's mutant runs catch 29 of 30 and 19 of 20 control
  mutants at the top and 28 of 30 and 16 of 20 in the tile, within its bars.
  The top's control survivor 94 removes the reset from the registered
  `in_frame_start` alone. Every reader of that register qualifies it with the
  registered `in_valid`, which keeps its reset, so no output can differ (the
  clean rebuild of commit 29d5f24 had set it aside). The top's survivor 12
  inverts the clock at one tile's register-file input gate and was not
  analysed.
- The tile's survivors were each planted by hand and run through all ten runs
  in Verilator and the simulator, with no output changed. 97 and 112 change
  only `win_none`. 29 and 102 act on `rf_q`, which the cross paths read only
  when `slot_q` is 3, and that cycle always follows one out of reset with
  `slot_q` at 2 in which both versions load `rf_in`. 98 removes the reset of
  path 2's delay line, which a reset of the specification's minimum length
  fills with the zero path costs anyway. 26 changes the reset value of a cost
  register that reloads every cycle. It can change only the results of a cut
  frame's rows 1 to 3 that enter after the next frame start, whose values the
  specification does not define (a gap in the specification, not yet
  decided), so no test can follow from it.

## Building

`make` rebuilds every result from the committed files into `build/`: synthesis,
layout stages, views and GDS of each level (`make tile`, `make top`, or a
single stage such as `make top-place`). `make ci` runs what continuous
integration runs, and `.ci/run` installs what it needs and calls it.
`make signoff` builds every level to GDS, runs the sign-off command on the
tile and then the top, and then the project's own checks (flat timing,
latency, X and scan simulations, equivalence, SLVT share, floorplan, flow
gates, the IR drop of both levels, the hand-off views and each check on a bad
input), and names the steps that failed. `make signoff-record` does the same and
renews `runs/signoff.csv`, which every later run is compared with. `make
handoff` builds the views that chip integration receives into `build/handoff/`
and `make handoff-check` reads them back. The flow needs the installed sign-off command `signoff` and the tools named in
`tools/README.rst`, which also says which tool runs each step.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the tile, the top and the wrappers |
| `tb/`, `tests/cases/` | testbench and its generated cases |
| `model/` | bit-exact reference model and the case generator |
| `constraints/` | SDC of each level, both modes in one file |
| `flow/` | layout scripts and settings of each level |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
