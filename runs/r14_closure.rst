=====================================================
Partition ECO, top constraints and bound checks (r14)
=====================================================

Run r14 started from r13's build folder, copied, in a worktree of its own.
Every stage is keyed by the hashes of its inputs, so the partition kept
r13's stages up to the routed database: its clock tree stage ran again,
since its script moved the useful-skew procedures into
``flow/rx_dsp/skew.tcl``, and wrote a database equal to r13's byte for
byte. The partition's ECO passes, its finishing stage, its views and the
whole top were built again. Every stage ran with eight threads. The first
ECO pass was repeated once with the same inputs to check that it is
deterministic; its database came out equal byte for byte.

What changed since r13
======================

- **Clock pins on trunk nets** (partition ECO). The tree builder had left
  a few registers on trunk nets that run over a millimetre around the SRAM
  stack: ``u_tcm_dec/survivor_word[5]`` read 307 ps at the typical corner
  in r13, against 150 ps. Each flip-flop clock pin over 0.12 ns at the slow
  corner joins the nearest leaf of its own gated clock that has room. The
  pins are found on the extracted parasitics and moved after the repairs.
- **Useful skew in the ECO.** An endpoint that repair leaves under the
  0.3 ns margin, where the capturing register's Q has 1 ns to spare, is
  clocked later through two ``buf_2`` beside it, inserted through the
  resizer so that every other net keeps its extracted parasitics.
- **Design repair cells.** No ``buf_1`` is used in the ECO, and neither
  ``buf_2`` nor a delay cell in its design repair. In r13 a ``buf_1``
  that the last pass put 400 um from ``u_coef_lo`` took eight antenna
  diodes and drove ``A_BIST_ADDR[5]`` at 1.24 ns against 0.595 ns.
- **Names.** A pin or port that a later pass buffers again gets a
  numbered name.
- **Finishing stage.** It loads the last ECO pass that make names; it had
  loaded ``eco_2`` by name.
- **Top constraints.** The BIST exception on the chain heads' scan data
  inputs names the ``fe_data`` pads' core pins instead of the ports, which
  made the crossing search take ``fe_data`` for asynchronous in r13. The
  hand-over latches' paths into the partition's scan inputs are dropped in
  func and bist, where ``scan_en`` = 0 leaves them unselected; shift times
  them. BIST hold is repaired to a 0.25 ns margin.
- **Bench.** Bound clock gate, idle window and partition output checks run
  by sign-off as an extra bench (run record of the r13 survivors), and a
  bench self-test fault for the SPI select timing check that backs the
  ``spi_cs_n`` multicycle.

Attempts on the way
===================

Each of these ran on r14's build and was stopped or replaced; the figures
are the flow's, unless sign-off is named.

