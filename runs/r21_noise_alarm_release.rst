==================================
Noise alarm ECO, release run (r21)
==================================

Run r21 closes the two items that r20 left open on release 1.3: the
partition's own clock-slew check, which failed at the slow corner on the
leaf of ``useful_skew_29_2``, and sign-off's ``record``, which still held
release 1.2's wire length. It also brings the bench case that catches
mutant survivor 5. The transplant is r20's; the repair pass gains a clock
leaf step, and a new stage mends one antenna net that the repair pass
left.

Cause
=====

The clock wire of ``useful_skew_29_2`` was rerouted by the transplant,
although its pins stayed the same. Two new cells, ``eco__0821_`` and
``eco__0897_``, sit under its Metal2 wires at x = 1126.08 and 1124.16 um.
The router took those tracks for their pin access and moved the clock wire
onto Metal3 and Metal4. The net went from 21.4 to 25.6 fF, and the six
``u_snr_est/noise`` registers that it clocks from 142 to 156 ps at the
slow corner. In all, 26 released clock nets with unchanged pins had new
wires after the transplant, along with 440 signal nets.

Trials
======

Each trial ran from the transplant or the repair pass, with eight threads.

.. list-table::
   :header-rows: 1

   * - trial
     - what was seen
     - change
   * - A1, transplant with placement blockages over every released clock
       net's Metal1, Metal2 and Via1 (0.48 um halo) while legalizing
     - 33,067 blockages on 1,909 nets; the legalizer moved the new cells
       36,548 um in all (max 308 um); global route congested; the detailed
       router stopped with DRT-0206 (checkConnectivity) in its fourth
       pass
     - blockages on Metal2 segments alone, 0.24 um halo
   * - A2, as A1 with Metal2 alone
     - 10,282 blockages; the same congestion and DRT-0206
     - blockages dropped
   * - B, r20's transplant with the stale marker report removed
     - the same cells and 1,393 nets as r20, 0 markers, 0 antenna nets;
       on its parasitics the worst load slew of ``useful_skew_29_2`` is
       156.4 ps, and two leaves that took new registers are at 150.2 and
       267.5 ps
     - kept; the repair pass sizes the leaf
   * - C1, repair with the leaf step, buffer left to the legalizer
     - ``useful_skew_29_2`` went to buf_4 and the legalizer moved it 60 um
       away, with its wire
     - the buffer stays in its row, locked, at the nearest place to the
       left that covers no released cell
   * - C2, as C1
     - the legalizer failed its overlap check: the new cell in the way was
       locked as unchanged
     - new cells in the buffer's way are freed for the legalizer
   * - C3, as C2
     - ``useful_skew_29_2`` at 1140.48 um (one site left); setup +0.02 ns
       before routing; 71 cells and 179 nets changed, 0 markers, but one
       antenna net (``eco_net_isolate_307``, Metal3 ratio 289 against
       200)
     - a new stage puts a diode beside the gate pin that the check finds
   * - D, antenna stage
     - 1 diode, 1 net routed again, 0 markers, 0 antenna nets
     -

The two leaves over 150 ps after the transplant (B) both took new
registers; the step leaves them as they are, since their buffers are
buf_16 already. After repair and finishing the partition's worst clock
pin is 149 ps, on ``u_dsp_regs/noise_limit[1]`` of one of them.

Figures
=======

The stages of commit 7590d74, in the build folder carried over from r20.

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - transplant
     - 28 registers, 592 gates, 343 isolation buffers, 3 branches; 208
       cells removed; 966 nets created, 1,393 routed; 0 markers, 0
       antenna nets
   * - repair
     - ``useful_skew_29_2`` from buf_2 to buf_4; setup -1.36 ns before
       repair and +0.02 ns after (placement estimate); 34 cells sized and
       34 buffers in 52 nets; 71 cells and 179 nets changed, 2 of them
       nets with pins off their wires; 0 markers; 1 antenna net
   * - antenna
     - 1 diode (``eco_antenna_0`` on ``eco_net_isolate_307``), 1 net
       routed; 0 markers, 0 antenna nets
   * - finish
     - setup +0.067 ns at slow, hold +0.049 ns at fast (release 1.2:
       +0.067 and +0.050)
   * - own clock slew, ``make eco-own-checks ECO_OWN_CHECKS=clock-slew``
     - PASS, 12 runs: partition at slow worst 149 ps (sinks), 146 ps
       (upper tree), 135 ps (leaf inputs); the top at slow as in release
       1.2

The changed area: cells that the ECO added in red (1,016 by the
picture's count, diodes and the sized buffer among them), removed in
blue, SRAMs in light blue, over the released cells in grey.

.. image:: rx_dsp_eco_area.png

Record
======

``signoff run ... --only design,size,structure,placement,routing,power,slack,bench --record``
at each level, on this build, wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r19)
     - release 1.3 (r21)
   * - wire length
     - 3,859,940 um
     - 3,990,220 um
   * - cell area
     - 1,121,130 um2
     - 1,129,900 um2
   * - power on the workload, typical
     - 22.74 mW
     - 22.86 mW
   * - setup, slow
     - +0.067 ns
     - +0.067 ns
   * - hold
     - +0.050 ns
     - +0.049 ns
   * - synthesized cells
     - 65,956
     - 66,395

