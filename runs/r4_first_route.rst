===================================================
First clock tree and route of both levels (r4)
===================================================

We took the placed partition and the placed top through the clock tree,
global and detailed routing, antenna repair, filler cells and metal fill,
extraction and GDS, to learn what each stage gives. Timing is read with the
slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners loaded together,
propagated clocks, 5% derates and the func SDC. The SDC is read again once
the tree stands, so the port budgets count from the registers' mean clock
arrival.

The partition's netlist is the one placed in r2. The top was placed in r3
and sees the partition through views written from its placement, before
the partition had a clock tree.

Results
=======

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - router markers
   * - ``rx_dsp``
     - place_detail (r2)
     - -0.273
     - -10.0
     - -0.648
     - 0
     -
   * - ``rx_dsp``
     - cts
     - -0.204
     - -6.7
     - +0.035
     -
     -
   * - ``rx_dsp``
     - route_global
     - -3.921
     - -495.3
     - -0.657
     - 0
     -
   * - ``rx_dsp``
     - route
     -
     -
     -
     -
     - 1000
   * - ``rx_dsp``
     - finish (extracted)
     - -4.566
     - -347.9
     - -0.284
     -
     -
   * - ``mahlab_rx``
     - place_detail (r3)
     - +1.196
     - 0
     - -0.896
     - 0
     -
   * - ``mahlab_rx``
     - cts
     - -3.953
     - -137.5
     - -7.448
     -
     -
   * - ``mahlab_rx``
     - route_global
     - -4.056
     - -144.0
     - -7.535
     - 0
     -
   * - ``mahlab_rx``
     - route
     -
     -
     -
     -
     - 0
   * - ``mahlab_rx``
     - finish (extracted)
     - -4.270
     - -153.2
     - -7.908
     -
     -

Hold is the worst of both corners. The partition's slow-corner hold at global
route is an SRAM data input (see below); at the fast corner it reads -0.353 ns.

Partition clock tree
====================

The tree builder found seven clock nets, the root and one behind each unit's
gate::

    [INFO CTS-0011]  Clock net "clk_regs" for registers has 781 sinks.
    [INFO CTS-0010]  Clock net "ffe_clk" has 1578 sinks.
    [INFO CTS-0010]  Clock net "dec_clk" has 3732 sinks.
    [INFO CTS-0033] Balancing latency for clock clk_core
    [INFO CTS-0036]  inserted 66 delay buffers

Leaf clusters hold at most 7 registers, 60 um across, with a buffer every
100 um. The characterization kept only ``sg13g2_buf_16``, and the deepest
branches have 12 to 13 levels, so the insertion delay is about 3.2 ns at the
slow corner. The six SRAM clock pins were taken off the root before the tree
and hung on the nearest register leaf after it, 27 to 172 um from its driver.

- The func SDC holds ``scan_en`` at 0, so the electrical repair at placement
  had left all 6,643 scan enable pins on the port's net (130 ns of slew). The
  clock tree stage lifts the hold for one ``repair_design``, which put 1,189
  buffers on it. The placement stage should do this itself.
- Before repair the worst path was the enable of ``u_gate_ffe`` (-1.285 ns),
  since a gate sits near the root and its enable register at a leaf. Setup
  repair brought the stage to -0.060 ns and legalization gave back 0.14 ns.
- Hold repair found 500 endpoints and inserted 208 buffers. The worst were
  SRAM data inputs, whose hold time is about 0.93 ns at the slow corner.

Partition global route
======================

With adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, the route
has no overflow::

    Metal2          162952        100854           61.89%             0 /  0 /  0
    Metal3          322783        164672           51.02%             0 /  0 /  0
    Metal4          404231        115931           28.68%             0 /  0 /  0
    Total          1539588        485960           31.56%             0 /  0 /  0

Setup falls to -3.921 ns with routed wire lengths. The fanout trees that
repair_design built at placement use ``sg13g2_buf_1`` and ``buf_2``, and once
routed some of them drive 0.26 to 0.32 pF at 1.6 to 1.9 ns of slew. The worst
paths are the BIST compares (``coef_mid_rdata`` to ``u_mbist/bist_fail[3]``,
-3.921 ns) and the reset recovery through the ``rst_n`` tree (-2.168 ns). The
slow-corner hold miss is an SRAM data input whose leaf grew 0.5 ns later
than its source register once routed. An electrical and timing repair on
global-route parasitics is the next step, ahead of detailed routing.