.. list-table::
   :header-rows: 1

   * - attempt
     - result
     - cause and what followed
   * - clock pins moved before the repairs (first ECO pass)
     - the hold repair saw 2,083 endpoints at up to -1.398 ns; stopped
     - a trunk net that loses a pin loses its extracted parasitics, and
       hundreds of registers were timed on a bare wire; the pins are now
       moved after the repairs
   * - second ECO pass with port buffers
     - stopped with ODB-0440
     - a hold cell on an input port's net made the port bare again, and
       its buffer's name was taken; names now get a number
   * - two passes, finish of r14a
     - setup -0.113 ns (5 endpoints, TNS -0.31 ns), hold +0.006 ns; sign-off
       (``--only slack,clocks,electrical``): electrical passes, clock pin
       slew 72 ps at typical (r13: 307 ps), port skew 1.18 ns (at most
       0.5)
     - the decoder's clock gate, a sequential cell with a slow clock pin,
       moved onto a register leaf, and the whole decoder tree ran 1.5 ns
       late; only flip-flops move now
   * - flip-flops only, delay cells kept out of the design repair (r14b)
     - first pass: 21 clock pins moved, 2 registers skewed; extracted
       -0.29 ns, hold -0.11 ns (r14a: -0.67 and -1.18 ns); the second pass
       stopped in setup repair with RSZ-0074 (no global route to two of a
       net's three pins)
     - the design repair's other choices left a net whose incremental
       global route the rebuffering could not follow
   * - the same, with setup repair going on without rebuffering after
       RSZ-0074 (r14c)
     - the second pass stopped with a segmentation fault in the resizer's
       unbuffering move
     - delay cells are allowed in the design repair again and setup repair
       runs once, as in r14a (r14d). For r14c the first pass was not run
       again, since its change only added a branch that the first pass does
       not take; its database from r14b was kept
   * - a third ECO pass on r14a
     - setup -1.205 ns (recovery into the FFE's coefficient registers)
     - with ``buf_1`` and ``buf_2`` kept out, the design repair took a
       ``dlygate4sd2_1`` for the smallest buffer and put it at fanout 8 in
       the reset tree (1.7 ns); delay cells are now kept out of the design
       repair, and two passes stand
   * - top preview on r14a's views, before the final top (sign-off ``--only crossings,exceptions,sdc,slack``)
     - crossings, exceptions and sdc pass; setup -0.098 ns in func (flow)
       from ``scan_1_handover`` into the partition's ``scan_in[1]``;
       with the exception, setup +0.247 ns; BIST hold -0.106 ns at fast,
       ``fe_data[0]`` into ``u_fe_rx/beat_data[0]``
     - the scan-input exception in func and bist, and the BIST hold
       margin from 0.1 to 0.25 ns, since the trial route read this path's
       hold 0.2 ns better than sign-off
   * - clock nets routed on Metal5 to TopMetal1 (global route of r13's
       clock tree database, slow corner)
     - 68 of 11,210 tree pins over 150 ps, worst 300 ps; without the layer
       range 71, worst 370 ps
     - no cure: the trunk nets run 1.2 to 1.7 mm, since tree buffers serve
       loads on both sides of an SRAM pair and the wires go round the
       macros; the tree itself must change

The reference for the partition's port budgets is the register nearest the
mean clock arrival (``at_mean_arrival``). In r14a the late decoder tree
raised the mean to 3.13 ns at the slow corner, and the reference was a
register under five useful-skew buffers at 3.010 ns, against r13's
2.447 ns: the input budgets moved 0.56 ns later, which is most of r14a's
-0.113 ns from ``rst_n`` into ``u_gate_ffe``'s enable. The flow and
sign-off chose the same register and agreed on the worst slack to 1 ps.

r13's top sign-off after the release
====================================

The recorded top run of r13's ``make signoff`` finished after release 1.0
had landed: SIGNOFF FAIL with 25 checks passing. ``crossings`` failed (the
8 ``fe_data`` bits in bist), ``drc`` (863 rules with density, 0 markers)
and ``clocks`` failed only on stale pending rows, ``lvs`` passed and
``levels`` was open, since the partition was. Its figures are in
``runs/signoff.csv`` (power 37.91 mW on the workload, setup +0.017 ns, hold
+0.087 ns).

Result of r14
=============

The partition stands as r14a built it: its ECO passes ran the commands of
``flow/rx_dsp/eco.tcl`` at 3893393, which the committed script repeats
(c595723 changed only comments; the first pass's database was checked
equal across two runs). The top was built on r14a's views at 3579a62 (BIST
hold margin 0.1 ns; at 0.25 ns its global route ended with 82 overflows),
with a plain false path on the partition's scan inputs; the sign-off
checks of the top below read 3cc03c1's constraints, where func bounds
those paths by one core period instead, since the front-end chains'
latches run on ``clk_fe`` there.

.. list-table::
   :header-rows: 1

   * - check
     - r14
   * - ``rx_dsp`` slack
     - setup -0.113 ns (func and bist, 5 endpoints, 0.31 ns in all): ``rst_n``
       into ``u_gate_ffe``'s enable, then coefficient write data from
       ``coef_lo_rdata``; hold +0.006 ns
   * - ``rx_dsp`` clocks
     - clock pin slew 72 ps at typical (pass); port skew 1.179 ns at slow,
       0.790 ns typical, 0.560 ns fast (at most 0.5) in func and bist
   * - ``rx_dsp`` electrical, antenna, parasitics
     - pass
   * - ``mahlab_rx`` flow finish
     - setup +0.112 ns, hold +0.201 ns (func), 0 router markers, no
       antenna net
   * - ``mahlab_rx`` crossings, clocks, electrical, antenna, parasitics,
       constrained, exceptions, sdc
     - pass
   * - ``mahlab_rx`` slack
     - setup +0.112 ns; hold -0.086 ns at typical in shift and bist (5
       endpoints), ``u_fe_rx/u_fifo.memory[6][14]`` into
       ``u_fe_rx/smp_pair[0]``
   * - flat timing (own)
     - fail: func setup -0.589 ns at slow, ``u_rx_dsp/scan_5_lockup_0`` into
       ``u_ffe/smp_lo_wdata[15]``'s SCD, a path that ``scan_en`` = 0 leaves
       unselected and that the partition's own constraints do not time;
       shift and bist hold as above; func hold +0.006 ns
   * - clock slew (own)
     - fail: at the partition the check stops on ``useful_skew_19_2_clock``,
       which has no parasitics, since the ECO moved the register at the end
       of that skew chain to a leaf; at the top 602 ps at slow at
       ``u_pad_ring/u_pad_fe_clk/p2c`` (114 of 2,111 pins)

Not run on r14: the whole sign-off at either level (bench, coverage,
mutants, gatesim, equiv, rtl, power, IR, DRC, LVS, levels, record), and
the own checks four-state, idle power, IR drop and scan flush. The layout
pictures were not drawn again.

Open after r14
==============

- The clock pin moves must leave clock gates and the registers at the end
  of useful-skew chains in place; the version that kept gates in place
  met a resizer stop (RSZ-0074) in the next pass, whose cause in the
  incremental global route is not found.
- Port budgets count from the register nearest the mean arrival, so any
  change to the tree moves every input and output budget; r14a's late
  decoder tree moved them by 0.56 ns.
- Test-mode hold at the top's FIFO read (-0.086 ns) needs a hold repair
  after routing in shift and bist, or more margin at the BIST stage
  without the congestion that 0.25 ns caused.
- Clock slew: the partition's trunk nets (1.2 to 1.7 mm around the SRAM
  stack) need a tree that does not serve both sides of an SRAM pair from
  one buffer; routing the clock on upper layers did not help.
