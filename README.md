# mahlab-rx

mahlab-rx is the receive DSP of a four-pair SHDSL.bis line card in IHP
SG13G2. Each pair carries TC-PAM64 at 2.56 Mbaud (12.8 Mb/s). Samples from
the companion front end pass a fractionally spaced FFE with LMS adaptation
and a noise-predictive eight-state trellis decoder, and leave as bytes on
the framer bus. An SPI port reaches the registers. The core runs at
133.12 MHz. The chip top `mahlab_rx` holds the 64-pad ring and the
interface logic; the hardened partition `rx_dsp` holds the datapath, six
SRAMs and the memory BIST.

![routed chip, run r8](runs/mahlab_rx_routed.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the review table is `doc/design_review.rst` and the
integration notes (pad list with pin order, scan and BIST) are in
`doc/integration.rst`.

## Status

The design is not signed off. The latest partition pass is run r9
(`runs/r9_closure.rst`, the flow of commit 19b4e6d on the
netlist of c9402b2): `rx_dsp` was rebuilt from synthesis to GDS and `signoff`
ran whole on it, 26 checks passing. Its setup misses by 3.0 ns at the slow
corner on 243 endpoints, all but two of them in the decoder's
add-compare-select. The chip top could not be rebuilt on r9's views in this
pass: its global route kept about 1,300 congested gcells in the east band
between the partition and the framer pads, and the run was stopped before
detailed routing. The chip-level figures below are therefore still those
of run r8 (`runs/r8_second_full_pass.rst`), on r8's partition.

The flow now times what sign-off times: both take the capacitance scale of
sign-off's extraction (1.12 slow, 0.88 fast), and on r9's routed partition
the flow's slack and sign-off's agree to the picosecond (-2.997 ns).

**RTL freeze** is declared at commit 60a2651 (run r8). One RTL change came
after it, with its reason in the commit: copies of `pair_clear` and
`slot_pair` beside their distant loads (c9402b2, from r8's sign-off setup
report).

Every figure below names the run that made it; run records are in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| payload on the framer bus, four pairs | at least 51.0 Mb/s | 51.22 Mb/s | r9 partition sign-off bench |
| BIST, pad start to `bist_done` | under 50,000 cycles | 11,531 cycles, with the result checked on `bist_done`, `bist_fail` and over SPI | r9 partition sign-off bench; `make ci` on 2a99515 |
| BIST in netlist simulation | passes at 133.12 MHz | `FIGURE bist_cycles 11531` in all four starts on the final netlist | r9 partition sign-off `gatesim` (r8 at the top) |
| bench runs | all pass | all pass (15 at `rx_dsp`, 17 at the top) | r9 partition sign-off; top r8 |
| line and branch coverage | at least 90% | 100% and 100% at both levels | r9 partition sign-off; top r8 |
| mutants caught, all modules | at least 85% | 29 of 30 (top), 28 of 30 (`rx_dsp`) | `make ci` on 2a99515, clean checkout |
| mutants caught, control logic | at least 70% | 19 of 20 (top), 18 of 20 (`rx_dsp`) | same |
| gate-level simulation | all runs pass | pass at `rx_dsp` (r9); 24 of 24 at the top (r8) | sign-off `gatesim` |
| netlist against RTL (`equiv`, `rtl`) | proved | pass at `rx_dsp` (r9); top pass (r8) | sign-off |
| trellis step, FFE output to registered path metrics | at most 8 cycles | 8 cycles (RTL bench only) | `make bench`, `FIGURE trellis_step_cycles` |
| add-compare-select in one cycle, slow corner, no exception | met | not met: -3.0 ns on the ACS paths into `u_tcm_dec/path_metric` | r9 partition sign-off |
| size, both levels | about 33,000 cells (the requirements' estimate); 64,299 planned at RTL freeze | 64,299 logic cells: 59,338 in `rx_dsp` and 4,961 at the top (LANES = 4) | r8 sign-off, `make size-breakdown` on 60a2651 |
| setup, `rx_dsp`, slow corner | clean | -2.997 ns, 243 endpoints (func and bist) | r9 sign-off |
| hold and recovery, `rx_dsp` | clean | met (hold +0.040 ns at fast) | r9 sign-off |
| setup and hold, `mahlab_rx` | clean | met in every mode and corner on r8's partition | r8 sign-off |
| sign-off verdict | SIGNOFF PASS | `rx_dsp` FAIL (26 checks pass; `slack`, `clocks`, `electrical` open); `mahlab_rx` FAIL (26 checks pass on r8; `clocks`, `drc`, `lvs`, `levels`, `record` open) | r9 partition, r8 top |
| router markers, `rx_dsp` / `mahlab_rx` | none | 0 / 0 | r9 / r8 |
| DRC | clean | `rx_dsp` clean (r9: NW.b1 cleared by the 2 um macro gap). Chip (r8): 22 windows of 800 um under 25% metal coverage over the partition, and 5,888 off-grid Metal1 pin markers, all in the kit's SRAM views as delivered | r9 / r8 sign-off |
| antennas | none | none at `rx_dsp` | r9 sign-off |
| LVS | clean | `rx_dsp` pass; the top waits for a passing partition | r9 / r8 sign-off |
| power on the workload, typical corner | | `rx_dsp` 23.1 mW; top's own 14.8 mW | r9 / r8 sign-off |
| power at full load, typical corner | | `rx_dsp` 101.8 mW (83.7 mW standard cells, 18.1 mW SRAMs); top's own cells 11.5 mW, pads 6.1 mW | r8p own script |
| static IR drop per rail, both levels added | at most 3% | VDD 0.73%, VSS 0.47%; grid currents at most 40.5% of the LEF's limits | r8p own script |
| idle-power ratio | at most 15% | 12.37% (11.8 of 95.2 mW of standard cells) | r8p own script |
| scan chains | eight, within 10% | 976 to 978 cycles, 0011 and random patterns intact | r8 own flush script |
| TopMetal2 spacing, four-state reset | as specified | pass | r8 own scripts |
| flat timing | clean | setup -1.973 ns, hold -0.056 ns, inside the partition | r8 own script |
| clock slew | 150 ps | fail: 563 ps inside the partition's decoder tree (r9); 729 ps at the top's clock pad (r8) | own script |
| die | frozen at RTL freeze | 2,425 um square; `rx_dsp` 1,559.52 x 1,561.14 um | r9 floorplan |

The DRC row's off-grid markers come from one Metal1 pin box of the kit's
bit-line driver cell, 1 nm off the 5 nm grid, 256 times in each 64x64 SRAM
view and 192 times in the 256x48, four corners each; the kit's deck finds
the same count on each view alone. No project file draws or changes them,
and the deck takes no waiver, so the chip is not DRC-clean for this reason
even once every other marker is gone. The partition's own run checks the
SRAMs as black boxes and does not see them.

The requirements' size is an estimate; the specification's planned size is
now the count at RTL freeze, with its breakdown by unit and kind in the
specification's size section. The decoder alone takes about
32,000 cells, which its specification sets (16 predictor multipliers, 16
branch-metric squarers and 1,436 context flops for four pairs); the details
are in the specification's size section and `runs/first_synthesis.rst`.
The power, idle-power and IR figures of r8p come from a gate-level replay
of the bench's workload on r8's final netlists, which gives the activity of
every cell pin. Over the whole workload run they agree with sign-off's
power within 0.2% (23.64 against 23.67 mW in the partition, 14.77 against
14.78 mW at the top). Sign-off averages the whole 706 us run, of which the
full-load window is 75 us, so the full-load figure is about four times its
figure. The record of run r8p gives the method and the figures.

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
`make bench` runs the bench locally with the probes that sign-off's bench
may not hold (one access per macro a cycle on every SRAM's pins, the
partition's clock stopped when idle, the gates' test enables, and the
trellis step figure; `bench-selftest` shows each failing on a forced
fault), `make size-breakdown` writes the specification's size tables, `make place` runs both levels through
detailed placement, `make gds` to GDS, and `make images` draws the placed
layouts. `make signoff` builds both levels to GDS and the hand-off views
(GDS, LEF, Liberty, netlists, SPEF and SDC under `build/handoff`), runs
`signoff` whole on `rx_dsp` and then on `mahlab_rx`, and then the own
checks: `make checks` (four-state reset, TopMetal2 spacing, clock slew),
`flat-timing`, `idle-power`, `ir-drop` and `scan-flush`. Each own check has
a self-test that shows it failing on a bad input (`checks-selftest`,
`power-selftest`, `scan-selftest`, `handoff-selftest`, `pad-selftest`);
these need the routed databases and are not part of CI.

## Open items

Misses stand in `signoff/pending` with their figures.
