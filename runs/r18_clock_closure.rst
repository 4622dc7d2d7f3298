=======================================
Timing closed on the new trees (r18)
=======================================

Run r18 builds both levels in one build folder at one commit: the
partition from r17's global placement, whose inputs had not changed, and
the top from synthesis on r18's partition views. Every flow stage ran with
eight threads. The top's new trees were first tried on r17's partition
views in a scratch folder, from r17's placed top, through the BIST stage.

What r17 left open
==================

- **Partition setup, -0.228 ns at the clock gates' enables.** A gate's
  clock pin sat high in its tree, at a tap of the root's trunk, while the
  delay that balanced its registers went in below it, at its register
  taps. Its clock then led its registers' mean by its whole tree and that
  delay, about 2.2 ns, and ``rst_n`` reached the enables through 1.4 ns of
  the reset tree, whose leaves held the four logic cells that read it.
- **Partition port skew, 0.538 ns.** The balance stacked up to 21
  ``buf_2`` on one spot per tap. Legalization spread them after the
  balance had measured them, and the taps with the longest chains came out
  up to 0.23 ns late (``u_gate_snr``'s tap at 3.486 ns against a mean of
  3.252 ns), 47 registers beyond 0.5 ns of the mean.
- **Top, BIST stage.** The hold stage's trial route overflowed 1,002
  gcells on r17's views (r16's views: none), in two spots at the
  partition's east edge. The tree builder had put the register tree's
  branch points at the centre of the ring's registers, over the partition,
  and legalization had stacked them at x = 2,003 um, where the register
  tree's root also sat behind its 23 balance buffers. TopMetal2 carried
  1,130 units of tree wiring across the partition.

Changes
=======

.. list-table::
   :header-rows: 1

   * - level
     - change
     - reason
   * - partition
     - each clock gate takes, ahead of its clock pin, the delay that all
       of its taps lack; the register taps take the rest
     - the gate's lead on its registers is its own tree only
   * - partition
     - the balance runs again once its buffers are legalized, and may take
       a buffer out
     - stacked buffers measured short
   * - partition
     - the loads of ``rst_n`` other than reset pins leave the reset tree
       for a ``buf_16`` of their own beside the pin
     - 1.4 ns of tree ahead of the enables
   * - top
     - the registers on ``core_clk`` and on the front end's clock hang on
       taps by ring side, in stretches of at most 400 um, behind a
       register root beside the pad; the taps are balanced by delay cells
     - the builder's branch points over the partition
   * - top
     - the balance against the partition, the front-end balance and the
       test clock balance take ``dlygate4sd3_1`` while more than 0.8 ns is
       missing
     - stacks of 23 to 40 ``buf_2``
   * - both
     - the ECO passes open their session through ``open_eco``
     - the same set-up stood in both levels' scripts
   * - partition
     - each register more than 0.45 ns after the registers' mean that a
       useful-skew buffer clocks moves one stage up its chain, in each ECO
       pass (run r18c)
     - r18's port skew of 0.519 ns

Partition
=========

The partition ran from the placed database of r17 through its finishing
stage, the views and the GDS, and then ``signoff`` whole (four jobs).

The clock tree stage balanced the gates and then the taps, and balanced
them again once legalized:

.. list-table::
   :header-rows: 1

   * - clock gate
     - delay buffers ahead of its clock pin
     - slack at its enable, slow corner, sign-off (r17)
   * - ``u_gate_dec``
     - 0 (its band C tap sets the target)
     - +0.207 ns (-0.161 ns)
   * - ``u_gate_ffe``
     - 4
     - +0.549 ns (-0.189 ns)
   * - ``u_gate_snr``
     - 13
     - +1.638 ns (-0.228 ns)
   * - ``u_gate_regs``
     - 8
     - +1.697 ns (-0.049 ns)
   * - ``u_gate_bist``
     - 10
     - met; its hold, +1.501 ns, is the figure sign-off reports

