=====================================================
Clock pins, port skew and test-mode hold (r15, r16)
=====================================================

Runs r15 and r16 started from r14's build folder, copied, each in a
worktree of its own. Every stage is keyed by the hashes of its inputs, so
both kept r13's partition up to the routed database and built its ECO
passes, its finishing stage, its views and the whole top again. Every
stage ran with eight threads. r16 differs from r15 only in the partition's
useful skew and in the top built on its views.

What changed since r14
======================

- **ECO steps shared by both levels** (``flow/lib/eco.tcl``): keeping each
  cell's place and each net's pins, legalizing with the unchanged cells
  locked, taking the wires of touched nets, and the incremental route with
  one antenna round.
- **Fresh global route in each ECO pass.** Every net is routed globally
  afresh ahead of the incremental session. In r14b and r14d the second
  pass stopped in setup repair with RSZ-0074 on ``u_ffe/_15380_`` (route
  to 1 of its 3 pins) whenever the first pass had differed from r14a's:
  the guides that a pass saves for the nets it routed again can miss pins,
  and the rebuffering follows them. With fresh guides the passes completed
  in r15 and r16, with ``RSZ-0075`` warnings only, as before.
- **Clock pin moves kept to flip-flops on tree buffers.** A clock gate
  stays in place (in r14 the decoder's gate moved onto a register leaf and
  its tree ran 1.5 ns late), and so does a register behind a useful-skew
  buffer (in r14 a moved register left ``useful_skew_19_2_clock`` without a
  load). Seven pins moved in r15 and r16, against 21 in r14.
- **Useful skew inside the port skew bound** (r16 only). The ECO gives a
  register only the buffer stages that keep its clock 0.1 ns inside
  sign-off's 0.5 ns of the mean arrival at the slow corner, at 0.15 ns a
  stage, from the SDC's own measure of the registers' arrival.
- **Top hold ECO passes.** Shift and then BIST hold are repaired on the
  routed and extracted top (``flow/mahlab_rx/eco.tcl``, stages
  ``eco_shift`` and ``eco_bist``), with all three corners loaded, since
  these modes have no generated clock. On r14's top this took sign-off's
  hold from -0.086 ns to +0.034 ns with 22 hold buffers (``--only slack``).
- **Top clock reach buffers.** A register or latch over 300 um from its
  clock driver gets a chain of ``buf_8``, one every 300 um at most, in
  place of one halfway.
- **Bench and proofs** (merged from two worktrees of their own): the
  add-compare-select check in ``tb/bound_checks.sv``, the read-register
  proof for the partition's mutants 96 and 102 (``make proof-read-issued``),
  and ``make gate-checks``, which runs the chip's bench on both final
  netlists with the access check of review row 7 on every SRAM. Their
  records are the survivors' record after r13 and the record of the
  access check at gate level.

Attempts on the way
===================

.. list-table::
   :header-rows: 1

   * - run
     - result
     - cause and what followed
   * - r15, partition (a1395ab)
     - flow: setup +0.061 ns, hold +0.051 ns at finish, 0 markers, no
       antenna net; sign-off (stopped after 3,441 s, before ``drc`` and
       ``record``): every check that ran passed except ``clocks``, port
       skew 0.558 ns at slow in func and bist on
       ``u_ffe/g_lms[3].part_high[20]`` (2.873 ns against a mean of
       2.315 ns, 1 of 4,056 port registers)
     - the ECO's two useful-skew buffers sat under the clock tree's three
       on that register, which stood 0.294 ns after the mean before them;
       the ECO now keeps such registers inside the bound (r16). A first
       sign-off of r15 failed ``slack`` only on the stale pending row of
       r14 and was stopped; the rows went before the second
   * - r15, first top (a1395ab)
     - sign-off ``--only`` slack, crossings, electrical, constrained,
       antenna, parasitics, exceptions pass (setup +0.139 ns, hold
       +0.060 ns); ``clocks`` fails on one pin,
       ``u_fe_rx/u_fifo.memory[4][10]/CLK`` at 150.54 ps at typical
     - the register stood 1,221 um from its driver, and one buffer halfway
       left 868 um of wire; the chain of reach buffers fixed it (r15c)
   * - r15c, top (224433d)
     - sign-off ``--only`` as above: all eight pass (setup +0.173 ns, hold
       +0.052 ns); own checks: flat timing, four-state, TopMetal2, scan
       enable, idle power (12.60%), IR drop and scan flush pass, clock slew
       fails
     - the top of r15; r16 built it again on r16's views
