=============================
Noise alarm ECO (r20)
=============================

Run r20 makes release 1.3: the noise alarm of issue 17, brought into
release 1.2's routed partition as an ECO. The release's RTL, constraints,
flow scripts and databases stay as they are. The change lives in
``eco/noise_alarm.patch``, and the ECO stage works on release 1.2's
``build/rx_dsp/finish.odb`` with its extracted parasitics. The top's
database is release 1.2's, byte for byte.

The stage
=========

.. list-table::
   :header-rows: 1

   * - step
     - what it does
     - figures
   * - synthesis
     - the patched RTL through the release's synthesis script; the units
       that the patch leaves alone (``ffe``, ``tcm_dec``, ``slot_ctrl``,
       ``mbist``) take the released netlist, since Yosys numbers its
       internal names across the design and maps even an unchanged unit
       differently
     - 66,395 synthesized cells (release 1.2: 65,956)
   * - cones
     - ``flow/eco/cones.py`` compares each register input and output
       port of the patched netlist with the routed partition's netlist by
       its cone's leaves, and cuts the changed cones at released nets of
       equal function, found by a 256-bit random simulation of both
       netlists over Liberty's cell functions
     - 28 new registers, 17 changed endpoints (``reg_rdata[15:0]``'s D and
       ``reg_irq``), 592 gates to copy, 344 released nets reused
   * - transplant
     - ``flow/eco/transplant.tcl``: copies the gates and registers into the
       routed database, puts an isolation buffer on each released net that
       the new cells read, sweeps the released cone that no longer drives
       anything, places the new cells by their neighbours and legalizes
       them with every released cell locked, joins the new registers to
       the nearest released clock leaf, reset and scan enable nets with
       room under the fanout limit of 8 (or a new branch of those trees),
       and to the scan chain of their leaf, and routes what changed
     - 28 registers, 592 gates, 343 isolation buffers, 3 reset and scan
       enable branches; 208 cells removed; 1,393 nets routed, 0 markers,
       0 antenna nets
   * - repair, one pass
     - ``flow/eco/repair.tcl`` on the extracted transplant: slew, load and
       fanout, setup with no margin, hold at 0.05 ns, with every released
       cell and net held; nets whose parasitics miss some of their pins
       are routed again
     - see the trials below
   * - finish, views, GDS
     - the release's own scripts (fill, extraction, abstract and timing
       view per corner, stream-out) in a root folder of their own
     - abstract identical to release 1.2's

Trials
======

Each trial ran the stage from the step named, in one build folder.

.. list-table::
   :header-rows: 1

   * - trial
     - what was seen
     - change
   * - 1, transplant and repair
     - after the transplant, setup -5.26 ns on the placement estimate: new
       minimum cells drove long wires, and a released ``nand2_1`` took 16
       new loads (40 in all, 3.7 ns of slew); repair reached -0.873 ns on
       ``u_dsp_regs/noise_limit[10]`` and stopped (RSZ-0075 on the new
       nets)
     - the new nets had been named from the patched netlist, and one,
       ``u_dsp_regs/_1276_``, equals a released cell's name; the parasitic
       reader then took its nodes for that cell's pins and dropped them
       (STA-1652); new names now avoid every net and cell name
   * - 2, repair with released cells held
     - the resizer stopped with RSZ-3006 on ``u_tcm_dec/_24757_``, a
       released net, where it would buffer ahead of a held load
     - nets driven by released cells or ports are held as well
   * - 3, transplant with isolation buffers
     - the scan step stopped: ``reg_select_q[19]``'s chain successor hangs
       behind a hold buffer
     - a register with a direct successor is taken as the chain's entry
   * - 4, transplant
     - the incremental global router crashed at its end (signal 11 in
       ``updateDirtyRoutes``)
     - the incremental session is closed before the edits, and every net
       is routed globally once they are made
   * - 5, transplant and repair
     - transplant: 834 cells, 1,265 nets, 0 markers; extracted setup
       +0.01 ns, hold +0.05 ns; repair stopped with RSZ-3006 on
       ``eco_net_u_dsp_regs__0071_``, a new net whose load is a held
       read-data register
     - the 34 released cells on new nets stay free, and their masters are
       put back after the repairs
   * - 6, repair
     - 19 slew and 4 fanout misses repaired (10 cells sized, 20 buffers);
       two setup misses remain on ``scan_en`` into ``SCE`` pins, which the
       pass times with the scan enable free (-0.041 ns at the func
       period; shift runs at 40 ns); 30 cells and 75 nets changed; finish
       +0.009 ns setup, +0.050 ns hold
     - the own clock-slew check then failed on every partition run: two
       drivers had pins off their wires, ``test_mode_port`` (missing
       ``u_gate_dec.u_cell/SCE`` and two diodes) and the net of
       ``u_dsp_regs/wire26970``; the transplant's full global route had
       let the detailed router keep part of their old wires
   * - 7, partition sign-off of trial 6, ``--release`` on a fresh clone
     - ``lvs``, ``routing`` and ``parasitics`` failed on those two opens;
       ``equiv`` and ``gatesim`` failed on 33 registers and ``reg_irq``
       (``SNR_NOISE`` of pair 0 read 0x404f for 0x000f); ``structure``
       found a loop and two drivers on ``reg_irq``; ``electrical`` found
       reset and scan enable nets at up to 14 loads
     - the repair pass routes again each net whose parasitics miss pins;
       with 256 unbiased bits the simulation had matched ten patched nets
       to unrelated released nets (``u_tcm_dec/_07807_``,
       ``u_ffe/_05940_``, ``u_mbist/_0191_`` among them), so a reused net
       now needs the same leaves as well, over 8,192 bits of which half
       lean to 0 or 1; the new ``reg_irq`` net had taken the port's name,
       which in the netlist shorts it to the port, so new names avoid
       port names too; new registers take reset and scan enable nets with
       room or a new branch
   * - 8, transplant and repair
     - the placed netlist passes sign-off's ``equiv`` and ``structure``
       before routing; see the figures below
     -

