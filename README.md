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

Both levels pass the whole sign-off (SIGNOFF PASS for `sgm_tile` and for
`sgm_top`, `make signoff` on the layout of commit 5c8a20c), and the project's own
checks pass. `signoff/pending` is empty. What the checks leave out is listed
under the table.

RTL freeze: the RTL is frozen as of commit d32b431, the last change to `rtl/`.
The loop budget with each segment's routed slack, the latency and both outlines
are in the specification (sections "Loop budget" and "Floorplan"). From here an
RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Figures are from one `make signoff` run on the layout of commit 5c8a20c, whose
report excerpts are in `runs/signoff/` (sign-off at both levels, flat timing,
latency, scan, SLVT share and IR drop), and from the flow's own reports. The picture is the routed top of that layout, drawn
without the power grid.

| target | limit | measured |
|---|---|---|
| core clock, setup at SS | 714 ps | flat (top with its 16 routed tiles) +15.0 ps; sign-off tile +1.4 ps, top +56.2 ps |
| hold at SS and FF | 0 ps | flat +19.2 ps SS, +6.5 ps FF; sign-off tile +5.0 ps, top +7.8 ps |
| loop segments (flat, SS) | budget per segment | tile stage 1 +32.5 ps, stage 2 +76.9 ps, stage 3 +101.2 ps, tile stage 4 +22.3 ps |
| latency | at most 22 cycles, constant | 14 cycles for every pixel of all ten runs, on RTL and on the synthesized, mixed and final netlists (40 of 40 runs) |
| throughput | 1.4 Gpixel/s | 1.000 pixel per cycle, 1.4006 Gpixel/s (sign-off goal) |
| skew across tiles and top | 120 ps | 109.3 ps SS, 67.6 ps FF (flat, spread of the 57,590 core registers' arrivals; the SRAMs' intended lead and clock gates left out) |
| abutting tiles' clocks | 40 ps | 11.8 ps at most (flat); hold across the 15 tile links at least +76.1 ps at FF, +186.6 ps at SS |
| SRAM clock lead | 40 to 60 ps at FF | 44.3 to 56.9 ps (flat) |
| SLVT share | at most 25% | tile 10.5%, top's own cells 12.8%, whole design 10.9% |
| static IR drop | 3% per rail, 0.5% tile and 2.5% top | tile 0.34% VDD, 0.39% VSS; top 2.29% VDD, 2.34% VSS with bump sources; sum 2.63% and 2.73% |
| tile outline | from 62% utilization | 55.728 x 56.160 um, 61.8% at start, 75.6% routed |
| top outline | 1.8:1 | 616.464 x 342.360 um (1.80) |
| channels between tiles | at most 10 um | 8.208 um |
| routing layers | tile M1-M5, top M1-M7 | tile M2-M5, top M2-M7 signals, supplies to M9; 0 router violations at both levels |
| scan | every flop on a chain | tile 1 chain of 3,145 flops; top 17 chains (3,597 to 3,599 flops through the tiles, 74 in the APB domain); shift simulation passes on the final netlists |
| cells | about 275,000 as placed | 237,008 placed without fill and taps (16 x 12,633 tile, 34,880 top) plus 32 SRAMs |
| sign-off | SIGNOFF PASS | tile PASS, top PASS |

Open and unchecked:

- The placed count is 14% under the specification's 275,000. The size follows from
  six disparities a tile, which the 32 SRAMs fix (`runs/sizing.rst`), so it is
  reported, not padded.
- Flat timing measures the tile's output share as 97.8 to 115.4 ps against its
  110 ps budget. That figure runs to the cell that drives `min_out` and leaves
  out the top's clock tree, so it is reported and not judged. Stage 2, which
  takes the rest of the cycle, has +76.9 ps.
- The IR drop sum leaves 0.27% of margin on VSS. Each tile is charged its own
  run's power (14.7 mW), and each SRAM 3 mW.
- Sign-off's drc ran on a sample of the die's windows (434 of 2,170), as it
  does at this size, and ASAP7 has no LVS deck: the GDS's metal and vias were
  traced to the cells' pins.
- The SRAMs have typical Liberty only; their arcs carry a 10% derate at every
  corner.

## Building

`make` rebuilds every result from the committed files into `build/`: synthesis,
layout stages, views and GDS of each level (`make tile`, `make top`, or a
single stage such as `make top-place`). `make ci` runs what continuous
integration runs, and `.ci/run` installs what it needs and calls it.
`make signoff` builds every level to GDS, runs the sign-off command on the
tile and then the top, and then the project's own checks (flat timing,
latency, X and scan simulations, equivalence, SLVT share, floorplan, flow
gates, the IR drop of both levels and each check on a bad input), and names
the steps that failed. The flow needs the installed sign-off command `signoff` and the tools named in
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
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
