========
Releases
========

Release 1.4
===========

Release 1.4 is release 1.2 with two repairs of the RTL and their tests.

- The SPI slave takes a transfer only if its first SCLK edge comes after
  the release of ``rst_n``. Before, a read cut by ``rst_n`` ran its tail
  as a command: with MOSI high after the command byte, a release between
  the first and the second edge of a read of ``CHIP_ID`` wrote 0xFFFF to
  ``CONTROL`` (soft reset and ``IRQ_EN``). The bench's ``resets`` run now
  sweeps such reads.
- A pair cleared by its enable keeps every traceback that it requested,
  and its new steps start at the start of the ``u_tb`` quarter that it
  was writing, which no such traceback reads. Before, a pair disabled and
  enabled again lost its burst while the request waited and got a wrong
  first symbol while the traceback ran. ``make bench-partition`` sweeps
  the toggle across each pair's requests.

Run r24 laid out both levels from synthesis, on commit a002f5a, in an
empty build folder with eight threads in every flow stage. Against release
1.2's flow it adds four steps, which runs r22 to r24 found needed on this
RTL (their run records give the paths and trials):

- the partition's load-split stage after its ECO passes, which sizes
  cells on paths under 0.1 ns by their endpoints' slack on the extracted
  parasitics, splits loads and moves launch registers earlier;
- the same stage's clock pin slew step, which resizes the buffers of a
  clock net with a pin over 145 ps at the slow corner;
- the top's fanout split of clock tree buffers over Liberty's limit of 8;
- the top's clock for a far register into the partition's root gate
  enable, taken from further up its tree.

The release run on the same tree, with r24's build folder, was
``signoff run --release`` at each level, the top once the partition's had
passed, with ``--record`` runs of their own beside them, and ``make
own-checks handoff``.

Both levels are SIGNOFF PASS with ``--release``. The own clock-slew
check fails at the top's slow corner on the core pins of the three clock
pads (known issues, below), so the chip is not signed off while it does;
every other own check passes. Run r25 rebuilt r24's layouts from the tree
with that check judging the pads' core pins and gave its figures.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - checks passing
     - setup, slow
     - hold
   * - ``rx_dsp``
     - SIGNOFF PASS
     - 30
     - +0.081 ns
     - +0.051 ns
   * - ``mahlab_rx``
     - SIGNOFF PASS
     - 31, ``levels`` among them
     - 0.000 ns, a latch borrowing 0.146 ns (see below)
     - +0.062 ns

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock slew, every tree pin (r25)
     - fail at the top's slow corner: the clock pads' core pins, 3 of 2,442
       pins over 150 ps in func (worst 192.1 ps at
       ``u_pad_ring/u_pad_core_clk/p2c``) and 1 of 2,404 in shift and in
       bist; every other pin within (worst 144 ps), and at the fast corner
       every pin (77 ps); the partition 0 of 11,588 over (144 ps at slow,
       74 ps at fast)
   * - idle power
     - pass: 12.84% (12.45 of 96.94 mW of standard cells); every pin
       annotated from the bench
   * - IR drop
     - pass: VDD 0.718%, VSS 0.463% with both levels added; grid currents
       at most 19.4% of the LEF's limits
   * - flat timing
     - pass: setup 0.000 ns (the latch below), hold +0.051 ns over every
       mode and corner
   * - scan flush
     - pass: eight chains, 977 to 979 cycles through the chip
   * - gate-level checks
     - GATE_CHECKS
   * - four-state reset, TopMetal2 spacing, scan enable, hand-off views
     - pass: 24 control outputs known after release; worst spacing
       5.000 um

The top's worst setup endpoint is the lockup latch ``scan_3_handover``,
whose D comes from ``u_chip_regs/read_data[8]`` 1.7 ns of repeaters away;
it borrows 0.146 ns of its 2.967 ns allowance, and OpenSTA reports a
borrowing latch at zero slack. The latch only passes scan data, and the
time it borrows is counted on its own outgoing path. The top's worst path
into a flip-flop or gate is the partition's root gate enable, +0.170 ns.

Known issues
------------

The sign-off command on this machine does not show these misses. Each
stands by the name of the sign-off item that it breaks, with r25's
figures from the own clock-slew check at ``slow_1p08V_125C``:

.. list-table::
   :header-rows: 1

   * - item
     - pins over the SDC's 0.150 ns clock-path limit
   * - ``mahlab_rx:electrical:slew/func/slow_1p08V_125C``
     - 3: ``u_pad_ring/u_pad_core_clk/p2c`` 0.1921 ns,
       ``u_pad_ring/u_pad_fe_clk/p2c`` 0.1872 ns,
       ``u_pad_ring/u_pad_spi_sclk/p2c`` 0.1807 ns
   * - ``mahlab_rx:electrical:slew/shift/slow_1p08V_125C``
     - 1: ``u_pad_ring/u_pad_core_clk/p2c`` 0.1921 ns
   * - ``mahlab_rx:electrical:slew/bist/slow_1p08V_125C``
     - 1: ``u_pad_ring/u_pad_core_clk/p2c`` 0.1921 ns

Each pin is the core-side output of a clock input pad. Every input pad
of the kit has the same falling-edge table on it, 0.208 ns at its
smallest load (24 fF) at the slow corner, measured from 10% to 90% of
the swing, and OpenSTA gives 0.1735 ns with only a ``sg13g2_buf_4``
input on the pin, so no buffering meets the limit. The wire across the
core ring to the ``sg13g2_buf_4`` beside each pad adds the rest. The
cells' Liberty reads the same edge from 20% to 80%, 144 ps at that
buffer's input. The limit stays, and ``make signoff`` fails on the
clock-slew check.

Open items
----------

- A release of ``rst_n`` within a flop's recovery time of a transfer's
  first SCLK edge, with the select already low, can still take that
  transfer in part.
- In test mode the SPI slave counts ``core_clk`` edges from the release
  of ``rst_n`` and can hand one command to the core from MOSI's level, as
  in release 1.2; a pad-started BIST takes whatever MOSI carries then.
- Mutant survivors by the design's bench alone: ``rx_dsp`` 11, 27, 96 and
  102; ``mahlab_rx`` 14, 23 and 90. r24's ``mutants`` run without
  ``--release``, where the extra bench of bound checks counts, catches
  ``rx_dsp`` 11 and 27 and the top's 14; ``rx_dsp`` 96 and 102 are proved
  to leave the read word unchanged (``make proof-read-issued``); the
  add-compare-select check cannot reach the top's 23 in sign-off's
  flattened netlist; and no test from the specification catches the
  top's 90.

Release 1.3 (not released)
==========================

Release 1.3 adds the noise alarm of the partition's register unit:
``NOISE_LIMIT`` at 0x2E, the sticky ``NOISE_ALARM`` bits in
``DSP_STATUS[6:3]`` and their part in ``reg_irq`` (the interface notes
give the registers). It is made as an ECO on release 1.2's routed
partition. Run r20 built the ECO flow, and run r21 closed its clock-slew
and record items and ran the release sign-off on commit 8434722. The
partition then failed one item of ``clocks``, its port skew at the slow
corner, by 3.7 ps, so release 1.3 is not signed off.

- The RTL, bench and document changes are ``eco/noise_alarm.patch``. The
  ECO's patch, scripts (``flow/eco``), make files (``mk/eco.mk``,
  ``mk/eco_checks.mk``, ``mk/eco_faults.mk``) and sign-off configurations
  (``signoff/rx_dsp_eco.toml``, ``signoff/mahlab_rx_eco.toml``) stay in
  the tree, outside the build and CI. They run at commit 365fa60, whose
  ``make signoff`` builds release 1.2, applies the ECO and signs it off;
  later releases are built from their own RTL and do not carry the
  alarm.
- The ECO stage synthesizes the patched RTL and copies the changed
  registers' cones into release 1.2's routed, extracted partition. It
  places only the new cells, with every released cell locked, and routes
  what changed. One repair pass then holds every released cell and net
  but one clock leaf buffer, which it sizes in place, and an antenna stage
  adds one diode. The partition's abstract is byte for byte release 1.2's.
- The top's database, DEF, netlist and parasitics are release 1.2's, byte
  for byte (``make eco-top-unchanged``). The top is signed off again on
  the partition's new timing views and GDS.

