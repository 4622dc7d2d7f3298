==================
Noise alarm ECO
==================

Release 1.3 adds a noise alarm to the partition ``rx_dsp`` of release 1.2.
Firmware no longer polls ``SNR_NOISE0`` to ``SNR_NOISE3``. It writes a limit
and takes an interrupt when the noise power of an enabled pair rises above
it.

The ECO's files run at commit 365fa60, whose ``make signoff`` builds
release 1.2 and applies the ECO. At later commits they stay in the tree,
outside the build and CI; there the patch meets the documents with
offsets and fuzz, which ``make eco-source`` refuses.

The change
==========

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3
   * - ``NOISE_LIMIT`` (0x2E)
     - R/W, [15:0], reset 0xFFFF, also by the soft reset
   * - ``DSP_STATUS[6:3]``
     - ``NOISE_ALARM`` of pairs 0 to 3, set after a noise update of an
       enabled pair whose ``P[26:11]`` is greater than ``NOISE_LIMIT``,
       sticky, write 1 clears, cleared by both resets
   * - set and clear in one cycle
     - the set wins
   * - ``reg_irq``
     - ``SLIP`` or any ``NOISE_ALARM`` bit; the top's ``STATUS[1]`` and
       ``irq_n`` follow it as before

We keep the change local, because it is brought into the routed database by
copying the fan-in cones of the new registers:

- ``dsp_regs`` gets the limit register, the write-1 clear pulses and the
  read mux terms.
- ``snr_est`` gets one output, ``noise_update``, decoded from the update
  enable that its power registers already use.
- ``rx_dsp`` gets the compare and eight flops (the update marks and the
  alarm bits) on the partition's clock, and the OR into ``reg_irq``.

The alarm flops run on the partition's clock and not on the register
unit's gated clock. That gate opens only for register accesses, so an
alarm there would miss every update that arrives with no access in
progress. No existing register, gate enable or name changes. The top's RTL
does not change.

The patch
=========

``noise_alarm.patch`` is one unified diff against the release's files. It
covers the RTL above, the testbench (``tb/mahlab_rx_tb.sv``) and the
documents ``doc/interface.rst``, ``doc/plan.rst`` and ``doc/units.rst``.
The reference model is unchanged, because it models the datapath and the
registers that steer it but no status register. We make the patch from two
copies of the release's files, one edited:

.. code-block:: sh

   git archive HEAD rtl tb model doc | tar -x -C a
   git archive HEAD rtl tb model doc | tar -x -C b
   # edit b
   diff -ruN a b > eco/noise_alarm.patch

It applies from the project's root with ``patch -p1``. The release's files
in the tree stay as they are, so ``make`` still builds release 1.2.

Make targets
============

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``eco-source``
     - copies ``rtl``, ``tb``, ``model``, ``doc``, ``designs``,
       ``design.json``, ``tests/cases`` and ``mk/bench.mk`` to
       ``build/eco/noise_alarm/src``, applies the patch with
       ``patch -p1 --forward --fuzz=0`` and fails on any offset, fuzz or
       rejected hunk
   * - ``eco-bench``
     - runs ``make bench`` (every run of ``design.json``, with the probes)
       in that copy, with its own build folder
       ``build/eco/noise_alarm/build``

The copy gets an empty ``signoff/pending``, so every run must end
BENCH PASS. The patched files reach the copy by content, so a patch that
changes only documents leaves the bench's build in place.

Layout
======

The ECO's layout starts from release 1.2's routed partition
(``build/rx_dsp/finish.odb`` and its parasitics) and never changes it.
Its stages run in ``build/eco/noise_alarm``; the run records of r20 and
r21 give the figures.

.. list-table::
   :header-rows: 1

   * - target or file
     - what it does
   * - ``synth/``
     - the patched RTL through ``flow/rx_dsp/synth.tcl``, in a root folder
       whose ``flow`` and ``rtl`` are links
   * - ``flow/eco/merge_netlist.py``
     - the patched units' modules (``dsp_regs``, ``snr_est``, ``rx_dsp``)
       with the released netlist's others: sign-off's ``files.synth``
   * - ``flow/eco/cones.py``
     - the changed endpoints and their cones, cut at released nets of
       the same function and leaves (random simulation over Liberty's
       functions), written as ``cones.tcl``
   * - ``flow/eco/transplant.tcl``
     - the cones copied in, isolation buffers on the released nets that
       they read, the dead cone swept, new cells placed with every
       released cell locked, the new registers on released clock leaves,
       reset and scan enable nets with room and on their leaf's scan
       chain, and what changed routed
   * - ``flow/eco/repair.tcl``
     - one repair pass with every released cell and net held, after the
       clock leaf step below
   * - ``flow/eco/antenna.tcl``
     - a diode beside each gate pin that ``check_antennas`` still finds
       after repair, and only those nets routed again
   * - finish, views, GDS
     - the release's scripts in ``layout/``, a root folder of their own
   * - ``chip/``
     - the released top's DEF streamed with the ECO partition's GDS and
       filled
   * - ``make eco-top-unchanged``
     - the top's database, DEF, netlist and parasitics against release
       1.2's hashes in ``released_top.sha256``
   * - ``make eco-images``
     - the changed area: added cells red, removed cells blue

