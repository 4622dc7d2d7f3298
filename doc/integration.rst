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

The die is 2,425 um square, the outline frozen at RTL freeze (run r8).
Inputs use the kit's input pad and outputs its 16 mA output pad. The core
supplies are VDD and VSS at 1.2 V, the pad supplies IOVDD and IOVSS at
3.3 V.

The floorplan check (``make check-flow``) reads the pads of the placed top
in package order, names each by the port on its pad pin or by its supply,
and fails on any position where the layout and this table differ.
``make handoff`` runs the same check on the final layout, and
``make pad-selftest`` shows it failing on a copy of the placed top with
``fe_data[6]`` and ``fe_data[7]`` swapped. On run r8 the placed and the
final top both match the table.

Clocks and resets
=================

``core_clk`` runs at 133.12 MHz in functional and BIST mode and at 25 MHz
in scan shift. ``fe_clk`` (40.96 MHz) and ``spi_sclk`` (up to 25 MHz) are
asynchronous to it. ``fr_clk`` is the core clock divided by four and leaves
with the framer data, which changes one core cycle after its rising edge.

``rst_n`` is asynchronous and must stay low for at least 100 ns with
``core_clk`` running. After its release the chip clears its equalizer
memories in 64 core cycles before it accepts samples. The front end takes
beats from the fourth rising ``fe_clk`` edge after ``rst_n`` rises. The SPI
takes the first transfer whose ``spi_cs_n`` falls after the release; a
transfer that ``rst_n`` cuts has no effect, to its end.

Test
====

In test mode (``test_mode`` high) every register runs on ``core_clk``: the
front-end, SPI and framer domains through their test clock muxes, and every
clock gate is held open by its test enable. ``fr_clk``, ``fr_valid`` and
``fr_pair`` are low. Only ``rst_n`` resets anything in test mode, and it must
stay high during scan. The reset synchronizers, and every register that
drives a reset, are not in the chains.

``test_mode`` stays high for the whole test. The test pins are sampled once
after the release of ``rst_n``: if ``test_mode`` is high and ``scan_en`` low
in the first core cycles, BIST starts. A scan test therefore releases
``rst_n`` with ``scan_en`` high.

Scan protocol
-------------

.. list-table::
   :header-rows: 1

   * - phase
     - ``test_mode``
     - ``scan_en``
     - ``core_clk``
     - pins
   * - shift
     - 1
     - 1
     - up to 25 MHz (40 ns)
     - ``fe_data[i]`` and ``scan_en`` change 2 ns to 20 ns after a rising
       edge, and ``fr_data[i]`` is valid from 20 ns after a rising edge to
       the next one
   * - capture
     - 1
     - 0
     - up to 133.12 MHz (7.512 ns)
     - the at-speed paths are timed in the ``bist`` mode

Chain i runs from ``fe_data[i]`` through a test gate into a segment in the
chip top, through a hand-over lockup latch into the partition's
``scan_in[i]``, through a segment in the partition to its ``scan_out[i]``,
and out through the scan-out mux of ``fr_data[i]``. Every flop shifts on the
rising edge of its clock, except the SPI slave's read shift register and
MISO flop (16 flops in chain 7), which shift on the falling edge. A lockup
latch stands wherever a chain passes from one clock root to another. It is
transparent while its clock is low and adds no shift cycle. A falling-edge
flop after a rising-edge one captures half a period later, so chain 7
shifts its 978 flops in 977 cycles.

Chains
------

The lengths and order below were traced from the routed databases of run r8
by ``scripts/handoff_scan_chains.tcl``, which ``make handoff`` runs to
write the chain listing of the hand-off. The scan flush of run r8
(``make scan-flush``) shifted the 0011 and random patterns intact through
every chain in the same 976 to 978 cycles.

.. list-table::
   :header-rows: 1

   * - chain
     - scan in
     - scan out
     - flops, top
     - flops, ``rx_dsp``
     - lockup latches
     - shift cycles
   * - 0
     - ``fe_data[0]``
     - ``fr_data[0]``
     - 132
     - 844
     - 2
     - 976
   * - 1
     - ``fe_data[1]``
     - ``fr_data[1]``
     - 133
     - 844
     - 2
     - 977
   * - 2
     - ``fe_data[2]``
     - ``fr_data[2]``
     - 133
     - 845
     - 1
     - 978
   * - 3
     - ``fe_data[3]``
     - ``fr_data[3]``
     - 133
     - 844
     - 1
     - 977
   * - 4
     - ``fe_data[4]``
     - ``fr_data[4]``
     - 132
     - 844
     - 2
     - 976
   * - 5
     - ``fe_data[5]``
     - ``fr_data[5]``
     - 133
     - 845
     - 2
     - 978
   * - 6
     - ``fe_data[6]``
     - ``fr_data[6]``
     - 133
     - 844
     - 1
     - 977
   * - 7
     - ``fe_data[7]``
     - ``fr_data[7]``
     - 133
     - 845
     - 6
     - 977

