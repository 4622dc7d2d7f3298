==========================================
Closure pass on the frozen outline (r9)
==========================================

Run r9 rebuilt the partition from synthesis to GDS on the outline frozen at
RTL freeze, with the fixes below, wrote its views one corner a session, and
rebuilt the chip top on them. ``signoff`` ran whole at both levels. All flow
stages ran with eight threads (``THREADS=8 BACKEND_THREADS=8``), with the
flow of commit 19b4e6d on the RTL of commit c9402b2. Two starts
of r9 were stopped and restarted from an earlier stage (r9a after the clock
tree, r9b after global route); their figures are in ``runs/runs.csv``.

Correlation
===========

The flow timed the routed partition 0.67 ns kinder than sign-off in r8
(-2.055 against -2.725 ns). Sign-off extracts once with the kit's rules
and scales the capacitance by 1.12 at the slow corner and 0.88 at the fast
one. Reading r8's own extraction with the capacitance unit scaled to 1.12
gave -2.7249 ns on r8's database, sign-off's figure to the picosecond.

Every stage now takes the same scale: the layer RC of the estimates per
corner (``set_corner_rc``), and a copy of each extracted SPEF per corner
(``write_corner_spefs``, ``read_corner_spefs``). On r9's routed partition:

.. list-table::
   :header-rows: 1

   * - source
     - setup WNS, slow (ns)
     - hold WNS, fast (ns)
   * - flow, finishing stage
     - -2.997
     - 0.050
   * - sign-off ``slack``
     - -2.9968
     - 0.0397

What changed since r8
=====================

- **Control register copies** (RTL, commit c9402b2). ``slot_ctrl`` drives
  copies of ``pair_clear`` to the decoder and the SNR estimator and a copy
  of ``slot_pair`` to the FFE's LMS logic; the keep attribute stops
  synthesis from merging them. In r8, 843 of 919 failing endpoints started
  at ``u_slot_ctrl``.
- **SRAM read registers** stand at their macro's output pins, placed by
  query after global placement, each driving its loads through a
  ``sg13g2_buf_16`` beside it (368 registers).
- **Reset tree.** ``rst_n`` reaches its 4,042 reset pins through a tree of
  its own built by location: 585 buffers in three levels and a root beside
  the pin, in place of generic repair's chains of ``buf_1``.
- **Clocks.** A ``buf_16`` beside the partition's clock pin and beside the
  ``core_clk`` pad's core pin; each SRAM's clock and BIST clock pins on a
  buffer of their own beside the macro; tree buffers over the fanout limit
  split.
- **Repair.** A 1 ns slew target in every repair (the flow's own, outside
  the SDC), setup margins of 0.3 ns at the tree and 0.15 ns at global
  route, and two ECO passes on the routed block that buffer as well as
  size, each extracted for the next.
- **Floorplan.** The outline is fixed: 1,544.16 x 1,546.02 um of core;
  back-to-back macros 2 um apart.

Partition flow figures
======================

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns, slow)
     - setup TNS (ns)
     - hold WNS (ns, fast)
   * - place_global
     - -0.723
     - -5.5
     - (before repair)
   * - place_detail
     - -0.315
     - -4.8
     - (before repair)
   * - cts
     - -0.899
     - -34.6
     - 0.007
   * - route_global
     - -2.123
     - -401.8
     - -0.067
   * - route (extracted)
     - -3.25
     -
     - -0.18
   * - eco_1 (extracted)
     - -3.29
     -
     -
   * - finish
     - -2.997
     - -435.0
     - 0.050

The ECO passes did not converge: each repair estimated about -2.2 ns, and
the extraction after routing read -3.3 ns again. Overflow was 0 at every
global route, and the router ended with no markers after the ECO passes.

Failing setup endpoints by unit
===============================

From ``scripts/path_units.tcl`` at the slow corner, func mode, on each
run's routed database with its extraction at sign-off's scale:

.. list-table:: r8 (before)
   :header-rows: 1

   * - start
     - end
     - endpoints
     - worst (ns)
   * - ``u_slot_ctrl``
     - ``u_ffe``
     - 82
     - -2.725
   * - ``coef_mid_rdata``
     - ``u_mbist``
     - 1
     - -2.064
   * - ``u_slot_ctrl``
     - ``u_gate_dec``
     - 1
     - -1.779
   * - ``u_dsp_regs``
     - ``u_dsp_regs``
     - 3
     - -1.306
   * - ``u_slot_ctrl``
     - ``u_tcm_dec``
     - 722
     - -1.036
   * - ``u_slot_ctrl``
     - ``u_snr_est``
     - 38
     - -0.666
   * - ``u_tcm_dec``
     - ``u_tcm_dec``
     - 20
     - -0.602
   * - others (12 pairs)
     -
     - 67
     - -0.909 to -0.009

.. list-table:: r9 (after)
   :header-rows: 1

   * - start
     - end
     - endpoints
     - worst (ns)
   * - ``u_tcm_dec``
     - ``u_tcm_dec``
     - 190
     - -2.997
   * - ``u_ffe``
     - ``u_ffe``
     - 5
     - -1.084
   * - ``coef_lo_rdata``
     - ``u_ffe``
     - 47
     - -0.705
   * - ``u_mbist``
     - ``u_mbist``
     - 1
     - -0.117
   * - ``u_tcm_dec``
     - ``scan_out``
     - 1
     - -0.026

