# mahlab-rx

mahlab-rx is the receive DSP of a four-pair SHDSL.bis line card in IHP
SG13G2. Each pair carries TC-PAM64 at 2.56 Mbaud (12.8 Mb/s). Samples from
the companion front end pass a fractionally spaced FFE with LMS adaptation
and a noise-predictive eight-state trellis decoder, and leave as bytes on
the framer bus. An SPI port reaches the registers. The core runs at
133.12 MHz. The chip top `mahlab_rx` holds the 64-pad ring and the
interface logic; the hardened partition `rx_dsp` holds the datapath, six
SRAMs and the memory BIST.

![routed chip, run r13](runs/mahlab_rx_routed.png)

The specification (plan, floorplan and clocking), the ports and registers,
the review table, the integration notes (pad list with pin order, scan and
BIST, hand-off views) and the release notes are in `doc/`; the run records
are in `runs/`.

## Status

This is release 1.0 (tag `v1.0`). Every figure below comes from run r13,
`make signoff SIGNOFF_FLAGS=--record` from an empty build folder. Its
checkout moved from commit aeb0547 to a518906 while it ran, each time
before any stage that reads a changed file had started (the partition's
ECO passes, the top's stages); since every stage is keyed by the hashes of
its inputs, r13 is the run of a518906. The release notes and the run
record of r10 to r13 give the method, the changes that led to it and each
open item. The flow, constraints and bench have changed since; run r14
(below the table) built both levels again with them, and ran only some of
sign-off's checks, so the table stays r13's.

**The design is not signed off.** `rx_dsp` is SIGNOFF OPEN with 25 checks passing and `slack`, `clocks` and `electrical` open. At `mahlab_rx`, the recorded run finished after this release landed: SIGNOFF FAIL with 25 checks passing, `crossings` failing, `drc` (0 markers) and `clocks` failing only on stale pending rows, since removed, `lvs` passing and `levels` open while the partition is open.

| target | limit | measured | run |
|---|---|---|---|
| payload on the framer bus, four pairs | at least 51.0 Mb/s | 51.22 Mb/s | r13 sign-off bench, both levels |
| BIST, pad start to `bist_done` | under 50,000 cycles | 11,593 cycles, with the result checked on `bist_done`, `bist_fail` and over SPI | r13 sign-off bench |
| BIST in netlist simulation | passes at 133.12 MHz | passes on the final netlist of both levels (`bist_pads` and `bist_spi`, four initial states each); the pad start takes 11,593 cycles in the bench | r13 sign-off `gatesim` |
| bench runs | all pass | all pass (15 at `rx_dsp`, 17 at the top) | r13 sign-off |
| line and branch coverage | at least 90% | 100% and 100% at both levels | r13 sign-off |
| mutants caught, all modules | at least 85% | 30 of 30 (`rx_dsp`), 29 of 30 (top), with the extra bench of bound checks; 28 of 30 at both levels by the design's bench alone, which is what counts at a release | `--only mutants` on the r13 RTL (run record of the r13 survivors) |
| mutants caught, control logic | at least 70% | 19 of 20 (top), 18 of 20 (`rx_dsp`); the two `rx_dsp` survivors leave the read word unchanged with the kit's SRAM behaviour (run record) | `--only mutants` on the r13 RTL |
| gate-level simulation | all runs pass | 24 of 24 at both levels | r13 sign-off `gatesim` |
| netlist against RTL (`equiv`, `rtl`) | proved | pass at both levels with `scan_en` = 0; at `rx_dsp`, `rtl` rests 469 of 22,260 compare points (LMS `part_high` bits) on 20,000 random cycles rather than a proof | r13 sign-off |
| trellis step, FFE output to registered path metrics | at most 8 cycles | 8 cycles in every bench run | `make bench` on the release RTL, `FIGURE trellis_step_cycles` |
| add-compare-select in one cycle, slow corner, no exception | met | met: +0.64 ns into `u_tcm_dec/path_metric` on routed, extracted wires, with no exception on these paths | r13 finish database at the slow corner |
| size, both levels | about 33,000 cells (the requirements' estimate); 64,299 planned at RTL freeze | 59,666 logic cells in `rx_dsp` (buffers and ties aside) and 5,054 at the top (the flow's count at finish) at the top | r13 sign-off `size` |
| setup, `rx_dsp`, slow corner | clean | -0.134 ns on 1 of 14,216 endpoints (func and bist): `u_tcm_dec` unit 0's `p1[7]` into unit 2's `product1[0][17]` | r13 sign-off |
| hold and recovery, `rx_dsp` | clean | met: hold +0.042 ns at fast, recovery and removal met in every mode | r13 sign-off |
| setup and hold, `mahlab_rx` | clean | met in every mode and corner: setup +0.017 ns (bist, slow, a scan hand-over latch into the partition), hold +0.087 ns (fast) | r13 sign-off |
| sign-off verdict | SIGNOFF PASS | `rx_dsp` OPEN (25 pass; `slack`, `clocks`, `electrical` open); `mahlab_rx` FAIL (25 pass; `crossings` fails, `levels` open) | r13 |
| router markers, `rx_dsp` / `mahlab_rx` | none | 0 / 0 | r13 |
| DRC | clean | `rx_dsp` clean (0 markers, the SRAMs as black boxes, density not judged at this level); chip clean (0 markers, with density; the partition and the kit's pad cells as black boxes) | r13 sign-off |
| antennas | none | none at either level | r13 sign-off |
| LVS | clean | pass at both levels | r13 sign-off |
| slew, capacitance and fanout | within limits | `rx_dsp`: `A_BIST_ADDR[5]` of `u_coef_lo` at 1.239 ns (at most 0.595) and of `u_tb` at 0.661 ns, one buffer at fanout 10 (at most 8); `mahlab_rx` within limits | r13 sign-off |
| power on the workload, typical corner |  | `rx_dsp` 22.97 mW; `mahlab_rx` 37.91 mW with the partition's view | r13 sign-off |
| power at full load, typical corner |  | `rx_dsp` 103.3 mW (85.2 mW standard cells, 18.1 mW SRAMs); top's own cells 11.7 mW, pads 6.0 mW | r13 own `idle-power` |
| static IR drop per rail, both levels added | at most 3% | VDD 0.718%, VSS 0.490%; grid currents at most 28.4% of the LEF's limits | r13 own `ir-drop` |
| idle-power ratio | at most 15% | 12.41% (12.02 of 96.88 mW of standard cells) | r13 own `idle-power` |
| scan chains | eight, within 10% | 977 to 978 cycles through the chip (845 to 846 in the partition), 0011 and random patterns intact | r13 own `scan-flush` |
| TopMetal2 spacing, four-state reset, scan enable | as specified | pass | r13 own checks |
| flat timing | clean | fail: setup -0.134 ns (2 endpoints in func, 3 in bist, the partition's path above); hold +0.051 ns | r13 own `flat-timing` |
| clock slew | 150 ps | fail: 479 ps at slow in the partition's FFE tree (`clkbuf_leaf_247_ffe_clk/A`, 76 of 11,210 pins); 781 ps at the top's front-end test clock mux | r13 own `clock-slew` |
| die | frozen at RTL freeze | 2,425 um square; `rx_dsp` 1,559.52 x 1,561.14 um | r13 floorplan |

What is open, in short (the release notes give each item's cause and the
attempts made):

- `rx_dsp` setup misses by 0.134 ns on one decoder path, and the flat
  timing fails on the same path.
- Two SRAM address pins of `rx_dsp` exceed their slew limit, behind a
  weak buffer from the last ECO pass that also carries eight antenna
  diodes.
- Clock slew: the own check's 150 ps is exceeded in both trees; sign-off's
  `clocks` at `rx_dsp` finds 307 ps at the typical corner on two decoder
  clock pins, and at the top one front-end port register stands 0.66 ns
  from the port registers' mean in bist.
- `crossings` at the top takes the `fe_data` pads for asynchronous in bist,
  because of the exception that drops their paths to the chains' first
  scan data inputs.
- `levels` at the top stays open while the partition is open.

### After release 1.0: run r14

Run r14 built both levels again from r13's routed partition: new ECO passes
in the partition (register clock pins on trunk nets move to a leaf, useful
skew for endpoints that repair leaves short, no `buf_1`) and new top
constraints. The partition's passes ran the commands of this commit's
`flow/rx_dsp/eco.tcl`; the top's stages ran at 3579a62, with a plain false
path on the partition's scan inputs, and the checks below read the final
constraints of 3cc03c1. It ran these checks, not a whole sign-off, and no
figure of it is recorded in `runs/signoff.csv`. The run
record of r14 gives each change, the attempts that failed and their
causes.

| check | r13 (release 1.0) | r14 |
|---|---|---|
| `rx_dsp` slack | -0.134 ns, 1 endpoint | -0.113 ns, 5 endpoints: `rst_n` into `u_gate_ffe`'s enable, with the port budgets' reference 0.56 ns later than in r13 |
| `rx_dsp` electrical | 2 SRAM address pins over their slew limit | pass |
| `rx_dsp` clocks | clock pin slew 307 ps at typical | clock pin slew 72 ps (pass); port skew 1.18 ns (at most 0.5): the ECO moved the decoder's clock gate with the flip-flops, and its tree runs 1.5 ns late |
| `rx_dsp` antenna, parasitics | pass | pass |
| `mahlab_rx` crossings | fail (bist) | pass |
| `mahlab_rx` slack | met | setup +0.112 ns; hold -0.086 ns in shift and bist (the FIFO word into `u_fe_rx/smp_pair[0]`) |
| `mahlab_rx` clocks, electrical, antenna, constrained, exceptions, sdc | pass | pass |
| flat timing (own) | -0.134 ns | fail: func setup -0.589 ns on the partition's scan lockup into an SCD pin, which the partition's own constraints do not time; test-mode hold as above |
| clock slew (own) | fail: 479 ps, 781 ps | fail: the partition's check stops on a useful-skew clock net left without a load; 602 ps at the top's `fe_clk` pad |

So r14 closes `electrical` and the clock pin slew at the partition and
`crossings` at the top, and opens port skew at the partition and test-mode
hold at the top. A version of the ECO that keeps clock gates in place
changed the first pass so that the second stopped in the resizer
(RSZ-0074, runs r14b and r14d); the flow stands as r14 ran it. The
pictures in `runs/` are r13's.

The kit's SRAM views carry one Metal1 pin box of the bit-line driver cell
1 nm off the 5 nm grid, 256 times in each 64x64 view and 192 times in the
256x48, four corners each; the kit's deck finds the same count on each view
alone. Sign-off reads the SRAMs as black boxes at the partition and the
partition as one at the top, so neither run sees them; no project file
draws or changes them, and the deck takes no waiver.

The requirements' size is an estimate; the specification's planned size is
the count at RTL freeze, with its breakdown by unit and kind in the
specification's size section. The decoder alone takes about 32,000 cells,
which its specification sets (16 predictor multipliers, 16 branch-metric
squarers and 1,436 context flops for four pairs).

The power, idle-power and IR figures come from a gate-level replay of the
bench's workload on r13's final netlists with their SPEF, which annotates
every cell pin. Over the whole workload run the replay gives 22.97 mW in
the partition and 14.93 mW at the top, against sign-off's 22.97 mW in the partition.
Sign-off averages the whole 706 us run, of which the full-load window is
75 us, so the full-load figure is about four times its figure.


## Tools

The project needs the installed `signoff` command, which is its sign-off;
only SIGNOFF PASS is signed off. It also uses Yosys (with `read_slang`),
SymbiYosys with z3, OpenROAD, OpenSTA, Verilator, KLayout, Python 3 with NumPy, and the IHP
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
fault, and the sign-off bench's SPI select timing check, which backs the
`spi_cs_n` multicycle, failing when SCLK rises ahead of `spi_cs_n`), `make size-breakdown` writes the specification's size tables, `make place` runs both levels through
detailed placement, `make gds` to GDS, and `make images` draws the placed
layouts. `make signoff` builds both levels to GDS and the hand-off views
(GDS, LEF, Liberty, netlists, SPEF and SDC under `build/handoff`), runs
`signoff` whole on `rx_dsp` and then on `mahlab_rx`, and then the own
checks: `make checks` (four-state reset, TopMetal2 spacing, clock slew, and
scan enable, which shows every scan flop's SCE at `scan_en`'s value in each
mode), `flat-timing`, `idle-power`, `ir-drop`, `scan-flush` and
`gate-checks`. Each own check has a self-test that shows it failing on a
bad input (`checks-selftest`, `power-selftest`, `scan-selftest`,
`handoff-selftest`, `pad-selftest`, `gate-selftest`); these need the
routed databases and are not part of CI.

`make gate-checks` runs the twelve runs of the chip's bench on the final
netlists of both levels, each from zeros and from all ones, with the
one-access-per-macro check of `tb/macro_access_check.sv` (review row 7)
bound to every SRAM instance and the checks of `tb/bound_checks.sv` where
they bind. The pads and SRAMs take the kit's Verilog models. The standard
cells take their Liberty functions, as in sign-off's `gatesim`, because
Verilator cannot run the kit's Verilog flip-flops (the record of the
access check at gate level gives the cause). A run fails on an error line,
on a last line other than BENCH PASS, or after 600 s, and a missing
netlist or a failed build fails the check. It takes about 15 minutes with
two jobs. `gate-selftest` shows it failing on copies of the partition's
netlist with `u_coef_lo`'s read enable tied to its write enable and with
`u_gate_snr`'s test enable tied high, and on a missing netlist.

`make proof-read-issued` (`make proofs`) proves with SymbiYosys that the
SRAM wrappers' read register is unchanged by `read_issued` stuck at 1
(`rx_dsp` mutants 96 and 102), given the macro's rule that its output
changes only on a read (abc pdr). A variant with the output free on every
cycle must fail (smtbmc with z3). An undecided proof, a time-out or a
missing tool fails the target. It is not part of CI.

Sign-off also runs the clock gate, add-compare-select and partition output
checks of `tb/bound_checks.sv` on the workload, as an extra bench at both
levels. The clock gate and partition output checks bind to the kit's clock
gate cell and to `rx_dsp`, so the flattened netlists of the mutants check
keep them. The add-compare-select check binds to `tcm_state_unit`, which
that flattening removes, so it judges only in `make bench` and in
coverage. They count for coverage and mutants, but not at a release.

## Open items

Misses stand in `signoff/pending` with their figures.