Clock leaf step
---------------

The transplant's router can lead a released clock wire round new cells
that sit under it. In r20 this happened to ``useful_skew_29_2_clock``: its
wire went from 21.4 to 25.6 fF, and its six ``u_snr_est/noise`` registers
saw 156 ps of clock slew at the slow corner against the SDC's limit of
150 ps. Before it repairs anything, the repair pass finds every released
clock leaf whose loads are all released registers and whose worst load
slew is over 145 ps. It then gives that leaf's buffer the next size in
place:

- The larger cell stays in its row, at the nearest place by whole sites
  to the left where it covers no released cell. It is locked there while
  the legalizer moves new cells out of its way.
- The later timing repair then sees the leaf's earlier clock.
- Leaves that took new registers, and buffers above the leaves, are
  reported and left as they are.

A trial that kept new cells off every released clock wire's Metal2
instead, by placement blockages during legalization, left the global
route congested. The detailed router then stopped with DRT-0206 in both
forms that we tried, one with a 0.48 um halo on Metal1 and Metal2 and one
with 0.24 um on Metal2 alone.

Bench cases
===========

The cases sit in existing runs, because ``design.json`` already has the
twelve runs that sign-off allows.

.. list-table::
   :header-rows: 1

   * - run
     - case
   * - ``spi``
     - reset value 0xFFFF, read-back with two patterns, a write of 1 to
       every ``DSP_STATUS`` bit with no alarm set, 0xFFFF again in the
       first read after a soft reset and after ``rst_n``
   * - ``softreset``
     - noise of pairs 0 and 2 rising past 0x0040 with pairs 1 and 3
       disabled (bits set, ``irq_n`` low, ``STATUS[1]`` set), a limit equal
       to the settled noise (no set), one below it (set), write 1 to clear
       with ``irq_n`` back high, a pair disabled above the limit (never
       set again, even at limit 0), the clear sweep below, then a soft
       reset and ``rst_n`` in traffic with the first read after each
   * - ``softreset``
     - a write-1 clear swept over a symbol in steps of one core cycle
       against the updates that set the bit; in one step the clear meets a
       set and ``irq_n`` must stay low
   * - ``softreset``
     - a ``PAIR_EN`` disable swept in steps of one core cycle up to pair
       0's first update after its enable, at limit 0; where the disable
       lands with the update in flight, ``SNR_NOISE`` changes and the bit
       stays clear, and the sweep must also show steps with no update and
       steps that set the bit
   * - ``softreset``
     - after the soft reset in traffic, all four pairs enabled with their
       noise settled: each value that a pair's ``SNR_NOISE`` reads is set
       as the limit (no pair at that value sets its bit) and then one
       below it (every pair at that value sets its bit), with ``irq_n``
       following, and every ``SNR_NOISE`` must read the same at the end

The noise in these cases needs no case file. After a reset the
coefficients are zero, so the decoder's error is -128 in every symbol, and
with ``SNR_SHIFT`` = 2 ``SNR_NOISE`` settles at 0x007F within 20 symbols
(from the reference model).

With all four pairs enabled, every pair settles at 0x007F, so the limits
of the last case are 0x007F and 0x007E. An inverted 1 bit of a pair's
compared noise drops the value to 0x007E or below, and an inverted 0 bit
raises it above 0x007F, so either changes that pair's bit at one of the
two limits. The expected bits are worked out from the values read, which
stay exact only while the noise holds still. The case reads every
``SNR_NOISE`` again at its end for that reason.

Faulty RTL
----------

