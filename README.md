# mahlab-rx

mahlab-rx is the receive DSP of a four-pair SHDSL.bis line card in IHP
SG13G2. Each pair carries TC-PAM64 at 2.56 Mbaud (12.8 Mb/s). Samples from
the companion front end pass a fractionally spaced FFE with LMS adaptation
and a noise-predictive eight-state trellis decoder, and leave as bytes on
the framer bus. An SPI port reaches the registers. The core runs at
133.12 MHz. The chip top `mahlab_rx` holds the 64-pad ring and the
interface logic; the hardened partition `rx_dsp` holds the datapath, six
SRAMs and the memory BIST.

![routed chip, run r5](runs/mahlab_rx_routed.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the review table is `doc/design_review.rst` and the
integration notes (pad list with pin order, scan and BIST) are in
`doc/integration.rst`.

## Status

The design is not signed off. Both levels have been taken once to GDS with
the scan chains stitched, and `signoff` has run whole at both levels (run
r5, `runs/r5_first_full_pass.rst`), which is far from closed. Run r6 rebuilt
the top with the partition's reset register out of the scan chains. RTL freeze is
not declared: the partition's RTL comparison still fails, and the top's
whole sign-off has not been run again since the fixes of r6. Every figure below names the run that made it;
run records are in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| payload on the framer bus, four pairs | at least 51.0 Mb/s | 51.2 Mb/s | r5, sign-off bench |
| BIST, pad start to `bist_done` | under 50,000 cycles | 11,531 cycles | r5, bench `+test=bist_pads` |
| bench runs | all pass | 12 of 12 pass | r5, sign-off bench at both levels |
| line and branch coverage | at least 90% | 100% and 100% at both levels | sign-off `--only coverage` after r5 |
| mutants caught, all modules | at least 85% | 26 of 30 (top), 27 of 30 (`rx_dsp`) | sign-off `--only mutants` after r5 |
| mutants caught, control logic | at least 70% | 19 of 20 (top), 17 of 20 (`rx_dsp`) | same |
| gate-level simulation | all runs pass | 24 of 24 at `rx_dsp` and 12 of 24 at the top after the bench's power-on fix (r5 had 12 and 1) | `--only gatesim` after r5 |
| size, both levels | about 33,000 cells | 63,072 logic cells (LANES = 4) | `runs/first_synthesis.rst`, r2 |
| setup, `rx_dsp`, func, slow corner | clean | -2.773 ns, 269 endpoints | r5 sign-off |
| hold, `rx_dsp` | clean | -0.062 ns (slow), -0.052 ns (fast) | r5 sign-off |
| setup, `mahlab_rx`, slow corner | clean | -0.482 ns at a scan hand-over latch | r5 sign-off |
| hold, `mahlab_rx` | clean | -0.783 ns in BIST at scan data inputs | r5 sign-off |
| sign-off verdict | SIGNOFF PASS | FAIL at both levels, 19 checks passed at each | r5 |
| router markers, `rx_dsp` / `mahlab_rx` | none | 2,108 / 0 | r5 route |
| DRC | clean | `rx_dsp` 203 (TM1.b 176); chip without fill, M2.b 2,587 | r5 sign-off |
| power on the workload, typical corner | | `rx_dsp` 23.6 mW, top's own 16.3 mW | r5 sign-off |
| static IR drop per rail, both levels added | at most 3% | VDD 2.09%, VSS 1.30% (estimate) | r5 own script |
| idle-power ratio | at most 15% | 8.19% (estimate) | r5 own script |
| scan chains | eight, within 10% | 962 to 964 cycles, 0011 and random patterns intact | r6 top, own flush script |
| TopMetal2 spacing, four-state reset | as specified | pass | r5 own scripts |
| flat timing, clock slew | clean | fail | r5 own scripts |
| die | sized from the core at 52% | 2,418 um square; `rx_dsp` 1,552 x 1,554 um | r2 floorplan |

The size target is missed by a factor of two. The decoder alone takes about
32,000 cells, which its specification sets (16 predictor multipliers, 16
branch-metric squarers and 1,436 context flops for four pairs); the details
are in `runs/first_synthesis.rst`. The IR and idle-power figures are
estimates: the own scripts take only a tenth of the nets' activity from the
bench and propagate the rest, and they find about seven times sign-off's
simulated power.

## Tools

The project needs the installed `signoff` command, which is its sign-off;
only SIGNOFF PASS is signed off. It also uses Yosys (with `read_slang`),
OpenROAD, OpenSTA, Verilator, KLayout, Python 3 with NumPy, and the IHP
SG13G2 kit under `$PDK_ROOT` with the OpenROAD flow's platform files under
`$FLOW_HOME`.

## Test

    make ci

This runs, side by side: `signoff run --only lock,design,bench,coverage,mutants` at
both levels, the model's self-checks, the partition's flow through global
placement with the floorplan and constraint checks, the self-test that
shows each of those checks failing on a damaged copy, and `signoff run
--early` at both levels. `.ci/run` installs what it needs and calls it.

Other targets: `make cases` regenerates the model's test cases,
`make bench` runs the bench locally, `make place` runs both levels through
detailed placement, `make gds` to GDS, and `make images` draws the placed
layouts. `make signoff` builds both levels to GDS and the hand-off views
(GDS, LEF, Liberty, netlists, SPEF and SDC under `build/handoff`), runs
`signoff` whole on `rx_dsp` and then on `mahlab_rx`, and then the own
checks: `make checks` (four-state reset, TopMetal2 spacing, clock slew),
`flat-timing`, `idle-power`, `ir-drop` and `scan-flush`. Each own check has
a self-test that shows it failing on a bad input (`checks-selftest`,
`power-selftest`, `scan-selftest`); these need the routed databases and are
not part of CI.

## Open items

Misses stand in `signoff/pending` with their figures.
