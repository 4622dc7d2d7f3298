==========================================
Access check at gate level, r13's netlists
==========================================

Review row 7 asks that no SRAM macro sees two accesses in one cycle. The
check in ``tb/macro_access_check.sv`` binds to the kit's SRAM modules, and
until now it ran only in ``make bench``, on the RTL. ``make gate-checks``
now builds the chip's bench on the final netlists of both levels, binds the
access check to the six macro instances and the checks of
``tb/bound_checks.sv`` where they bind (the six clock gates, ``rx_dsp`` and
the bench), and runs the twelve runs of ``design.json``, each from zeros
and from all ones. We ran it on the release netlists of r13, copied into an
empty build folder. No flow stage and no sign-off check was run for this
record.

The simulation
==============

- Verilator 5.046, two jobs, each run from the project's root with the
  first clock's period last, as sign-off's bench runs it.
- Standard cells take their functions from the kit's Liberty (typical
  corner), written as Verilog modules by Yosys, so that the netlists stay
  hierarchical and every bind finds its instance. The clock gate, which has
  no function there, takes ``tests/scan/sg13g2_slgcp_1.v``. The pads and
  SRAMs take the kit's Verilog models, read in place.
- A run fails on an error line, on a last line other than BENCH PASS or
  after 600 s. A missing netlist or a failed build fails the check.
- A build from the same inputs is reused.

The bench's procedural code becomes one coroutine of about 240,000 lines
of C++. At ``-O1`` the compiler had not finished it after 26 minutes, so
that file is compiled first and at ``-O0``, and the design's code at
``-O2``.

Why not the kit's cell models
=============================

The first build used the kit's Verilog cell models, as ``make bench``
does for the cells that the RTL instantiates. ``bist_pads`` then failed:
no pad-started BIST was done after 60,000 cycles, and STATUS read 0x0000
(421 s). Two small cases showed why.

- One ``sg13g2_dfrbpq_1`` held ``Q`` at 0 after ``RESET_B`` rose, with
  ``D`` at 1 on every edge. Verilator leaves the delayed reset of the
  cell's ``$recrem`` check undriven, so the flop stays in reset.
- Two flops on the kit's ``ihp_dff_r`` primitive in series, the second
  clocked behind two buffers, both held the new value after the first edge.
  Verilator updates the primitive's state at once, so the second flop takes
  the first one's new value.

Icarus does not build the chip's bench (``tail_matches`` is a function with
an output argument, and ``log_count`` is used before its declaration), and
it has no ``bind``. The gate-level runs therefore use the same cell
functions as sign-off's ``gatesim``, and the kit's Verilog cell models stay
untested at gate level. The first case may also explain the open item of
the r13 survivors' record, where the output check fired from the all-ones
start on the synthesized netlist with the kit's models; that was not
repeated.

Results
=======

``make gate-checks`` from an empty work folder took 877 s: 499 s to build
and the rest for the 24 runs, two at a time. Every run passed with no error
line.

.. list-table::
   :header-rows: 1

   * - run
     - seconds, from zeros / all ones
     - result
   * - ``workload``
     - 23 / 23
     - BENCH PASS, ``payload_mbps`` 51.200
   * - ``bist_pads``
     - 11 / 14
     - BENCH PASS, ``bist_cycles`` 11,593 from each of the four starts
   * - ``bist_spi``
     - 16 / 13
     - BENCH PASS, ``bist_cycles`` 11,527
   * - ``resets``
     - 25 / 25
     - BENCH PASS
   * - ``ppm_fast``
     - 16 / 17
     - BENCH PASS
   * - ``ppm_slow``
     - 28 / 38
     - BENCH PASS
   * - ``overflow``
     - 34 / 37
     - BENCH PASS
   * - ``softreset``
     - 74 / 85
     - BENCH PASS
   * - ``spi``
     - 32 / 25
     - BENCH PASS
   * - ``coef_race``
     - 37 / 38
     - BENCH PASS
   * - ``pairs02``
     - 39 / 42
     - BENCH PASS
   * - ``disable``
     - 15 / 26
     - BENCH PASS

The figures match r13's sign-off bench. Three earlier passes of the twelve
runs from zeros gave the same verdicts.

Self-test
=========

``make gate-selftest`` runs the workload on the clean netlists and on two
damaged copies of the partition's netlist, and runs the check with a
missing netlist (1,058 s with its two builds, 62 s once they stand).

.. list-table::
   :header-rows: 1

   * - case
     - result
   * - clean netlists
     - BENCH PASS
   * - ``u_coef_lo``'s ``A_REN`` tied to its ``A_WEN``
     - fails: ``u_coef_lo.u_macro.u_access_check``, read and write in one
       cycle, at 131 ns in the memory initialization
   * - ``u_gate_snr``'s ``SCE`` tied high
     - fails: ``u_gate_snr.u_cell.u_clock_gate_check``, gated clock ran
       with the enable low outside test mode, at 131 ns
   * - partition netlist missing
     - fails: missing file

Not checked
===========

- The kit's Verilog cell models at gate level (above).
- Delays: the runs have none, as in ``gatesim``.
- Any netlist after r13's in this record; r16's run of ``make gate-checks``
  is in r16's record.