The checks that expect a bit to stay clear, and the sweep's check that a
set wins, pass on the release RTL too. We show each of them failing on
faulty RTL. ``faults/noise_alarm_faults.patch`` applies on top of the
ECO's copy and adds test-only faults to ``rx_dsp`` and ``dsp_regs``, each
turned on by a plusarg. With no fault plusarg the logic is the ECO's.

``make eco-bench-faults`` makes that copy in
``build/eco/noise_alarm/faults/src``, builds its bench once with
``mk/bench.mk`` as ``eco-bench`` does, and runs the cases of
``faults/cases.tsv``, each one run with at most one fault plusarg. It
passes only if every fault run ends BENCH FAIL with its expected mismatch
and the same runs end BENCH PASS with no fault. A missing log, or one
without a verdict, fails it.

.. list-table::
   :header-rows: 1

   * - plusarg
     - fault
     - run
     - expected mismatch
     - result
   * - none
     - none
     - ``softreset``, ``spi``
     - none
     - BENCH PASS
   * - ``fault_compare_ge``
     - the compare is >=
     - ``softreset``
     - NOISE_ALARM with the noise equal to the limit
     - seen, 5 mismatches
   * - ``fault_clear_wins``
     - a write-1 clear wins over a set in one cycle
     - ``softreset``
     - clear sweep: irq_n rose in every step, so no set won over a clear in
       its cycle
     - seen, 1 mismatch
   * - ``fault_any_pair``
     - every pair compared at any update, ``PAIR_EN`` ignored
     - ``softreset``
     - NOISE_ALARM after pair 2 was disabled and cleared; NOISE_ALARM of
       disabled pairs at limit 0
     - seen, 5 mismatches
   * - ``fault_clear_ignored``
     - a write 1 clears nothing
     - ``softreset``
     - NOISE_ALARM with the noise equal to the limit; STATUS.DSP_IRQ after
       the noise alarms were cleared; NOISE_ALARM after pair 2 was disabled
       and cleared
     - seen, 9 mismatches
   * - ``fault_clear_wrong_bit``
     - a write 1 to pair p's bit clears pair p+1's
     - ``softreset``
     - irq_n did not rise and fall again after write 1 to clear pair 0's bit
     - seen, 1 mismatch
   * - ``fault_reset_alarm``
     - the alarm bits keep their value through a reset
     - ``softreset``
     - NOISE_ALARM after a soft reset in traffic; NOISE_ALARM after rst_n in
       traffic
     - seen, 6 mismatches
   * - ``fault_reset_limit``
     - ``NOISE_LIMIT`` keeps its value through a reset
     - ``softreset``
     - first partition read after a soft reset in traffic; first read after
       rst_n in traffic
     - seen, 23 mismatches
   * - ``fault_reset_limit``
     - ``NOISE_LIMIT`` keeps its value through a reset
     - ``spi``
     - first read after a soft reset: NOISE_LIMIT; first read after rst_n:
       NOISE_LIMIT
     - seen, 3 mismatches
   * - ``fault_enable_ignored``
     - the ``PAIR_EN`` term of the set dropped
     - ``softreset``
     - disable sweep: no step changed SNR_NOISE with NOISE_ALARM clear, so an
       update in flight at a disable set its bit
     - seen, 1 mismatch

We ran ``make eco-bench-faults BENCH_JOBS=2`` at nice 10 on the patch of
commit 98d5905, which adds the disable sweep. The build and runs took 71
minutes, most of it one compiler process, beside the ECO's layout runs.
On the patch of commit f6a4f69, without the sweep,
``fault_enable_ignored`` passed every check: without the ``PAIR_EN`` term
the alarm differs only for an update in flight when its pair is disabled,
since ``snr_est`` makes no update for a disabled pair otherwise.

