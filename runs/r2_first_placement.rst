==========================================
First placement of both levels (r1, r2)
==========================================

We placed the partition twice and the top once, at the slow corner
(1.08 V, 125 C) with ideal clocks, scan flops in, the clock gates of the
RTL, 5% derates and the uncertainty of the func SDC.

Sizes
=====

The partition was sized at 52% from its own synthesis and the top from the
partition plus its 60 um bands, which bind at the top.

.. list-table::
   :header-rows: 1

   * - level
     - core (um)
     - die (um)
     - cells at the floorplan (um2)
   * - ``rx_dsp``
     - 1536.5 x 1538.5
     - 1551.8 x 1553.6
     - 903,963 and 323,296 of SRAMs
   * - ``mahlab_rx``
     - 1693.9 x 1697.2
     - 2418 x 2418
     - 101,271 around the partition

The die is larger than the planned 1.72 mm because the partition holds about
58,000 cells instead of the planned 30,000, and because the pad ring takes
the 70 um seal ring clearance and the 70 um bond pads outside the 180 um pad
cells.

Results
=======

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS (ns)
     - TNS (ns)
     - overflow
   * - r1
     - ``rx_dsp``
     - place_detail
     - -1.791
     - -159.9
     - 0
   * - r2
     - ``rx_dsp``
     - place_detail
     - -0.273
     - -10.0
     - 0
   * - r2
     - ``mahlab_rx``
     - place_detail
     - -1.138
     - -11.9
     - 0

In r1 (``LANES`` 6) the worst paths ran from ``u_slot_ctrl/slot_cycle`` through
the write-back select and a ripple carry of the 24-bit LMS sum into
``u_ffe/coef_*_wdata``::

    -1.791    32  u_slot_ctrl/slot_cycle[*] -> u_ffe/coef_lo_wdata[*]
    -1.770    32  u_slot_ctrl/slot_cycle[*] -> u_ffe/coef_mid_wdata[*]
    -0.742     3  coef_hi_rdata[*] -> u_ffe/g_mac[*].part_high[23]
    -0.355     3  u_ffe/lms_stage[*] -> u_ffe/g_lms[*].part_low[19]

For r2 the RTL came with ``LANES`` 4 and a reworked write-back, synthesis
maps adders to a Han-Carlson carry network, and placement repairs the worst
path of each failing endpoint after repair_design. The partition's worst
path now runs from ``u_ffe/writeback_first`` into ``u_ffe/coef_mid_wdata``
at -0.273 ns. The setup repair took the partition from -1.680 to -0.191 ns
with 46 resized cells, and detailed placement gave back 0.08 ns.

At the top, only the framer outputs miss. They are timed against
``clk_fr``, an ideal generated clock on ``fr_clk``, so the 4.5 ns of the data
pads into 10 pF count while the same delay of the ``fr_clk`` pad does not.
The check is meaningful only with a propagated clock after the clock tree.
Every other path of the top has at least +0.188 ns.

The trial global route of r2 has no overflow on either level, including the
band mouths beside the SRAM stack (Metal2 48%, Metal3 35% in the partition).

Not checked
===========

- Hold (-0.65 ns in the partition) waits for the clock tree.
- The top's func SDC leaves ``rst_n`` and ``spare_in`` without an input
  delay, ``bist_done``, ``bist_fail``, ``fr_clk`` and ``irq_n`` without an
  output delay, and 404 register pins with two clocks, so its constraint
  check fails. CI checks only the partition.
