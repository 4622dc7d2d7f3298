=========================================
Partition routing and floorplan (r7)
=========================================

Run r7 took the partition from synthesis to an extracted, routed database
to find why r5's detailed route left 2,108 markers and why its setup fell
from -1.5 ns at global route to -2.3 ns once extracted. All stages ran with
eight threads.

What changed since r5
=====================

- **RTL.** The decoder's sample delay ``y_stage`` is a packed array.
  Synthesis had mapped the unpacked shift register as a memory and named
  its flops out of stage order, so sign-off's ``rtl`` check found 32
  registers that differ from the RTL. The decoder's spacing assertion rests
  during reset: it had sampled the stage registers' power-up state at the
  first clock when the reset gave no edge, and the top's final gatesim
  failed from random start 1. With it, ``signoff run signoff/mahlab_rx.toml
  --only gatesim`` passes 24 of 24 on the r6 top.
- **TopMetal1 tracks** at the technology LEF's pitch of 3.28 um at both
  levels. The platform's 2.28 um tracks let the router put wires on
  neighbouring tracks, which break TM1.b, and the global router counted 44%
  more TopMetal1 tracks than can be used.
- **Global route after repair** routes every net again. The incremental
  router stopped at ``-end_incremental`` with ``GRT-0228`` (an edge usage of
  65535, a count gone below zero).

Figures
=======

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns, slow)
     - hold WNS (ns, fast)
     - note
   * - place_detail
     - -0.067
     - -0.653 (before repair)
     -
   * - cts
     - -0.266
     - +0.051
     -
   * - route_global
     - -1.437
     - -0.017
     - no overflow after 12 congestion iterations
   * - route
     -
     -
     - 2 markers (Metal2 shorts of two signals with VDD and VSS), no
       antenna net
   * - finish (extracted)
     - -4.391
     - -0.154
     - 53 slew, 92 load and 6 fanout misses

The router's markers fell from 2,108 (r5) to 2 with the new TopMetal1
tracks; r5's TM1.b markers were this fault. Setup did not follow.

Wires around the stack
======================

The worst extracted paths run through ``sg13g2_buf_1`` cells that drive
0.3 to 0.4 pF. Their nets are short on the placement: ``u_ffe/net30360``
joins (314, 878) to (277, 1120), 280 um apart. Its global-route guides run
east on Metal5 to x = 900 um, north on Metal4 past the east end of the
coefficient pair, and back west, about 1.5 mm. Over a macro only
TopMetal1 runs north to south, about 160 usable tracks across the 784 um
wide 64x64 macros. Counted on the placement, 333 nets span the lower pair
(``u_smp_hi`` and ``u_coef_mid``) with a pin west of its east end, and 192
the upper pair: 112 and 75 of them are FFE nets, 83 the placement buffers
of the rx_dsp level. The rest go around the stack's east end, and repair
at global route, which sees the detours only in part, left buffers too
small for them.

We placed the same netlist with the stack in the middle of the core's
width, in a scratch build: global-route setup was -0.891 ns against
-1.437 ns, on 2% less wire, and the write-back paths left the worst ten.
The floorplan now centres the stack (see the plan, Floorplan).

ECO stage
=========

A new stage after routing extracts the block, repairs slews, loads and
hold, sizes for setup, legalizes the new and resized cells with the others
locked, and routes again. Its first form kept the untouched wires; the
router then stopped reading them back with ``DRT-1010`` (a non-orthogonal
wire at SRAM and port pins) after extraction in the same session. The
stage now takes every signal wire out and routes the block again.

Found meanwhile
===============

- **M2.b at the chip.** The 2,587 M2.b markers of r5's chip DRC lie where
  the back-to-back 64x64 macros abut: their tap cells' Metal2 reaches 0.025
  um from the macro edge, 0.05 um apart against the 0.21 um rule, 1,288
  markers a pair. The partition's own run treats the SRAMs as black boxes;
  the chip's run reads the partition's GDS whole. Back-to-back macros now
  stand 1 um apart (NWell and Metal4 at the edges need at least 0.62 um).
- **TopMetal2 fill in the partition.** ``density_fill`` filled TopMetal2,
  which the partition does not use and the top's straps cross (5,277
  TM2Fil.c at the chip). The partition now removes that fill.
- **Chip fill.** ``density_fill`` at the top broke the kit's TopMetal2 fill
  rules (TM2Fil.a1 4,680, TM2Fil.b 15,340) and left Activ and GatPoly
  unfilled. The chip's GDS is now filled by ``scripts/chip_fill.py``
  (KLayout). On the r5 chip, the kit's density deck then passed every
  global rule (Activ 36.6%, GatPoly 16.4%, Metal1 40.3%, Metal2 40.6%), and
  its fill rules found nothing in the new fill; 9 Metal2 and 14 Metal3 to
  Metal5 800 um windows stay under 25%, mostly over the partition.
- **FFE and register read paths** (r5 global-route report): the write-back
  adder and the MAC multiply were rebuilt in RTL, and the register address
  is decoded at the port register. At synthesis with ideal clocks the
  write-back's logic went from 9.23 to 5.25 ns and the MAC's first stage
  from 5.95 to 3.60 ns; the partition grew from 64,129 to 65,477 cells. The
  bench, coverage and mutants pass at the partition (mutants 27 of 30).

.. image:: rx_dsp_r7_routed.png
   :width: 45%

Not done
========

r7 was not taken through sign-off, views or the top: run r8 rebuilds the
partition with all of the above.