That is 1,062 flops at the top and 6,755 in the partition, with 12 lockup
latches at the top (the eight hand-over latches among them) and 5 in the
partition. The order from scan in to scan out, as runs of flops behind one
clock root (L is a lockup latch):

.. list-table::
   :header-rows: 1

   * - chain
     - top
     - ``rx_dsp``
   * - 0
     - 132 ``core_clk`` pad, L
     - 69 ``u_gate_bist``, L, 775 ``clk``
   * - 1
     - 133 ``core_clk`` pad, L
     - 21 ``clk``, L, 823 ``u_gate_dec``
   * - 2
     - 133 ``core_clk`` pad, L
     - 845 ``u_gate_dec``
   * - 3
     - 133 ``core_clk`` pad, L
     - 844 ``u_gate_dec``
   * - 4
     - 118 ``core_clk`` pad, L, 14 ``u_fe_clock_mux``, L
     - 844 ``u_gate_dec``
   * - 5
     - 133 ``u_fe_clock_mux``, L
     - 376 ``u_gate_dec``, L, 469 ``u_gate_ffe``
   * - 6
     - 133 ``u_fe_clock_mux``, L
     - 844 ``u_gate_ffe``
   * - 7
     - 52 ``u_fe_clock_mux``, L, 54 ``u_spi_clock_mux``, L, 16
       ``u_spi_clock_mux`` falling edge, L, 11 ``u_framer_clock_mux``, L
     - 363 ``u_gate_ffe``, L, 282 ``u_gate_regs``, L, 200 ``u_gate_snr``

The clock roots are the ``core_clk`` pad and the test clock muxes of
``u_test_ctrl`` at the top, and in the partition its ``clk`` port (port
registers) and the unit clock gates ``u_gate_bist``, ``u_gate_dec``,
``u_gate_ffe``, ``u_gate_regs`` and ``u_gate_snr``. The hand-off's chain
listing gives every flop and latch by instance name, in shift order, with
its clock root and edge.

Memory BIST
-----------

BIST runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0;
down r0) with a solid and a checkerboard background on each of the six
SRAMs in turn, at 133.12 MHz, through each macro's own BIST port, one
operation a cycle. That is 20 operations a word: 6,400 for the five 64-word
macros and 5,120 for the 256-word ``u_tb``, 11,520 cycles in all.

It starts in one of two ways:

- from the pads: hold ``test_mode`` high and ``scan_en`` low and release
  ``rst_n`` after at least 100 ns low with ``core_clk`` running;
- by SPI in functional mode: write ``CONTROL`` with ``BIST_START`` set
  and ``SOFT_RESET`` clear while every pair is disabled (``PAIR_EN`` = 0).
  With a pair enabled the request is ignored and ``STATUS.BIST_REFUSED``
  is set. Every pair stays disabled from the request until the soft reset
  that follows the run.

``bist_done`` and ``bist_fail`` are low from reset and from the start of a
run. At the end ``bist_done`` rises, and ``bist_fail`` rises in the same
core cycle if any macro failed. Both then hold until the next run or
``rst_n``. They are levels, bounded to one core period inside the chip and
read by the tester at leisure. ``bist_fail`` is valid only while
``bist_done`` is high. Started from the pads, ``bist_done`` rose 11,593
core cycles after the release of ``rst_n`` in the chip bench on the RTL
(``make bench``, ``+test=bist_pads``). The 73 cycles beyond the March
operations are spent in the reset synchronizer, the start handshake across
the partition boundary, the wait for the memory initialization (a pad start
comes while it still writes), and the compare and result registers.

The SPI registers hold the result:

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - meaning
   * - ``CONTROL`` (0x01)
     - [1] ``BIST_START``
     - write 1 to request BIST, reads 1 while the request is pending
   * - ``STATUS`` (0x02)
     - [2] ``BIST_DONE``, [3] ``BIST_FAIL``, [4] ``BIST_BUSY``,
       [5] ``BIST_REFUSED``
     - as the pads, the run in progress, and a request refused while a pair
       was enabled (sticky, write 1 clears)
   * - ``BIST_RESULT`` (0x03)
     - [5:0] fail bits, [8] done
     - one fail bit a macro: ``u_smp_lo``, ``u_smp_hi``, ``u_coef_lo``,
       ``u_coef_mid``, ``u_coef_hi``, ``u_tb``

