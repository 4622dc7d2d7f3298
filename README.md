# mahlab-rx

mahlab-rx is the receive DSP of a four-pair SHDSL.bis line card in IHP
SG13G2. Each pair carries TC-PAM64 at 2.56 Mbaud (12.8 Mb/s). Samples from
the companion front end pass a fractionally spaced FFE with LMS adaptation
and a noise-predictive eight-state trellis decoder, and leave as bytes on
the framer bus. An SPI port reaches the registers. The core runs at
133.12 MHz. The chip top `mahlab_rx` holds the 64-pad ring and the
interface logic; the hardened partition `rx_dsp` holds the datapath, six
SRAMs and the memory BIST.

![routed chip, run r24](runs/mahlab_rx_routed.png)

The specification (plan, floorplan and clocking), the ports and registers,
the review table, the integration notes (pad list with pin order, scan and
BIST, hand-off views) and the release notes are in `doc/`; the run records
are in `runs/`.

## Status

Release 1.4 is the released design: both levels are SIGNOFF PASS with
`--release` (run r24), but the own clock-slew check fails at the top's
slow corner, where the core pins of the three clock pads are over the
SDC's 150 ps clock-path limit (known issues, below), so the chip is not
signed off while it does. Every other own check passes. It is release 1.2 with
two RTL repairs and their tests: a transfer cut by `rst_n` no longer runs
as an SPI command, and a pair enabled again no longer loses or changes a
traceback that it requested. Release 1.3, the noise alarm ECO,
was never signed off and is not part of release 1.4.

Every figure below comes from run r24, unless the row names another. r24
built commit a002f5a from synthesis in an empty build folder, with eight
threads in every flow stage. The release commit adds r24's record of
figures (`runs/signoff.csv`, written by `--record` runs of their own at
each level), the run record and these notes; it changes no stage's input.
The same tree, with r24's build folder, then ran `signoff run --release`
on `rx_dsp` and, once that had passed, on `mahlab_rx`, and `make
own-checks handoff` beside them. The run record of r23 and r24 gives the
steps, and the release notes list what is still open.

`rx_dsp` passes 30 checks and `mahlab_rx` 31, `levels` among them. The
own checks include the clock slew of every tree pin at both levels, the
clock pads' core pins among them; run r25 rebuilt r24's layouts from this
tree and ran that check. `signoff/pending` is empty.