ECO figures (r21)
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added
     - 28 registers, 592 gates, 343 isolation buffers, 3 reset and scan
       enable branches, repair buffers and 1 diode; 1,000 by
       sign-off's frozen check
   * - cells removed
     - 208, the released read-data cone that the new cone replaces
   * - released cells moved or resized
     - 1 moved and 1 resized by sign-off's frozen
       check: the clock leaf buffer ``useful_skew_29_2``, from buf_2 to
       buf_4 and one site to the left
   * - nets routed
     - 1,393 by the transplant, 179 by the repair pass, 1 by the antenna
       stage; 2,203 rerouted by sign-off's count
   * - partition setup, slow, before and after
     - +0.067 ns and +0.067 ns (sign-off's slack)
   * - partition hold, fast, before and after
     - +0.050 ns and +0.049 ns (sign-off's slack)
   * - partition clock slew, worst tree pin at slow
     - 142 ps before and 149 ps after (own check; limit 150 ps)
   * - partition port skew at slow (``clocks``)
     - 0.485 ns before and 0.504 ns after (limit 0.5 ns)

Verdicts
--------

The release run was ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12``
on a fresh clone of 8434722, with r21's build folder.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - checks passing
     - setup, slow
     - hold
   * - ``rx_dsp``
     - SIGNOFF FAIL on ``clocks`` alone: port skew at slow, func and bist,
       0.5037 ns against 0.5 ns
     - 30, ``frozen``, ``record``, ``equiv``, ``rtl``, ``lvs`` and ``drc``
       among them
     - +0.067 ns
     - +0.049 ns
   * - ``mahlab_rx``
     - SIGNOFF FAIL on ``levels`` alone, which reads the partition's FAIL
     - 30, bench 17 of 17, gatesim 24 of 24, ``lvs``, ``drc`` and
       ``record`` among them
     - +0.100 ns
     - +0.061 ns

Own checks of the same run (``own-checks-eco``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock slew, every tree pin
     - pass, 12 runs: partition worst 149 ps at slow, on the new register
       ``u_dsp_regs/noise_limit[1]``
   * - flat timing
     - pass: setup +0.067 ns, hold +0.049 ns over every mode and corner
   * - idle power
     - pass: 12.96% (12.35 of 95.30 mW of standard cells)
   * - IR drop, both levels added
     - pass: VDD 0.695%, VSS 0.461%
   * - scan flush
     - pass: 977 to 998 cycles through the chip; partition chains 845 to
       866
   * - four-state reset, TopMetal2 spacing, scan enable, hand-off views
     - pass: 24 signals known after release
   * - gate checks, ``eco-top-unchanged``
     - pass: gate checks 24 of 24 runs; the top's six files equal release
       1.2's

What is open
------------

- The partition's port skew at the slow corner, in func and bist, is
  0.5037 ns against the limit of 0.5 ns: 6 of 4,084 port registers are
  over, the latest ``u_ffe/y_valid`` at 3.772 ns against a mean of 3.268
  ns (release 1.2: 0.485 ns). The whole FFE clock branch arrives about
  30 ps later than in release 1.2 at that register. Its wires and pins
  are release 1.2's, but their extracted load is higher:
  ``clock_tap_clk_root_gate_1_out`` 36 to 45 fF,
  ``u_gate_ffe_u_cell_root`` 146 to 153 fF, and the first two
  ``clock_reach`` nets of leaf ``clknet_5_25`` 51 to 58 fF and 12 to 15
  fF (OpenSTA's path report from ``u_ffe/y_valid``, slow corner, on
  each finish database with its extracted parasitics, r21). The wires
  themselves are unchanged; the extra load is coupling to new nets that
  the ECO routed beside them. In the slow-corner SPEF the coupling of
  ``clock_tap_clk_root_gate_1_out`` grows from 4.1 to 13.0 fF, and on
  ``u_gate_ffe_u_cell_root`` ``eco_net_isolate_112`` alone adds 3.6 fF.
  The ECO has to keep its new wires off the released clock nets, or make
  up their delay, before release 1.3 can pass.
- The issue asked for a frozen table at the top. Sign-off refuses a start
  equal to the final layout ("frozen.start is the final layout itself"),
  which the top's unchanged database is, byte for byte. A copy gives the
  same refusal, and a database read and written again by OpenROAD is the
  same file byte for byte (r21, signoff 1.6d). A start given as the
  released top's DEF fails instead, since sign-off reads it without the
  bond pad's LEF. So the top's configuration has no frozen table, and
  ``make eco-top-unchanged`` holds the top's files to release 1.2's
  hashes; its self-test fails on a copy with one byte added to the
  netlist.
- The partition's worst clock pin is 149 ps at the slow corner, against
  the limit of 150 ps. It is ``u_dsp_regs/noise_limit[1]``, a new register
  on a leaf that already had a ``buf_16`` and that took new registers up
  to the fanout limit.
- One scan chain of the partition is 20 registers longer than the
  others (845 to 866 cycles; 977 to 998 through the chip), since the new
  registers join the chain of the clock leaf that they share.
- Mutant survivors of the patched partition by the design's bench alone:
  11 and 28 among all modules, which the extra bench of bound checks
  catches, and 96 and 102 in the control logic, as in release 1.2.
  Survivor 5 of r20 is caught by the limit case with all four pairs
  enabled.
- Release 1.2's open items stand.

Release 1.2
===========

Release 1.2 of mahlab-rx is commit b58bf97. Its figures come from run
r19, which built commit 66c8e5f from a fresh clone, with an empty build
folder and eight threads in every flow stage. The commits after it change
no stage's input: cfa4fc1 orders ``make signoff`` so that the top's
sign-off starts once the partition's has ended, and b58bf97 writes r19's
figures into ``runs/signoff.csv``. A fresh clone of b58bf97 with r19's
build folder then ran ``make signoff SIGNOFF_FLAGS=--release``, which
reran only the extractions and the chip's GDS, since their make rules
follow file dates, and judged both levels. The run record of r19 gives
each step:

- The first start asked for ``--release --record`` together, which
  ``signoff`` refuses; the make was started again with ``--release``.
- That commit's ``make signoff`` started the top's sign-off beside the
  partition's, where the top's ``lvs`` reads no partition report; we ran
  it by its own target once the partition's had passed.
- The top's ``--release`` sign-off then failed ``record`` alone: its wire
  length was 3.1% under release 1.1's record. We wrote the record in runs
  of its own at each level and committed it as b58bf97.

Every database of r19 equals, byte for byte, the one that runs r18c and
r18d made at the same flow in build folders of their own. The hand-off
views under ``build/handoff`` come from the release run.

Both levels are SIGNOFF PASS with ``--release``, and every own check
passed as it then stood. That clock-slew check did not judge the clock
pads' core pins, which no layout brings under 173 ps at the slow corner
(release 1.4, known issues), so the chip is not signed off.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - checks passing
     - setup, slow
     - hold
   * - ``rx_dsp``
     - SIGNOFF PASS
     - 30
     - +0.067 ns
     - +0.050 ns
   * - ``mahlab_rx``
     - SIGNOFF PASS
     - 31
     - +0.100 ns
     - +0.061 ns

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock slew, every tree pin
     - pass: 0 of 11,144 pins over 150 ps in the partition (worst 142 ps
       at slow, 72 ps at fast) and 0 of 2,331 at the top (139 ps, 56 ps),
       the clock pads' core pins not judged
   * - idle power
     - pass: 12.98% (12.35 of 95.12 mW of standard cells); every pin
       annotated from the bench
   * - IR drop
     - pass: VDD 0.694%, VSS 0.460% with both levels added; grid currents
       at most 20.9% of the LEF's limits
   * - flat timing
     - pass: setup +0.067 ns, hold +0.050 ns over every mode and corner
   * - scan flush
     - pass: eight chains, 977 to 978 cycles through the chip, 0011 and
       random patterns intact
   * - gate-level checks
     - pass: 24 of 24 runs on both final netlists with the access check of
       review row 7 on every SRAM
   * - four-state reset, TopMetal2 spacing, scan enable, hand-off views
     - pass: 24 control outputs known after release; worst spacing
       5.000 um

Open items
----------

.. list-table::
   :header-rows: 1

   * - item
     - figure (r19)
     - cause
   * - mutant survivors by the design's bench alone
     - ``rx_dsp`` 11, 28, 96 and 102; ``mahlab_rx`` 13, 23 and 90
     - the extra bench of bound checks catches ``rx_dsp`` 11 and 28; 96
       and 102 are proved to leave the read word unchanged under the kit's
       SRAM behaviour (``make proof-read-issued``); the extra bench
       catches the top's 13, and the add-compare-select check in
       ``make bench`` its 23, which cannot bind in sign-off's flattened
       netlist; no test from the specification catches 90 (the survivors'
       record after r13)
   * - the top's worst setup path
     - +0.100 ns, ``u_chip_regs/reg_req`` into ``u_dsp_clock_gate``
     - the partition's root gate takes its clock about one partition
       insertion delay ahead of the top's registers; it meets timing

What changed since 1.1
----------------------

- Clock trees at both levels, built at the clock tree stage to the
  150 ps clock-path limit, which each mode's SDC now gives
  (``set_max_transition -clock_path``) and the own check reads:

  - partition: a tap for the root and for each clock gate in every band
    of logic between the macro rows, reached by ``buf_16`` repeaters
    along the bands and channels, one tree per tap, the gates and taps
    balanced by delay buffers, and late useful-skew registers moved back
    up their chain in the ECO passes;
  - top: ring taps by side in stretches of at most 400 um behind a
    register root beside the ``core_clk`` pad, a root buffer pair at
    every clock pad, the balances in delay cells, and the SPI's
    falling-edge flops on the SPI mux's root buffer;
  - both: reach repeaters every 200 um to any clock load more than 200 um
    from its driver, and no mirroring pass.
- The interface notes give the outcome of a read queued behind a command
  that the partition holds, and the bench tests it at each hold
  condition.
- ``make signoff`` builds the release from committed files alone: the
  run record of r19 shows the same databases as two runs in other build
  folders.

The run records of r17, r18 and r19 give each change with its figures.

Release 1.1
===========

Release 1.1 of mahlab-rx is commit 5c4b8a6. Its figures come
from run r16, which built both levels from r13's routed partition (its
stages up to the routed database are keyed by the hashes of their inputs
and were kept) with eight threads in every flow stage, and ran
``signoff run ... --record`` whole on ``rx_dsp`` at ebdd97d and then on
``mahlab_rx`` at 70f4da3, and every own check of ``make signoff`` at
70f4da3. The commits after ebdd97d change only the top's stages and
documents, and those after 70f4da3 only documents and run records, so
the release commit builds what r16 built. The hand-off views under
``build/handoff`` come from the same run.

The release commit does not rebuild r16's top exactly. Rebuilt from r16's
own partition views, the top's clock tree stage gave one clock buffer
another orientation, since ``optimize_mirroring`` changes from run to run
on the same input, and every later stage follows it (the record of r17,
under the rebuild of r16's top). A clean build of the release commit from
an empty build folder read the top's setup at +0.130 ns, hold at
+0.070 ns and the idle-power ratio at 12.42%, against r16's +0.145 ns,
+0.060 ns and 12.47%; that build was not run again here. The flow after
this release has no mirroring pass at the clock tree stages.

Both levels are SIGNOFF PASS. One own check, the clock slew of every tree
pin, fails at both levels.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - checks passing
   * - ``rx_dsp``
     - SIGNOFF PASS
     - 28
   * - ``mahlab_rx``
     - SIGNOFF PASS
     - 29

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset
     - pass: 24 control outputs known after release
   * - TopMetal2 spacing
     - pass: worst 5.000 um
   * - scan enable
     - pass: every scan flop's SCE at ``scan_en``'s value in each mode, both levels
   * - scan flush
     - pass: eight chains, 977 to 978 cycles through the chip, 0011 and
       random patterns intact
   * - idle power
     - pass: 12.47% (12.07 of 96.85 mW of standard cells); every pin
       annotated from the bench
   * - IR drop
     - pass: VDD 0.718%, VSS 0.478% with both levels added; grid currents
       at most 27.0% of the LEF's limits
   * - flat timing
     - pass: setup +0.050 ns, hold +0.050 ns over every mode and corner
   * - gate-level checks
     - pass: 24 of 24 runs on both final netlists with the access check of
       review row 7 on every SRAM
   * - clock slew
     - fail: 477 ps in the partition's FFE tree and 760 ps at the top's
       ``fe_clk`` pad core pin, at slow (150 ps)

Open items
----------

.. list-table::
   :header-rows: 1

   * - item
     - figure (r16)
     - cause and attempts
   * - own clock-slew check, partition
     - 477 ps at slow at ``clkbuf_leaf_247_ffe_clk/A``, 67 of 11,214 tree
       pins over 150 ps
     - trunk nets of 1.2 to 1.7 mm, since tree buffers serve loads on both
       sides of an SRAM pair and the wires go round the macros. Tried: a
       strong root buffer at the clock pin (fixed the root, r9), clock nets
       on Metal5 to TopMetal1 (no effect, r14), register clock pins moved
       off trunk nets in the ECO (fixed sign-off's clock pin slew, not the
       trunk pins, r14 to r16). The tree itself must change
   * - own clock-slew check, top
     - 760 ps at slow at ``u_pad_ring/u_pad_fe_clk/p2c``, 118 of 2,015 tree
       pins over 150 ps
     - the front-end tree's trunk nets from the ``fe_clk`` pad. Tried: a
       strong buffer at the ``core_clk`` pad's core pin (fixed that pin,
       r9), reach buffers on distant clock pins (one halfway, then a chain
       every 300 um, r15c); the ``fe_clk`` pad has no root buffer yet
   * - mutant survivors by the design's bench alone
     - ``rx_dsp`` 96 and 102; top 23 and 90
     - 96 and 102 are proved to leave the read word unchanged under the
       kit's SRAM behaviour (``make proof-read-issued``); 23 is caught by
       the add-compare-select check in ``make bench`` but cannot bind in
       sign-off's flattened netlist; no test from the specification
       catches 90 (the survivors' record after r13)

The add-compare-select meets its cycle with +0.72 ns at the slow corner on
routed, extracted wires, with no exception on its paths, and the trellis
step takes 8 cycles in every bench run. BIST passes on the final netlist
of both levels in sign-off's ``gatesim`` (pad and SPI starts, four initial
states each), and the pad start takes 11,593 cycles to ``bist_done`` in the
bench. Timing at speed rests on sign-off's bist mode, which meets setup and
hold at both levels.

What changed since 1.0
----------------------

- Partition ECO: register clock pins on trunk nets move to a leaf of
  their own gated clock, useful skew for endpoints that repair leaves
  short within the port skew bound, no ``buf_1`` in the repair, and a
  fresh global route in each pass.
- Top: a hold ECO pass in shift and one in bist on the routed top, the
  front end's test clock centred again on routed wires, reach buffers
  every 300 um on distant clock pins, and the constraints that close
  ``crossings``.
- Bench and checks: bound clock gate, idle window, partition output and
  add-compare-select checks as sign-off's extra bench, the read-register
  proof, and ``make gate-checks`` among the own checks.

The run records of r14 and of r15 and r16 give each change with its
figures.

Release 1.0
===========

Release 1.0 of mahlab-rx is commit 27a292e. Its figures come
from run r13, ``make signoff SIGNOFF_FLAGS=--record`` from an empty build
folder, with eight threads in every flow stage. The checkout moved from
aeb0547 to a518906 while r13 ran, each time before any stage that reads a
changed file had started; since every stage is keyed by the hashes of its
inputs, r13 is the run of a518906. Later commits change documents, run
records and the way ``make own-checks`` runs each check on its own. The
hand-off views under ``build/handoff`` come from the same run.

The design is not signed off. Both levels reach GDS with no router markers,
and the items below remain open.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - checks passing
     - open
   * - ``rx_dsp``
     - SIGNOFF OPEN
     - 25
     - ``slack``, ``clocks``, ``electrical``
   * - ``mahlab_rx``
     - SIGNOFF FAIL (the recorded run finished after the release landed)
     - 25
     - ``crossings`` fails; ``drc`` (0 markers) and ``clocks`` failed only on
       stale pending rows, since removed; ``levels`` open, since the
       partition is open; ``lvs`` passes

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset
     - pass: 24 control outputs known after a 100 ns reset
   * - TopMetal2 spacing
     - pass: no violation, worst 5.000 um
   * - scan enable
     - pass: every scan flop's SCE at ``scan_en``'s value in each mode, both levels;
       started by hand on r13's build, since the failing clock-slew check stopped
       ``make checks`` before it
   * - scan flush
     - pass: eight chains, 977 to 978 cycles through the chip and 845 to 846 in the partition
   * - idle power
     - pass: 12.41% (12.02 of 96.88 mW of standard cells); every pin annotated from the bench
   * - IR drop
     - pass: VDD 0.718%, VSS 0.490% with both levels added; grid currents at most 28.4% of the LEF's limits
   * - flat timing
     - fail: setup -0.134 ns on the partition's decoder path; hold +0.051 ns
   * - clock slew
     - fail: 479 ps in the partition's FFE tree and 781 ps at the top's front-end test clock mux, at slow (150 ps)

Open items
----------

.. list-table::
   :header-rows: 1

   * - item
     - figure (r13)
     - cause
   * - ``rx_dsp`` setup, slow corner
     - -0.134 ns on 1 of 14,216 endpoints (func and bist)
     - a predictor multiply from ``u_tcm_dec`` unit 0's ``p1[7]`` into unit
       2's ``product1[0][17]``, launched 0.33 ns later than captured by
       tree skew between two decoder leaves
   * - ``rx_dsp`` electrical
     - ``A_BIST_ADDR[5]`` at 1.239 ns on ``u_coef_lo`` and 0.661 ns on
       ``u_tb`` (at most 0.595 ns); one buffer at fanout 10 (at most 8)
     - the last ECO pass's long-wire repair put a ``buf_1`` 400 um from the
       pin, and its antenna repair hung eight diodes on the same net
   * - ``rx_dsp`` clocks
     - clock pin slew 307 ps at typical on 2 of 6,766 pins (at most 150)
     - two decoder registers (``u_tcm_dec/survivor_word``) at the end of a
       long leaf
   * - own clock-slew check
     - 479 ps in the partition's FFE tree; 781 ps at the top's front-end
       test clock mux (slow)
     - not traced in r13; the top's pin is the mux's core-clock input,
       driven through the test clock balance buffers (``buf_2`` in series)
   * - own flat timing
     - setup -0.134 ns; hold met
     - the partition path above
   * - ``mahlab_rx`` crossings
     - 8 unlisted crossings in bist, ``fe_data`` into ``u_fe_rx.beat_data``
     - the bist exception on the paths from ``fe_data`` to the chains' first
       scan data inputs makes the crossing search take ``fe_data`` for
       asynchronous
   * - ``mahlab_rx`` levels
     - open in r13's recorded top run, which finished after the release
       landed with ``drc`` at 0 markers and ``lvs`` passing
     - ``levels`` cannot pass while the partition is open. The kit's SRAM
       views carry off-grid Metal1 pin boxes (1 nm off the 5 nm grid); both
       levels read the SRAMs, and the top reads the partition, as black
       boxes, so no sign-off run sees them

The add-compare-select meets its cycle with +0.64 ns at the slow corner on
routed, extracted wires, with no exception on its paths, and the trellis
step takes 8 cycles in every bench run. BIST passes on the final netlist
of both levels in sign-off's ``gatesim`` (pad and SPI starts, four initial
states each), and the pad start takes 11,593 cycles to ``bist_done`` in the
bench. Timing at speed rests on sign-off's bist mode, which meets setup and
hold at the top and misses only the decoder path above in the partition.


What the release holds
----------------------

- RTL of both levels, the testbench and its probes, and the bit-accurate
  model with its cases.
- Constraints of the three modes (func, shift and bist) for both levels,
  with a written reason for every exception.
- The flow scripts from synthesis to GDS, the partition's ECO passes and
  the chip fill, driven by make.
- The hand-off views listed in the integration notes, section "Hand-off
  views", with the make target of each.
- The run records in ``runs/``, with this release's run in the record of
  runs r10 to r13.

After the release
-----------------

Run r14 came after this release and is not one: it built both levels again
with new ECO passes in the partition and new top constraints, and ran only
some of sign-off's checks. Its run record and the README give its figures;
it closes ``electrical`` and the clock pin slew at the partition and
``crossings`` at the top, and opens port skew at the partition and
test-mode hold at the top.