The results column is from the run on this patch, which adds the limit
case of every pair (see the last section). On the patch of commit 98d5905
``fault_compare_ge`` gave 3 mismatches and ``fault_clear_ignored`` 8. The
new case adds two mismatches with the compare at >= (the bits of every
pair at a limit equal to the noise, and ``irq_n``), and one with the clear
ignored (the bits left set after the case's last clear).

- Both resets reach the partition as its one ``rst_n``, so each reset fault
  acts on the soft reset and on ``rst_n`` alike.
- With ``fault_reset_limit`` the limit starts at zero in simulation, so
  alarms set in the first cases of ``softreset`` and ``STATUS.DSP_IRQ``
  fails there first.
- With ``fault_clear_wins`` the longest high stretch of the sweep was 52
  cycles, so only the count of steps that kept the bit catches it, not the
  52-cycle bound.
- The check at limit 0 can fail through pair 2 only. Pairs 1 and 3 were
  never enabled, so their ``SNR_NOISE`` is zero, which is not greater
  than 0. ``fault_any_pair`` stands for a disabled pair that sets its bit.
- Sign-off's mutants on the patched RTL in r20 left survivor 5, bit 2 of
  pair 3's noise inverted in the compare, because no case enabled pair 3
  with an alarm. The limit case with all four pairs enabled now catches it
  in ``softreset`` (see the last section).

Results
=======

We ran ``make eco-bench`` on the patch of commit ee6164f (nice 19, two
jobs). The build took about an hour, most of it one compiler process on
the bench's largest generated file, and the runs took seconds.

.. list-table::
   :header-rows: 1

   * - run
     - seconds
     - patched copy
     - release RTL, patched bench
   * - ``workload``
     - 1.0
     - BENCH PASS
     - BENCH PASS
   * - ``bist_pads``
     - 0.6
     - BENCH PASS
     - BENCH PASS
   * - ``bist_spi``
     - 0.9
     - BENCH PASS
     - BENCH PASS
   * - ``resets``
     - 1.0
     - BENCH PASS
     - BENCH PASS
   * - ``ppm_fast``
     - 0.7
     - BENCH PASS
     - BENCH PASS
   * - ``ppm_slow``
     - 1.5
     - BENCH PASS
     - BENCH PASS
   * - ``overflow``
     - 1.9
     - BENCH PASS
     - BENCH PASS
   * - ``softreset``
     - 3.1
     - BENCH FAIL, 2 mismatches
     - BENCH FAIL, 13 mismatches
   * - ``spi``
     - 1.5
     - BENCH PASS
     - BENCH FAIL, 6 mismatches
   * - ``coef_race``
     - 1.4
     - BENCH PASS
     - BENCH PASS
   * - ``pairs02``
     - 1.8
     - BENCH PASS
     - BENCH PASS
   * - ``disable``
     - 0.8
     - BENCH PASS
     - BENCH PASS

The two mismatches of the patched copy were the bench's own fault. Around
the clear sweep it read ``STATUS[1]`` as the slip bit, but that bit is now
the partition's interrupt and was high with pair 0's alarm set. The next
patch checks ``FIFO_OVERFLOW`` and ``DSP_STATUS.SLIP`` instead; its bench
run had not finished when this note was written. The sweep itself passed:
``irq_n`` stayed low in step 43 only, and the longest high stretch was 51
cycles, one short of a symbol, as a winning set gives.

On the release RTL every new check that needs the new logic failed: the
reset value, read-back and both first reads after a reset of
``NOISE_LIMIT`` in ``spi``, and in ``softreset`` the rise past the limit,
``STATUS[1]`` with an alarm set, the set at one above the settled noise,
the bit of the pair left enabled, ``irq_n`` low at the start of the clear
sweep (the sweep then stops), and the limit's reset value after both resets
in traffic. The checks that expect a bit to stay clear (equal to the limit,
after write 1 to clear, after each reset) pass on the release RTL as well,
so they were not seen to fail.

Limit case of every pair
------------------------

We ran three checks on this patch at nice 10, beside the ECO's layout
runs. The two benches were built side by side.

.. list-table::
   :header-rows: 1

   * - check
     - time
     - result
   * - ``make eco-bench BENCH_JOBS=2``
     - 57 minutes, the runs 0.3 to 2.5 s
     - BENCH PASS in all 12 runs
   * - ``make eco-bench-faults BENCH_JOBS=2``
     - 57 minutes
     - FAULTS PASS, every fault seen (table above)
   * - ``signoff run signoff/rx_dsp_eco.toml --only
       bench,coverage,mutants -j 4``
     - 46 minutes
     - bench 15 of 15 items, coverage 3 of 3 (every line and branch by
       the design's bench alone), mutants below

.. list-table::
   :header-rows: 1

   * - mutants caught
     - r20
     - this patch
   * - all modules
     - 27 of 30, survivors 5, 11 and 28
     - 30 of 30 and 1 proved equivalent, 28 of them by the design's bench
       alone
   * - control logic
     - 18 of 20, survivors 96 and 102
     - 18 of 20, survivors 96 and 102

Mutant 5 is caught by ``softreset``. Mutants 11 and 28 are caught by the
extra bench of bound checks alone (its ``workload`` run), as in release 1.2.
Mutants 96 and 102 leave the read word unchanged under the kit's SRAM
behaviour, as in release 1.2.