Figures
=======

The stages of commit dc4da6d, in the build folder carried over from run
r19 (release 1.2).

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - cones
     - 28 new registers, 17 changed endpoints, 592 gates to copy, 344
       released nets reused, 3 boundary nets (``clk``, ``regs_clk``,
       ``rst_n``)
   * - transplant
     - 28 registers, 592 gates, 343 isolation buffers, 3 branches; 208
       cells removed, all in ``u_dsp_regs``; 966 nets created; 1,393 nets
       routed; 0 markers, 0 antenna nets; the placed netlist passes
       sign-off's ``equiv`` (6 of 6) and ``structure`` (7 of 7)
   * - repair
     - on the transplant's parasitics: setup -1.36 ns before repair; 52
       slew and 8 fanout misses repaired (34 cells sized, 34 buffers in
       52 nets); 9 setup endpoints left on ``scan_en`` into ``SCE`` pins,
       timed at the func period with the scan enable free (worst -0.614
       ns, ``noise_alarm[3]``; shift runs at 40 ns); 2 nets with pins off
       their wires routed again; 69 cells and 174 nets changed; 0 markers,
       0 antenna nets
   * - finish
     - setup +0.067 ns at slow, hold +0.049 ns at fast (release 1.2:
       +0.067 and +0.050); no net with parasitics missing pins; no signal
       net over a fanout of 8
   * - views
     - ``rx_dsp.lef`` byte for byte release 1.2's

The changed area: cells that the ECO added in red, removed in blue, SRAMs
in light blue, over the released cells in grey.

.. image:: rx_dsp_eco_area.png

Sign-off
========

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` on a fresh clone
of dc4da6d beside the project folder, with this build folder, from 16:43.
No ECO or release 1.2 stage ran again but the date-based extractions and
the chip's fill.

``rx_dsp``, 17:17: SIGNOFF FAIL, 30 of 31 checks passing; only ``record``
fails, on the wire length.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 208 changes
           note: clock_tree: frozen.except allows 28 changes
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          11 of 11 items passed
   PASS  slack        63 of 63 items passed
   PASS  clocks       15 of 15 items passed   (port skew 0.491 ns, clock pin slew 116.5 ps at typical)
   PASS  mutants      2 of 2 items passed     (27 of 30; 18 of 20)
   PASS  goals        6 of 6 items passed
   FAIL  record       19 of 20 items passed
           wire_length_um: 3.9913e+06, recorded as 3.8599e+06 (within 7.72e+04)

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r19)
     - release 1.3 (r20)
   * - cells added, removed, moved, resized (``frozen``)
     -
     - 1,000, 208, 0, 0
   * - nets rerouted (``frozen``)
     -
     - 2,190
   * - setup, slow
     - +0.067 ns
     - +0.067 ns
   * - hold
     - +0.050 ns
     - +0.049 ns
   * - power on the workload, typical
     - 22.74 mW
     - 22.87 mW
   * - cell area
     - 1,121,130 um2
     - 1,129,907 um2
   * - timed endpoints
     - 54,924
     - 55,176
   * - synthesized cells
     - 65,956
     - 66,395

The own checks of the same run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset, TopMetal2 spacing, scan enable, hand-off views
     - pass
   * - flat timing
     - pass: setup +0.067 ns, hold +0.049 ns
   * - idle power
     - pass: 12.96% (12.35 of 95.29 mW of standard cells)
   * - IR drop
     - pass: top VDD 0.484%, VSS 0.559%; partition VDD 0.255%, VSS 0.192%
   * - scan flush
     - pass: 977 to 998 cycles; partition chains 845 to 866
   * - clock slew
     - FAIL in the partition at slow, every mode: 7 of 11,172 pins over
       150 ps, worst 158 ps, on the leaf of ``useful_skew_29_2``
       (``buf_2``, six ``u_snr_est/noise`` registers); 141.7 ps in
       release 1.2, 156 ps after the transplant, 158 ps after repair. The
       fast corner and the top pass.
   * - gate checks
     - not ended when the session stopped
   * - ``eco-top-unchanged``
     - pass, run on its own (the release run's loop had not reached it)

The top's sign-off was running when the session stopped, and would fail
``levels`` on the partition's FAIL. A trial of the top on trial 6's views
(``--only`` timing, bench, gatesim, equiv and rtl) passed them all:
setup +0.100 ns, hold +0.061 ns, bench 17 of 17, gatesim 24 of 24.

Next
====

- Hold the clock slew of the leaf of ``useful_skew_29_2`` at the
  transplant, where it first rises: route it again or size its driver
  in place, and judge the clock slew on the transplant's parasitics.
- Write the record with ``--record`` at each level, then repeat the
  release run.