The paths from ``u_slot_ctrl``, the reset's recovery and the SRAM read
paths no longer fail. The worst path now runs inside the decoder, from a
state unit's path-metric input register through its add-compare-select to
``u_tcm_dec/path_metric``:

.. code-block:: text

   u_tcm_dec/g_unit[0].u_unit.path_metric[21]$_DFF_P_/CLK   3.077 (clock)
   ... 36 cells, nand3_1 carry chains at 0.25 to 0.33 ns a stage ...
   u_tcm_dec/path_metric[143]$_DFFE_PN0P_/D                 13.231
   required                                                  9.936
   slack                                                    -3.294 (eco_1)

At zero wire load and ideal clocks this path arrives at 6.51 ns against
7.08 ns (r9's netlist; r8's netlist 6.69 ns). The routed wires add 3.6 ns,
and the capture clock comes 0.3 ns earlier than the launch. The decoder's
nets average 41.0 um against r8's 37.6 um; its state units lie in band B
west of the stack, among the FFE's cells.

Partition sign-off
==================

``signoff run signoff/rx_dsp.toml -j 6`` on r9: FAIL, 24 checks pass.

.. list-table::
   :header-rows: 1

   * - check
     - r8
     - r9
   * - slack
     - setup -2.725 ns (919 endpoints), hold -0.044, recovery -0.126
     - setup -2.997 ns (243 endpoints, all but two in the decoder); hold
       +0.040 and recovery met
   * - electrical
     - slews up to 4.42 ns on 54 pins, loads to 340 fF, A_DOUT 72.6 fF,
       fanout 16
     - SRAM input pins over their own limits (27 pins at slow, up to 1.22
       ns against 0.595); 65 ports without a buffer; logic slews, loads and
       fanout within limits
   * - clocks
     - pin slew 332 ps on 5 pins
     - pin slew 239 ps on 2 pins; port skew 0.722 ns at slow (at most 0.5)
   * - drc
     - NW.b1 520
     - pass (2 um between back-to-back macros)
   * - antenna
     - 2 nets
     - pass
   * - lvs, routing, rtl, equiv, bench, gatesim, coverage, mutants
     - pass
     - pass

The ``drc`` and ``antenna`` checks fail only because their pending rows
were stale; those rows are removed.

Attempt not kept (r10x)
=======================

A scratch run from global placement put a ``buf_4`` beside each of the 690
SRAM input pins, buffered every port, and ran repair without buffer
removal. It reached -1.76 ns at the clock tree and -6.07 ns at global
route, on the decoder's branch-metric multipliers, and the changes were
dropped.

Chip top on r9's views
======================

The top was rebuilt from its floorplan on r9's partition views, with a
``buf_16`` beside the ``core_clk`` pad's core pin. It met setup and hold
through the clock tree and the test-mode stages (bist stage: setup -0.498
ns at slow before routing). At the route stage the incremental global
route ran 17 minutes and stopped with GRT-0232; routed globally in full
after the repair, about 1,300 gcells stayed congested in the east band
between the partition and the framer's pads (x 1,900 to 2,250 um, y 300 to
1,100 um), and ``u_fmt_out`` paths missed by 1.25 ns there. The run was
stopped before detailed routing, so the chip's sign-off stays at r8.

Own checks
==========

Only the partition's clock slew ran on r9 (``make clock-slew
CLOCK_SLEW_LEVELS=rx_dsp``): FAIL in all six runs, 563 ps at the slow
corner at ``clkbuf_1_0_1_dec_clk/A``, 100 of 10,790 tree pins over 150 ps.
The clock pin itself is at 54 ps behind its new root buffer (r8: 545 ps at
the root buffer's input). The worst pins are on the decoder tree, whose
buffers stand 200 um apart. Flat timing, scan flush, four-state reset,
TopMetal2 spacing, idle power and IR need a matching top and did not run on
r9.

Status by class
===============

.. list-table::
   :header-rows: 1

   * - class
     - r9
     - attempts so far
   * - correlation
     - closed: flow and sign-off agree to 1 ps on r9's routed partition
     - capacitance scale per corner in estimates and extraction (r9)
   * - partition setup
     - open: -2.997 ns, 243 endpoints, decoder ACS
     - r8e sizing-only ECO (-1.439 ns on r8); control register copies,
       which removed the ``u_slot_ctrl`` classes (r9); two buffering ECO
       passes, which did not hold once routed (r9)
   * - electrical
     - open: SRAM input pins over their own limits, 65 ports unbuffered
     - 1 ns repair slew target (r9: logic slews and loads clean); a buffer
       at each SRAM input pin (r10x, dropped at global route)
   * - SRAM outputs
     - closed in the partition: no read path or ``A_DOUT`` load fails
     - read registers at the pins with output buffers (r9)
   * - reset
     - closed: recovery and removal met in every mode and corner
     - own reset tree (r9)
   * - hold
     - closed at the partition: +0.040 ns at fast
     - ECO hold repair on the fast corner's scaled extraction (r9)
   * - clocks
     - open: port skew 0.722 ns, pin slew 239 ps on 2 pins; own check
       563 ps inside the decoder tree
     - root buffer at the pin (r9); SRAM clock buffers (r9)
   * - DRC
     - partition closed (NW.b1); chip open: coverage (new fill not yet in a
       full pass) and the kit's off-grid SRAM pins
     - 2 um macro gap (r9); own fill rules (measured on r8's chip)
   * - antennas
     - closed at the partition
     - ECO antenna rounds (r8e, r9)
   * - top
     - open: east band congestion on r9's views
     - full global route in place of the incremental one (r9)
