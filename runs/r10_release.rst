=====================================================
Decoder ACS, useful skew and release 1.0 (r10 to r13)
=====================================================

Run r10 rebuilt the partition from synthesis to GDS with the RTL change and
flow fixes below, in a fresh worktree whose build folder started empty.
Every stage ran with eight threads (``THREADS=8 BACKEND_THREADS=8``). Its
``make signoff`` was stopped in the partition's sign-off, whose structure
check found 19 output-port buffers looped through a shared net name in the
netlist. Run r11 was ``make signoff SIGNOFF_FLAGS=--record`` in the same
checkout at commit c8053cc: it kept r10's stages up to the routed
partition, whose stamps (the hashes of every input) equal c8053cc's files,
and rebuilt from the first ECO pass with the port fix and a wider ECO
margin. The machine was shut down during r11's top sign-off, and its build
folder was lost.

Run r12 rebuilt c8053cc from an empty build folder on the new machine, with
the same thread counts; it repeated r10's and r11's partition figures stage
by stage. Run r13 is the release run: ``make signoff
SIGNOFF_FLAGS=--record`` from an empty build folder at the release commit,
with the changes of the section "Changes for the release run".

Before r10, the chip top was rebuilt three times on r9's partition views
(r9t1 to r9t3) to find the cause of its congestion and its one failing
path.

What changed since r9
=====================

- **Add-compare-select** (RTL, commit b442ca4). The difference of the two
  candidates' metrics has four operands. Written as one sum, synthesis
  mapped its carry as a chain of ``nand3_1`` and ``buf_8`` pairs, about
  4.5 ns of the 7.5 ns cycle at the slow corner. The difference now goes
  through two carry-save rows written out in the RTL and one two-operand
  adder, which takes the flow's Han-Carlson carry network. Function is
  unchanged (the same sum modulo 2^20); bench and coverage pass at the
  partition (``signoff run --only bench,coverage``).
- **SRAM input slews** (ECO passes). ``repair_design`` holds the slew at
  each driver, not the slew that a long wire adds at its far end. Each
  SRAM input pin over 0.5 ns at the slow corner gets a ``buf_4`` of its own
  beside the pin: 20 pins in the first pass and 4 in the second.
- **Port buffers** (ECO passes). Each port whose net reaches anything but
  buffers gets one beside its pin: 69 in the first pass, none left for the
  second.
- **Top route.** The repair's buffers are legalized without placement
  padding; the BIST result registers' next-state gates move beside the
  registers; setup is repaired to a 0.5 ns margin on global-route wires; a
  stale congestion report no longer counts, and detailed routing does not
  start on overflow.
- **Make.** The top's stages depend on the partition's views at every
  corner. ``make signoff`` from an empty build folder first stopped at the
  top's hold stage, which read the fast timing model before anything had
  built it. The corner SPEFs keep their date line, with a fixed value.

Add-compare-select at zero wire load
====================================

The decoder alone, synthesized with the flow's script and timed at the
slow corner with ideal clocks and no wires (worst path into
``path_metric``):

.. list-table::
   :header-rows: 1

   * - form of the difference
     - arrival (ns)
     - slack (ns)
   * - one four-operand sum (r9)
     - 6.584
     - 0.735
   * - difference of the two candidates
     - 6.050
     - 1.260
   * - two carry-save rows and one adder, as committed
     - 4.772
     - 2.538

The flow's ABC script ends in ``map`` without a delay target: the ``-D``
that ``abc`` receives reaches a script only through ``{D}``, and passing it
gave the same netlist, since ABC's own critical path (with the Liberty's
wire-load model) is far above 7.5 ns. The OpenROAD flow's speed script
gained 0.8 ns on the ACS of r9's RTL but took 13% more area in the decoder
and 25% more in the FFE, and on the carry-save form it gave 1.56 ns of
slack against 2.76 ns from the flow's own script; it was not taken.

Partition flow figures
======================

.. list-table::
   :header-rows: 1

   * - stage
     - r9 setup WNS (ns)
     - r10 setup WNS (ns)
     - r10 setup TNS (ns)
   * - place_global
     - -0.723
     - -0.257
     - -4.0
   * - place_detail
     - -0.315
     - -0.408
     - -5.5
   * - cts
     - -0.899
     - -0.554
     - -4.6
   * - route_global
     - -2.123
     - -0.960
     - -60.3
   * - route (extracted)
     - -3.25
     - -1.60
     -
   * - eco_1 (extracted)
     - -3.29
     - -1.29
     -
   * - finish
     - -2.997
     - -0.528
     - -4.8

