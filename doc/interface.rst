==========================
mahlab-rx interface
==========================

This note specifies what is seen at the chip pins, at the partition's ports
and in the registers, fully enough to verify the design from. Arithmetic
and schedules are in the design specification (doc/plan.rst).

Chip pins
=========

.. list-table::
   :header-rows: 1

   * - pin
     - side
     - direction
     - function
   * - ``fe_clk``
     - west
     - in
     - front-end clock, 40.96 MHz
   * - ``fe_strobe``
     - west
     - in
     - high in beat 0 of a frame's first word
   * - ``fe_data[7:0]``
     - west
     - in
     - front-end beats; scan inputs in test mode
   * - ``fr_clk``
     - east
     - out
     - framer clock, core clock / 4
   * - ``fr_valid``
     - east
     - out
     - a byte is on ``fr_data``
   * - ``fr_pair[1:0]``
     - east
     - out
     - the byte's pair
   * - ``fr_data[7:0]``
     - east
     - out
     - payload byte; scan outputs in test mode
   * - ``spi_sclk``
     - north
     - in
     - SPI clock, mode 0, up to 25 MHz
   * - ``spi_cs_n``
     - north
     - in
     - SPI select, low during a transfer
   * - ``spi_mosi``
     - north
     - in
     - SPI data in, sampled on rising ``spi_sclk``
   * - ``spi_miso``
     - north
     - out
     - SPI data out, changed on falling ``spi_sclk``
   * - ``irq_n``
     - north
     - out
     - interrupt, low while ``IRQ_EN`` is set and ``FIFO_OVERFLOW`` or
       ``SLIP`` is set
   * - ``rst_n``
     - north
     - in
     - chip reset, low active, asynchronous
   * - ``core_clk``
     - north
     - in
     - core clock, 133.12 MHz
   * - ``scan_en``
     - south
     - in
     - scan shift enable
   * - ``test_mode``
     - south
     - in
     - test mode
   * - ``bist_done``
     - south
     - out
     - BIST finished since its last start
   * - ``bist_fail``
     - south
     - out
     - BIST found a fault in some macro (valid with ``bist_done``)
   * - ``spare_in``
     - south
     - in
     - board strap, read in ``STATUS``

In test mode ``fr_data[i]`` carries scan chain i's output, and ``fr_clk``,
``fr_valid`` and ``fr_pair`` are low.

SPI
===

The SPI port is mode 0, most significant bit first. A transfer starts with
``spi_cs_n`` falling at least 10 ns before the first rising ``spi_sclk``
edge. The first eight bits are the command: bit 7 is 1 for a read and bits
6..0 the register address.

- Write: 16 data bits follow the command (24 clocks in all). The write
  takes effect after the 24th rising edge, even when ``spi_cs_n`` rises
  10 ns after it.
- Read: eight turnaround clocks follow the command, then 16 data bits on
  ``spi_miso`` (32 clocks in all). ``spi_miso`` is valid within 15 ns of
  each falling edge. During the command and turnaround it is low.

``spi_cs_n`` stays high for at least four core cycles between transfers.
A transfer cut short by ``spi_cs_n`` rising is ignored. Commands are
executed in the order received, and a command held by the partition holds
the ones behind it (see Held requests below). A write is complete in the
core domain before the next transfer's command can be executed.

Registers
=========

