==============
Design review
==============

The plan was reviewed before design work by reviewers who had no part in
it, working concrete cases by hand. A second reading of the plan against
the requirements added cases R1 to R6. Each row gives the failing case, its
severity, the fix (or why there is none), the test or run that covers it,
and the result of that test or run once it has landed. A result names the
run that produced it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 20 12

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - 1
     - The core at 52% utilization does not fit a pad-limited 1.64 mm die:
       macros, scan flops and logic need about 0.89 mm2 against 0.80 mm2.
     - high
     - Size the die from the core, sqrt((macros + cells) / 0.52), and spread
       the pads with I/O fillers; recompute after the first synthesis.
     - first floorplan's utilization report; floorplan check in CI
     - pass at the floorplan: 51.9% in ``rx_dsp`` (r2); the die is 2,418 um a side
   * - 2
     - SPI: a synchronizer on SCLK cannot release the SPI reset because SCLK
       stops, and a reset on ``spi_cs_n`` can clear a finished write before
       the core domain takes it.
     - high
     - No SCLK synchronizer. ``spi_cs_n`` resets only the bit counter and
       shift control. The holding register is cleared by ``rst_n`` only and
       handed over by a toggle synchronizer.
     - bench run ``spi`` (first transfer after each reset, ``spi_cs_n``
       rising 10 ns after the last edge at several core phases, read-back)
     - pass: bench run ``spi`` in sign-off ``--only bench`` (17 of 17 items)
   * - 3
     - Scan shift resets the design it shifts: a soft-reset flop or a reset
       synchronizer in a chain asserts reset during a 0011 flush.
     - high
     - Only ``rst_n`` resets in test mode. Soft reset and ``spi_cs_n`` reset
       are masked by ``test_mode``. Reset synchronizers are kept out of the
       chains (and, after R4, not bypassed).
     - scan flush of all eight chains on the final netlist
     - pass: all eight chains shift 0011 and random patterns intact, 962 to 964 cycles each (r6 top, own flush script)
   * - 4
     - The partition's root clock gate cannot wake for BIST, so a BIST start
       is lost or fires later during traffic.
     - high
     - ``bist_start`` is a level held until ``bist_busy``. The gate enable
       includes a pending start and every boundary handshake until idle.
       Every gate's test enable is ``test_mode``.
     - bench runs ``bist_spi`` and ``spi`` (BIST and register access with
       all pairs idle, BIST refused while a pair is enabled)
     - pass: bench runs ``bist_spi`` and ``spi``
   * - 5
     - The front-end bus is exactly full, so a 20 ppm offset overflows the
       FIFO every 20 ms and a slip swaps a pair's even and odd samples.
     - medium
     - Slots are paced by the data and shorten to 12 cycles under a backlog.
       Each word carries a frame-start mark, and sample order realigns on
       it.
     - bench runs ``ppm_fast``, ``ppm_slow``, ``overflow``
     - pass: bench runs ``ppm_fast``, ``ppm_slow`` and ``overflow``
   * - 6
     - A soft reset that loads the FIFO's read pointer makes the read side
       see an impossible level, swapping full and empty.
     - medium
     - A soft reset never loads a pointer. The read side discards words up
       to the next frame start.
     - bench run ``softreset`` (every FIFO level 0 to 15)
     - pass: bench run ``softreset`` in sign-off ``--only bench`` (17 of 17 items)
   * - 7
     - The LMS read-modify-write did not fit the slot: matching samples were
       overwritten and a write-back collided with the next tap read.
     - medium
     - Fixed access order in the slot, with LMS sample reads in the slot
       before and write-backs in cycles 9 and 10.
     - bench run ``workload`` (coefficient trajectory against the model);
       access-order assertion in the partition
     - pass: bench run ``workload`` (coefficients against the model). The
       one-access-per-macro check watches every kit SRAM's pins in ``make
       bench`` on the RTL and passes in every run. It first failed in
       ``bist_pads``, where the memory initialization wrote the FFE's macros
       while the pad-started BIST held them; a BIST start now waits for the
       initialization to end. On the final netlists of r13 and of r16,
       ``make gate-checks`` binds it to the six macro instances and passes
       in all twelve runs of the chip's bench, each from zeros and from all
       ones (24 of 24). ``gate-selftest`` shows it failing on a copy of the
       partition's netlist in which ``u_coef_lo``'s read enable is tied to its
       write enable.
   * - 8
     - An SPI coefficient write ahead of the LMS write-back of the same word
       is overwritten, and whole-word writes undo the other lanes' step.
     - medium
     - The SRAM window follows the write-backs, so a commit lands last. A
       per-pair adaptation enable lets firmware load without a race. The
       outcome is stated in the interface specification.
     - bench run ``coef_race``
     - pass: bench run ``coef_race`` in sign-off ``--only bench`` (17 of 17 items)
   * - 9
     - The SRAM clock-to-output leaves too little of the cycle for a BIST
       compare or traceback select beside the macro output.
     - medium
     - Every SRAM output is registered before any logic.
     - setup in bist and func modes at the slow corner; March C- in netlist
       simulation
     - partly: March C- passes in netlist simulation (gatesim 24 of 24 at
       ``rx_dsp``, r8); at the slow corner 7 SRAM read registers still miss
       setup from ``A_DOUT`` by up to 0.330 ns (``coef_lo_rdata``, r8
       sign-off), and the partition misses setup elsewhere too
   * - 10
     - ``u_tb`` does not fit in the east part beside the FFE stack.
     - medium
     - ``u_tb`` sits on the partition's north edge above band C.
     - first placement of ``rx_dsp``: legal macros, no global-route
       overflow at the band mouths
     - pass: r2 placement, macros legal, no global-route overflow
   * - R1
     - With the registered ``smp_`` handshake, up to three words already
       popped from the FIFO reach a full buffer after ``smp_ready`` falls
       and are lost without an overflow flag.
     - high
     - ``smp_ready`` means room for at least four more words, and the
       partition stores every word that arrives with ``smp_valid``.
     - bench run ``overflow`` (sustained backlog below 1/13 compared
       exactly with the model)
     - pass: bench run ``overflow`` in sign-off ``--only bench`` (17 of 17 items)
   * - R2
     - The partition never sees the frame-start mark, so a lost word leaves
       a pair's even and odd samples swapped for good; one realignment after
       the overflow can also land before the missing word.
     - high
     - ``smp_first`` travels with each word. Every frame start discards
       half-filled pairs and restarts each pair's sample order.
     - bench run ``overflow`` (forced overflow, then the lost-word case
       compared exactly with the model)
     - pass: bench run ``overflow`` in sign-off ``--only bench`` (17 of 17 items)
   * - R3
     - The root gate can stop the partition with ``dec_valid`` high when the
       last pair is disabled during a burst, so ``fmt_out`` repeats the
       symbol.
     - high
     - ``dsp_busy`` (slot, decoder, traceback, burst, memory
       initialization) keeps the root gate open; unit gates follow the same
       rule.
     - bench run ``disable``
     - pass: bench run ``disable`` in sign-off ``--only bench`` (17 of 17 items)
   * - R4
     - With the reset synchronizers bypassed in test mode, a pad-started BIST
       releases reset asynchronously at 133 MHz and can start in different
       cycles across flops.
     - medium
     - The synchronizers are never bypassed. They stay out of the chains
       and are clocked by ``core_clk`` in test mode, so BIST gets a
       synchronized release and shift keeps their outputs high.
     - bench run ``bist_pads`` at several release phases; crossings check
       in every mode
     - pass: bench run ``bist_pads`` at four release phases; crossings passes in every mode at both levels (r8 sign-off)
   * - R5
     - With a pair disabled, the LMS samples read for the next pair belong
       to the wrong pair, and two equalizers adapt on an unrelated
       gradient.
     - medium
     - The samples are read for the next enabled pair and tagged. A slot
       writes back only when the tag names its own pair.
     - bench run ``pairs02`` (coefficients against the model with pairs 0
       and 2 enabled)
     - pass: bench run ``pairs02`` in sign-off ``--only bench`` (17 of 17 items)
   * - R6
     - A soft reset during a burst leaves old bits in ``fmt_out``'s
       accumulator, so every later byte of that pair is shifted.
     - medium
     - The soft reset also clears every pair's partial byte and bit count.
     - bench run ``softreset`` (reset in a burst, then an exact compare)
     - pass: bench run ``softreset`` in sign-off ``--only bench`` (17 of 17 items)
