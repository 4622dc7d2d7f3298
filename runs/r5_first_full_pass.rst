==============================================
First full pass with scan, at both levels (r5)
==============================================

We took both levels from synthesis to GDS with the scan chains stitched, and
ran ``signoff`` whole at each level, every mode (``func``, ``shift``,
``bist``) at the slow, typical and fast corners, and then the project's own
checks. The pass is far from closed; its purpose is that every check has run
once and its failures are known. The RTL is the one of this commit; RTL
freeze is not declared (see the end).

All stages ran with eight threads (``THREADS=8 BACKEND_THREADS=8``).

What changed since r4
=====================

- **Scan chains.** Eight chains are stitched after global placement
  (``flow/lib/scan.tcl``). In the partition each chain takes 830 or 831
  flops, grouped by clock net and ordered in 40 um bands, with a lockup
  latch where the chain passes to another unit's gated clock (5 in all). At
  the top each chain takes 132 or 133 flops between the test mux behind
  ``fe_data[i]`` and the partition's ``scan_in[i]``, with a lockup latch at
  each change of clock net and one at the hand-over into the partition. Each
  chain is 962 to 964 flops long.
- **Scan enable** is buffered at placement at both levels, and the shift
  paths take part in hold repair.
- **Repair on global-route parasitics**, ahead of detailed routing, with
  chains of ``rebuffer`` cells taken out again (see below).
- **Partition clock tree** with a buffer every 200 um instead of 100 um: the
  deepest branch went from 13 to 9 levels and the insertion delay from 3.4 to
  2.9 ns at the slow corner.
- **Top clock balance.** The partition's clock pin is buffered, and buffers
  in series ahead of the top's register tree set the top's mean register
  arrival to the pin's arrival plus the mean of the view's clock tree paths
  (10 buffers, residue -0.014 ns). In shift mode the three test clock muxes
  are balanced the same way against the core registers (11, 18 and 16
  buffers).
- **One corner a session at the top.** With slow and fast loaded together,
  OpenSTA gave the framer's divided clocks the slow latency at the fast
  corner, and hold repair chased misses of about 3 ns that do not exist. The
  top's clock tree, setup and routing stages load the slow corner; the fast
  corner's hold, the shift mode and the BIST mode are repaired in stages of
  their own.
- **Views** of the partition are written from its routed database with its
  extracted parasitics, one corner a session.

Flow figures
============

Setup and hold are the flow's own figures (OpenROAD, propagated clocks,
``func`` SDC); sign-off's are below.

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - note
   * - ``rx_dsp``
     - place_detail
     - -0.339
     - -0.669
     - scan stitched, no overflow
   * - ``rx_dsp``
     - cts
     - -0.477
     - +0.047 (fast)
     - 9 levels at most
   * - ``rx_dsp``
     - route_global
     - -1.513
     - -0.026 (fast)
     - no overflow; 209 rebuffer cells removed
   * - ``rx_dsp``
     - route
     -
     -
     - 2,108 router markers, 1 antenna net
   * - ``rx_dsp``
     - finish (extracted)
     - -2.261
     - -0.084 (fast)
     -
   * - ``mahlab_rx``
     - cts (slow)
     - -0.784
     - -0.079
     - balance: 10 buffers
   * - ``mahlab_rx``
     - route_global (slow)
     - -0.064
     - +0.445
     - no overflow
   * - ``mahlab_rx``
     - route
     -
     -
     - 0 router markers, 2 antenna nets
   * - ``mahlab_rx``
     - finish (extracted, slow)
     - -0.248
     - +0.190
     -

Setup repair on global-route parasitics first strung up to 60 ``rebuffer``
cells of ``sg13g2_buf_1`` on one write-back path of the FFE; legalization
then spread them, and the stage ended at -3.22 ns. Taking out every chain
of four or more such cells and repairing again by sizing alone gave -1.45
ns in a trial with the 100 um tree and -1.51 ns in this run.

