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

Release 1.0.1 is commit 3ef99a4. A clean rebuild of that commit (a fresh
clone, `build/` linked to an empty folder, an empty home folder, `make
signoff`) gave SIGNOFF PASS for `sgm_tile` and `sgm_top`, with the outline
goals, the record and the planted faults checked, and every project check
passed (24 of 24 steps, 55 minutes). `signoff/pending` is empty. The run is
recorded in `runs/release_1_0_1.rst`, and only documents changed after that
commit. Against release 1.0 (commit 3554daf, `runs/release_1_0.rst`), every
pin of the 16 tiles now lies within what the tile's own constraints give it at
SS and FF, which `make tile-context` checks on every build
(`runs/tile_context.rst`); a stream cut by a core reset is declared illegal
and refused by the testbench (`runs/cut_frame.rst`); and top mutant 12 is
analysed (`runs/mutant_12.rst`). Chip integration finds the views, their
checks and the integration notes in `doc/integration.rst`.

RTL freeze: the RTL is frozen as of commit d32b431, the last change to `rtl/`.
The loop budget with each segment's routed slack, the latency and both outlines
are in the specification (sections "Loop budget" and "Floorplan").

## Targets and results

Every figure is from the clean rebuild of release 1.0.1. The report excerpts
are in `runs/signoff/` (sign-off at both levels, flat timing, tile context,
latency, scan, SLVT share and IR drop). The picture is the routed top of that
layout, drawn without the power grid. Where a figure is worse than release
1.0's, the reason is given in `runs/release_1_0_1.rst`.

| target | limit | measured |
|---|---|---|
| core clock, setup at SS | 714 ps | flat (top with its 16 routed tiles) +16.9 ps; sign-off tile +1.9 ps, top +46.6 ps |
| hold at SS and FF | 0 ps | flat +24.6 ps SS, +6.5 ps FF; sign-off tile +6.2 ps, top +8.3 ps |
| loop budget, routed slack per segment (flat, SS, worst of 16 tiles) | each segment's budget | tile stage 1 +22.4, output share +20.2, top stage 2 +26.9, top stage 3 +35.1, input share +24.9, tile stage 4 +28.0 ps (specification, "Loop budget") |
| tile ports in the routed top | within the tile's constraints at SS and FF | every pin of the 16 tiles (5,304 inputs, 4,352 outputs, 16 clocks; 120 tied to constants); least transition margin 1.24 ps for setup and 0.45 ps for hold at SS, 0.55 ps and 0.31 ps at FF; loads at least 2.4 fF under the tile's 4 fF (`runs/signoff/tile_context.txt`) |
| latency | at most 22 cycles, constant | 14 cycles for every pixel of all ten runs, on RTL and on the synthesized, mixed and final netlists (40 of 40 runs, `runs/signoff/latency.txt`) |
| throughput | 1.4 Gpixel/s | 1.000 pixel per cycle, 1.4006 Gpixel/s (sign-off goal) |
| skew across tiles and top | 120 ps | 110.0 ps SS, 73.0 ps FF (flat, spread of the 57,590 core registers' arrivals; the SRAMs' intended lead and clock gates left out) |
| abutting tiles' clocks | 40 ps | 12.7 ps at most (flat); hold across the 15 tile links at least +82.8 ps at FF, +190.6 ps at SS |
| SRAM clock lead | 40 to 60 ps at FF | 45.0 to 59.0 ps (flat) |
| SLVT share | at most 25% | tile 9.8%, top's own cells 9.5%, whole design 9.8% |
| static IR drop | 3% per rail, 0.5% tile and 2.5% top | tile 0.34% VDD, 0.36% VSS; top 2.30% VDD, 2.35% VSS with bump sources; sum 2.64% and 2.71% |
| tile outline | 3,100 to 3,130 um2 (locked goal), square | 55.728 x 56.160 um, 3,129.7 um2 |
| top outline | 210,000 to 211,100 um2 (locked goal), 1.8:1 | 616.464 x 342.360 um (1.80), 211,052.6 um2 |
| channels between tiles | at most 10 um | 8.208 um |
| routing layers | tile M1-M5, top M1-M7 | tile M2-M5, top M2-M7 signals, supplies to M9; 0 router violations at both levels |
| scan | every flop on a chain | tile 1 chain of 3,145 flops; top 17 chains; shift simulation passes on the final netlists |
| cells | about 275,000 as placed | 240,979 placed without fill and taps (16 x 12,667 tile, 38,307 top) plus 32 SRAMs |
| hand-off views | GDS, LEF, SS and FF models | both levels, read back; tile model within 0.29 ps of the routed tile over 2,428 arcs, top model within 0.90 ps SS and 0.59 ps FF of the routed top over 864 arcs |
| sign-off | SIGNOFF PASS | tile PASS, top PASS |

