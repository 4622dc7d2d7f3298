=========================================
Forwarded framer clocks at placement (r3)
=========================================

We placed the top again with the framer clocks timed through their own
networks, at the slow corner (1.08 V, 125 C), with scan flops, clock gates,
5% derates and the uncertainty of the func SDC. The partition is unchanged
from r2 and is read through its slow view.

Method
======

``clk_fr`` is a generated clock on the ``fr_clk`` port and ``clk_fr_q`` one on
the framer clock mux. Before the tree the core clock is ideal, and OpenSTA
then gives a generated clock no source latency, even with
``set_propagated_clock`` on it. The framer bus was timed against an ``fr_clk``
edge that had not passed its own pad, while its data paid 4.5 ns for theirs.

The placement steps now give each framer clock, as source latency, the data
arrival from the ideal core edge at its divider flop to the pin before the
clock's source, plus the last arc, and propagate the clock from there. The
SDC is untouched; sign-off propagates every clock after the tree.

.. list-table::
   :header-rows: 1

   * - clock
     - path to its source
     - source latency, rise (ns)
   * - ``clk_fr``
     - divider flop, ``nor2b`` test gate, ``fr_clk`` pad into 10 pF
     - 5.588 to 6.864
   * - ``clk_fr_q``
     - divider flop, framer clock mux
     - 1.064 to 1.098

Results
=======

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ns)
     - TNS (ns)
     - framer bus (ns)
     - hold WNS (ns)
   * - r2
     - place_detail
     - -1.138
     - -11.9
     - -1.138
     - -1.630
   * - r3
     - place_global
     - +1.188
     - 0
     - n/a
     - -0.173
   * - r3
     - place_detail
     - +1.196
     - 0
     - +3.230
     - -0.896

The worst framer path after detailed placement::

     7.512   clock clk_fr_q (rise edge)
     1.098   clock source latency
     0.104   u_fmt_out/fr_data[7]$_DFF_PN0_/CLK
     0.603   u_fmt_out/fr_data[7]$_DFF_PN0_/Q
     0.333   u_pad_ring/place1540/X (sg13g2_buf_8)
     4.499   u_pad_ring/u_pad_fr_data_7/pad (sg13g2_IOPadOut16mA)
    14.422   data arrival time
    30.048   clock clk_fr (rise edge)
     5.588   clock network delay (propagated)
   -18.048   output external delay
     3.230   slack (MET)

On the r2 database the same method moved the framer bus from -1.138 to
+4.078 ns for setup, with +3.919 ns of hold at the pins. The top's worst
path is now the ``bist_done`` level output at +1.196 ns, and the worst
register path +1.322 ns, from ``u_fmt_out/queue_head`` into
``u_fmt_out/stage_data``. The partition stays at -0.273 ns.

Open points
===========

- ``fr_clk_to_pad`` is driven by an ``sg13g2_nor2b_1`` across the core into
  the pad, with a 2.3 ns slew at the pad input. The resizer leaves it alone,
  since it lies on the forwarded clock's source path, and the rise through
  the pad takes 5.4 ns against 4.5 ns on the data pads. The bus meets timing
  with it, but the clock tree stage should buffer that net.
- The framer mux's net reaches 0.27 pF with 0.86 ns of slew after detailed
  placement, because the eleven framer flops spread out. The tree builder
  gives ``clk_fr_q`` its own tree.
- ``clk_core`` into the framer flops misses hold by up to 0.17 ns once
  ``clk_fr_q`` carries its latency. The staging registers change one core
  cycle after ``clk_fr_q`` rises, so the check is pessimistic, but we leave it
  to hold repair after the tree rather than add an exception.