Addresses 0x00 to 0x0F are chip registers at the top. Addresses 0x20 to
0x3F reach the partition over ``reg_``. Other addresses read as zero and
ignore writes. Unused bits and ``WINDOW_CMD`` read zero; read-only
registers and bits ignore writes. While a soft reset runs, partition registers read as zero
and writes to them are dropped.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x00
     - ``CHIP_ID``
     - R
     - 0x4D52
   * - 0x01
     - ``CONTROL``
     - R/W
     - [0] ``SOFT_RESET`` (write 1 starts a 16-cycle soft reset; reads 1
       while it runs), [1] ``BIST_START`` (write 1 requests BIST; ignored,
       without setting ``BIST_REFUSED``, while BIST runs and in a write
       that also sets ``SOFT_RESET``; otherwise ignored while a pair is
       enabled, which sets ``BIST_REFUSED``; reads 1 while the request is
       pending),
       [2] ``IRQ_EN`` (every write to ``CONTROL`` sets it from bit 2; the
       soft reset leaves it alone)
   * - 0x02
     - ``STATUS``
     - R, W1C
     - [0] ``FIFO_OVERFLOW`` (sticky, write 1 clears), [1] ``SLIP``
       (partition's sticky slip bit), [2] ``BIST_DONE``, [3]
       ``BIST_FAIL``, [4] ``BIST_BUSY``, [5] ``BIST_REFUSED`` (sticky, write
       1 clears), [6] ``SPARE_IN`` (synchronized strap), [7] ``INIT_BUSY``
   * - 0x03
     - ``BIST_RESULT``
     - R
     - [5:0] fail bit of each macro (``u_smp_lo``, ``u_smp_hi``,
       ``u_coef_lo``, ``u_coef_mid``, ``u_coef_hi``, ``u_tb``), [8] done
   * - 0x20
     - ``PAIR_EN``
     - R/W
     - [3:0] pair enables (reset 0)
   * - 0x21
     - ``ADAPT_EN``
     - R/W
     - [3:0] LMS write-back enable per pair (reset 0)
   * - 0x22
     - ``LMS_SHIFT``
     - R/W
     - [4:0] LMS step shift (reset 16)
   * - 0x23
     - ``SNR_SHIFT``
     - R/W
     - [3:0] noise power step shift (reset 6)
   * - 0x24 to 0x27
     - ``PRED0`` to ``PRED3``
     - R/W
     - [7:0] p1, [15:8] p2 of the pair, signed with six fraction bits
       (reset 0)
   * - 0x28 to 0x2B
     - ``SNR_NOISE0`` to ``SNR_NOISE3``
     - R
     - noise power ``P[26:11]`` of the pair
   * - 0x2C
     - ``SLIP_COUNT``
     - R
     - [4p+3:4p] slips of pair p, saturating at 15; cleared by reset
   * - 0x2D
     - ``DSP_STATUS``
     - R, W1C
     - [0] ``SLIP`` (sticky, write 1 clears), [1] ``INIT_BUSY``,
       [2] ``WINDOW_BUSY``
   * - 0x30
     - ``COEF_SEL``
     - R/W
     - [2:0] lane, [5:3] tap, [7:6] pair
   * - 0x31
     - ``COEF_LO``
     - R/W
     - bits 15..0 of the selected lane's staged coefficient
   * - 0x32
     - ``COEF_HI``
     - R/W
     - [7:0] bits 23..16 of the selected lane's staged coefficient
   * - 0x33
     - ``WINDOW_CMD``
     - W
     - [0] fetch the selected coefficient word into staging, [1] commit
       staging to the selected coefficient word, [2] fetch the selected
       sample word; bits set together run in the order fetch, commit,
       sample fetch
   * - 0x34
     - ``SMP_SEL``
     - R/W
     - [2:0] lane, [6:3] word, [8:7] pair
   * - 0x35
     - ``SMP_DATA``
     - R
     - the sample of the lane that ``SMP_SEL`` selects at the read, from
       the word of the last sample fetch

Coefficient and sample access
-----------------------------

Coefficients are reached through a staging word of ``LANES`` 24-bit
values, one for each lane of one tap of one pair. ``COEF_SEL`` and
``SMP_SEL`` hold any lane number from 0 to 7, but lanes at and above
``LANES`` (four in this design) do not exist: ``COEF_LO``, ``COEF_HI`` and
``SMP_DATA`` read zero for them and ignore writes. ``COEF_LO`` and
``COEF_HI`` read and write the lane that ``COEF_SEL`` selects. A fetch
reads the word of the selected pair and tap into the staging word. A commit
writes the whole staging word to the selected pair and tap, in every lane.
Fetch and commit use the SRAM window and complete in order;
``DSP_STATUS.WINDOW_BUSY`` is high until the last one has completed. A
write to ``COEF_SEL``, ``COEF_LO``, ``COEF_HI``, ``SMP_SEL`` or
``WINDOW_CMD`` is acknowledged on ``reg_`` only once every earlier window
command has completed, so a write never changes the staging word under a
command in progress. After a fetch, firmware polls ``WINDOW_BUSY`` before it
reads ``COEF_LO``, ``COEF_HI`` or ``SMP_DATA``.

Where a commit meets the LMS on one coefficient word, the commit lands
after the write-back of the same slot, so the word holds exactly the staged
values, in every lane. LMS steps of later slots add to them. To load
coefficients without a race, clear the pair's ``ADAPT_EN`` first. Where a
fetch meets the LMS, the staging word holds the values after the
write-backs of the slot in whose window it ran.

After reset every coefficient and delay-line sample is zero.

Held requests
-------------

The top runs SPI commands one at a time. Up to four wait in its queue
behind the one in progress, and a command that arrives while four are
waiting is lost. The partition holds a request, by not raising
``reg_ack``, in one case only: a write to ``COEF_SEL``, ``COEF_LO``,
``COEF_HI``, ``SMP_SEL`` or ``WINDOW_CMD`` while an earlier window command
has not completed. A window command with none ahead of it is acknowledged
at once and then waits by itself, with ``WINDOW_BUSY`` high. Every command
behind a held write waits, reads of chip registers included.

The top clears the read word when a read's command byte reaches the core
domain, two or three core cycles after the eighth rising ``spi_sclk`` edge.
It writes the register's value into the word only if it runs the read
within 24 core cycles of that, which leaves a margin before the SPI side
takes the word at the 16th falling edge (8.5 SCLK periods after the eighth
rising edge, about 45 core cycles at 25 MHz). A read that waits longer
behind a held write therefore returns zero, never an older result. A read
lost to a full queue is not cleared and returns the word of the read
before it, so the host sends at most four commands behind a write that it
knows to be held.

.. list-table::
   :header-rows: 1

   * - hold condition
     - held request
     - acknowledged
     - read queued behind it
   * - BIST running
     - A window command written during BIST waits for its end. The next
       write to a staging register or ``WINDOW_CMD`` is held.
     - once BIST has ended and the waiting command has run, a few cycles
       after ``bist_done`` rises
     - zero, except for a read that arrives less than about 20 cycles
       before ``bist_done`` rises or later, which is answered as the queue
       drains
   * - soft reset
     - None. The top drops a partition write at once and answers a
       partition read with zero, without a request.
     - at once
     - a chip register returns its value, a partition register zero while
       the soft reset runs
   * - memory initialization
     - None at the pins. A window command written during it waits for its
       end, but no second write can follow within the 64 cycles.
     - at once
     - its value
   * - window busy in traffic
     - A window command waits for a slot that keeps its window. The next
       write to a staging register or ``WINDOW_CMD`` is held.
     - once the command has run, within one slot in steady traffic and at
       the end of a backlog in which every slot ends at cycle 11 without
       its window
     - zero, except for a read that arrives in the last 24 cycles before
       the write is acknowledged

Commands queued behind a held write run back to back once it is
acknowledged. Where one of them starts a soft reset, the partition writes
after it are dropped and partition reads return zero, as in the soft reset
row.

The memory initialization holds no write at the pins. A write takes 24
SCLK periods (960 ns at 25 MHz), longer than the initialization (64 core
cycles, 481 ns), and commands queued behind a soft reset run inside the
soft reset. For the same reason, in steady traffic a window command has
always run before the next write arrives.

Partition ports
===============

All partition ports are registered inside the partition and driven or
sampled by registers at the top, on the partition's clock.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - function
   * - ``clk``
     - in
     - gated core clock
   * - ``rst_n``
     - in
     - synchronized reset, low during pad reset and soft reset; low for
       at least 16 ``clk`` cycles; a ``reg_`` request may start in the
       cycle after its release
   * - ``smp_valid``
     - in
     - a FIFO word is on ``smp_first``, ``smp_pair``, ``smp_data``
   * - ``smp_ready``
     - out
     - room for at least four more words, counting one that arrives in
       the same cycle
   * - ``smp_first``
     - in
     - the word is the first of a frame
   * - ``smp_pair[1:0]``
     - in
     - the word's pair
   * - ``smp_data[13:0]``
     - in
     - the word's sample
   * - ``dec_valid``
     - out
     - a decoded symbol is on ``dec_bits``
   * - ``dec_pair[1:0]``
     - out
     - its pair
   * - ``dec_bits[4:0]``
     - out
     - its payload bits
   * - ``dsp_busy``
     - out
     - work in flight (queued words, slot, FFE and decoder pipelines,
       traceback, burst, SNR update, window command, memory
       initialization)
   * - ``reg_req``
     - in
     - register request, held until ``reg_ack``
   * - ``reg_we``
     - in
     - write
   * - ``reg_addr[6:0]``
     - in
     - register address
   * - ``reg_wdata[15:0]``
     - in
     - write data
   * - ``reg_rdata[15:0]``
     - out
     - read data, valid with ``reg_ack``
   * - ``reg_ack``
     - out
     - request done, held until ``reg_req`` falls
   * - ``reg_irq``
     - out
     - the partition's sticky ``SLIP`` bit
   * - ``bist_start``
     - in
     - BIST request, held until ``bist_busy`` rises
   * - ``bist_busy``
     - out
     - BIST running
   * - ``bist_done``
     - out
     - BIST finished since its last start
   * - ``bist_fail[5:0]``
     - out
     - per-macro result, valid with ``bist_done``
   * - ``scan_en``
     - in
     - scan shift enable
   * - ``test_mode``
     - in
     - test mode
   * - ``scan_in[7:0]``
     - in
     - partition chain inputs
   * - ``scan_out[7:0]``
     - out
     - partition chain outputs (low until stitching)

``reg_`` is a four-phase handshake: the top raises ``reg_req`` with
``reg_we``, ``reg_addr`` and ``reg_wdata`` stable; the partition performs
the access and raises ``reg_ack`` with ``reg_rdata``; the top lowers
``reg_req``; the partition lowers ``reg_ack``. The partition raises no
``reg_ack`` while it is in reset. The top snoops acknowledged writes to
``PAIR_EN`` to keep its own copy for the clock gate and for ``fe_rx``.
A request that is not held is acknowledged within three ``clk`` cycles,
and ``bist_busy`` answers ``bist_start`` within three.

``smp_``: the top sends a word only while its registered copy of
``smp_ready`` is high, and the partition stores every word that arrives
with ``smp_valid`` high. ``smp_ready`` is low during reset and memory
initialization.

``bist_``: the top raises ``bist_start`` and holds it until ``bist_busy``
rises. ``bist_done`` falls when a new run starts and rises at its end with
``bist_fail``; ``bist_busy`` falls in the same cycle.

``dec_``: a burst sends one symbol a cycle with ``dec_valid`` high. Between
bursts ``dec_pair`` and ``dec_bits`` hold the last symbol sent, and after a
reset of the partition they are zero until the first burst.

Framer bus
==========

One byte per framer cycle at most. ``fr_valid``, ``fr_pair`` and
``fr_data`` change one core cycle after the rising edge of ``fr_clk``. The
bytes of a pair arrive in stream order, the first received bit in bit 0.
Bytes of different pairs may interleave.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - SPI commit and LMS write-back on one coefficient word in one slot
     - the commit lands last; the word holds the staged values
   * - SPI fetch or commit and BIST
     - BIST is refused while a pair is enabled; during BIST, window
       commands wait until it ends
   * - register access to the partition and BIST
     - registers can be read and written during BIST
   * - soft reset and traffic
     - the partition, FIFO read side and partial bytes clear; queued bytes
       are still sent; traffic restarts at the next frame start
   * - soft reset and a register access
     - partition registers read zero and drop writes while it runs
   * - soft reset and BIST
     - a request that the partition has not taken is cancelled, and a run
       in progress stops with its results clear
   * - ``SLIP`` set and a write 1 to clear it in one cycle
     - the bit stays set
   * - a configuration register write and a slot that uses it
     - the slot takes the old or the new value; an ``LMS_SHIFT`` write can
       also land between the slot's two write-backs, which then use the old
       and the new step
   * - a read and a held write ahead of it
     - the read returns zero once it has waited 24 core cycles (Held
       requests)
   * - a command and four commands waiting
     - the command is lost; a lost read returns the word of the read
       before it
   * - ``rst_n`` and an SPI transfer
     - the transfer is lost; the first full transfer after release is
       executed
   * - pair disable and a burst in flight
     - the burst and any traceback already requested complete, also when
       the pair is enabled again before they run; symbols decoded since the
       last traceback are dropped