The second balance took one or two buffers out of six taps: the stacks
had measured short before legalization, as in r17. On the clock tree
stage's estimate every tap's mean then stood within 0.07 ns of the
registers' mean (r17 on its own database: up to 0.23 ns late, 47
registers beyond 0.5 ns once routed).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - r17 setup WNS (ns)
   * - clock tree
     - -0.263
     - -1.241
     - +0.043
     - -0.629
   * - global route
     - -0.802
     - -14.568
     - +0.036
     - -0.967
   * - finish (flow's count)
     - +0.070
     - 0
     - +0.050
     - -0.218

The ECO passes changed 381 and 17 cells and routed 903 and 62 nets again
(r17: 406 and 29 cells). Insertion delay from the timing views, ns:

.. list-table::
   :header-rows: 1

   * - corner
     - r18 least
     - r18 most
     - r17 least
     - r17 most
   * - slow
     - 2.718
     - 3.721
     - 2.694
     - 3.737
   * - typical
     - 1.720
     - 2.374
     - 1.707
     - 2.356
   * - fast
     - 1.184
     - 1.641
     - 1.177
     - 1.623

Sign-off, ``rx_dsp`` of r18: **SIGNOFF FAIL**, 27 checks passed. ``slack``
failed only on the pending row of r17's misses, under which nothing fails
any more; ``clocks`` stayed open on port skew.

.. list-table::
   :header-rows: 1

   * - check
     - r18
     - r17 (``--only``)
   * - setup, slow corner
     - +0.070 ns (decoder unit 2's ``product1``)
     - -0.228 ns, 25 endpoints
   * - hold
     - +0.0497 ns (shift, fast; in func ``smp_valid_q`` into
       ``u_slot_ctrl/smp_ready``'s scan input)
     - +0.0503 ns (shift, fast)
   * - recovery, removal
     - +0.456 ns, +0.409 ns
     - +0.359 ns, +0.466 ns
   * - port skew, slow
     - 0.519 ns against 0.5 ns, 20 of 4,056 port registers
       (``u_ffe/coef_hi_wdata[20]`` at 3.777 ns, mean 3.259 ns)
     - 0.538 ns, 34 registers
   * - clock-pin slew (sign-off, typical)
     - pass
     - pass
   * - electrical, corners, parasitics, DRC, antennas, LVS, IR, power,
       routing, equivalence, bench, coverage, mutants, gate-level
       simulation, RTL
     - pass
     - electrical, corners, parasitics pass; the rest not run

The own clock-slew check on the routed partition: 0 of 11,196 tree pins
over 150 ps in every mode, worst 142 ps at slow
(``u_snr_est/noise[44]``'s clock pin) and 72 ps at fast (r17: 144 ps and
75 ps).

The registers over 0.5 ns were all behind the clock tree stage's useful
skew. That stage gives every register it picks three ``buf_2`` below its
leaf, whatever the leaf's own arrival, and nearly every register of the
partition is a port register for sign-off, since ``rst_n`` resets it
(4,056 of 6,761): ``u_ffe/coef_hi_wdata[20]`` sat behind
``useful_skew_56_0`` to ``_2`` on ``clkbuf_leaf_70`` of the FFE gate's
band B tap.

Top
===

Trials on r17's views
---------------------

Each trial ran the top's clock tree and hold stages on r17's placed top
and partition views, and then the trial global route of the test-mode
stages (the same layer adjustments) on the hold stage's database:

.. list-table::
   :header-rows: 1

   * - top trees
     - overflowing gcells
     - routing demand
     - outcome
   * - r17's (one tree per clock)
     - 1,002 (547 on TopMetal2 over the partition)
     - 103,863
     - the BIST stage stops (EST-0005, as in r17)
   * - r17's, the balance in delay cells
     - 436
     - 98,871
     - 
   * - one tap per ring side
     - 0
     - 79,555
     - the farthest side's registers at 4.7 ns, 17 delay cells on a
       northern tap
   * - taps on stretches of at most 400 um
     - 0
     - 80,149
     - the BIST stage completes
   * - r17's trees on r16's views, for reference
     - 0
     - 84,890
     - 

With one tree along the west ring, the front end's registers ran 3.5 ns
behind their mux, and in the test modes, on ``core_clk`` from the pad,
1.15 ns after the core's mean with no balance possible: the front end's
registers got taps as well. A first top on r18's views then failed the
clock-slew check at two pins: the ``dlygate4sd1_1`` ahead of
``core_clock_tap_west_5`` drove the ``buf_16`` tap's 16 fF at 162 ps. The
taps are ``buf_8`` since, and that top (r18b) is the run's top.

The top of r18
--------------

It ran from synthesis on r18's partition views, with 21 ring taps (16 on
``core_clk``, 5 on the front end's clock) and 65 delay cells among them.
The core taps balance to 3.270 ns and the front end's to 2.168 ns at the
slow corner on placement estimates; 6 cells then meet the partition and 8
the front end (r17 on its views: 23 and 22).

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - test clock balance, shift stage
     - 8, 7 and 7 cells ahead of the front-end, SPI and framer muxes
       (r17: 14, 38 and 40)
   * - front end's port registers, shift ECO, slow
     - 0.144 to 0.185 ns before the mean, one more buffer ahead of the
       mux (r16's views and r17's trees: 1.4 ns apart)
   * - global route of the route stage
     - no overflow
   * - router markers, antennas
     - 0, 0
   * - finish (flow's count, func, slow)
     - setup +0.183 ns, hold +0.254 ns

Sign-off, ``mahlab_rx`` of r18b on r18's partition: every check that had
finished when this record was written passed but ``clocks``:

.. list-table::
   :header-rows: 1

   * - check
     - r18b
   * - setup, hold, recovery, removal
     - pass (see the excerpt)
   * - port skew of ``clk_spi``, func, slow
     - 1.223 ns against 1.2 ns, 1 of 11 port registers:
       ``u_spi_slave/spi_miso`` at 2.978 ns, mean 1.755 ns
   * - port skew of ``clk_core`` and the others
     - pass

The SPI's falling-edge flops sit behind an inverter that the tree builder
hung on a leaf of the SPI tree, behind two reach repeaters; the pad's
falling edge at its core pin is 0.57 ns slower than its rising one (0.688
against 0.115 ns at the slow corner), and the falling-edge group stood
about 1.31 ns after the rising one. The inverter now takes the SPI clock
from the mux's root buffer, ahead of the tree's levels (r18d).

Own checks, on r18's partition and r18b's top, all pass:

.. list-table::
   :header-rows: 1

   * - check
     - r18 / r18b
     - r16
   * - clock slew, every tree pin, slow
     - partition 0 of 11,196 over (worst 142 ps); top 0 of 2,369 (140 ps
       at ``core_clk_pad_input_root_buffer/A``; sinks 107 ps)
     - 67 pins over (477 ps); 118 over (760 ps)
   * - clock slew, fast
     - 72 ps; 56 ps
     - 381 ps; not recorded
   * - idle-power ratio
     - 13.08% (12.471 of 95.322 mW of standard cells); the top's clock
       7.759 mW of its 12.382 mW at idle
     - 12.47%
   * - IR drop, both levels added
     - VDD 0.695%, VSS 0.461%
     - 0.718%, 0.478%
   * - flat timing
     - setup +0.070 ns, hold +0.009 ns (func, fast: the reset's removal
       into ``u_fmt_out/fr_data[7]``)
     - +0.050 ns, +0.050 ns
   * - scan flush
     - 977 to 978 cycles
     - 977 to 978
   * - gate checks, four-state reset, TopMetal2 spacing, scan enable
     - pass
     - pass

Late skewed registers (r18c)
============================

r18c ran the partition's ECO passes again on r18's routed database, with
each register more than 0.45 ns after the registers' mean (on the
extracted parasitics) that a useful-skew buffer clocks moved one stage up
its chain: 79 registers in the first pass (23 stages left without a load
and removed) and 6 in the second. The passes changed 381 and 35 cells and
routed 926 and 101 nets again. ``signoff --only
slack,clocks,electrical,corners,parasitics``:

.. list-table::
   :header-rows: 1

   * - figure
     - r18c
     - r18
   * - port skew, slow
     - 0.485 ns, 0 of 4,056 over (``u_ffe/y_valid``)
     - 0.519 ns, 20 over
   * - setup, slow
     - +0.067 ns
     - +0.070 ns
   * - hold
     - +0.050 ns
     - +0.050 ns
   * - clock-pin slew, typical
     - 88.6 ps
     - pass
   * - electrical, corners, parasitics
     - pass
     - pass

Both checks failed only on r17's pending rows, under which nothing fails
any more; those rows are gone. The other checks did not run on r18c.
r18d's top below was built on r18c's views.

The SPI inverter (r18d)
=======================

r18d built the top from its global placement on r18c's partition views,
with the SPI inverter on the mux's root buffer. On its routed, extracted
database the falling-edge group arrives 0.26 ns earlier at the slow corner
in function mode, by the SDC's own arrival measure (the one sign-off uses):

.. list-table::
   :header-rows: 1

   * - register
     - r18d (ns)
     - r18b (ns)
   * - ``u_spi_slave/spi_miso``
     - 2.723
     - 2.978
   * - the other falling-edge flops
     - 2.479 to 2.489
     - 2.749 to 2.756
   * - the earliest SPI register
     - 1.478
     - 1.435

``signoff --only slack,clocks`` on r18d's top passes both but for the
pending row of r18b's miss, under which nothing fails any more; the row is
gone. The own clock-slew check passes on r18d's top (0 of 2,331 pins over,
worst 139 ps at slow).

.. list-table::
   :header-rows: 1

   * - figure
     - r18d
     - r18b
   * - port skew of ``clk_spi``, func, slow
     - 0.999 ns against 1.2 ns (``spi_miso`` at 2.723 ns, mean 1.724 ns)
     - 1.223 ns
   * - port skew of ``clk_core``, bist, slow
     - 0.222 ns against 0.5 ns
     - pass
   * - port skew of ``clk_fe`` and ``clk_fr_q``, func, slow
     - 0.095 ns and 0.175 ns
     - pass
   * - setup, slow
     - +0.100 ns (func and bist: ``u_chip_regs/reg_req`` into the
       partition's root gate enable)
     - pass
   * - hold
     - +0.061 ns (shift and bist, fast, in the front end's FIFO pointer
       synchronizer)
     - pass

Not run
=======

- No whole sign-off ran on r18c's partition or r18d's top, only the
  checks named above, and no own check but the top's clock slew ran on
  r18d. The two changes touch clock nets of some 90 registers in the
  partition and one inverter's input at the top; DRC, LVS, antennas and
  the rest were passed by r18 and r18b only.
- The release of issue 16, one ``make signoff`` on a clean checkout of
  the release commit, did not run; r18 ran in build folders outside the
  project folder, so sign-off's lock check was not applicable.
- ``make checks-selftest`` did not run whole.

Excerpt
=======

``signoff run signoff/rx_dsp.toml`` on r18's partition::

    PASS  electrical   28 of 28 items passed
    FAIL  slack        63 of 64 items passed
            fail pending/*: nothing fails under the pending row rx_dsp:slack: remove the row
    OPEN  clocks       13 of 15 items passed
            fail port_skew/func/slow_1p08V_125C/clk_core: 0.51856 ns (at most 0.5), u_ffe/coef_hi_wdata[20]$_DFFE_PN0P_/CLK at 3.777, mean 3.259; 20 of 4056 port registers over
    SIGNOFF FAIL rx_dsp (not signed off): 27 passed; failed: slack; open: clocks; not applicable: lock, frozen, rebuilt, levels, faults

``signoff run signoff/rx_dsp.toml --only slack,clocks,electrical,corners,parasitics`` on r18c::

    port_skew/func/slow_1p08V_125C/clk_core pass 0.48495 ns (at most 0.5), u_ffe/y_valid$_DFF_PN0_/CLK at 3.738, mean 3.254; 0 of 4056 port registers over
    setup/func/slow_1p08V_125C pass 0.06742 ns (at least 0)

``signoff run signoff/mahlab_rx.toml`` on r18b's top::

    PASS  slack        60 of 60 items passed
    FAIL  clocks       20 of 21 items passed
            fail port_skew/func/slow_1p08V_125C/clk_spi: 1.2227 ns (at most 1.2), u_spi_slave/spi_miso$_DFF_NN0_/CLK at 2.978, mean 1.755; 1 of 11 port registers over

``signoff run signoff/mahlab_rx.toml --only slack,clocks`` on r18d::

    port_skew/func/slow_1p08V_125C/clk_spi pass 0.99887 ns (at most 1.2), u_spi_slave/spi_miso$_DFF_NN0_/CLK at 2.723, mean 1.724; 0 of 11 port registers over
    setup/bist/slow_1p08V_125C 0.099926 ns (at least 0), u_chip_regs/reg_req$_DFFE_PN0P_/Q to u_dsp_clock_gate.u_cell/GATE