| target | limit | measured | run |
|---|---|---|---|
| SPI cut by `rst_n` | no effect; every register at reset, the next transfer executed | the bench's `resets` run sweeps a read of four registers cut by `rst_n` released after each of edges 1 to 7, from power-up and by a pulse, then checks every register's reset value and a full write; it failed on release 1.2's SPI slave | r24 sign-off bench, both levels |
| pair enabled again under a traceback | the burst complete and as decoded | `make bench-partition`: 1,192 toggles, 0 wrong; on release 1.2's decoder 66 of the 252 back-to-back step-47 toggles were wrong (51 bursts lost, 15 changed) | bench-partition on this tree |
| payload on the framer bus, four pairs | at least 51.0 Mb/s | 51.22 Mb/s | r24 sign-off bench, both levels |
| BIST, pad start to `bist_done` | under 50,000 cycles | 11,593 cycles, with the result checked on `bist_done`, `bist_fail` and over SPI | r24 sign-off bench |
| BIST in netlist simulation | passes at 133.12 MHz | passes on the final netlist of both levels (`bist_pads` and `bist_spi`, four initial states each) | r24 sign-off `gatesim` |
| bench runs | all pass | all pass (15 at `rx_dsp`, 17 at the top) | r24 sign-off |
| line and branch coverage | at least 90% | 100% and 100% at both levels | r24 sign-off |
| mutants caught, all modules | at least 85% | by the design's bench alone, which is what counts at a release: 28 of 30 (`rx_dsp`), 28 of 30 (top) | r24 sign-off |
| mutants caught, control logic | at least 70% | 18 of 20 (`rx_dsp`), 19 of 20 (top); `rx_dsp`'s 96 and 102 leave the read word unchanged under the kit's SRAM behaviour, which `make proof-read-issued` proves | r24 sign-off; the survivors' record after r13 |
| gate-level simulation | all runs pass | 24 of 24 at both levels; `make gate-checks`, with the one-access-per-macro check on every SRAM (review row 7): 24 of 24 | r24 sign-off `gatesim`; r24 own `gate-checks` |
| netlist against RTL (`equiv`, `rtl`) | proved | pass at both levels with `scan_en` = 0; at `rx_dsp`, `rtl` proves the next state of 6,453 of 6,922 registers and rests the other 469 (LMS `part_high` bits) on 64 random runs of 20,000 cycles | r24 sign-off |
| trellis step, FFE output to registered path metrics | at most 8 cycles | 8 cycles in every bench run | `make bench` on the frozen RTL, `FIGURE trellis_step_cycles` (release 1.0) |
| size, both levels | about 33,000 cells (the requirements' estimate); 64,299 planned at RTL freeze | 59,804 logic cells in `rx_dsp` (buffers and ties aside; 66,125 after synthesis) and 5,014 at the top | r24 sign-off `size` |
| setup, slow corner, 5% OCV | clean in func, shift and bist | met: `rx_dsp` +0.081 ns (`u_ffe/lms_error[9]` into `u_ffe/g_lms[3].part_high[20]`); `mahlab_rx` 0.000 ns at the scan lockup latch `scan_3_handover`, which borrows 0.146 ns of its 2.967 ns allowance, and +0.170 ns at the worst flip-flop or gate, the partition's root clock gate `u_dsp_clock_gate` (flow's finish report) | r24 sign-off; r24 finish |
| hold, recovery and removal | clean at every corner | met: `rx_dsp` hold +0.051 ns (fast, `u_tcm_dec` unit 3's `history1[12]` into a scan data pin), recovery +0.608 ns, removal +0.487 ns; `mahlab_rx` hold +0.062 ns (shift, fast, into the first stage of a front-end FIFO pointer synchronizer), recovery +1.767 ns, removal +0.237 ns | r24 sign-off |
| sign-off verdict | SIGNOFF PASS | `rx_dsp` PASS (30 checks); `mahlab_rx` PASS (31 checks, `levels` among them) | r24, `--release` |
| router markers, `rx_dsp` / `mahlab_rx` | none | 0 / 0 | r24 sign-off `routing` |
| DRC | clean | `rx_dsp` clean (590 rules; the SRAMs as black boxes; the kit's extra rules and density are not run at this level); chip clean with density (863 rules; the partition and the kit's pad cells as black boxes; 935 markers inside them, where a bond pad meets its I/O cell, are not counted) | r24 sign-off |
| antennas | none | none at either level | r24 sign-off |
| LVS | clean | pass at both levels | r24 sign-off |
| slew, capacitance and fanout | within limits | within limits at both levels | r24 sign-off |
| clocks: clock pin slew at typical, port skew | 150 ps; within 0.5 ns of the mean (the SPI's 1.2 ns) | pass at both levels: `rx_dsp` 88.4 ps and 0.437 ns; the top 58.0 ps, and the SPI port skew 0.904 ns | r24 sign-off |
| power on the workload, typical corner |  | `rx_dsp` 23.03 mW; `mahlab_rx` 38.45 mW with the partition's view | r24 sign-off |
| power at full load, typical corner |  | `rx_dsp` 103.0 mW (84.8 mW standard cells, 18.1 mW SRAMs); top's own cells 12.1 mW, pads 6.0 mW | r24 own `idle-power` |
| static IR drop per rail, both levels added | at most 3% | VDD 0.718%, VSS 0.463%; grid currents at most 19.4% of the LEF's limits | r24 own `ir-drop` |
| idle-power ratio | at most 15% | 12.84% (12.45 of 96.94 mW of standard cells) | r24 own `idle-power` |
| scan chains | eight, within 10% | 977 to 979 cycles through the chip | r24 own `scan-flush` |
| TopMetal2 spacing, four-state reset, scan enable | as specified | pass | r24 own checks |
| flat timing | clean | pass: setup 0.000 ns (the lockup latch above), hold +0.051 ns over every mode and corner | r24 own `flat-timing` |
| clock slew, every tree pin | 150 ps | fail at the top's slow corner: the clock pads' core pins are over, 3 of 2,442 pins in func (`u_pad_core_clk/p2c` 192.1 ps, `u_pad_fe_clk/p2c` 187.2 ps, `u_pad_spi_sclk/p2c` 180.7 ps) and 1 of 2,404 in shift and in bist (`u_pad_core_clk/p2c` 192.1 ps); every other pin within (worst 144 ps); at the fast corner 0 over (worst 77 ps, `u_pad_core_clk/p2c`); the partition 0 of 11,588 over (144 ps at slow, 74 ps at fast) | r25 own `clock-slew` |
| die | frozen at RTL freeze | 2,425 um square; `rx_dsp` 1,559.52 x 1,561.14 um | r24 floorplan |

What is open, in short (the release notes give each item's cause):

- The clock pads' core pins are over the 150 ps clock-path limit at the
  slow corner, by their pads' own falling edge, so the own clock-slew
  check fails at the top (known issues, under Open items).
- Mutant survivors by the design's bench alone. At `rx_dsp`, 11 and 27
  among all modules and 96 and 102 in the control logic: the extra bench
  of bound checks catches 11 and 27 (r24's `mutants` run without
  `--release`, both on the workload run; 27 leaves the traceback's
  `dec_bits` unreset), and 96 and 102 are proved to leave the
  read word unchanged. At the top, 14 and 23 among all modules and 90 in
  the control logic: the extra bench catches 14 (`dsp_busy` stuck at 1)
  on the workload run; 23 is a
  branch metric bit of `tcm_state_unit`, for which the add-compare-select
  check of `tb/bound_checks.sv` is written but which it cannot reach in
  sign-off's flattened netlist; and no test from the specification
  catches 90 (the survivors' record after r13).
- A release of `rst_n` within a flop's recovery time of a transfer's
  first SCLK edge, with the select already low, can still take that
  transfer in part.
- In test mode the SPI slave counts `core_clk` edges from the release of
  `rst_n` and can hand one command to the core from MOSI's level; a
  pad-started BIST takes whatever MOSI carries then.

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
bench's workload on r24's final netlists with their SPEF, which annotates
every cell pin. Over the whole workload run the replay gives 23.02 mW in
the partition and 15.42 mW at the top, against sign-off's 23.03 mW in the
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
sign-off's `electrical` check applies a clock-path limit, judges every
clock-tree pin, the clock pads' core pins among them, and counts the pins
over it by tree level; `make clock-slew CLOCK_SLEW_STAGE=cts` judges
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

`signoff/pending` is empty. The known issues below are misses that the
`signoff` command on this machine does not show; each stands by the name
of the sign-off item that it breaks, with run r25's figures from the own
`clock-slew` check at the slow corner, `slow_1p08V_125C`:

| item | pins over the SDC's 0.150 ns clock-path limit |
|---|---|
| `mahlab_rx:electrical:slew/func/slow_1p08V_125C` | 3: `u_pad_ring/u_pad_core_clk/p2c` 0.1921 ns, `u_pad_ring/u_pad_fe_clk/p2c` 0.1872 ns, `u_pad_ring/u_pad_spi_sclk/p2c` 0.1807 ns |
| `mahlab_rx:electrical:slew/shift/slow_1p08V_125C` | 1: `u_pad_ring/u_pad_core_clk/p2c` 0.1921 ns |
| `mahlab_rx:electrical:slew/bist/slow_1p08V_125C` | 1: `u_pad_ring/u_pad_core_clk/p2c` 0.1921 ns |

Each pin is the core-side output of a clock input pad, its tree's source.
Every input pad of the kit has the same falling-edge table on that pin,
0.208 ns at its smallest load (24 fF) at the slow corner, measured from
10% to 90% of the swing; with only a `sg13g2_buf_4` input on the pin,
OpenSTA gives 0.1735 ns (the run record of r25). No buffering brings the
pin under 0.150 ns. The rest is the wire across the core ring to the
`sg13g2_buf_4` beside each pad. The cells' Liberty reads the same edge
from 20% to 80%: 144 ps at that buffer's input, the tree's worst pin.
The fast corner is within, 77 ps at worst. The limit stays at 0.150 ns,
and the own clock-slew check fails on these pins, so `make signoff` fails
and the chip is not signed off.
