==================================
Mutant survivors of r13
==================================

Sign-off's ``mutants`` check in r13 left seven survivors over the two
levels. Three of them change only the clock gating or a partition output
that the chip's pins never show, and the design's bench may not look inside
the design. We added checks that bind to the kit's clock gate cell
(``sg13g2_slgcp_1``) and to ``rx_dsp``, in ``tb/bound_checks.sv``, and
sign-off runs them on the workload as an extra bench at both levels. They
bind by module, so they also stand in the flattened netlist that the
mutants check simulates, where the probes of ``make bench`` (which name
instances) do not build.

The checks
==========

- Outside test mode a gate passes a clock edge only while its enable is
  high, and in test mode it passes every edge (the test enable of every gate
  is ``test_mode``).
- In the workload's idle window (every pair disabled, frames still
  arriving, no register access) no gated clock runs, since the partition's
  clock stops at its root when idle.
- Between bursts ``dec_pair`` and ``dec_bits`` hold the last symbol, and
  after a reset of the partition they are zero. The interface specification
  now states this.

The first two versions of the file did not work. With an ``@*`` block
that wrote only package variables, Verilator never ran the block, so no
check was ever judged and mutant 11 passed the extra bench. A comment that
began with the simulator's name was then read as a directive, and the
extra bench did not build. Both runs were stopped and are not counted.

Results
=======

Both levels ran ``signoff run ... --only mutants -j 2`` on the same draw
as r13 (1,050 s at ``rx_dsp``, 1,273 s at the top).

.. list-table::
   :header-rows: 1

   * - level, draw
     - r13
     - now
     - by the design's bench alone
   * - ``rx_dsp``, all
     - 28 of 30
     - 30 of 30
     - 28 of 30
   * - ``rx_dsp``, control
     - 18 of 20
     - 18 of 20
     - 18 of 20
   * - ``mahlab_rx``, all
     - 28 of 30
     - 29 of 30
     - 28 of 30
   * - ``mahlab_rx``, control
     - 19 of 20
     - 19 of 20
     - 19 of 20

Caught now, each by the extra bench's workload run:

.. list-table::
   :header-rows: 1

   * - mutant
     - check that fails
   * - ``rx_dsp`` 11, test enable of ``u_gate_snr`` stuck at 1
     - ``u_gate_snr``: gated clock ran with the enable low outside test mode
       (131 ns into the run)
   * - ``rx_dsp`` 28, ``u_traceback.dec_bits`` never reset
     - ``u_rx_dsp``: ``dec_bits`` 11111 between bursts, expected 00000, from
       the all-ones start
   * - ``mahlab_rx`` 13, ``dsp_busy`` stuck at 1
     - ``u_dsp_clock_gate``: gated clock ran in the idle window

Survivors
=========

- ``rx_dsp`` 96 and 102 (``read_issued`` of ``u_smp_lo`` in BIST and of
  ``u_smp_hi`` in function stuck at 1). The wrapper then loads the macro's
  output into its read register on every cycle instead of after each read.
  The macro changes its output only on an access with its read enable high,
  so both registers hold the same word, from any start in which they are
  equal (all zeros or all ones, as the check starts). Sign-off's prover cuts
  the macro out and leaves its output free, so it cannot show this. A miter
  of the wrapper's read register against both mutants, with the macro's
  output changed only on a read and otherwise free, passed ``abc pdr`` and
  ``smtbmc`` with z3 (k-induction, depth 4). With the output free on every
  cycle it failed at step 2. That miter was a scratch file and is not kept.
  No bench can tell these mutants apart at the pins.
- ``mahlab_rx`` 23 (bit 2 of one branch metric cleared in the compare of
  ``g_unit[1]``, not in the kept metric). The compare then takes that
  metric as 4 less whenever its bit 2 is set, so it keeps the other
  candidate only where the two candidates lie within 4 of each other,
  against branch metrics of up to 2^16. The kept path metric then moves by
  at most 4, and the decoded bits change only if the
  traceback passes through that state and step. It is not equivalent, and
  no proof was run. The bench's streams never produce such a tie where it
  reaches an output, and a stream made to do so would have to be searched
  for with the model.
- ``mahlab_rx`` 90 (bit 2 of ``READ_WINDOW`` inverted, so 28 cycles
  instead of 24). Only a read whose register answers 25 to 28 cycles after
  the command reaches the core domain changes, from zero to its value. Such
  a read waits behind a window command held by BIST, and the pins give no
  reference to place the command within a cycle of the BIST end. Each
  point would take a whole BIST run (about 11,600 cycles), and the
  specification does not state the window, so no test was added.

Sign-off's ``gatesim`` runs only the design's bench, so it does not run
these checks. We ran the twelve runs with the checks, from the zero and
all-ones starts, on r13's netlists as ``gatesim`` flattens them (its
``flat.sv`` of each level): 24 of 24 pass at both levels. That flattening
writes kit cells as expressions, so only the gates that stay RTL there are
judged: the root gate in the partition's netlist run, and the five unit
gates in the top's. The output check runs on the partition's netlist.

On r13's synthesized partition netlist as written (kit cells as instances,
the kit's UDP cell models, top RTL), the output check fired from the
all-ones start at 128 ns (``dec_bits`` 11111 between bursts), and the
zero-start workload gave no verdict in 300 s at ``-O0``. This was not
analysed further, and it stays open: it may be the kit's flop models
leaving that start unreset, or a real difference.

``make bench`` passes all twelve runs with the checks (0.5 to 2.1 s a run).

Coverage at ``rx_dsp`` (``--only coverage -j 2``, 659 s with the extra
bench) stays at 100% of lines (985 of 985) and branches (364 of 364), and
at 100% by the design's bench alone.

Bench time
==========

The design's bench runs as before: ``power_idle`` only marks the existing
idle window of ``workload``. The extra bench adds one workload run of
about 0.6 s to each pass of coverage and mutants, and one build. In
``make bench`` the checks run inside every run.
