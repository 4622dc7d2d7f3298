==================================
Mutant survivors after r13
==================================

After the bound checks of r13 (run record of the r13 survivors), sign-off's
``mutants`` check still left four survivors: the top's 23 and 90 and the
partition's 96 and 102. We added a check of the add-compare-select to the
bound checks, put the proof of the SRAM read register into the repository,
and looked again at the read window. The RTL did not change.

Add-compare-select check
========================

``tb/bound_checks.sv`` binds ``add_compare_select_check`` to
``tcm_state_unit``. It forms each new state's two candidates again from the
unit's path and branch metrics, picks the one that the specification's
compare picks (the sign of the 20-bit difference, a tie to x = 0), and
expects the unit's kept metric, winner and symbol index to match. The
select is combinational, so it is judged on every falling edge of the
unit's clock while the bench judges outputs, whether or not a step is in
it.

We saw it run and fail on copies of the RTL with the top's mutant 23
written in (bit 2 of the x = 0 branch metric cleared in the compare of
unit 1, input 0):

.. list-table::
   :header-rows: 1

   * - bench
     - mutant 23 written in
     - RTL as committed
   * - the four state units alone, 200,000 random steps, a third of them
       with path metrics within 20 of each other (a scratch harness, not
       kept)
     - fails at unit 1, state 2: kept x = 0, metric 605,899, expected
       x = 1, metric 605,897
     - passes
   * - ``make bench``'s build with the probes (the copy built at ``-O0``)
     - ``test=softreset`` fails at 875.3 us (state 2 kept x = 0, metric
       21,122), ``test=pairs02`` at 48.1 us; the other ten runs pass,
       ``test=workload`` among them
     - all twelve runs pass

So the bench's streams do bring two candidates of state 2 within 4 of each
other, in ``softreset`` and ``pairs02``, and the pins do not show it there:
both runs pass their own checks with the mutant in.

The check still cannot catch mutant 23 in sign-off, for two reasons.

- The mutants check flattens the design and writes the mutated netlist
  with only the kit's cells and macros as instances and its combinational
  nets renamed. No ``tcm_state_unit`` is left to bind to, and a check
  bound to the level's top cannot name the unit's nets. The clock gate and
  partition output checks stand there because they bind to the kit's gate
  cell and to ``rx_dsp``, which is the partition level's top.
- The extra bench runs only ``test=workload``, where no such near-tie
  occurs.

Read window
===========

A read command reaches the core domain through the command toggle's
two-flop synchronizer, two to three core cycles after the command's eighth
rising SCLK edge. ``chip_regs`` clears the read word then, and writes the
register's value only if the register answers within ``READ_WINDOW`` (24)
cycles. The SPI side loads the word at the 16th falling edge, 8.5 SCLK
periods after the eighth rising edge: 340 ns, about 45 core cycles, at
25 MHz. Mutant 90 makes the window 28 cycles.

- A read whose register answers within 24 cycles returns the value under
  both.
- Only a read queued behind a command that the partition holds can wait
  longer. A window command during BIST waits until BIST ends (about
  11,600 cycles after its start), and a later write to the staging word is
  acknowledged only after it. A read queued behind that write returns zero
  under both, except where it is answered 25 to 28 cycles after it
  arrived, where the mutant returns the value.

We found no check in the specification's terms that catches it.

- A window of 28 cycles still closes well before the SPI side loads the
  word, about 42 cycles after the command arrives. The mutant keeps what
  the port promises, that a read answered in time for its data phase
  returns the value. The 24 is a margin inside the data phase.
- Stating 24 cycles in the interface notes would make that margin a rule
  that the pins cannot time. The arrival lies two or three cycles behind
  the eighth rising edge, depending on the clocks' phase. A held read is
  answered after the end of BIST, the window command and the held write's
  handshake, whose cycle counts the specification does not give (BIST's
  length is only bounded, under 50,000 cycles). A test that lands in the
  four cycles between 24 and 28 would have to be tuned to the
  implementation's latencies.

