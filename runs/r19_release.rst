===================
Release 1.2 (r19)
===================

Run r19 is release 1.2. It built commit 66c8e5f from a fresh clone, in a
folder beside the project's so that sign-off's lock check applies, with
an empty build folder and eight threads in every flow stage, and signed
off both levels with ``--release``. Sign-off's ``record`` check then
failed the top on one figure of release 1.1's record, so the record was
written again in runs of its own and committed, and the release commit
b58bf97, a fresh clone with r19's build folder, was signed off again.
It is the first release built at one commit in one build folder, with no
database copied in.

How it ran
==========

.. list-table::
   :header-rows: 1

   * - start
     - step
     - outcome
   * - 04:43
     - ``make signoff SIGNOFF_FLAGS="--release --record"`` on 66c8e5f
     - the flow built both levels from synthesis; the partition's sign-off
       then stopped at once: "CI and releases compare figures with the
       record; write it in a run of your own"
   * - 06:38
     - the make stopped one minute into the top's route stage, and
       ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6`` started in
       the same checkout and folder
     - every stage's stamp matched its inputs, so no stage ran again but
       the top's route, which had not ended; the hand-off views and every
       own check passed
   * - 06:50
     - the top's sign-off, started by the same make once the top's GDS
       stood
     - stopped at 06:59: its ``lvs`` reads the partition's report, which
       the partition's run had not yet written (r18d's top had failed
       ``lvs`` so)
   * - 07:21
     - the partition's sign-off ended
     - **SIGNOFF PASS**, 30 checks
   * - 07:26
     - ``make signoff-mahlab_rx SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10``
     - SIGNOFF FAIL, 30 checks passing: ``record`` failed on the wire
       length, 579,589 um against release 1.1's 598,391 um (within 2%);
       every other check passed, ``drc``, ``lvs`` and ``levels`` among them
   * - 07:39, 08:17
     - ``--only design,size,structure,placement,routing,power,slack,bench
       --record`` at each level, on r19's build
     - ``runs/signoff.csv`` at r19's figures, committed as b58bf97
   * - 08:24
     - ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` on a fresh
       clone of b58bf97, with r19's build folder
     - only the four extractions and the chip's GDS ran again, as their
       rules follow file dates (the extracted parasitics came out equal);
       ``rx_dsp`` **SIGNOFF PASS**, 30 checks, at 09:11, and ``mahlab_rx``
       **SIGNOFF PASS**, 31 checks, at 09:57; the hand-off views and every
       own check passed with r19's figures

Commit cfa4fc1 makes ``make signoff`` start the top's sign-off only once
the partition's has ended, and b58bf97 adds the record; neither changes
a stage's input, so the release commit's stages are r19's.

The same databases again
========================

Each database of r19 equals, byte for byte, the one that the runs in
their own build folders made at the same flow: the partition's routed
and finished database equals r18c's, and the top's clock tree, route,
ECO and finished databases equal r18d's. The partition's timing views
and GDS follow from them. So the flow depends only on committed files:
the one stage that did not, the mirroring pass at the clock tree stages,
went after release 1.1 (the record of r17, under the rebuild of r16's
top).

Sign-off
========

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup, slow
     - hold
     - port skew
   * - ``rx_dsp``
     - SIGNOFF PASS, 30 checks, ``--release``
     - +0.067 ns (decoder unit 2's ``product1``)
     - +0.050 ns
     - 0.485 ns (at most 0.5 ns)
   * - ``mahlab_rx``
     - SIGNOFF PASS, 31 checks, ``--release``
     - +0.100 ns (the partition's root gate enable)
     - +0.061 ns
     - SPI 0.999 ns (at most 1.2 ns)

At the partition, ``mutants`` caught 28 of 30 and 18 of 20 in the control
logic by the design's bench alone, coverage is 100% of lines and
branches, ``gatesim`` passed 24 of 24 and ``drc`` found no violation (the
kit's extra rules and density are not run at this level, as sign-off
notes). At the top, ``mutants`` caught 28 of 30 and 19 of 20, ``drc``
found the chip clean with density (935 markers inside the kit's pad
cells, where a bond pad meets its I/O cell, are not counted), ``lvs`` and
``levels`` passed on the partition's report, and the workload's power was
37.99 mW with the partition's view. The figures are those of the first
sign-off; ``record`` found them within 2% of r19's record at both
levels.

Clock trees, before and after
=============================

Pins over the 150 ps clock-path limit at the slow corner in function mode
(the other modes alike), by place in the tree: the clock pins of
registers, latches and macros (sinks), the inputs of the cells that drive
them (leaf), and every other tree input (upper). The clock tree stage is
judged on the placement estimate, the routed one on extracted parasitics.

.. list-table::
   :header-rows: 1

   * - level, stage
     - r16, release 1.1
     - r19, release 1.2
   * - ``rx_dsp``, clock tree stage
     - sinks 2 of 6,778, leaf 38 of 2,442, upper 2 of 1,990; worst 424 ps
       (``clkbuf_0_clk/A``)
     - sinks 0 of 6,778, leaf 0 of 2,330, upper 0 of 2,088; worst 137 ps
       (a decoder register's clock pin)
   * - ``rx_dsp``, routed
     - 67 of 11,214 over; worst 477 ps (``clkbuf_leaf_247_ffe_clk/A``)
     - sinks 0 of 6,778, leaf 0 of 2,330, upper 0 of 2,036; worst 142 ps
       (``u_snr_est/noise[44]``'s clock pin)
   * - ``rx_dsp``, routed, fast
     - 55 over; worst 381 ps (the clean build of release 1.1)
     - 0 over; worst 72 ps
   * - ``mahlab_rx``, clock tree stage
     - sinks 0 of 1,081, leaf 130 of 368, upper 16 of 501; worst 1,514 ps
       (``clkbuf_leaf_49_fe_clock/A``)
     - sinks 0 of 1,201, leaf 0 of 448, upper 0 of 638; worst 141 ps
       (``spi_sclk_pad_input_root_buffer/A``)
   * - ``mahlab_rx``, routed
     - 118 of 2,015 over; worst 760 ps (``u_pad_ring/u_pad_fe_clk/p2c``)
     - sinks 0 of 1,213, leaf 0 of 452, upper 0 of 666; worst 139 ps
       (``core_clk_pad_input_root_buffer/A``)
   * - ``mahlab_rx``, routed, fast
     - not recorded
     - 0 over; worst 56 ps

r16's routed figures were not split by tree level. r19's clock tree
stage figures come from ``make clock-slew CLOCK_SLEW_STAGE=cts
CLOCK_SLEW_CORNERS=slow`` on r19's databases, r16's from the record of
r17.

Insertion delay of the partition, from its timing views (ns):

.. list-table::
   :header-rows: 1

   * - corner
     - r19 least
     - r19 most
     - r16 least
     - r16 most
   * - slow
     - 2.717
     - 3.682
     - 1.902
     - 2.841
   * - typical
     - 1.719
     - 2.343
     - 1.241
     - 1.933
   * - fast
     - 1.183
     - 1.613
     - 0.875
     - 1.400

Own checks
==========

.. list-table::
   :header-rows: 1

   * - check
     - r19
     - r16
   * - clock slew, every tree pin
     - pass: 0 pins over at either level (above)
     - fail: 477 ps and 760 ps
   * - idle power
     - pass: 12.98% (12.346 of 95.118 mW of standard cells); the top's
       clock 7.623 mW of its 12.254 mW at idle
     - pass: 12.47%
   * - IR drop, both levels added
     - pass: VDD 0.694%, VSS 0.460%
     - 0.718%, 0.478%
   * - flat timing, every mode and corner
     - pass: setup +0.067 ns (func and bist, slow, the partition's
       decoder), hold +0.050 ns (func, shift and bist, fast,
       ``smp_valid_q`` into ``u_slot_ctrl/smp_ready``'s scan input)
     - +0.050 ns, +0.050 ns
   * - scan flush
     - pass: 977 to 978 cycles through the chip, 845 to 846 in the
       partition
     - 977 to 978
   * - gate checks
     - pass: 24 of 24 runs on both final netlists
     - pass, 24 of 24
   * - four-state reset, TopMetal2 spacing, scan enable, hand-off views
     - pass (24 signals known after release; worst spacing 5.000 um)
     - pass

The add-compare-select paths meet the cycle at the slow corner with
+1.18 ns into ``u_tcm_dec/path_metric`` on the finished partition with
its extracted parasitics (r16: +0.72 ns), the worst from
``u_tcm_dec/stage_pair[8]``.

What stays open
===============

- The top's worst setup path is the partition's root gate enable
  (``u_chip_regs/reg_req`` into ``u_dsp_clock_gate``, +0.100 ns): the
  gate's clock leads the top's registers by about the partition's
  insertion delay.
- The clock tree stage's useful skew gives each register it picks three
  ``buf_2`` whatever the leaf's arrival; the ECO step moves the late ones
  back up their chain.
- Mutant survivors by the design's bench alone: ``rx_dsp`` 11, 28, 96 and
  102 (96 and 102 are proved to leave the read word unchanged); the
  top's 13, 23 and 90 (the extra bench catches 13, ``make bench`` 23).
- The extraction and GDS rules of the make follow file dates, not the
  hashes of their inputs, so a fresh clone beside an old build folder
  runs them again; their outputs came out the same, but they are the one
  place where the flow's reruns are not keyed by content.

Layouts
=======

The routed partition and chip of r19 (``make build/rx_dsp/route.png
build/mahlab_rx/route.png`` in the release checkout):

.. image:: rx_dsp_routed.png

.. image:: mahlab_rx_routed.png
