=================
Integration notes
=================

mahlab-rx is delivered as one padded chip, ``mahlab_rx``, for the 64-pin
QFN of the previous line card. It contains one hardened partition,
``rx_dsp``, with the core-clock datapath and all six SRAMs. These notes give
what the board and the chip integration need. Ports, registers and timing
at the pins are specified in the interface specification.

Pad list and pin order
======================

Each side holds 16 pads. We number them counter-clockwise, starting at the
north-west corner: the west side runs north to south, the south side west
to east, the east side south to north and the north side east to west.
Every clock pad sits between a core supply pad and a core ground pad, and
each data group is split around its clock.

.. list-table::
   :header-rows: 1

   * - position
     - west
     - south
     - east
     - north
   * - 1
     - IOVDD
     - VDD
     - IOVSS
     - IOVSS
   * - 2
     - ``fe_data[7]``
     - VSS
     - ``fr_data[0]``
     - ``irq_n``
   * - 3
     - ``fe_data[6]``
     - IOVDD
     - ``fr_data[1]``
     - ``rst_n``
   * - 4
     - ``fe_data[5]``
     - ``scan_en``
     - ``fr_data[2]``
     - VDD
   * - 5
     - ``fe_data[4]``
     - ``test_mode``
     - ``fr_data[3]``
     - ``core_clk``
   * - 6
     - VDD
     - IOVSS
     - ``fr_pair[0]``
     - VSS
   * - 7
     - ``fe_clk``
     - VDD
     - VDD
     - IOVDD
   * - 8
     - VSS
     - VSS
     - ``fr_clk``
     - IOVSS
   * - 9
     - ``fe_strobe``
     - IOVDD
     - VSS
     - ``spi_miso``
   * - 10
     - ``fe_data[3]``
     - ``bist_done``
     - ``fr_pair[1]``
     - ``spi_mosi``
   * - 11
     - ``fe_data[2]``
     - ``bist_fail``
     - ``fr_valid``
     - VDD
   * - 12
     - ``fe_data[1]``
     - IOVSS
     - ``fr_data[4]``
     - ``spi_sclk``
   * - 13
     - ``fe_data[0]``
     - ``spare_in``
     - ``fr_data[5]``
     - VSS
   * - 14
     - VDD
     - IOVDD
     - ``fr_data[6]``
     - ``spi_cs_n``
   * - 15
     - VSS
     - VDD
     - ``fr_data[7]``
     - IOVDD
   * - 16
     - IOVSS
     - VSS
     - IOVDD
     - IOVSS

The die is 2,418 um square (run r2 of the placement records). Inputs use
the kit's input pad and outputs its 16 mA output pad. The core
supplies are VDD and VSS at 1.2 V, the pad supplies IOVDD and IOVSS at
3.3 V.

Clocks and resets
=================

``core_clk`` runs at 133.12 MHz in functional and BIST mode and at 25 MHz
in scan shift. ``fe_clk`` (40.96 MHz) and ``spi_sclk`` (up to 25 MHz) are
asynchronous to it. ``fr_clk`` is the core clock divided by four and leaves
with the framer data, which changes one core cycle after its rising edge.

``rst_n`` is asynchronous and must stay low for at least 100 ns with
``core_clk`` running. After its release the chip clears its equalizer
memories in 64 core cycles before it accepts samples.

Test
====

Scan
----

In test mode (``test_mode`` high) every register runs on ``core_clk``.
Eight scan chains run from ``fe_data[i]`` to ``fr_data[i]``, each a segment
in the chip top followed by a segment in the partition. ``scan_en`` selects
shift. Only ``rst_n`` resets anything in test mode, and it must stay high
during shift. The reset synchronizers are not in the chains.

As stitched in runs r5 and r6:

.. list-table::
   :header-rows: 1

   * - segment
     - flops per chain
     - lockup latches
   * - chip top
     - 132 or 133
     - one at each change of clock net, and one at the hand-over into the
       partition
   * - ``rx_dsp``
     - 830 or 831
     - 5 in all, where a chain passes to another unit's gated clock
   * - whole chain
     - 962 to 964
     -

The lockup latches are transparent while their clock is low and add no
shift cycle, so each chain is as long in cycles as it has flops. The
project's flush script shifts 962 to 964 cycles through the chains of run
r6. Registers that drive a reset, the partition's ``rst_n`` among them, stay
out of the chains with the reset synchronizers.

Memory BIST
-----------

BIST runs March C- with a solid and a checkerboard background on each of
the six SRAMs in turn, at 133.12 MHz, through each macro's own BIST port.
It starts in one of two ways:

- from the pads: hold ``test_mode`` high and ``scan_en`` low while
  ``rst_n`` is released;
- by SPI: write ``CONTROL.BIST_START`` with every pair disabled.

``bist_done`` rises at the end, and ``bist_fail`` is high with it if any
macro failed. ``BIST_RESULT`` gives one fail bit a macro. A run takes about
11,520 core cycles. The macros then hold test patterns, so firmware issues a
soft reset before traffic.
