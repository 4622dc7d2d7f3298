==================================================
Runs r23 and r24: release 1.4 closes setup and slew
==================================================

Runs r23 and r24 laid out release 1.4 (release 1.2 with the two RTL
repairs of the SPI slave and the decoder) from synthesis, with eight
threads in every stage. r23 closed setup at both levels and passed the
partition's whole sign-off, but the own clock-slew check failed at both
levels. r24 is the flow with the slew repairs, built from an empty build
folder on a new machine.

Run r23: setup closure
======================

r22 ended at -0.204 ns in the partition (the LMS update of pair 3) and at
-0.270 ns at the top (``u_chip_regs/bist_busy_q`` into the partition's
root clock gate). r23 added two steps.

.. list-table::
   :header-rows: 1

   * - step
     - what it does
     - on r22's or r23's database
   * - partition load-split stage, PATH SIZING
     - upsizes cells on paths under 0.1 ns, one cell at a time, to a
       larger size of the same function, and keeps a size only where the
       endpoints' summed shortfall on the extracted parasitics falls; it
       replaces the blind upsizing of every ``buf_1`` on such paths
     - r22's second ECO database: -0.204 ns to +0.072 ns in the stage's
       own timing
   * - top clock tree stage, ROOT GATE ENABLE
     - a register more than 400 um from the partition's root gate whose
       path into the gate's enable is under 0.15 ns after setup repair
       takes its clock from an ancestor net of its tree (at most eight
       loads, arrival no later than needed)
     - r23: ``u_chip_regs/bist_busy_q``, 1.6 mm south of the gate, at
       -0.203 ns, clocked 0.441 ns earlier

.. list-table::
   :header-rows: 1

   * - r23 figure
     - value
   * - partition finish, slow, flow's report
     - setup +0.110 ns, hold +0.051 ns
   * - top finish, slow, flow's report
     - setup +0.133 ns, hold +0.420 ns
   * - partition, ``signoff run`` whole
     - SIGNOFF PASS, 30 checks: setup +0.1097 ns, hold +0.0508 ns, power
       23.03 mW
   * - own ``clock-slew``, partition
     - fail: 150.1 ps at ``clock_trunk_u_gate_dec_u_cell_root_6/A``, the
       decoder gate's root ``buf_8`` driving its trunk
   * - own ``clock-slew``, top
     - fail: 12 leaf pins of the SPI tree up to 158 ps; the tree's root
       buffer drove all 16 of its leaf buffers

The top's sign-off of r23 did not run, since the clock-slew misses needed
a new layout anyway.

Run r24: clock slew
===================

Two more steps went into the flow.

- Top clock tree stage, FANOUT: after ``clock_tree_synthesis`` each tree
  buffer over Liberty's fanout limit of 8 hands its loads to new
  ``buf_16`` cells (``split_clock_fanout``).
- Partition load-split stage, CLOCK PIN SLEW, ahead of the path sizing:
  each clock net with a pin over 145 ps at the slow corner on the
  extracted parasitics gets trials, each buffer that it drives one size
  down first and then its driver one size up; the first trial under the
  target stays, else the one with the lowest worst slew over the
  neighbouring nets.

A first try upsized the decoder gate's root buffer to ``buf_16``. The
session read 122 ps, but once legalized and routed the larger buffer
loaded the gate's output to 160 ps, so the stage now tries the smaller
loads first: ``root_6`` went to ``buf_8`` from a larger size and the
session read 142.9 ps.

The build
---------

r24 built commit a002f5a with ``make gds THREADS=8 BACKEND_THREADS=8``
from an empty build folder. The partition took 2 h 07 min to its views
and the top 15 min more. The partition's stages gave the same figures as
r22's up to the second ECO pass (global route -0.627 ns, 389 and 24 cells
changed by the ECO passes), so the flow repeats on a new machine.

