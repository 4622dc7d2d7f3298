# mahlab-rx

mahlab-rx is the receive DSP of a four-pair SHDSL.bis line card in IHP
SG13G2. Each pair carries TC-PAM64 at 2.56 Mbaud (12.8 Mb/s). Samples from
the companion front end pass a fractionally spaced FFE with LMS adaptation
and a noise-predictive eight-state trellis decoder, and leave as bytes on
the framer bus. An SPI port reaches the registers. The core runs at
133.12 MHz. The chip top `mahlab_rx` holds the 64-pad ring and the
interface logic; the hardened partition `rx_dsp` holds the datapath, six
SRAMs and the memory BIST.

![placed top level](runs/mahlab_rx_placed.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the review table is `doc/design_review.rst` and the
integration notes (pad list with pin order, scan and BIST) are in
`doc/integration.rst`.

## Status

The design is not signed off. It has been synthesized and placed at both
levels within the placement target, and taken once through clock tree,
routing, fill and GDS (run r4), which is far from closed. Every figure
below names the run that made it; run records are in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| payload on the framer bus, four pairs | at least 51.0 Mb/s | 51.2 Mb/s | bench `+test=workload` in sign-off `--only bench` |
| BIST, pad start to `bist_done` | under 50,000 cycles | 11,531 cycles | bench `+test=bist_pads` |
| bench runs | all pass | 12 of 12 pass | sign-off `--only bench` at `mahlab_rx` |
| mutants caught, all modules | at least 85% | 80% (24 of 30) at `mahlab_rx` | sign-off `--only bench,mutants` |
| mutants caught, control logic | at least 70% | passed at both levels | sign-off `--only bench,mutants` |
| size, both levels | about 33,000 cells | 63,072 logic cells (LANES = 4) | `runs/first_synthesis.rst`, r2 |
| setup at placement, `rx_dsp`, slow corner | no worse than -0.38 ns | -0.273 ns | r2 place_detail |
| setup at placement, `mahlab_rx`, slow corner | no worse than -0.38 ns | +1.196 ns | r3 place_detail |
| die | sized from the core at 52% | 2,418 um square; `rx_dsp` 1,552 x 1,554 um | r2 floorplan |
| global-route overflow at placement | none | 0 at both levels | r2, r3 |
| core utilization at the floorplan | 52% | 51.9% (`rx_dsp`) | r2 floorplan |
| setup after routing, `rx_dsp`, func, slow corner | clean | -4.566 ns, 1,000 router markers left | r4 finish (first pass) |
| setup after routing, `mahlab_rx`, func, slow corner | clean | -4.270 ns, hold -7.908 ns | r4 finish (first pass) |
| sign-off timing, `rx_dsp` | PASS | FAIL (setup -5.716 ns, recovery -3.445 ns, hold -0.262 ns) | r4, `signoff --only timing` |
| static IR drop per rail, idle power ratio, scan chains, DRC, LVS | as specified | not yet run | |

The size target is missed by a factor of two. The decoder alone takes about
32,000 cells, which its specification sets (16 predictor multipliers, 16
branch-metric squarers and 1,436 context flops for four pairs); the details
are in `runs/first_synthesis.rst`.

## Tools

The project needs the installed `signoff` command, which is its sign-off;
only SIGNOFF PASS is signed off. It also uses Yosys (with `read_slang`),
OpenROAD, OpenSTA, Verilator, KLayout, Python 3 with NumPy, and the IHP
SG13G2 kit under `$PDK_ROOT` with the OpenROAD flow's platform files under
`$FLOW_HOME`.

## Test

    make ci

This runs, side by side: `signoff run --only lock,design,bench,mutants` at
both levels, the model's self-checks, the partition's flow through global
placement with the floorplan and constraint checks, the self-test that
shows each of those checks failing on a damaged copy, and `signoff run
--early` at both levels. `.ci/run` installs what it needs and calls it.

Other targets: `make cases` regenerates the model's test cases,
`make bench` runs the bench locally, `make place` runs both levels through
detailed placement, `make images` draws the placed layouts.

## Open items

Misses stand in `signoff/pending` with their figures.
