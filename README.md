# mahlab-rx

mahlab-rx is the receive DSP of a four-pair SHDSL.bis line card in IHP
SG13G2. Each pair carries TC-PAM64 at 2.56 Mbaud (12.8 Mb/s). Samples from
the companion front end pass a fractionally spaced FFE with LMS adaptation
and a noise-predictive eight-state trellis decoder, and leave as bytes on
the framer bus. An SPI port reaches the registers. The core runs at
133.12 MHz. The chip top `mahlab_rx` holds the 64-pad ring and the
interface logic; the hardened partition `rx_dsp` holds the datapath, six
SRAMs and the memory BIST.

![routed chip, run r19](runs/mahlab_rx_routed.png)

The specification (plan, floorplan and clocking), the ports and registers,
the review table, the integration notes (pad list with pin order, scan and
BIST, hand-off views) and the release notes are in `doc/`; the run records
are in `runs/`.

## Status

Release 1.2, commit b58bf97, is the released design: both levels SIGNOFF
PASS with `--release` (run r19). The tree holds release 1.4, not released:
release 1.2 with two RTL repairs, a transfer cut by `rst_n` that no
longer runs as an SPI command and a pair enabled again that no longer
loses or changes a traceback it requested, with their tests. Release 1.3,
the noise alarm ECO, was never signed off and is not part of release 1.4.

Run r22 laid out release 1.4 from synthesis. Neither level closes setup,
and no sign-off of the layout has run. `make signoff` builds and signs off
this design; it is not expected to pass until setup closes.

| release 1.4 | figure | run |
|---|---|---|
| partition setup, slow, flow's finish report | -0.204 ns, one endpoint: the LMS update of pair 3 (`u_ffe/g_lms[3].part_high[20]`); -0.277 ns before the new load-split stage | r22 |
| partition hold, flow's finish report | +0.051 ns | r22 |
| top setup, slow, flow's finish report | -0.270 ns, `u_chip_regs/bist_busy_q` into the partition's root clock gate; the top of r22 was laid out from an SPI slave variant that the tree no longer holds | r22 |
| SPI cut by `rst_n` | the bench's `resets` run sweeps a read of four registers cut by `rst_n` released after each of edges 1 to 7, from power-up and by a pulse, then checks every register's reset value and a full write; it failed on release 1.2's SPI slave | bench, this tree |
| pair enabled again under a traceback | `make bench-partition`: 1,192 toggles, 0 wrong; on release 1.2's decoder 66 of the 252 back-to-back step-47 toggles were wrong (51 bursts lost, 15 changed) | bench-partition, this tree |