.. list-table::
   :header-rows: 1

   * - stage
     - figure (flow's report, slow)
   * - partition load-split, first round
     - 3 clock buffers resized (``root_6`` 150.1 to 142.9 ps,
       ``useful_skew_17_2`` and ``useful_skew_22_2`` to ``buf_4``); 9 cells
       sized, 5 load splits, 12 earlier launches; -0.28 to -0.06 ns in the
       session
   * - partition load-split, second round
     - 6 cells sized, 2 earlier launches; +0.10 ns in the session
   * - partition finish
     - setup +0.081 ns (``u_ffe/lms_error[9]`` into
       ``u_ffe/g_lms[3].part_high[20]``), hold +0.051 ns, 0 router markers
   * - top finish
     - setup 0.000 ns at the lockup latch ``scan_3_handover``, which
       borrows 0.146 ns of 2.967 ns; +0.170 ns into the partition's root
       clock gate; hold +0.465 ns

The top's worst endpoint moved from the root gate (+0.133 ns in r23) to
the lockup latch, whose D is fed from ``u_chip_regs/read_data[8]`` through
1.7 ns of repeaters. OpenSTA reports a borrowing latch at zero slack and
charges the borrowed time to the latch's outgoing scan path, which
sign-off's slack check, with no endpoint under zero, finds met.

Sign-off
--------

The partition's ``--release`` run (``-j 6``) and its ``--record`` run
(``-j 3``, ``--only design,size,structure,placement,routing,power,slack,bench``)
ran side by side; the top's two runs started once the partition's
``--release`` run had passed. ``make own-checks handoff`` ran beside
them.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - figures
   * - ``rx_dsp``
     - SIGNOFF PASS, 30 checks, ``record`` 20 of 20
     - setup +0.0809 ns, hold +0.0508 ns (shift, fast), port skew 0.437
       ns, clock slew at typical 88.4 ps, power 23.03 mW, 59,804 logic
       cells, wire 3.829 m, mutants 28 of 30 and 18 of 20
   * - ``mahlab_rx``
     - SIGNOFF PASS, 31 checks, ``levels`` and ``record`` 22 of 22 among
       them (second run; see below)
     - setup 0.000 ns (the lockup latch), hold +0.0624 ns (shift, fast),
       SPI port skew 0.904 ns, clock slew at typical 58.0 ps, power 38.45
       mW, 5,014 logic cells, mutants 28 of 30 and 19 of 20, DRC with
       density clean

Report excerpt, ``rx_dsp``::

    PASS  slack        63 of 63 items passed
    PASS  clocks       15 of 15 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS rx_dsp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top's first ``--release`` run failed ``record`` alone: ``excepted
endpoints`` read 894 against release 1.2's 882, since the first
``--record`` runs had left out the checks that count timed and excepted
endpoints. Runs with ``--only sdc,constrained,exceptions --record`` wrote
them at both levels, and the top's ``--release`` run then passed. The
partition's ``--release`` run, which had passed against the older record
(54,960 timed endpoints against 54,924), ran again on the final record
and passed again, 30 checks with ``record`` 20 of 20.

Report excerpt, ``mahlab_rx``, second run::

    PASS  slack        60 of 60 items passed
    PASS  clocks       21 of 21 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          22 of 22 items passed
    PASS  levels       1 of 1 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS mahlab_rx: 31 passed; not applicable: frozen, rebuilt, faults

Own checks, all passing:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``clock-slew``
     - 12 runs; partition worst 144 ps at slow
       (``clock_trunk_u_gate_dec_u_cell_root_6/A``), 74 ps at fast, 0 of
       11,588 pins over; top 144 ps (``core_clk_pad_input_root_buffer/A``),
       68 ps, 0 of 2,439 over
   * - ``flat-timing``
     - setup 0.000 ns (the lockup latch), hold +0.051 ns
   * - ``idle-power``
     - 12.84%; full load 96.94 mW of standard cells, idle 12.45 mW
   * - ``ir-drop``
     - VDD 0.718%, VSS 0.463%; currents at most 19.4% of the LEF's limits
   * - ``scan-flush``
     - partition 845 to 846 shift cycles; chip 977 to 979
   * - ``gate-checks``
     - 24 of 24 runs
   * - ``four-state``, ``tm2-spacing``, ``scan-enable``, hand-off
     - pass

Mutants
-------

At a release only the design's bench counts. Its survivors were
``rx_dsp`` 11 (the BIST gate's test enable stuck at 1 at ``u_gate_snr``),
27 (``u_tcm_dec.u_traceback.dec_bits`` never reset), 96 and 102 (the SRAM
wrappers' ``read_issued``), and at the top 14 (``u_rx_dsp.dsp_busy`` stuck
at 1), 23 (a branch metric bit in ``tcm_state_unit``) and 90 (a bit of
``u_chip_regs.read_window``). ``signoff run --only mutants`` without
``--release``, where the extra bench of bound checks counts, left only 96
and 102 at ``rx_dsp`` and 23 and 90 at the top.

.. image:: rx_dsp_r24_routed.png

.. image:: mahlab_rx_routed.png
