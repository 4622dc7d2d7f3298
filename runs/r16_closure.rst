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
   * - r16, partition (7cd5aa2)
     - flow: setup +0.050 ns, hold +0.050 ns at finish; one register
       skewed in the first pass, ``u_ffe/g_lms[3].part_high[20]`` left
       0.294 ns after the mean
     - the run's partition (results below)
   * - r16, first top (7cd5aa2)
     - sign-off ``--only``: seven pass (setup +0.150 ns, hold +0.062 ns);
       ``clocks`` fails on port skew in bist at slow,
       ``u_fe_rx/beat_data[0]`` 0.570 ns before the mean (3 of 12 port
       registers)
     - the shift stage balances the front end's test clock on placement
       estimates (0.030 ns ahead), and the route left its port registers
       0.094 to 0.570 ns early; the shift ECO pass now balances again on
       routed wires
   * - r16b, top (6bd4ac3): balance to the group's mean arrival
     - the ECO added five buffers and read the group 0.070 ns ahead;
       sign-off: ``beat_data[5]`` 0.541 ns after the mean in bist, and
       ``scan_7_lockup_0`` into ``u_spi_slave/command_data[10]``'s SCD at
       -0.186 ns (bist, slow)
     - the mux's input net lost its extracted parasitics at each insertion,
       so every buffer seemed to gain less than it did (0.19 ns each once
       routed); and the group's mean is the wrong aim, since the FIFO
       registers run 0.3 ns ahead of the port registers. The pass now
       counts the buffers once, from the extracted arrivals, to centre the
       port registers on the mean (two buffers, r16c)

The run
=======

- Partition: ECO passes, finish, views and GDS at 7cd5aa2 (09:04), then
  ``signoff run signoff/rx_dsp.toml -j 8 --record --out
  build/signoff/rx_dsp`` from 09:04 to 10:22, with the tree at ebdd97d
  (the merged bench and gate-level checks; no partition input changed
  after 7cd5aa2).
- Top: rebuilt on r16's views, its ECO passes last at 70f4da3 (09:52),
  then ``signoff run signoff/mahlab_rx.toml -j 8 --record --out
  build/signoff/mahlab_rx`` from 10:22, after the partition's run.
- Own checks at 70f4da3 on the same build, in ``make signoff``'s order:
  four-state, TopMetal2 spacing, clock slew, scan enable, flat timing,
  idle power, IR drop, scan flush and gate-level checks; the hand-off
  views and the layout pictures were made again from the same databases.
- A clean clone of ebdd97d ran ``.ci/run`` with an empty HOME and passed
  (about 60 minutes beside the sign-off runs).

Results
=======

.. list-table::
   :header-rows: 1

   * - check
     - r16
   * - ``rx_dsp`` sign-off
     - SIGNOFF PASS, 28 checks: setup +0.050 ns (func and bist, slow,
       ``coef_lo_rdata[24]`` into ``u_ffe/coef_hi_wdata[24]``), hold
       +0.050 ns (fast, ``u_ffe/coef_mid_wdata[14]`` into ``u_coef_mid``'s
       ``A_DIN[14]``); clocks, electrical, DRC, LVS, antenna, power
       (22.92 mW), IR, gatesim (24 of 24), mutants (28 of 30, 18 of 20 by
       the design's bench), coverage (100%) pass
   * - ``mahlab_rx`` sign-off
     - SIGNOFF PASS, 29 checks with ``levels``: setup +0.145 ns (bist,
       slow, ``scan_7_lockup_0`` into ``u_spi_slave/command_data[10]``'s
       SCD), hold +0.060 ns (bist, fast, ``fe_data[3]`` into
       ``u_fe_rx/beat_data[3]``); clocks (bist port skew 0.331 ns),
       crossings, DRC with density, LVS, antenna, power (37.88 mW), IR,
       gatesim (24 of 24), mutants (28 of 30, 19 of 20 by the design's
       bench) pass
   * - flat timing (own)
     - pass: setup +0.050 ns and hold +0.050 ns over every mode and corner
   * - clock slew (own)
     - fail: 477 ps at slow at ``clkbuf_leaf_247_ffe_clk/A`` (67 of 11,214
       pins over 150 ps); 760 ps at ``u_pad_ring/u_pad_fe_clk/p2c`` (118 of
       2,015)
   * - idle power, IR drop (own)
     - pass: ratio 12.47%; VDD 0.718% and VSS 0.478% with both levels added
   * - scan flush, four-state, TopMetal2, scan enable (own)
     - pass: chains of 977 to 978 cycles
   * - gate-level checks (own)
     - pass: 24 of 24 runs on both final netlists (build 456 s)
   * - add-compare-select, slow corner
     - +0.72 ns into ``u_tcm_dec/path_metric`` (finish database, func)

Open after r16
==============

- The own clock-slew check, at both levels: the partition's trunk nets need
  a tree that does not serve both sides of an SRAM pair from one buffer;
  the top's front-end tree needs a root buffer at the ``fe_clk`` pad and
  shorter trunk nets.
- Port skew at the top in bist stands on two buffers counted from one
  routed top; the shift stage's balance on placement estimates still
  leaves the front end 0.5 ns early once routed.
- The partition's first ECO pass still leaves two nets over the antenna
  rule, which the second pass repairs.