Hold at the fast corner is +0.051 ns at finish. Overflow was 0 at every
global route, and the router ended with no markers after the ECO passes.
The ECO's estimates came nearer the extraction than in r9: -0.46 against
-1.29 ns after the first pass, -0.30 against -0.53 ns after the second.

From r10's routed database, r10e repeated the ECO passes with a setup
margin of 0.3 ns in place of 0.05 ns, the last pass's gap: the finish came
to -0.398 ns (TNS -3.2 ns), and the margin was kept. r11 ran the same
passes with the output-port fix, which reroutes those nets, and finished at
-0.516 ns (TNS -3.5 ns), hold +0.044 ns.

Failing setup endpoints by unit
===============================

From ``scripts/path_units.tcl`` on each run's routed partition at the
slow corner, func mode (r10 in brackets):

.. list-table::
   :header-rows: 1

   * - start
     - end
     - r9 endpoints
     - r9 worst (ns)
     - r11 endpoints
     - r11 worst (ns)
   * - ``u_tcm_dec``
     - ``u_tcm_dec``
     - 190
     - -2.997
     - 0
     -
   * - ``u_ffe``
     - ``u_ffe``
     - 5
     - -1.084
     - 2 (2)
     - -0.516 (-0.528)
   * - ``coef_lo_rdata``
     - ``u_ffe``
     - 47
     - -0.705
     - 43 (45)
     - -0.192 (-0.196)
   * - ``u_mbist``
     - ``u_mbist``
     - 1
     - -0.117
     - 0
     -
   * - ``u_tcm_dec``
     - ``scan_out``
     - 1
     - -0.026
     - 0
     -

The decoder no longer fails. The worst path is the high half of the LMS
update's multiply in lane 3, 13 by 8 bits in one cycle, whose XOR cells
exist in the kit only at drive 1:

.. code-block:: text

   u_ffe/g_lms[3].operand[9]$_DFFE_PN0P_/CLK      2.500 (clock)
   ... 31 cells; xnor2_1 and xor2_1 at 0.3 to 0.5 ns each ...
   u_ffe/g_lms[3].part_high[20]$_DFFE_PN0P_/D     9.689
   slack                                          -0.528 (r10)

The other 43 endpoints (r11) run from the coefficient read registers of
``u_coef_lo`` through the LMS update into the write data of the three
coefficient SRAMs, the farthest of which stands 550 um away.

Chip top on r9's views
======================

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup at finish (ns)
     - hold (ns)
   * - r9 (stopped)
     - incremental global route after the repair
     - GRT-0232 after 17 minutes; 1,287 congested gcells after a full
       route
     -
   * - r9t1
     - repair's buffers legalized without padding
     - -0.679 (one endpoint)
     - 0.403
   * - r9t2
     - and the BIST result registers' next-state gates beside them
     - -0.156
     - 0.425
   * - r9t3
     - and setup repaired to a 0.5 ns margin at global route
     - +0.061
     - 0.410

With a site of padding on each side, the legalization after the repair
moved all 8,805 cells by 5.3 um on average and raised the wire length by
7%, and the east band's vertical tracks ran out. On the same database
without padding, the cells moved 0.4 um on average and the global route
had no overflow. In r9t1 the one failing path was ``result_fail_any``'s
own next-state loop: the register stands at its south pad, and its gates
stood with the chip registers 1.7 mm north, so the loop crossed the core
twice. r9t2 and r9t3 ran in a scratch build with four threads.

``signoff run signoff/mahlab_rx.toml --record`` on r9t1: FAIL, 25 checks
pass. ``lvs`` and ``record`` now pass, and their pending rows were
removed. Failing: ``slack`` (the loop above), ``clocks`` (port skew 0.627
ns in bist at slow, ``u_fe_rx/smp_data[4]``), ``drc`` (800 um windows
under 25% coverage on Metal2 to Metal4 over r9's partition, which predates
the partition's own fill) and ``levels`` (r9's partition fails).

Attempt not kept
================

On r9's clock-tree database, global route with TopMetal1's adjustment at 0
in place of 0.15 (more tracks across the SRAMs) raised TopMetal1's use
from 1,120 to 4,181 and made the slack before repair worse, -2.27 against
-1.89 ns. The setting was not taken.

Sign-off of r11
===============

``signoff run signoff/rx_dsp.toml --record`` on r11's partition: FAIL,
25 checks passing. ``clocks`` itself passed (port skew 0.301 ns, clock pin
slew at most 128 ps) and failed only on its stale pending row. Open:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - ``slack``
     - -0.516 ns, 45 endpoints (func and bist, slow)
     - the lane-3 LMS multiply above and the coefficient write data
   * - ``electrical``
     - 0.610 ns of slew on 6 ``A_BIST_DIN`` pins of ``u_coef_mid``
       against 0.595 ns
     - one net to six pins, under the ECO's 0.5 ns threshold when the last
       pass looked at it

