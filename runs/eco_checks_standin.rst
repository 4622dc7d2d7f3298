=====================================================
Own checks of the noise alarm ECO on a stand-in
=====================================================

``make eco-own-checks`` runs the nine own checks of ``make own-checks`` on
the ECO'd chip. The ECO's partition and chip GDS were not built yet, so we
ran the target on a stand-in: copies of release 1.2's partition files and
chip GDS in a folder laid out as the ECO's outputs, selected with
``ECO_OUTPUTS``. Every layout and netlist check should then match release
1.2's own checks exactly, and the checks that read the patched RTL and
bench should differ only where the ECO's new bench cases meet a partition
that lacks the alarm.

Runs
====

- Stand-in, patched source (the target's default): all nine checks.
- Stand-in, release source (``ECO_SOURCE`` set to the project's root):
  four-state and gate-checks only, so that the gate-level plumbing can be
  compared with release 1.2 apart from the bench.
- Default paths: every check fails, with the 13 missing ECO outputs listed.

``make -n`` of each own check prints the same commands as before the
change, and ``make -n eco-own-checks`` shows no flow or ECO layout rule.

Results
=======

The stand-in's result files (clock slew and scan enable results, flat
timing, idle power and IR tables, scan flush log, four-state log, the
workload's pin recording) are byte for byte those of release 1.2.

============ ================================== ======================================
check        release 1.2                        stand-in
============ ================================== ======================================
four-state   24 of 24 signals known             same, with either source
tm2-spacing  0 violations, worst 5.000 um       same
clock-slew   12 runs pass, worst 142 ps         same
scan-enable  6 runs pass                        same
flat-timing  setup +0.067 ns, hold +0.050 ns    same
idle-power   12.98% (95.118 / 12.346 mW)        same
ir-drop      VDD 0.694%, VSS 0.460%             same
scan-flush   977 to 978 cycles, 0 bits wrong    same
gate-checks  24 of 24 runs pass                 24 of 24 with the release bench;
                                                20 of 24 with the patched bench
============ ================================== ======================================

With the patched bench the four failing runs are ``spi`` and ``softreset``,
each from zeros and from all ones, on the ECO's new register checks:

.. code-block:: text

   test=spi        BENCH FAIL NOISE_LIMIT reset value: register 0x2e reads 0x0000, expected 0xffff
   test=softreset  BENCH FAIL NOISE_ALARM after the noise of pairs 0 and 2 rose past the limit:
                   register 0x2d reads 0x0000, expected 0x0028 under mask 0x0078

The release's netlist has no ``NOISE_LIMIT`` register, so these failures are
expected and show that the gate-level runs use the patched bench. The
patched workload's pin recording is identical to the release's, so the
idle-power figures do not move with the bench.

Not run
=======

Nothing was run on the real ECO partition or ECO chip GDS, which do not
exist yet.
