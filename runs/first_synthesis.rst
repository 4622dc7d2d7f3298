=======================================
First synthesis and the choice of LANES
=======================================

We synthesized both levels from the first complete RTL with the project's
Yosys script (``flow/lib/synth.tcl``: ABC mapped for delay at the 7.512 ns
period on the slow library), ``rx_dsp`` at ``LANES`` = 4, 6 and 8 and the
top with ``rx_dsp`` as a black box. Counts leave out buffers and tie cells,
as the sign-off size check does.

.. list-table::
   :header-rows: 1

   * - netlist
     - all cells
     - buffers
     - logic cells
     - cell area with macros (um2)
   * - ``rx_dsp``, LANES = 4
     - 63,581
     - 7,166
     - 56,403
     - 1,190,766
   * - ``rx_dsp``, LANES = 6
     - 77,129
     - 10,625
     - 66,492
     - 1,372,731
   * - ``rx_dsp``, LANES = 8
     - 116,473
     - 41,345
     - 75,116
     - 1,796,199
   * - ``mahlab_rx`` (partition as a black box, 64 pads aside)
     - 5,672
     - 343
     - 5,260
     - 91,524 without pads

Both levels together come to 61,663 logic cells at four lanes, 71,752 at
six and 80,376 at eight. Four lanes come nearest to the 33,000 cells of the
requirements, so we set ``LANES`` = 4 (32 taps a pair) and regenerated the
model's cases.

The partition is about twice the architecture's estimate at any lane
count. Of its 56,403 logic cells at four lanes, ``tcm_dec`` takes about
32,000 and ``ffe`` about 17,000. The decoder's size follows from the
specification: 16 predictor multipliers, 16 branch-metric squarers,
1,436 context flops for four pairs and their hold multiplexers, and
pipeline registers that bring the step to seven cycles. We keep the
decoder as specified and size the floorplan from these counts (design
review finding 1), which gives a larger core and die than the
architecture's first estimate.

Source: synthesis runs of this session under build/rx_dsp, build/rx_dsp_lanes4,
build/rx_dsp_lanes8 and build/mahlab_rx (reports/synth_stat.txt).
