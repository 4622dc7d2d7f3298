=====================================================
Power from a gate-level replay of the workload (r8p)
=====================================================

Run r8p measured idle power, full-load power and static IR drop on r8's
final netlists and typical-corner SPEF, with the activity of every cell pin
taken from a gate-level simulation of the chip bench's workload. It
replaces the estimates of r5 and r8, which took a tenth of the nets'
activity from an RTL trace and propagated the rest, and found about three
and a half times sign-off's power. No layout was rebuilt.

Method
======

- The chip bench's ``+test=workload`` run executes once on the RTL under a
  wrapper that writes each change of the chip's 34 signal pins with its
  time (279,696 lines over 706 us).
- Yosys flattens both final netlists over the typical Liberty's cell
  functions, with the scan clock gate from its own model. The SRAMs and
  pads stay instances of the kit's models. The flattening keeps a wire
  named ``INSTANCE.PIN`` for every cell pin, so the dump names each pin of
  both netlists.
- A replay bench drives the recorded inputs into the flattened chip and
  compares its outputs with the recording from the end of the first reset
  (``fr_pair`` and ``fr_data`` while ``fr_valid`` is high, ``spi_miso``
  while ``spi_cs_n`` is low). The whole run compares 231,142 times with no
  mismatch.
- Verilator writes a SAIF dump of one window a run: the whole workload
  run (0 to 706,147.8 ns), over which sign-off takes its power, and the
  full-load (62,466.0 to 137,040.7 ns) and idle (693,497.6 to
  703,497.6 ns) windows that the bench names by its ``FIGURE`` lines.
- OpenSTA reads each level's netlist, SPEF and functional SDC, and every
  signal pin of every cell takes its density and duty from the dump. The
  top sees the partition through its timing view.
- The IR script reads each level's database at full load, as before, and
  feeds the partition at the TopVia2 arrays that the top places over its
  supply pins. The top draws the partition's power through them.

Two traps cost the first attempts:

- Tracing the chip bench directly, on the flattened or the hierarchical
  netlist, stops Verilator 5.046 with an internal error in V3Localize at
  the fork in the bench's reset test that cuts an SPI transfer with a pad
  reset. With ``-fno-localize`` it crashes. The RTL traces without fault.
  The replay keeps the bench untraced.
- With clocks defined, OpenSTA gives every pin of a clock network its
  clock's activity, whatever was annotated. The partition's stopped clock
  then counted as running, 8.9 mW of clock power in the idle window. The
  scripts list the clock network's cells, then remove the clocks after
  reading the SDC, which keeps its loads, drivers and case analysis.

Results
=======

Standard-cell, SRAM and pad power at the typical corner (``make
idle-power``), in mW:

.. list-table::
   :header-rows: 1

   * - window
     - level
     - standard cells
     - of it clock
     - SRAMs
     - pads
     - all
     - pins annotated
   * - whole run
     - ``rx_dsp``
     - 23.182
     - 13.351
     - 0.454
     -
     - 23.636
     - 237,730 of 237,730
   * - whole run
     - ``mahlab_rx``
     - 10.273
     - 6.491
     -
     - 4.495
     - 14.767
     - 25,734 of 25,734
   * - full load
     - ``rx_dsp``
     - 83.709
     - 43.289
     - 18.117
     -
     - 101.826
     - 237,730 of 237,730
   * - full load
     - ``mahlab_rx``
     - 11.482
     - 7.169
     -
     - 6.090
     - 17.573
     - 25,734 of 25,734
   * - idle
     - ``rx_dsp``
     - 0.082
     - 0.003
     - 0.013
     -
     - 0.095
     - 237,730 of 237,730
   * - idle
     - ``mahlab_rx``
     - 11.694
     - 7.089
     -
     - 4.202
     - 15.896
     - 25,734 of 25,734

Over the whole run the figures agree with sign-off's power on the same
run: 23.636 against 23.670 mW in the partition (clock 13.351 against
13.352) and 14.767 against 14.779 mW at the top. The full-load figure is
four times sign-off's, because sign-off averages the whole 706 us run. The
load window is 74.6 us of it and holds 7,594 nJ of the partition's
16,715 nJ (sign-off's ``workload_energy_nj``). The rest of the run, the
decoder's last bursts and the register read-back that follow the load,
averages 14.4 mW.

The idle-power ratio is 11.776 over 95.192 mW of standard cells, 12.37%
against the 15% limit. The partition's root clock gate is closed
throughout the idle window (no toggle on ``u_rx_dsp/clk``), so the
partition draws 0.095 mW. The top's own cells take about the same power in
both windows (11.5 and 11.7 mW), since ``core_clk`` and ``fe_clk`` run in
both, and 7.1 to 7.2 mW of it is clock tree.

Static IR drop at full load (``make ir-drop``), both levels added:

.. list-table::
   :header-rows: 1

   * - rail
     - top at the partition's pins
     - partition
     - sum
     - limit
   * - VDD
     - 5.285 mV
     - 3.509 mV
     - 8.794 mV (0.733%)
     - 3%
   * - VSS
     - 3.229 mV
     - 2.388 mV
     - 5.617 mV (0.468%)
     - 3%

The top's grid carries 94.4 mA from its eight pads a rail, the
partition's 84.9 mA from 930 (VDD) and 961 (VSS) via arrays. The worst
current against the technology LEF's DCCURRENTDENSITY is 40.5% of the
limit, on Metal1 in the partition's VSS rails; every other layer and cut
is below 12%.

.. list-table::
   :header-rows: 1

   * - figure
     - r8 (estimate)
     - r8p
   * - idle-power ratio
     - 8.90%
     - 12.37%
   * - full-load standard-cell power, both levels
     - 131.2 mW
     - 95.2 mW
   * - IR drop VDD, both levels
     - 0.915%
     - 0.733%
   * - IR drop VSS, both levels
     - 0.796%
     - 0.468%

Run time
========

From an empty folder on two cores, ``make idle-power`` took 12.9 minutes
and ``make ir-drop`` 3.7, 16.6 minutes in all. The gate-level build takes
9.8 minutes of it (3.6 in Verilator, 5.3 compiling on two cores), and the
RTL recorder's build runs beside it. The three replays take 20 to 45 s
each, and the six power sessions 2.4 minutes.

The IR sessions read the databases, whose 285 (partition) and 110 (top)
more pins than the netlists belong to antenna diodes and other cells that
the netlists leave out, so 99.88% and 99.57% of their pins are annotated.

Not checked
===========

- Glitch power. The simulation has no cell delays, as sign-off's.
- The slow and fast corners. Power is judged at the typical one.
- The replay compares the chip's outputs only. A netlist that differs
  from the RTL inside without showing at the pins would still replay.