Only the partition's rows changed. The top's run gave the same figures
as release 1.2's record but one: its power came out 15.25 mW with no
power for the partition (macro power 0 mW, and a note that the
partition's power is only what Liberty states). The partition's report
in the build folder was then r20's failing one. Release 1.2 recorded
37.99 mW, its 15.25 mW plus the partition's 22.74 mW, so we kept the
top's rows as they were.

Sign-off
========

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` on a fresh clone
of 8434722 beside the project folder, with this build folder, from 21:37.
No ECO or release 1.2 stage ran again: the date-based rules reran the
netlist merge, flattening and cone search, the stages' extractions and
the chip's fill, and the stamps of the later stages matched.

``rx_dsp``, 22:13: SIGNOFF FAIL, 30 checks passing; only ``clocks``
fails, on the port skew at the slow corner.

.. code-block:: text

   FAIL  clocks       13 of 15 items passed
           fail port_skew/func/slow_1p08V_125C/clk_core: 0.5037 ns (at most 0.5), u_ffe/y_valid$_DFF_PN0_/CLK at 3.772, mean 3.268; 6 of 4084 port registers over
           fail port_skew/bist/slow_1p08V_125C/clk_core: 0.5037 ns (at most 0.5), u_ffe/y_valid$_DFF_PN0_/CLK at 3.772, mean 3.268; 6 of 4084 port registers over
   PASS  frozen       7 of 7 items passed   (1,000 added, 208 removed, 1 moved, 1 resized, 2,203 nets rerouted)
   PASS  equiv, rtl, lvs, drc, antenna, electrical, gatesim (24 of 24), coverage (3 of 3)
   PASS  slack        63 of 63 items passed   (setup +0.067 ns, hold +0.049 ns)
   PASS  mutants      2 of 2 items passed     (28 of 30, 1 more proved equivalent; 18 of 20)
   PASS  goals        6 of 6 items passed
   PASS  record       20 of 20 items passed

The port skew was 0.485 ns in release 1.2 and 0.491 ns in r20. At the
slow corner the FFE clock branch reaches ``u_ffe/y_valid`` about 30 ps
later than in release 1.2, on wires and pins that are release 1.2's.
The released clock nets along it carry more load:

.. list-table::
   :header-rows: 1

   * - net
     - release 1.2
     - r21
   * - ``clock_tap_clk_root_gate_1_out``
     - 36 fF
     - 45 fF
   * - ``u_gate_ffe_u_cell_root``
     - 146 fF
     - 153 fF
   * - ``clock_reach`` 0 of leaf ``clknet_5_25``
     - 51 fF
     - 58 fF
   * - ``clock_reach`` 1 of that leaf
     - 12 fF
     - 15 fF

These are OpenSTA's loads on the path from ``u_ffe/y_valid`` at the slow
corner, on each finish database with its SPEF. The extra load is
coupling to new nets routed beside the clock wires. The coupling of
``clock_tap_clk_root_gate_1_out`` grows from 4.1 to 13.0 fF, most of it
from ``eco_net_isolate_14``, ``eco_net__0691_`` and ``noise[50]``; on
``u_gate_ffe_u_cell_root``, ``eco_net_isolate_112`` adds 3.6 fF and
``eco_net_isolate_320`` 2.4 fF.

The own checks of the same run all pass:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock slew
     - pass, 12 runs; partition worst 149 ps at slow
   * - flat timing
     - pass: setup +0.067 ns, hold +0.049 ns
   * - idle power
     - pass: 12.96% (12.35 of 95.30 mW of standard cells)
   * - IR drop
     - pass: VDD 0.695%, VSS 0.461%, both levels added
   * - scan flush
     - pass: 977 to 998 cycles; partition chains 845 to 866
   * - gate checks
     - pass: 24 runs
   * - four-state reset, TopMetal2 spacing, scan enable, hand-off views,
       ``eco-top-unchanged``
     - pass

``mahlab_rx``, 22:51: SIGNOFF FAIL on ``levels`` alone, which reads the
partition's FAIL; 30 checks pass. Setup +0.100 ns and hold +0.061 ns, as
in release 1.2; bench 17 of 17, gatesim 24 of 24, mutants 28 of 30 and
19 of 20, ``lvs``, ``drc``, ``clocks`` and ``record`` pass; power 38.11
mW with the partition's 22.86 mW (release 1.2: 37.99 mW).

Next
====

- Keep the ECO's new wires off the released clock nets, for instance by
  a wider spacing rule on the new nets, and judge it on the transplant's
  parasitics by the port skew and by each released clock branch's
  latency against release 1.2.
- Then run the ECO's stages again from the transplant and repeat the
  release run.