``drc``, ``lvs``, ``antenna``, ``gatesim`` (24 of 24, BIST 11,531 cycles),
``mutants`` (28 of 30, 18 of 20 in control), ``equiv``, ``rtl``,
``structure``, ``ir`` (VDD 0.042%, VSS 0.050%), ``power`` (23.0 mW on the
workload, typical) and ``size`` (59,307 cells) passed. The top on r11's
views finished with setup +0.335 ns and hold +0.403 ns in the flow and no
router markers. Its sign-off had reported two failures when the machine
stopped: ``antenna`` (two nets, ``u_fe_rx/net4506`` at a Metal4 ratio of
266 and ``u_test_ctrl/net4529`` at a Metal3 ratio of 247, against 200) and
``slack`` (-0.080 ns in bist at slow, ``fe_data[4]`` into the chain head
``u_chip_regs/read_data[1]`` through 3.9 ns of hold delay cells). The rest
of that run was lost with the machine.

Changes for the release run
===========================

- **BIST start** (RTL, commit f2f69fd). The one-access-per-macro probe of
  ``make bench`` failed in ``bist_pads``: a pad start comes while the
  memory initialization still writes the FFE's macros through their
  function port. A start now waits for the initialization to end, with
  ``bist_busy`` already high. Every bench run passes, and the pad start
  takes 11,593 cycles to ``bist_done`` (11,531 before).
- **Useful skew** (partition clock tree, 02af0c6). Each register that
  misses the setup margin at its D while its Q has over 2 ns to spare is
  clocked through three ``buf_2`` below its leaf. Judged at global route
  on r12's placement (run r12s): -0.851 against -0.960 ns, TNS -22.9
  against -60.3 ns, 219 registers on 91 leaves, hold -0.016 ns before the
  ECO's hold repair. The worst path stays the lane-3 multiply.
- **Top antennas** (aeb0547). The repair sizes diodes for 20% under the
  limit, and up to three rounds follow detailed routing while any net
  remains.
- **Chain heads in BIST** (c62267f). The BIST constraints drop hold from
  ``fe_data`` to the scan data inputs, which ``scan_en`` = 0 leaves
  unselected; the kit's Liberty conditions those checks on SCE, and the new
  own check ``scan-enable`` shows every scan flop's SCE at scan_en's value
  in each mode on both final databases. Setup stays timed.

Release run r13
===============

r13 ran from an empty build folder with eight threads in every stage. The
partition's stages up to detailed routing read no file that changed while
it ran; the ECO passes read the driver sizing (49af39c), and the top's
stages read the BIST constraints of a518906.

.. list-table::
   :header-rows: 1

   * - stage
     - r12 setup WNS (ns)
     - r12 TNS (ns)
     - r13 setup WNS (ns)
     - r13 TNS (ns)
   * - place_global
     - -0.257
     - -4.0
     - -0.803
     - -13.2
   * - place_detail
     - -0.408
     - -5.5
     - -0.371
     - -5.3
   * - cts
     - -0.554
     - -4.6
     - -0.427
     - -2.3
   * - route_global
     - -0.960
     - -60.3
     - -0.671
     - -18.2
   * - route (extracted)
     - -1.60
     -
     - -1.05
     -
   * - finish
     - -0.516
     - -3.5
     - -0.134
     - -0.134

The useful skew moved 209 registers on 89 leaves. Hold at finish is
+0.051 ns at the fast corner. The one failing endpoint is a predictor
multiply between decoder units, launched 0.33 ns late and captured early
by plain tree skew between two decoder leaves (neither register is on a
useful-skew chain):

.. code-block:: text

   u_tcm_dec/g_unit[0].u_unit.p1[7]$_DFF_P_/CLK           2.508 (clock)
   ... 33 cells, xor2_1 and nand3_1 at 0.2 to 0.4 ns each ...
   u_tcm_dec/g_unit[2].u_unit.product1[0][17]$_DFF_P_/D   9.438
   capture clock                                          9.696
   slack                                                 -0.134

The electrical miss comes from the last ECO pass: its long-wire repair put
a ``buf_1`` 400 um from ``u_coef_lo``'s ``A_BIST_ADDR[5]``, and its antenna
repair then hung eight diodes on that net, which gives 1.24 ns of slew and
a fanout of 10. The sizing rule ran before the repair, so it did not see
the new buffer.

The top on r13's views finished with setup +0.134 ns and hold +0.469 ns in
the flow; one antenna round after detailed routing left no net.