So no test was added, and 90 stays a survivor. The interface notes do not
yet say that a read queued behind a held command returns zero; that
outcome is intended (``chip_regs`` clears the word for it) but untested.

Read register of the SRAM wrappers
==================================

``tests/formal/read_issued`` keeps the miter that the r13 record described,
and ``make proof-read-issued`` (``mk/proofs.mk``) runs it. The miter drives
``sram_64x64`` and its two mutants from the same inputs and asserts that
their read registers stay equal. The proof's Yosys script makes the
mutants from ``rtl/sram_64x64.sv``: it deletes the AND cell of the
``read_issued`` term and ties its output high, and a ``select
-assert-count 1`` stops the script unless exactly one cell matches. The
macro is a model of our own. In the held task its output changes only
after a read of the port that ``A_BIST_EN`` selects, to any value, as the
kit's model changes ``A_DOUT`` only on ``MEN`` and ``REN`` (write-through
included). Every read register starts equal to the macro's output.

.. list-table::
   :header-rows: 1

   * - task
     - macro output
     - engine
     - expected
     - result
   * - ``held``
     - changes only after a read
     - ``abc pdr``
     - pass
     - PASS, 4 s
   * - ``free``
     - changes on every cycle
     - ``smtbmc z3``
     - fail
     - FAIL at step 3 (``rdata_function_read`` apart from
       ``rdata_original``), 1 s

``sby`` exits non-zero unless both verdicts come out as expected. With z3
replaced by a program that fails at once, the ``free`` task ended in ERROR
and the target failed, and a ``free`` task on ``abc pdr`` ran into the
time-out (600 s then, 300 s now) and failed too. ``smtbmc``'s k-induction
does not close the ``held`` task at any depth up to 8: a state with a read
register apart from the macro's output, unreachable from the start, lasts
through any run of cycles without a read. The r13 record's scratch miter
passed k-induction at depth 4; we did not keep it and cannot say how its
model differed. The ``held`` task therefore runs on ``abc pdr``.

These proofs stand beside sign-off, which cannot see the macro's rule, so
96 and 102 remain survivors in its figures.

Results
=======

Both levels ran ``signoff run ... --only mutants -j 2`` on this RTL and
bench, one after the other, on the same draw as r13.

.. list-table::
   :header-rows: 1

   * - level, draw
     - r13 with the bound checks
     - now
     - by the design's bench alone
     - survivors
   * - ``mahlab_rx``, all
     - 29 of 30
     - 29 of 30
     - 28 of 30
     - 23
   * - ``mahlab_rx``, control
     - 19 of 20
     - 19 of 20
     - 19 of 20
     - 90
   * - ``rx_dsp``, all
     - 30 of 30
     - 30 of 30
     - 28 of 30
     - none
   * - ``rx_dsp``, control
     - 18 of 20
     - 18 of 20
     - 18 of 20
     - 96, 102

The top's run took 1,449 s and the partition's 1,222 s. Both pass the
bars (26 of 30 and 14 of 20). As in r13, the top's mutants 109 and 110
and the partition's 3 were proved equivalent and replaced. Neither level's
build of the extra bench holds an ``add_compare_select_check``, as expected
from the flattening; the partition's holds the output check and the clock
gate checks, the top's the clock gate checks.

What was run
============

- ``make bench`` (built with ``BENCH_JOBS=2``, runs with one core): all
  twelve runs pass with the add-compare-select check, 0.7 to 1.9 s a run.
  The build takes about 50 minutes, nearly all of it in one compiler job
  on the 21 MB root file.
- ``make proof-read-issued``: ``held`` PASS, ``free`` FAIL as expected,
  7 s in all.
- The two ``--only mutants`` runs above.
- ``signoff run signoff/rx_dsp.toml --only coverage -j 2`` (815 s): 100%
  of lines (985 of 985) and branches (364 of 364), and 100% by the
  design's bench alone, as in r13.
- ``make bench-selftest``: each of the five forced faults is still caught.

Not run: coverage at the top, and the bound checks on gate-level netlists.