Antenna repair after global routing inserted 199 diodes and 110 jumpers in
three rounds and left one net.

Partition detailed route
========================

The first detailed route, limited to 30 iterations, fell from 16,663 markers
to 501 by iteration 12 and then stalled: iteration 13 ran for over ten
minutes at 10% with two threads busy. We stopped it and limited the router
to iterations 0 to 10, which ended at 514 markers. Antenna checking then
found 13 nets, so the filler cells were lifted, 17 diodes placed, the rows
filled again and the router run once more, which ended at 1,000 markers
and no antenna violation::

    Viol/Layer      Metal2 Metal4   Via4 Metal5 To..l1
    Cut Spacing          0      0     10      0      0
    Metal Spacing       16    103      0     58     75
    Short                0    667      0     39     32

The markers lie over the west half of the two back-to-back SRAM pairs
(x 100 to 300 um, y 350 to 450 um and 950 to 1,050 um), where the band
crossings pass. Most are Metal4 shorts with ``VSS``. The crossings need room
of their own there, as routing blockages or guides on TopMetal1, before
the next detailed route.

After metal fill and extraction the partition reads -4.566 ns of setup at
the slow corner and -0.077 ns of hold at the fast corner. The two GDS files
were streamed (93 MB for the partition, 146 MB for the chip with its seal
ring), and neither has been through KLayout DRC.

Top clock tree and route
========================

The top's tree is small (653 core registers, 334 front-end, 55 SPI), but the
partition's clock pin breaks it. Its timing model was written from the
placed partition, whose clock was one ideal net, so the pin presents 2.25 pF,
and the root clock gate drives it directly::

     2    0.184    0.065    0.151    1.489 ^ clkbuf_1_1_2_core_clk_from_pad/X (sg13g2_buf_16)
     1    2.254   14.015   10.368   11.858 ^ u_dsp_clock_gate.u_cell/GCLK (sg13g2_slgcp_1)
                  14.016    0.106   11.964 ^ u_rx_dsp/clk (rx_dsp)

The partition is therefore clocked 9 ns after the top's registers. Hold
repair chased that with 764 delay cells on the partition's inputs and left
-7.448 ns on ``u_rx_dsp/rst_n``; setup misses by -3.953 ns on
``bist_busy``. Both follow from the view, not from the top. The partition's
views must come from its tree-built database, with its clock pin's real load
and insertion delay.

The top's ``scan_en`` has the same unbuffered net as the partition had (133 ns
at the pad's output). A diode was placed beside each of the partition's 100
inputs and beside each gate that it drives. Global routing had no overflow;
detailed routing reached no markers in five iterations, and one antenna
round on two nets routed clean again in four.

Partition timing sign-off
=========================

We pointed the partition's sign-off files at the routed database and ran
its timing group alone. It fails on slack, clocks and electrical, and passes
parasitics, corners, exceptions, constrained and sdc.

.. list-table::
   :header-rows: 1

   * - item
     - worst
     - where
   * - setup, func, slow
     - -5.716 ns, 460 endpoints
     - ``u_dsp_regs/coef_lane[0]`` to ``window_coef_wdata[30]``
   * - recovery, func, slow
     - -3.445 ns, 229 endpoints
     - ``rst_n`` to ``u_ffe/smp_hi_wdata[20]``
   * - hold, func, slow
     - -0.262 ns, 56 endpoints
     - ``u_ffe/coef_mid_wdata[23]`` to ``u_coef_mid`` ``A_DIN[23]``
   * - hold, func, fast
     - -0.096 ns, 34 endpoints
     - ``u_ffe/coef_mid_wdata[1]`` to ``u_coef_mid`` ``A_DIN[1]``
   * - clock pin slew, typical
     - 166 ps, 2 of 6,642 pins
     - ``dec_pair[0]``
   * - slew, slow
     - 7.06 ns, 266 pins
     - ``u_mbist/_0874_/A2``
   * - capacitance, slow
     - 367 fF on a 64 fF pin limit, 87 pins
     - ``u_smp_hi`` ``A_DOUT[26]``

The slew and capacitance misses are the routed loads that no repair has yet
seen, and they explain most of the setup and recovery misses.

Not done or not checked
=======================

- No repair on global-route parasitics at either level, so the routed timing
  is far from closed.
- The top was routed against the partition's placed views, and its tree is
  not balanced against the partition's insertion delay.
- KLayout DRC and LVS were not run. Router markers and ``check_antennas`` are
  the only layout checks here.
