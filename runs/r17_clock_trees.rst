=====================================
Clock trees to the slew limit (r17)
=====================================

Run r17 builds both levels with new clock trees, from the placed
databases, in one build folder of its own. The partition's stages up to
the placed database ran again at the commit that added the SDC's clock-path
limit and came out as r16's but for the mirroring that no stage does any
more. Every flow stage ran with eight threads.

The limit
=========

Every pin of every clock tree stays within 150 ps of slew at every corner
and in every mode. Each mode's SDC now says so with
``set_max_transition -clock_path 0.150``, and the clock-slew check takes
its bar from that line (the design plan, Clocks, gives the figure's
derivation). We added the line to r16's top and ran sign-off's
``electrical`` check alone: it passed with clock pins at 760 ps, and
OpenSTA's ``report_check_types -max_slew`` listed no clock pin either.
Neither the tree builder, the resizer nor sign-off holds the trees to the
clock-path limit; the project's check does.

The check now counts the pins over the limit by their place in the tree:
the clock pins of registers, latches and macros (sinks), the inputs of the
cells that drive them (leaf), and every other buffer, gate or mux input
(upper). A clock pad's core pin is the trees' source. With a buffer beside
it, it drives a few micrometres of wire, and its slew is the pad cell's own
output edge behind the board's (about 190 ps at the slow corner, from a
``buf_4`` input to a ``buf_16`` one); the check reports it and does not
judge it.

Why the trees failed
====================

- **Partition.** The tree builder spread each clock's tree over the whole
  core. Its last branch buffers drove leaf buffers on both sides of a
  macro pair, and the router took those nets round the pair's end: on
  r16's routed partition ``clknet_6_48__leaf_ffe_clk`` ran from (689, 497)
  in band B to three leaf buffers at y = 308 in band A, 477 ps at the
  leaves. The root net from the ``clk`` pin crossed the coefficient pair
  to the first tree buffer 1,048 um away (309 ps), and the decoder's gate
  took its clock across the same pair (299 ps).
- **Top.** The pads' core pins drove their trees' first wires themselves
  (760 ps at ``fe_clk``); the tree builder placed the core register tree's
  root over the partition, where legalization moved it 785 um; and the
  test clock muxes' core inputs and the front-end tree's branches crossed
  the ring of logic on single nets.

New trees
=========

- **Bands and trunks** (``flow/rx_dsp/trunk.tcl``). The macro rows split
  the partition into three bands of logic with a channel on each side of
  the stack. The root's net and each clock gate's net, behind a ``buf_8``
  at the gate, get a tap in every band that they serve, at the centre of
  their loads there; clock gates get taps of their own. ``buf_16``
  repeaters every 200 um run from the driver along the band and down the
  nearer channel to each tap, shared where paths run together. The tree
  builder then builds one tree per register tap, inside its band. 13 taps,
  41 repeaters and 11 band trees in r17.
- **Tap balance.** Each register tap is delayed by ``buf_2`` stages until
  its registers' mean arrival is within half a stage of the latest tap's
  at the slow corner (the decoder's band-C tap, 3.25 ns on the placement
  estimate in r17).
- **Reach** (``flow/lib/clock_reach.tcl``, both levels). After the tree is
  legalized, every clock load more than 200 um from its driver is grouped
  with its neighbours and reached through ``buf_8`` repeaters every 200 um,
  along a path that turns beside the macros' corners.
- **Top pads and muxes.** A ``buf_4`` and a ``buf_16`` stand beside the
  core pin of each clock pad, a ``buf_8`` behind each test clock mux and a
  ``buf_4`` beside the partition's root gate. The front-end mux takes
  ``core_clk`` from the pad's root buffer rather than from a branch of the
  tree, and the muxes and the root gate stay in place while the tree
  builder runs.