The table below is release 1.2's, commit b58bf97, and none of its figures
is release 1.4's. Every figure below comes from run r19, unless the row
names another. r19 built commit 66c8e5f, whose flow
the release commit keeps, from a fresh clone with an empty build folder
and eight threads in every flow stage; the release commit then adds the
record of r19's figures and the order of `make signoff`, and a fresh
clone of it, with r19's build folder, ran `make signoff
SIGNOFF_FLAGS=--release`. Its run record gives the steps, and the release
notes list what is still open.

**Both levels of release 1.2 are SIGNOFF PASS with `--release`, and every
own check passes.** `rx_dsp` passes 30 checks and `mahlab_rx` 31,
`levels` among them. The clock trees meet the 150 ps clock-path limit at
every pin, at both levels, at the slow and fast corners in every mode
(worst 142 ps in the partition and 139 ps at the top, at the slow corner;
release 1.1: 477 ps and 760 ps). `signoff/pending` is empty.

Every database of r19 equals, byte for byte, the one that runs r18c and
r18d made in build folders of their own at the same flow, so the release
rebuilds from committed files alone.

| target | limit | measured | run |
|---|---|---|---|
| payload on the framer bus, four pairs | at least 51.0 Mb/s | 51.22 Mb/s | r19 sign-off bench, both levels |
| BIST, pad start to `bist_done` | under 50,000 cycles | 11,593 cycles, with the result checked on `bist_done`, `bist_fail` and over SPI | r19 sign-off bench |
| BIST in netlist simulation | passes at 133.12 MHz | passes on the final netlist of both levels (`bist_pads` and `bist_spi`, four initial states each) | r19 sign-off `gatesim` |
| bench runs | all pass | all pass (15 at `rx_dsp`, 17 at the top) | r19 sign-off |
| line and branch coverage | at least 90% | 100% and 100% at both levels | r19 sign-off |
| mutants caught, all modules | at least 85% | by the design's bench alone, which is what counts at a release: 28 of 30 (`rx_dsp`), 28 of 30 (top) | r19 sign-off |
| mutants caught, control logic | at least 70% | 18 of 20 (`rx_dsp`), 19 of 20 (top); `rx_dsp`'s 96 and 102 leave the read word unchanged under the kit's SRAM behaviour, which `make proof-read-issued` proves | r19 sign-off; the survivors' record after r13 |
| gate-level simulation | all runs pass | 24 of 24 at both levels; `make gate-checks`, with the one-access-per-macro check on every SRAM (review row 7): 24 of 24 | r19 sign-off `gatesim`; r19 own `gate-checks` |
| netlist against RTL (`equiv`, `rtl`) | proved | pass at both levels with `scan_en` = 0; at `rx_dsp`, `rtl` rests 469 of 22,260 compare points (LMS `part_high` bits) on 20,000 random cycles rather than a proof | r19 sign-off |
| trellis step, FFE output to registered path metrics | at most 8 cycles | 8 cycles in every bench run | `make bench` on the frozen RTL, `FIGURE trellis_step_cycles` (release 1.0) |
| add-compare-select in one cycle, slow corner, no exception | met | met: +1.18 ns into `u_tcm_dec/path_metric` on routed, extracted wires, with no exception on these paths | r19 finish database at the slow corner |
| size, both levels | about 33,000 cells (the requirements' estimate); 64,299 planned at RTL freeze | 59,834 logic cells in `rx_dsp` (buffers and ties aside) and 5,046 at the top (the flow's count at finish) | r19 finish |
| setup, slow corner, 5% OCV | clean in func, shift and bist | met: `rx_dsp` +0.067 ns (decoder unit 0's `p1[7]` into unit 2's `product1`); `mahlab_rx` +0.100 ns (func and bist, `u_chip_regs/reg_req` into the partition's root clock gate `u_dsp_clock_gate`) | r19 sign-off |
| hold, recovery and removal | clean at every corner | met: `rx_dsp` hold +0.050 ns (shift, fast), recovery +0.470 ns, removal +0.409 ns; `mahlab_rx` hold +0.061 ns (shift, fast, into the first stage of a front-end FIFO pointer synchronizer), recovery +1.856 ns, removal +0.240 ns | r19 sign-off |
| sign-off verdict | SIGNOFF PASS | `rx_dsp` PASS (30 checks); `mahlab_rx` PASS (31 checks, `levels` among them) | r19, `--release` on b58bf97 |
| router markers, `rx_dsp` / `mahlab_rx` | none | 0 / 0 | r19 |
| DRC | clean | `rx_dsp` clean (the SRAMs as black boxes; the kit's extra rules and density are not run at this level); chip clean with density (the partition and the kit's pad cells as black boxes; 935 markers inside them, where a bond pad meets its I/O cell, are not counted) | r19 sign-off |
| antennas | none | none at either level | r19 sign-off |
| LVS | clean | pass at both levels | r19 sign-off |
| slew, capacitance and fanout | within limits | within limits at both levels | r19 sign-off |
| clocks: clock pin slew at typical, port skew | 150 ps; within 0.5 ns of the mean (the SPI's 1.2 ns) | pass at both levels: `rx_dsp` 88.6 ps and 0.485 ns; the top's SPI port skew 0.999 ns | r19 sign-off |
| power on the workload, typical corner |  | `rx_dsp` 22.74 mW; `mahlab_rx` 37.99 mW with the partition's view | r19 sign-off |
| power at full load, typical corner |  | `rx_dsp` 101.2 mW (83.1 mW standard cells, 18.1 mW SRAMs); top's own cells 12.0 mW, pads 6.0 mW | r19 own `idle-power` |
| static IR drop per rail, both levels added | at most 3% | VDD 0.694%, VSS 0.460%; grid currents at most 20.9% of the LEF's limits | r19 own `ir-drop` |
| idle-power ratio | at most 15% | 12.98% (12.35 of 95.12 mW of standard cells) | r19 own `idle-power` |
| scan chains | eight, within 10% | 977 to 978 cycles through the chip, 0011 and random patterns intact | r19 own `scan-flush` |
| TopMetal2 spacing, four-state reset, scan enable | as specified | pass | r19 own checks |
| flat timing | clean | pass: setup +0.067 ns, hold +0.050 ns over every mode and corner | r19 own `flat-timing` |
| clock slew, every tree pin | 150 ps | pass: 0 of 11,144 pins over in the partition (worst 142 ps at slow, 72 ps at fast) and 0 of 2,331 at the top (139 ps, 56 ps) | r19 own `clock-slew` |
| die | frozen at RTL freeze | 2,425 um square; `rx_dsp` 1,559.52 x 1,561.14 um | r19 floorplan |

What is open, in short (the release notes give each item's cause and the
attempts made):

- Mutant survivors by the design's bench alone. At `rx_dsp`, 11 and 28
  among all modules and 96 and 102 in the control logic: the extra bench
  of bound checks catches 11 and 28, and 96 and 102 are proved to leave
  the read word unchanged. At the top, 13 and 23 among all modules and 90
  in the control logic: the extra bench catches 13; the add-compare-select
  check in `make bench` catches 23, but it cannot bind in sign-off's
  flattened netlist; and no test from the specification catches 90 (the
  survivors' record after r13).
- The top's worst setup path is the partition's root gate enable, whose
  clock leads the top's registers by about the partition's insertion
  delay; it meets timing by +0.100 ns.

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
bench's workload on r19's final netlists with their SPEF, which annotates
every cell pin. Over the whole workload run the replay gives 22.74 mW in
the partition and 15.23 mW at the top, against sign-off's 22.74 mW in the
partition. Sign-off averages the whole 706 us run, of which the full-load
window is 75 us, so the full-load figure is about four times its figure.


## Tools

The project needs the installed `signoff` command, which is its sign-off;
only SIGNOFF PASS is signed off. It also uses Yosys (with `read_slang`),
SymbiYosys with z3, OpenROAD, OpenSTA, Verilator, KLayout, Python 3 with NumPy, and the IHP
SG13G2 kit under `$PDK_ROOT` with the OpenROAD flow's platform files under
`$FLOW_HOME`.

## Test

    make ci

This runs, side by side: `signoff run --only lock,design,bench,coverage,mutants` at
both levels, the partition bench (`make bench-partition`), the model's
self-checks, the partition's flow through global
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
`signoff` whole on `rx_dsp` and, once that has ended, on `mahlab_rx`,
whose `lvs` and `levels` read the partition's report, and beside them the
own checks: `make checks`
(four-state reset, TopMetal2 spacing, clock slew, and scan enable, which
shows every scan flop's SCE at `scan_en`'s value in each mode),
`flat-timing`, `idle-power`, `ir-drop`, `scan-flush` and `gate-checks`.
`make bench-partition` drives `rx_dsp` at its ports as the top does and
sweeps a `PAIR_EN` disable and enable of each pair across its traceback
requests, comparing every burst with a run without the toggle (1,192
toggles in about 50 s).
The noise alarm ECO of release 1.3 (`eco/README.rst`, `eco/noise_alarm.patch`,
`flow/eco`, `mk/eco.mk`, `mk/eco_checks.mk`, `mk/eco_faults.mk`,
`signoff/rx_dsp_eco.toml`, `signoff/mahlab_rx_eco.toml`) stays in the tree,
outside the build and CI; it runs at commit 365fa60.
A release is `make signoff SIGNOFF_FLAGS=--release`, which compares each
level's figures with `runs/signoff.csv`; `SIGNOFF_FLAGS=--record` writes
that file, in a run of its own, since `signoff` refuses the two together.
The clock-slew check takes its bar from each mode's SDC
(`set_max_transition -clock_path 0.150`), since neither OpenSTA nor
sign-off's `electrical` check applies a clock-path limit, and counts the
pins over it by tree level; `make clock-slew CLOCK_SLEW_STAGE=cts` judges
the clock tree stage on the placement estimate. Each own check has a self-test that shows it failing on a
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