Open and unchecked:

- The placed count is 12% under the specification's 275,000. The size follows from
  six disparities a tile, which the 32 SRAMs fix (`runs/sizing.rst`), so it is
  reported, not padded.
- Several figures are worse than release 1.0's, each within its limit: top
  setup +46.6 ps (was +66.1), loop stage 1 +22.4 ps (+32.5), stage 2 +26.9 ps
  (+71.1), stage 3 +35.1 ps (+62.4), and the VDD IR sum 2.64% (2.63%). The
  top's hold repair now keeps 5 ps in hand, which put more hold buffers on the
  input-port and centre paths, and the tile was re-closed for its new port
  constraints. The top's results moved by tens of picoseconds from one
  setting to the next (`runs/tile_context.rst`), so its margins are what one
  run gave, not a trend.
- The tile context margins are small on the hold side (0.3 ps at FF), where
  the top's BUFx2 with a slow input is compared with the same cell with an
  ideal one, and on the link inputs at FF (0.55 ps), whose driver in the
  tile's constraints stands for the neighbour's output inverter. The check has
  no tolerance.
- In two trial runs of the top, timing repair broke a scan chain, which the
  final stage's chain check caught. The cause was not looked into.
- The IR drop sum leaves 0.29% of margin on VSS. Each tile is charged its own
  run's power (14.8 mW), and each SRAM 3 mW.
- Antenna stands N/A at both levels: neither the ASAP7 technology LEF nor its
  cell LEFs carry antenna rules or pin areas, so no antenna check ran.
- Sign-off's drc ran on a sample of the top's windows (434 of 2,170), as it
  does at this size. ASAP7 has no LVS deck, so the GDS's metal and vias were
  traced to the cells' pins and no device was extracted.
- The SRAMs have typical Liberty only; their arcs carry a 10% derate at every
  corner, so every SS and FF figure of the top is an estimate.
- Mutants: sign-off's mutant runs catch 29 of 30 and 20 of 20 control
  mutants at the top and 28 of 30 and 16 of 20 in the tile, within the bars.
  The top's control mutant 94, a survivor in release 1.0, was judged
  equivalent by sign-off in this run. The top's survivor 12 inverts the clock at tile 14's register-file input gate:
  `rf_q` then loads the same value half a cycle early and is never read while
  the two versions differ, so no output changes in simulation; it is a
  half-cycle timing path that static timing of a netlist would see, and the
  real netlist does not contain it (`runs/mutant_12.rst`, argument and 1,160
  hand-planted runs; no formal proof).
- The tile's survivors were each planted by hand and run through all ten runs
  in Verilator and the simulator, with no output changed. 97 and 112 change
  only `win_none`. 29 and 102 act on `rf_q`, which the cross paths read only
  when `slot_q` is 3, and that cycle always follows one out of reset with
  `slot_q` at 2 in which both versions load `rf_in`. 98 removes the reset of
  path 2's delay line, which a reset of the specification's minimum length
  fills with the zero path costs anyway. 26 changes the reset value of a cost
  register that reloads every cycle. It can change only the results of the
  pixels of a frame cut by a core reset that enter after the next frame start,
  a stream that the specification now declares illegal and the testbench
  refuses, so it is equivalent under the specification; no legal test can
  catch it (`runs/cut_frame.rst`).

## Building

`make` rebuilds every result from the committed files into `build/`: synthesis,
layout stages, views and GDS of each level (`make tile`, `make top`, or a
single stage such as `make top-place`). `make ci` runs what continuous
integration runs, and `.ci/run` installs what it needs and calls it.
`make signoff` builds every level to GDS, runs the sign-off command on the
tile and then the top, and then the project's own checks (flat timing, the
tile ports' context in the routed top, latency, X and scan simulations,
equivalence, SLVT share, floorplan, flow gates, the IR drop of both levels,
the hand-off views, the testbench on an illegal stream and each check on a bad
input), and names the steps that failed. `make signoff-record` does the same and
renews `runs/signoff.csv`, which every later run is compared with. `make
handoff` builds the views that chip integration receives into `build/handoff/`
and `make handoff-check` reads them back. The flow needs the installed sign-off command `signoff` and the tools named in
`tools/README.rst`, which also says which tool runs each step.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the tile, the top and the wrappers |
| `tb/`, `tests/cases/`, `tests/illegal/` | testbench, its generated cases and the illegal stream case |
| `model/` | bit-exact reference model and the case generator |
| `constraints/` | SDC of each level, both modes in one file |
| `flow/` | layout scripts and settings of each level |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
