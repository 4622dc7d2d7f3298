=================================================
Run r25: the clock pads' core pins in clock slew
=================================================

Run r25 rebuilt release 1.4 from synthesis, in an empty build folder with
eight threads in every flow stage, on commit 83c41c1 with the clock-slew
check judging the clock pads' core pins. The flow's only change is a
comment in the top's clock tree stage, so the layouts are r24's; the run
gives the check's figures on them.

Layouts
=======

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - setup, slow
     - hold
     - cell area
   * - ``rx_dsp``
     - finish
     - +0.081 ns
     - +0.051 ns
     - 1,129,540 um²
   * - ``mahlab_rx``
     - finish
     - 0.000 ns
     - +0.465 ns
     - 161,255 um²

These are r24's figures. The routed pictures that ``scripts/layout_image.py``
draws from r25's final DEFs are byte for byte r24's (``rx_dsp_r24_routed.png``
and ``mahlab_rx_routed.png`` here).

Clock slew
==========

``make clock-slew`` on r25's build, against each mode's 150 ps clock-path
limit:

.. list-table::
   :header-rows: 1

   * - level, corner
     - func
     - shift
     - bist
   * - ``rx_dsp``, slow
     - 0 of 11,588 over, 144 ps
     - 0 of 11,588, 144 ps
     - 0 of 11,588, 144 ps
   * - ``rx_dsp``, fast
     - 0 of 11,588, 74 ps
     - 0 of 11,588, 74 ps
     - 0 of 11,588, 74 ps
   * - ``mahlab_rx``, slow
     - **3 of 2,442 over**, 192 ps
     - **1 of 2,404 over**, 192 ps
     - **1 of 2,404 over**, 192 ps
   * - ``mahlab_rx``, fast
     - 0 of 2,442, 77 ps
     - 0 of 2,404, 77 ps
     - 0 of 2,404, 77 ps

The pins over are the clock pads' core pins and no other (``.pins``
listings, slow corner)::

  func   u_pad_ring/u_pad_core_clk/p2c    192.1 ps
         u_pad_ring/u_pad_fe_clk/p2c      187.2 ps
         u_pad_ring/u_pad_spi_sclk/p2c    180.7 ps
  shift  u_pad_ring/u_pad_core_clk/p2c    192.1 ps
  bist   u_pad_ring/u_pad_core_clk/p2c    192.1 ps

The top's slow func line by level::

  mahlab_rx slow func: by level: sink 0 of 1263 over, worst 96 ps; leaf 0 of 476 over,
    worst 100 ps; upper 0 of 700 over, worst 144 ps; source 3 of 3 over, worst 192 ps

In shift and bist ``fe_clk`` and ``spi_sclk`` carry no clock, so only the
``core_clk`` pad's pin is in a tree. The check ends ``FAIL clock slew: 3 of
12 runs``.

The pad's edge
==============

Every input pad of the kit has the same fall transition table on ``p2c``:
0.2075 to 0.2080 ns at its smallest load, 24 fF, at ``slow_1p08V_3p0V_125C``,
with the Liberty's slew thresholds at 10% and 90%. The standard cells'
Liberty has them at 20% and 80%. OpenSTA on one ``sg13g2_IOPadIn`` with
only a ``sg13g2_buf_4`` input on ``p2c``, the pad driven by the board
model's ``sg13g2_buf_4``::

  read_liberty sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty sg13g2_io_slow_1p08V_3p0V_125C.lib
  read_verilog pad.v      ;# u_pad p2c -> u_buffer A, u_buffer X -> out
  link_design pad_buf4
  create_clock -name clk -period 7.512 [get_ports pad]
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports pad]
  set_load 0 [get_ports out]
  set_propagated_clock [all_clocks]
  report_slews -digits 4 u_pad/p2c

  slow:  u_pad/p2c ^ 0.0603:0.0625 v 0.1735:0.1735
  fast:  u_pad/p2c ^ 0.0261:0.0272 v 0.0697:0.0698

The falling edge is 173.5 ps with the smallest load a tree can put on the
pin, so no tree meets 150 ps there. In the layout about 42 um of wire cross
the core ring from the pad's pin to its ``sg13g2_buf_4``, which adds the
rest of the 192.1 ps; the buffer's input reads the same edge at 20% to 80%,
144 ps.

``signoff run signoff/mahlab_rx.toml --only electrical`` on r25's build
passes every slew item, ``slew/func/slow_1p08V_125C`` among them, with 0
pins over: it does not judge the clock-path limit. The pins are listed as
known issues under the names of the
sign-off items that they break; the limit stays.

Self-test
=========

``make checks-selftest`` passes with the new case ``clock_slew_pad``: the
top at the slow corner in func with a 160 ps clock-path limit, where only
the clock pads' core pins are over. The check fails it, and the case also
asserts that the by-level line has no pin over outside the pads' level.
The check as committed at 83c41c1 passes the same input (``PASS mahlab_rx
slow func``, the pads' pins "not judged, worst 192 ps").

.. list-table::
   :header-rows: 1

   * - case
     - expected
     - result
   * - ``clock_slew_loose`` (100 ns limit)
     - pass
     - ``PASS mahlab_rx slow func``
   * - ``clock_slew_1ps``
     - fail
     - ``FAIL mahlab_rx slow func``
   * - ``clock_slew_unset`` (no limit in the SDC)
     - fail
     - ``FAIL mahlab_rx slow func``
   * - ``clock_slew_pad`` (160 ps)
     - fail
     - ``FAIL mahlab_rx slow func``

Sign-off was not run on r25's build. Its layouts match r24's in every
figure and picture above, and r24's verdicts are in the run record of r23
and r24.