- **No mirroring pass** (below, under the rebuild of r16's top).

Pins over 150 ps at the clock tree stage
========================================

The placement estimate at the slow corner, function mode (the other modes
alike), from ``make clock-slew CLOCK_SLEW_STAGE=cts``:

.. list-table::
   :header-rows: 1

   * - level, tree
     - sinks
     - leaf
     - upper
     - worst
   * - ``rx_dsp``, r16
     - 2 of 6,778
     - 38 of 2,442
     - 2 of 1,990
     - 424 ps (``clkbuf_0_clk/A``)
   * - ``rx_dsp``, r17
     - 0 of 6,778
     - 0 of 2,334
     - 0 of 2,130
     - 141 ps (a register's clock pin)
   * - ``mahlab_rx``, r16
     - 0 of 1,081
     - 130 of 368
     - 16 of 501
     - 1,514 ps (``clkbuf_leaf_49_fe_clock/A``)
   * - ``mahlab_rx``, r17 trees on r16's partition views
     - 0 of 1,081
     - 0 of 370
     - 0 of 1,120
     - 142 ps (``fe_clk_pad_input_root_buffer/A``)

The routed figures follow under Results.

A rebuild of r16's top
======================

The clean build of release 1.1 gave the partition's figures but a
different top. We rebuilt r16's top at 5c4b8a6 from r16's own partition
views and compared each stage's database with r16's by hash:

- synthesis, floorplan, grid and placement: equal to r16's;
- clock tree stage: one clock buffer with another orientation
  (``optimize_mirroring`` mirrored 3,397 cells against r16's 3,398). Six
  runs of the stage on the same input mirrored 3,397 cells five times,
  with two different databases among them, and 3,398 once, which gave
  r16's database;
- restarted from r16's clock tree database, every later stage (hold,
  shift, BIST, route, extraction, both ECO passes, finish) equal to r16's.

The mirroring pass is gone from every stage.

Attempts on the way
===================

.. list-table::
   :header-rows: 1

   * - trial
     - result
     - cause and what followed
   * - partition trees, first try
     - 39 pins over at the clock tree stage (340 ps)
     - the gates' own outputs drove the trunks (685 ps) and the builder's
       last branch buffers drove leaf buffers up to 600 um away in a star;
       a buffer at each gate and the reach repeaters followed
   * - tap balance, first try
     - every tap delayed by 12 stages, the target rising each round
     - each round chased the latest tap anew; the target is now fixed at
       the latest tap's mean before any delay, with a stage taken only
       while a tap is more than half a stage early
   * - ``-sink_clustering_levels 2`` and ``3`` at the builder
     - the same tree to the picosecond
     - the option had no effect here; the reach repeaters stand instead
   * - top, repeaters turning at the partition's edge
     - the BIST stage's trial route overflowed east of the partition
     - paths now turn 15 um off the corners, in the middle of the ring
   * - top, repeaters at a widened box
     - chains planned across the partition, legalized 600 um away
     - a driver inside the widened box blocked every path; the blocking
       test now uses the macros themselves and only the turning points
       are offset
   * - top, test clock muxes on the pad's root buffer
     - the framer mux's chain overflowed the east ring
     - only the front-end mux takes its core input from the root
   * - top, placement without the mirroring pass
     - the BIST stage's trial route overflowed (90 to 195 gcells)
     - the top keeps the pass at placement, where its rebuilds matched
   * - partition ECO, first pass of r17
     - finish -1.235 ns, 55 endpoints
     - with buf_1 and buf_2 held back, the resizer took
       ``dlygate4sd3_1`` cells for fanout buffers (2.16 ns on
       ``u_tcm_dec/stage_pair[19]``, three in a row on
       ``g_unit[0].u_unit.y[7]``); delay cells are now held back too,
       until the hold repair
   * - top, the front end's port registers on a buffer of their own
     - their spread fell from 1.4 ns to 0.01 ns, but the BIST stage's
       trial route overflowed (492 gcells) at the ring's west corners
     - 25 delay stages beside the pads crowded the front end's logic;
       taken out again

Results
=======

Partition
---------

The partition of r17 ran its stages from the clock tree to the detailed
route at d63a450 and its ECO passes and finishing stage at a6b594b, which
differs from d63a450 in the partition's flow only by the ECO's delay cells;
466cefc builds the same partition. 0c3bba3 moves the
register walk and the path procedures that both levels' trees use into
``flow/lib/clock_reach.tcl``; on r17's clock tree database the moved walk
finds the same registers below each tap, but no stage ran after it.

.. list-table::
   :header-rows: 1

   * - figure
     - r17
     - r16
   * - clock-tree pins over 150 ps, finished layout, slow, every mode
     - 0 of 11,260 (worst 144 ps at a register's clock pin)
     - 67 of 11,214 (477 ps)
   * - the same at the fast corner
     - 0 (worst 75 ps)
     - 55 (381 ps)
   * - the flow's setup at finish, slow
     - -0.22 ns, TNS -2.86 ns
     - +0.05 ns
   * - insertion delay at the slow corner (views)
     - 2.694 to 3.737 ns
     - 1.902 to 2.841 ns
   * - taps, trunk repeaters, band trees
     - 13, 41, 11
     - (the builder's tree)

.. image:: rx_dsp_r17_routed.png

``signoff run signoff/rx_dsp.toml --only corners,parasitics,slack,clocks,electrical``
on it: corners, parasitics and electrical pass; ``slack`` and ``clocks``
fail. From its report::

    FAIL  slack        61 of 63 items passed
            fail setup/func/slow_1p08V_125C: -0.22846 ns (at least 0), rst_n to u_gate_snr.u_cell/GATE; 25 of 14216 endpoints miss, by 2.902 ns in all
    FAIL  clocks       13 of 15 items passed
            fail port_skew/func/slow_1p08V_125C/clk_core: 0.53823 ns (at most 0.5), u_snr_est/noise[9]$_DFFE_PN0P_/CLK at 3.791, mean 3.252; 34 of 4056 port registers over

- **Setup**, -0.228 ns in func and bist at the slow corner, 25 of 14,216
  endpoints, 2.902 ns in all. Two groups: the clock gates' enables from
  ``rst_n`` (``u_gate_snr`` -0.18, ``u_gate_ffe`` -0.14, ``u_gate_dec``
  -0.12, ``u_gate_regs`` -0.003 ns by the flow's count), and the
  coefficient write data from ``coef_lo_rdata[24]`` (-0.20 ns, r16's worst
  path then at +0.05 ns). A gate's clock now arrives about 2.2 ns ahead of
  its registers' mean (root trunk to the gate tap, then the gate's own
  trunk, tap delay and band tree), against the 3 ns input budget of
  ``rst_n`` measured from that mean; delaying the gate's clock does not
  help, since its registers move with it. In r16 the four gates' clocks
  arrived at 0.86 to 1.51 ns against a mean of about 2.4 ns (slack +0.17
  to +1.17 ns); in r17 all four arrive at 0.97 ns against 3.25 ns. The
  decoder's band-C tap sets the mean: five trunk repeaters from the pin to
  the gates' tap and five more from the decoder's gate to its tap, about
  1.3 ns in all. A longer trunk pitch, or gates nearer their largest band,
  would shorten that lead.
- **Port skew**, 0.538 ns against 0.5 ns, 34 of 4,056 port registers, the
  worst ``u_snr_est/noise[9]`` at 3.791 ns against a mean of 3.252 ns.
  The SNR tap took 15 delay stages and its tree has reach repeaters on some
  branches only, so its registers spread; the ECO's useful skew adds up to
  0.4 ns on top.

Nothing else was run on this partition: the bench, coverage, mutants,
netlist simulation, equivalence, DRC, LVS, power and IR checks were not,
and neither were the own checks but clock slew.

Top
---

On r16's partition views, the top with r17's trees routed and finished at
ae5554c (-0.030 ns of setup by the flow's count), and its clock-slew check
passed at every corner and mode once routed: worst 138 ps at slow, at
``core_clk_pad_input_root_buffer/A``, against r16's 760 ps and 115 pins
over. The pads' core pins read 183 to 189 ps, the pad cells' own edge.
Two things stood out:

- the tree builder moved the front-end test clock mux from beside the
  ``fe_clk`` pad to the middle of the die, and legalization then to the
  south ring, so that the front end's port registers, by the pads in the
  west, were clocked through the south: 1.4 ns apart in bist, against
  0.5 ns of port skew (r16: 0.48 ns). 466cefc holds the muxes and the root
  gate in place while the builder runs and puts a buffer behind each mux;
  the front-end registers then met the core's mean in shift (-0.02 ns,
  from -1.38 ns), but the port registers still spread 1.4 ns;
- the test clock muxes' core inputs took ``core_clk`` ahead of the
  partition balance, so the shift stage strung buffers ahead of them.

On r17's partition, whose insertion is about 0.8 ns longer, the top at
466cefc needed 23 partition balance buffers, 22 front-end balance buffers
and, in the shift stage, 14, 38 and 40 buffers ahead of the front-end, SPI
and framer muxes. Its BIST stage stopped: the trial global route overflowed
2,129 gcells east of the partition, among ``u_fmt_out`` and those buffers,
and ``estimate_parasitics -global_routing`` then refused (EST-0005). A
trial with the SPI and framer muxes on the register tree's root behind the
balance buffers cut their stages to 3 and 12, and the overflow only to
1,604 gcells; it is not in the flow. The top's placement on r17's views
differs from r16's, since the placer reads the partition's timing view,
and whether that placement alone overflows with r16's trees was not
tried.

Not run
-------

No whole sign-off ran on r17, at either level, nor any own check but
clock slew; the idle-power ratio was not measured on r17's trees. The
release of the issue, one ``make signoff`` on a clean checkout, was not
started, since neither level closes yet.