Partition detailed route
========================

The markers fell to about 1,020 by iteration 4 and stayed there, and
iteration 10 ran for over a quarter of an hour without finishing, so the
router now stops after iteration 5. The antenna round that follows reroutes
from iteration 0 and ended at 2,108 markers. Closing Metal4 over the SRAMs
did not help: the markers lie where the wires from band A to band B must
cross the two back-to-back SRAM pairs in the west half
(x 0 to 400 um, y 300 to 500 um and 900 to 1,050 um), now on TopMetal1
between the supply straps. Sign-off's own router check counts far fewer
(below). The stack needs channels or a different arrangement.

.. image:: rx_dsp_routed.png
   :width: 45%

.. image:: mahlab_rx_routed.png
   :width: 45%

Sign-off of ``rx_dsp``
======================

``signoff run signoff/rx_dsp.toml -j 6``, 45 minutes: SIGNOFF FAIL. It
passed lock, design, size, structure, equiv, placement, bench, crossings,
grid, coverage, parasitics, corners, macros, power, constrained,
exceptions, sdc, ir and mutants.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - gatesim
     - 12 of 24: six runs fail from random starts 1 and 2 on both netlists
       (SNR_NOISE one LSB off, LMS taps off, CHIP_ID read 0 after power-on
       reset, a backlog that never overflows); they pass from start 3 and
       from all ones
   * - rtl
     - 32 of 6,793 registers differ: ``u_tcm_dec.y_stage[1][*]``; 24 RTL
       registers (``whitened``) and 16 netlist registers (``y_stage[0][16..]``)
       have no partner
   * - slack
     - setup -2.773 ns (func and bist, slow), ``reg_addr_q[3]`` to
       ``u_dsp_regs/reg_rdata[5]``, 269 endpoints; hold -0.062 ns (SRAM data
       inputs, slow) and -0.052 ns (fast)
   * - electrical
     - slew up to 3.9 ns on 73 pins, SRAM ``A_DOUT`` loads up to 227 fF on a
       64 fF limit, one clock buffer with fanout 16
   * - clocks
     - port skew 0.580 ns (at most 0.5), clock pin slew 236 ps at typical
       on 6 pins
   * - routing
     - Metal2, Metal4, Metal5 spacing and Via4 and TopVia1 cut shorts over
       the SRAM pairs
   * - drc
     - TM1.b 176, M5.b 15, M2.b 11, TV1.a 1
   * - lvs
     - 6 shorts, among them ``VDD`` with ``VSS`` at one cell
   * - antenna
     - 1 net, ratio 213 on Metal5 at ``u_coef_mid`` ``A_BIST_ADDR[3]``
   * - record
     - no row yet in ``runs/signoff.csv``

Figures: 57,862 logic cells, 60.5% utilization, 3.60 m of wire; power 23.6
mW on the workload at the typical corner, of which 13.4 mW clock; static
drop 0.058% (0.70 mV) fed at the partition's own pins; mean clock latency
2.54 ns.

Sign-off of ``mahlab_rx``
=========================