Sign-off of r13
===============

``signoff run signoff/rx_dsp.toml --record`` inside r13's ``make
signoff``: SIGNOFF OPEN, 25 checks passing. Open: ``slack`` (-0.134 ns,
1 of 14,216 endpoints), ``clocks`` (clock pin slew 306.8 ps at typical on
2 of 6,766 pins, ``u_tcm_dec/survivor_word``; port skew 0.380 ns) and
``electrical`` (the ``A_BIST_ADDR[5]`` slews and fanout above). Passing
figures: ``drc`` 0 markers (SRAMs as black boxes), ``lvs``, ``antenna``,
``gatesim`` 24 of 24, ``mutants`` 28 of 30 and 18 of 20 in control,
coverage 100% of lines and branches, ``power`` 22.97 mW on the workload
(typical), ``ir`` 0.039%, hold +0.042 ns at fast, 59,666 logic cells.
``rtl`` rests 469 of 22,260 compare points on 20,000 random cycles.

The top's sign-off ran beside it, without ``--record``, into a folder of
its own: 23 checks pass, among them ``slack`` (setup +0.017 ns in bist at
slow, a scan hand-over latch into the partition; hold +0.087 ns at fast),
``electrical``, ``antenna``, ``gatesim`` 24 of 24, ``mutants`` 28 of 30 and
19 of 20, ``equiv`` and ``rtl``. ``crossings`` fails in bist (8 ``fe_data``
bits into ``u_fe_rx.beat_data`` unlisted), and ``clocks`` failed only on
its stale pending row, since removed. Its ``drc``, ``lvs`` and ``levels``
had not finished when the release landed, nor had the recorded top run of
``make signoff``.

Own checks of r13
=================

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset, TopMetal2 spacing
     - pass
   * - scan enable (started by hand on r13's build)
     - pass, 6 runs
   * - scan flush
     - pass: 977 to 978 cycles through the chip, 845 to 846 in the partition
   * - idle power
     - pass: 12.41% (12.02 of 96.88 mW of standard cells)
   * - IR drop
     - pass: VDD 0.718%, VSS 0.490%, grid currents at most 28.4% of the limits
   * - flat timing
     - fail: setup -0.134 ns (the path above); hold +0.051 ns
   * - clock slew
     - fail: 479 ps in the partition's FFE tree, 781 ps at the top's
       front-end test clock mux (slow)

Status by class
===============

.. list-table::
   :header-rows: 1

   * - class
     - state after r13
     - attempts and figures
   * - correlation
     - closed (r9)
     - the flow's finish and sign-off agree to the picosecond on the same
       routed database (r9 -2.997 ns; r13 -0.134 ns)
   * - partition setup
     - open: -0.134 ns, 1 endpoint
     - ACS in carry-save form (r10, -2.997 to -0.528 ns); ECO margin of
       0.3 ns (r10e, -0.398 ns); useful skew at the clock tree (r13,
       -0.134 ns); the last path is tree skew between decoder leaves
   * - electrical
     - open: 2 SRAM address pins, 1 fanout
     - per-pin SRAM input buffers (r10); output-port buffers on their own
       nets (r11); drivers sized before the buffers (r12e, r13); the r13
       miss comes from the last pass's long-wire buffer and antenna diodes
   * - SRAM outputs
     - closed (r13)
     - read registers at their macros' pins; no read path fails in r13's
       sign-off
   * - reset
     - closed (r13)
     - recovery and removal met in every mode and corner in r13's sign-off
   * - hold
     - closed
     - +0.051 ns at the fast corner in the partition, met at the top and
       in flat timing (r13)
   * - clocks
     - open: own check 479 ps (partition) and 781 ps (top); sign-off
       307 ps on two decoder clock pins at typical
     - root buffers at the pins (r9); macro clock buffers (r9); the top's
       port skew, open since r8, passes in r13
   * - DRC
     - partition closed (r13, 0 markers); chip not finished in r13
     - NW.b1 by the 2 um macro gap (r9); the partition's own fill for the
       chip's coverage windows (since r10); the kit's off-grid SRAM pin boxes
       stay as delivered
   * - antennas
     - closed (r13)
     - none at either level; the top's two nets of r11 went with the
       ratio margin and further rounds after detailed routing
   * - top
     - open: ``crossings``; ``drc``, ``lvs``, ``levels`` not finished
     - setup and hold met in every mode and corner at sign-off (r13); the
       BIST chain-head paths of r11 dropped (r12t); ``crossings`` then
       fails in bist (two forms tried on r12t)
   * - record
     - partition recorded (r13); the top's recorded run had not finished
     - ``--record`` in r13's ``make signoff``
