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

The design is **not signed off**. The open items are listed in
`signoff/pending` and below the table.

## Targets and results

Figures are the flow's own reports of commit 93d67fb (`make top-route`,
`make tile`) and the tile's whole sign-off run recorded in `runs/signoff.csv`,
unless a row says otherwise. The picture is the routed top from the same run.

| target | limit | measured |
|---|---|---|
| core clock at SS, setup | 714 ps | tile routed +0.3 ps (sign-off +2.4 ps on the layout before the south pins moved to M5), top routed +74.9 ps; flat timing not run |
| hold at FF | 0 ps | tile +5.5 ps, top +0.2 ps (routed, extracted) |
| latency | at most 22 cycles, constant | 14 cycles for every pixel of all ten runs, on RTL, synthesized netlists and the synthesized top with the routed tile |
| throughput | 1.4 Gpixel/s | 1.000 pixel per cycle, 1.40 Gpixel/s |
| SLVT share | at most 25% | tile 11.8%, top's own cells 11.2% |
| tile outline | square, 62% at start | 55.728 x 56.160 um, 61.8% at start, 75.6% routed |
| top outline | 1.8:1 | 616.464 x 342.360 um (1.80) |
| channels between tiles | at most 10 um | 8.208 um |
| skew across tiles and top | 120 ps | not measured flat; abutting tiles' clock pins within 8.1 ps, tile skew 8.5 ps |
| routing layers | tile M1-M5, top M1-M7 | tile M2-M5, top M2-M7 signals, supplies to M9; 0 router violations at both levels |
| static IR drop | 0.5% tile, 2.5% top | tile 0.37% (sign-off); top not run |
| cells | about 15,500 per tile, 25,000 top | tile 12,633 routed, top's own 32,291 routed (23,631 synthesized) |
| sign-off | SIGNOFF PASS | tile PASS before the south-pin move, FAIL in drc and lvs after it (not yet examined); top not run whole |

Open: the top's scan chains are not stitched (so the top's equivalence proof
and scan shift are pending), flat timing across tiles and top, the top's whole
sign-off run, and the tile's drc and lvs after the pin move.

## Building

`make` rebuilds every result from the committed files into `build/`: synthesis,
layout stages, views and GDS of each level (`make tile`, `make top`, or a
single stage such as `make top-place`). `make ci` runs what continuous
integration runs, and `.ci/run` installs what it needs and calls it. The flow
needs the installed sign-off command `signoff` and the tools named in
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