``signoff run signoff/mahlab_rx.toml -j 4``, 95 minutes, on the partition's
r5 views and GDS: SIGNOFF FAIL. It passed lock, size, design, structure,
placement, grid, routing, parasitics, corners, macros, constrained, sdc,
exceptions, power, bench, ir, coverage, mutants and goals.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - gatesim
     - 1 of 24: every run fails from random start 1 on the assertion at
       ``tcm_dec.sv:328`` in the partition's RTL, which has no disable
       during reset and so judges the random state before reset acts
   * - equiv, rtl
     - the partition's 8 scan inputs, rewired through the hand-over latches,
       were compared; they are listed as rewired since this run
   * - slack
     - setup -0.482 ns, ``scan_3_handover`` to ``u_rx_dsp/scan_in[3]`` (func
       and bist, slow); hold -0.783 ns in bist, ``fe_data[1]`` to a scan data
       input of ``u_fmt_out``
   * - electrical
     - slew 3.5 ns at the ``test_mode`` pad's core pin and 3.6 ns at scan data
       inputs; test mux outputs up to 567 fF in shift
   * - clocks
     - clock pin slew 171 ps at typical at ``u_fe_rx/ready_copy``
   * - crossings
     - the three hand-over latches clocked by ``fe_clock`` were unlisted;
       they are listed since this run
   * - antenna
     - 2 nets: ``core_rst_n`` (ratio 291) and one net in ``u_test_ctrl``
       (1,043)
   * - drc
     - no chip fill yet, so the global Activ, GatPoly, Metal1 and Metal2
       densities and the 800 um window coverage of Metal1 to Metal5 are under
       their minimums; M2.b 2,587 and M5.b 15 at the top; TM1.b 169 inside
       the partition
   * - lvs
     - error: the partition's GDS has not passed its own run
   * - levels
     - fail: the partition's run is not a pass
   * - record
     - no row yet in ``runs/signoff.csv``

Figures: power 16.3 mW on the workload at the typical corner for the top's
own cells and pads (4.5 mW pads); static drop 0.17% (2.1 mV) fed at the
supply pads; mean clock latency 5.20 ns, clock skew 1.61 ns, port skew 1.05
ns.

Own checks
==========

``make own-checks`` on the r5 databases:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset
     - pass: 24 chip pins and partition ports known after a 100 ns reset
   * - TopMetal2 spacing
     - pass
   * - clock slew (150 ps)
     - fail in all 12 runs: partition 443 ps at the root buffer (slow), top
       785 ps at the ``core_clk`` pad's core pin
   * - flat timing
     - fail: setup -2.205 ns (func, slow), hold -0.968 ns (bist, slow) at the
       scan input of a front-end synchronizer
   * - idle-power ratio
     - pass, 8.19% (12.9 of 157.6 mW, estimate: 9.8% of nets take their
       activity from the trace and the rest is propagated, which gives far
       more power than sign-off's simulated 23.6 mW)
   * - IR drop, both levels added
     - pass: VDD 2.09%, VSS 1.30% (limit 3%), at the estimate's 165 mW;
       worst grid current 94% of the Metal1 limit
   * - scan flush
     - fail: every chain's output stays constant; cause not yet found

After r5: reset register out of the chains and bench power-on (r6)
==================================================================

Two faults found behind r5's failures were mended, and the affected
checks run again. The whole sign-off runs were not repeated.

- **Scan flush.** The top's partition reset register ``dsp_rst_n`` had been
  scan-replaced and stitched into a top chain, so during shift the chain's
  data reset the partition, and every chain's output stayed constant. The
  floorplan stage now keeps every register that drives a reset pin or the
  partition's ``rst_n`` out of the chains, besides the reset synchronizers.
  The top was rebuilt to GDS on the same partition (r6): setup +0.072 ns and
  hold +0.454 ns at the slow corner in the flow, no router marker, no
  antenna net. ``make scan-flush`` then passes: all eight chains shift the
  0011 and the random pattern intact, 962 to 964 cycles long.
- **Gate-level simulation.** From a random start the bench's ``rst_n`` could
  begin low, so it never fell and the asynchronous clears never acted; the
  SPI transfer reset likewise. The bench now starts both high. ``signoff run
  signoff/rx_dsp.toml --only gatesim`` then passes every run on both
  netlists, from three random starts and from all ones (24 of 24; the one
  failed item was the pending row that no longer had a failure under it).
  The decoder's unreset registers, suspected above, are not the cause.

Not done or not checked
=======================

- The ``rtl`` mismatch in ``u_tcm_dec.y_stage`` at the partition is not
  explained, so RTL freeze is not declared.
- The top's whole sign-off and the own checks other than the flush were not
  run again on the r6 top.
- Detailed routing of the partition is not closed, and no ECO stage exists
  yet.