The results clear when a run starts and on ``rst_n``. In test mode the SPI
clock is replaced by ``core_clk``, so the registers are read with
``test_mode`` low, and a pad-started run is judged by the two pads. After BIST
the macros hold test patterns, so firmware issues a soft reset before
traffic.

Constraints
===========

Each level has one SDC for each mode. The mode files set the clocks and the
case analysis of the test pins and source the level's common file, which
sets the clock uncertainty (0.225 ns setup, 0.05 ns hold), 5% derates and
the board or port electricals.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
     - what is timed
   * - ``func``
     - 0
     - 0
     - ``clk_core`` 7.512 ns, ``clk_fe`` 24.414 ns, ``clk_spi`` 40 ns,
       ``clk_fr`` and ``clk_fr_q`` (``clk_core`` / 4)
     - all four domains at their rates, with the board budgets at the pins
   * - ``shift``
     - 1
     - 1
     - ``clk_core`` 40 ns
     - every register on ``core_clk`` through the scan paths
   * - ``bist``
     - 1
     - 0
     - ``clk_core`` 7.512 ns
     - every register on ``core_clk`` at speed, and the BIST ports

The partition's SDCs define ``clk_core`` alone, on its ``clk`` port, with
the same period in each mode, and give every port 3 ns of the cycle outside
the partition.

Every exception carries its reason in a comment above it or above its group:
case analysis, generated clocks on inner pins, the one-period bounds on
crossings and asynchronous pins, the multicycle path of ``spi_cs_n`` and the
false paths of the unobserved test outputs. The ``exceptions`` check of
sign-off passed at both levels in run r8.

The ``spi_cs_n`` multicycle rests on the host's mode 0 timing: SCLK is low
when ``spi_cs_n`` falls and rises before it first falls. The chip's bench
checks this on every SPI transfer (its SPI select timing check, in every
bench and gate-level run), and ``make bench-selftest`` sees the check fail
when the host raises SCLK ahead of ``spi_cs_n``.

In the hand-off each mode's SDC has the common file written in, so it
stands alone. The partition's port budgets count from the mean clock arrival
at its registers, for which its SDCs source ``/opt/signoff/sdc.tcl`` of the
installed sign-off tool. That file is not part of the hand-off.

Hand-off views
==============

``make handoff`` collects the views under ``build/handoff`` from the build
as it stands, after building both levels to GDS, and ``make signoff`` runs
it first. It writes each mode's SDC, traces the scan chains, runs the
floorplan check on the final top and then a check that fails on any view
that is missing or is not what its name says. ``SHA256SUMS`` lists every
file.

.. list-table::
   :header-rows: 1

   * - view
     - file under ``build/handoff``
     - built by
   * - chip GDS with seal ring and fill
     - ``mahlab_rx/mahlab_rx.gds``
     - ``make gds``
   * - partition GDS
     - ``rx_dsp/rx_dsp.gds``
     - ``make gds``
   * - partition abstract
     - ``rx_dsp/rx_dsp.lef``
     - ``make views``
   * - partition timing, slow, typical and fast
     - ``rx_dsp/rx_dsp_slow.lib``, ``rx_dsp_typ.lib``, ``rx_dsp_fast.lib``
     - ``make views``
   * - netlists
     - ``rx_dsp/rx_dsp.v``, ``mahlab_rx/mahlab_rx.v``
     - ``make finish``
   * - parasitics, slow, typical and fast
     - ``LEVEL/LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
       for both levels
     - ``make finish``
   * - constraints, one file a mode
     - ``LEVEL/LEVEL.func.sdc``, ``LEVEL.shift.sdc``, ``LEVEL.bist.sdc``
       for both levels
     - ``make handoff``
   * - scan chains in shift order
     - ``rx_dsp/rx_dsp.scan_chains`` (partition segments),
       ``mahlab_rx/mahlab_rx.scan_chains`` (whole chains)
     - ``make handoff``

The check reads the chip GDS for its top cell, the partition, the fill and
a seal ring (a cell with EdgeSeal shapes whose outline is the die), the
Liberty views for their corner's library name and voltage, and the SPEF
views for their design and a capacitance unit of 1.12, 1.00 and 0.88 times
the typical one. It accepts a file sourced by an SDC only if it is installed
outside the hand-off. ``make handoff-selftest`` shows it passing on the
hand-off and failing on copies with a SPEF left out, the seal ring taken
out, a mode's SDC that still sources its common file, and the slow and fast
SPEF swapped. On run r8's views, with SPEF for each corner made from r8's
extraction by scaling its capacitance unit, the hand-off passes the check
and its self-test.
