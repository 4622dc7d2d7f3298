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
  core pin of each clock pad, and the test clock muxes take ``core_clk``
  from that root buffer rather than from the tree's branches.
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
