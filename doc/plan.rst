================================
mahlab-rx design specification
================================

mahlab-rx is the receive DSP of a four-pair SHDSL.bis line card in IHP SG13G2.
Each pair carries TC-PAM64 at 2.56 Mbaud with five payload bits a symbol
(12.8 Mb/s). Samples arrive from the companion front end on a
source-synchronous bus, pass a fractionally spaced feed-forward equalizer
(FFE) and a noise-predictive trellis decoder, and leave as bytes on the
framer bus. An SPI port reaches the registers. The core clock runs at
133.12 MHz, 52 cycles a symbol, so each pair gets a 13-cycle slot in a
52-cycle frame.

This note is the specification. Ports and registers are specified in the
interface specification (doc/interface.rst). Where this note gives an
arithmetic rule, the reference model and the RTL follow it bit for bit.

Levels and units
================

We build two levels. The chip top ``mahlab_rx`` holds the pad ring, the
clock muxes and gates, the reset synchronizers and every unit that talks to
the outside world at its own clock. The hardened partition ``rx_dsp`` holds
the whole core-clock datapath with all six SRAMs. The partition has one
clock (``clk``) and one reset (``rst_n``), and every partition port is
registered on both sides.

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - function
   * - ``fe_rx``
     - top
     - front-end capture, word assembly, frame marking, 16-deep Gray FIFO
   * - ``spi_slave``
     - top
     - SPI mode 0 slave, command holding register, toggle handover
   * - ``chip_regs``
     - top
     - chip registers, soft reset, BIST start, interrupt, ``reg_`` master
   * - ``fmt_out``
     - top
     - symbol-to-byte packing, byte queue, framer bus
   * - ``test_ctrl``
     - top
     - test clock selection, scan-out muxes, BIST pad start and result pads
   * - ``slot_ctrl``
     - rx_dsp
     - input queue, per-pair double buffers, slot schedule, slips
   * - ``ffe``
     - rx_dsp
     - ``LANES`` MAC lanes, adder tree, LMS update
   * - ``tcm_dec``
     - rx_dsp
     - noise-predictive eight-state trellis decoder and traceback
   * - ``snr_est``
     - rx_dsp
     - per-pair noise power estimate
   * - ``dsp_regs``
     - rx_dsp
     - partition registers and the SRAM access window
   * - ``mbist``
     - rx_dsp
     - March C- over the six SRAMs

Wrappers keep kit cells and macros out of the units: ``sram_64x64``,
``sram_256x48``, ``clk_gate`` (kit integrated clock gate with test enable),
``clk_mux`` (kit mux cell) and ``sync_2ff`` (two-flop synchronizer).

The parameter ``LANES`` of ``rx_dsp`` sets the number of MAC lanes (4 to 8).
Its value is fixed in the RTL and never overridden at instantiation.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - use
   * - ``clk_core``
     - pad ``core_clk``
     - 7.512 ns (40 ns in shift)
     - everything but the front-end write side and the SPI shift logic
   * - ``clk_fe``
     - pad ``fe_clk``
     - 24.414 ns
     - front-end capture and FIFO write side
   * - ``clk_spi``
     - pad ``spi_sclk``
     - 40 ns
     - SPI shift register and bit counter, only during transfers
   * - ``clk_fr``
     - ``clk_core`` / 4, forwarded on ``fr_clk``
     - 30.048 ns
     - framer reference clock
   * - ``clk_fr_q``
     - ``clk_core`` / 4, one core cycle after ``clk_fr``
     - 30.048 ns
     - launches the framer data

The framer clock is high for two core cycles and low for two. Framer data,
valid and pair change one core cycle (7.512 ns) after each rising edge of
``fr_clk`` and are sampled by the framer on the next rising edge.

In test mode (``test_mode`` high) the front-end and SPI domains are clocked
from ``core_clk`` through ``clk_mux``, and every ``clk_gate`` is open.

Clock trees
-----------

Every pin of every clock tree, from a clock's source to the clock pins of
registers, latches and macros, is to stay within 150 ps of slew at every
corner and in every mode; at the top's slow corner the clock pads' core
pins do not (Top, below). Each mode's SDC states it as
``set_max_transition -clock_path 0.150``. The figure is the specification's
bar for a register's clock pin at the typical corner; we hold every pin of
the tree to it at the slow corner too, where the same net is slower, so
that a tree that meets it there keeps a margin at typical, and a slow edge
on a buffer or gate input cannot add the variation of its delay to the
insertion that the top matches. The clock-slew check reads
its bar from the SDC. OpenSTA leaves clock-path transition limits
unchecked, and so does sign-off's electrical check (seen with the line
added to r16's top: 760 ps passed), so the tree builder, repair and
sign-off do not hold the trees to it; the check does.

- Partition. The macro rows split the core into three bands of logic, with
  a channel on each side of the stack. The root buffer stands at the
  ``clk`` pin. The root's net and each clock gate's net, behind a buffer at
  the gate, get a tap in every band that they serve, at the centre of their
  loads there, and the taps are reached by ``sg13g2_buf_16`` repeaters
  every 200 um along the bands and the channels. The tree builder then
  builds each tap's tree inside its band, so no branch crosses the stack.
  Each clock gate first takes the delay that all of its taps lack, ahead
  of its clock pin, so that the gate's clock leads its registers by no
  more than its own tree; each register tap then takes what it still
  lacks. The delays are set again once their stacked buffers are
  legalized. The four logic cells that read ``rst_n`` for the clock gates'
  enables take it from a buffer of their own beside the pin, not from the
  reset tree's leaves. Each ECO pass moves a register more than 0.45 ns
  after the registers' mean, on the extracted parasitics, one stage up its
  useful-skew chain, since nearly every register is a port register for
  the 0.5 ns of port skew (``rst_n`` resets it). The load-split stage
  after the ECO passes resizes the buffers of any clock net that brings a
  pin over 145 ps at the slow corner on the extracted parasitics: each
  buffer that the net drives one size down first, then its driver one
  size up, keeping the first trial under the target.
- Both levels. After the tree is legalized, every clock load more than
  200 um from its driver is grouped with its neighbours and reached through
  ``sg13g2_buf_8`` repeaters every 200 um, round the macros and the
  partition.
- Top. The ring's registers on ``core_clk`` and on the front end's clock
  are split by the side of the ring that they lie on, and then into
  stretches of at most 400 um, each on a tap of its own at its centre. A
  register root beside the ``core_clk`` pad drives the core taps, the
  front-end mux drives its own, and the reach repeaters run round the
  partition to them. Each tap takes ``sg13g2_dlygate4sd1_1`` cells until
  its registers' mean is within half a cell of its tree's latest tap.
  The balance against the partition and the test clock balance use
  ``sg13g2_dlygate4sd3_1`` cells while more than 0.8 ns is missing and
  ``sg13g2_buf_2`` for the rest. The SPI's falling-edge flops take their
  inverted clock from the SPI mux's root buffer, since the pad's falling
  edge is about 0.57 ns slower than its rising one at the slow corner.
  Any tree buffer with more than eight loads, Liberty's fanout limit,
  hands them to new ``sg13g2_buf_16`` cells. A register more than 400 um
  from the partition's root gate whose path into the gate's enable has
  under 0.15 ns after setup repair takes its clock from a net further up
  its tree.
- Top. A ``sg13g2_buf_4`` and a ``sg13g2_buf_16`` stand beside the core
  pin of each clock pad, and a buffer behind each test clock mux. The
  pad's core pin is the trees' source, and the clock-slew check judges it
  like any tree pin. At the slow corner it is over the 150 ps clock-path
  limit whatever it drives: the pad's Liberty measures its falling edge
  from 10% to 90% of the swing, about 0.17 ns with only a ``buf_4`` input
  on it, where the cells' Liberty reads the same edge from 20% to 80% at
  that input. The release notes list it as a known issue.

The partition's insertion delay, from the pin to the registers, is what
the top's tree matches. Its timing views give, for the banded trees of
release 1.2 (run r19) and the builder's trees of release 1.1 (r16):

.. list-table::
   :header-rows: 1

   * - corner
     - r19 least (ns)
     - r19 most (ns)
     - r16 least (ns)
     - r16 most (ns)
   * - slow
     - 2.717
     - 3.682
     - 1.902
     - 2.841
   * - typical
     - 1.719
     - 2.343
     - 1.241
     - 1.933
   * - fast
     - 1.183
     - 1.613
     - 0.875
     - 1.400

The trunks, the tap delays and the repeaters add about 0.8 ns at the slow
corner; the spread stays about 1 ns. In r19 the top's ring taps balance to
3.19 ns on ``core_clk`` and 2.13 ns on the front end's clock at the slow
corner on placement estimates, each tap within 0.1 ns, and six delay cells
then bring the partition's registers to 0.04 ns after the top's.

Resets
======

``rst_n`` asserts asynchronously in every domain. Its release reaches the
core and front-end domains through two-flop synchronizers clocked by their
own clock (``core_clk`` in test mode). The synchronizers are never bypassed,
so a release of ``rst_n`` in BIST mode reaches the logic on a clock edge.
The synchronizer flops, and every register that drives a reset such as the
partition's ``rst_n`` register, are kept out of the scan chains. With
``rst_n`` held high their outputs stay high through scan shift.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - ``rst_n`` pad
     - everything, including the SPI command holding register
     - 100 ns low, with ``core_clk`` running
   * - soft reset (``CONTROL.SOFT_RESET``)
     - the partition, the FIFO read side, ``fmt_out``'s partial bytes
     - self-timed, 16 core cycles
   * - ``spi_cs_n`` high
     - the SPI bit counter and shift control only
     - four core cycles between transfers

In test mode only ``rst_n`` resets anything: the soft reset and the
``spi_cs_n`` reset are masked by ``test_mode``.

The SPI domain has no synchronizer. Its bit counter, shift control and
MISO flop take a transfer only if its first SCLK edge comes after the
release of ``rst_n``. ``transfer_begun``, which only ``spi_cs_n`` high
clears, marks an SCLK edge since the select fell, and ``transfer_taken``,
which ``rst_n`` clears, is set by the first edge of a transfer that begins
out of reset. A transfer that ``rst_n`` cuts therefore runs to its end with
no effect, and the next transfer is taken whole. A release that falls
within a flop's recovery time of a transfer's first edge, with the select
already low, can still take that transfer in part. In test mode both flops
are bypassed.

After any reset of the partition it clears the five FFE macros to zero in
64 cycles (the memory initialization). ``smp_ready`` is low and SRAM window
commands wait until it ends. Registers of the partition can be accessed
during it.

The soft reset never loads a FIFO pointer. While it is active and after it
ends, the FIFO read side discards words up to the next word that carries
the frame-start mark, then sends from that word on. ``fmt_out`` clears the
partial byte and bit count of every pair, so the first symbol after a soft
reset starts a new byte. Complete bytes already queued are still sent.

Front-end bus and FIFO
======================

``fe_data[7:0]`` and ``fe_strobe`` are sampled on the rising edge of
``fe_clk``. A word is two beats: beat 0 carries ``{pair[1:0],
sample[13:8]}`` and beat 1 carries ``sample[7:0]``. The sample is two's
complement. ``fe_strobe`` is high during beat 0 of the first word of each
symbol frame. A frame is eight words (16 beats) in the order pair 0 even,
pair 0 odd, pair 1 even, pair 1 odd, ..., pair 3 odd.

``fe_rx`` counts beats from the strobe. A strobe at any other beat
restarts the count and drops the partial word. Before the first strobe
after reset nothing is written. A word is written to the FIFO as
``{first, pair, sample}`` (17 bits), where ``first`` marks the strobed
word. When every pair is disabled, ``fe_rx`` drops words. When the FIFO is
full, the word is dropped and the sticky status bit ``FIFO_OVERFLOW`` is
set, with the interrupt.

The read side sends one word a cycle on ``smp_`` while the FIFO holds a
word and its registered copy of ``smp_ready`` is high.

Slots
=====

``slot_ctrl`` accepts every word that arrives with ``smp_valid`` high.
``smp_ready`` is high only while its input queue has room for at least four
more words, which covers the words already in flight through the
registered handshake. Words of disabled pairs are dropped.

Each pair has a double buffer for its even and odd sample. The first word
of a pair after a frame start is its even sample and the second its odd
sample. A word that carries ``smp_first`` discards every half-filled pair
and restarts every pair's sample order, so a lost word never swaps even and
odd samples. The frame start takes effect whether or not the word's own
pair is enabled, and the word is dropped afterwards if its pair is
disabled. Every word of a pair after its second in one frame is dropped
and counts a slip, as does a half-filled pair discarded at a frame start
(per-pair slip counter and the sticky status bit ``SLIP`` with the
interrupt). Words of a disabled pair are dropped before the sample order,
so a pair enabled between its two words takes the second as its even
sample and counts one slip at the next frame start. A disable drops the
samples that the pair holds, without a slip.

``slot_ctrl`` drives ``pair_clear`` to the FFE and to copies of it for the
decoder and the SNR estimator, and ``slot_pair`` to the FFE with a copy for
the FFE's LMS logic. Each copy is a register of its own, loaded alike, so
that it can stand beside its loads: a single register across the macro
stack missed setup by 2.7 ns in run r8.

A slot for pair p starts when both of p's samples are held and the previous
slot has ended. Slots run in the order in which the pairs' second samples
arrive. A slot takes 13 cycles. When the next slot's samples are already
held at cycle 11, the slot drops its SRAM window and takes 12 cycles, which
absorbs a front-end clock up to 13/12 of 40.96 MHz (period 12/13) without
losing a word. At that rate no slot keeps its window, so window commands,
and the commands queued behind a held write, wait for as long as it lasts.

Access order in pair p's slot (cycle 0 is the first cycle of the slot):

.. list-table::
   :header-rows: 1

   * - cycle
     - sample macros (``u_smp_lo``, ``u_smp_hi``)
     - coefficient macros (``u_coef_lo``, ``u_coef_mid``, ``u_coef_hi``)
   * - 0 to 7
     - tap reads 0 to 7 of pair p
     - tap reads 0 to 7 of pair p
   * - 8, 9
     - LMS sample reads for the next enabled pair
     -
   * - 9, 10
     -
     - LMS write-back of two taps of pair p
   * - 10, 11
     - delay-line writes of pair p
     -
   * - 11, 12
     - SRAM window (cycle 12)
     - SRAM window (read 11, write 12)

No macro sees two accesses in one cycle. While no slot runs, the SRAM
window may take the macros at any cycle, and a slot start waits for an
access in progress.

FFE
===

Memory layout
-------------

Lane l (0 to ``LANES``-1) holds bits 8l+7..8l of every macro word. A
sample is 16 bits, sign-extended from 14: byte 0 in ``u_smp_lo`` and byte 1
in ``u_smp_hi``. A coefficient is 24 bits two's complement: bits 7..0 in
``u_coef_lo``, 15..8 in ``u_coef_mid`` and 23..16 in ``u_coef_hi``. Slices
of lanes at and above ``LANES`` are written as zero and never read.

Pair p's delay line is the 16 sample words at addresses 16p to 16p+15, used
as a ring with a per-pair write pointer ``wp`` (0 to 15, reset 0). The
sample at delay d (0 to 15) of every lane sits at address
``16p + (wp - 1 - d) mod 16``. Pair p's coefficients sit at address
``8p + t`` for tap t (0 to 7).

Convolution
-----------

Tap t of lane l has delay t within its lane, and lane l covers the overall
delays 8l to 8l+7. In slot n of pair p, with ``x[l][t]`` the sample at
delay t of lane l and ``c[l][t]`` the coefficient, both as they stand at
the start of the slot::

    prod[l][t] = (x[l][t] * c[l][t][23:8]) >>> 12        (exact product, then floor)
    sum[l]     = sum over t of prod[l][t]
    total      = sum over l of sum[l]
    y          = sat16(total >>> 2)

``>>>`` is an arithmetic shift right (floor), and ``satN`` clamps to the
N-bit two's complement range. A coefficient with ``c[23:8] = 16384`` is a
gain of one. The output uses the samples written before the slot, so the
equalizer has a fixed delay of one symbol.

Delay-line writes
-----------------

The slot's two new samples (even e, odd o) enter lane 0. Each other lane
takes the two samples that leave the lane below it::

    cycle 10, address 16p + wp:       lane 0 = e,  lane l = x[l-1][7]
    cycle 11, address 16p + wp + 1:   lane 0 = o,  lane l = x[l-1][6]
    then wp = wp + 2 (mod 16)

LMS
---

The LMS update uses the error of every fourth symbol of a pair and is
spread over four later slots of the pair, two taps a slot in every lane.
``n`` is the pair's slot count (0 at reset and when the pair is enabled).
``e[k]`` is the decoder's error for the pair's symbol k
(see Trellis decoder). In slot n, with ``phase = (n - 2) mod 4`` and
``k = n - 2 - phase``, the slot updates taps ``6 - 2*phase`` and
``7 - 2*phase`` with ``e[k]``. The matching samples then stand at delays
10 and 11 of the pair's ring at the start of slot n::

    for j in the two taps, d = j + 2*(n - k), which is 10 or 11
    inc[l][j] = (-(e[k] * x[l][d])) >>> LMS_SHIFT
    c[l][j]   = sat24(c[l][j] + inc[l][j])

The coefficient added to is the one read by the slot's convolution. The
write-back is skipped when:

- the pair's adaptation enable (``ADAPT_EN``) is low,
- ``k`` is negative (slots 0 and 1),
- the LMS samples were not read for this pair in the slot just before
  (see below).

The two LMS samples of every lane are read in cycles 8 and 9 of the slot
before, for the next enabled pair after the slot's own pair in the order
p+1, p+2, p+3, p (the pair itself when it is the only one enabled). The
read is tagged with that pair. Read for the pair itself, the addresses
allow for the slot's own delay-line writes. A slot uses the samples only
if the tag names its own pair and no reset came between. After a soft or
pad reset, or when the preceding slot was for a pair that predicted
another, the write-back of that slot is skipped. With a fixed set of
enabled pairs every prediction holds.

Trellis decoder
===============

Code and mapping
----------------

The code is the 8-state rate-1/2 feed-forward code with generators 15 and
17 (octal). The encoder state s holds the last three coded input bits:
bit 0 is ``u[k-1]``, bit 1 ``u[k-2]`` and bit 2 ``u[k-3]``::

    c1 = u ^ s[0] ^ s[2]
    c0 = u ^ s[0] ^ s[1] ^ s[2]
    next state = ((s << 1) | u) & 7

A symbol carries the payload bits ``b[4:0]``: ``u = b[0]`` is coded and
``m = b[4:1]`` is not. The coset is ``j = 2*c1 + (c1 ^ c0)`` and the symbol
index ``i = 4*m + j`` (0 to 63). The level at the FFE output is
``a(i) = (2*i - 63) * 128``, and coset j holds the 16 levels with
``i mod 4 = j``. Both generators tap ``u`` and ``u[k-3]``, so the two
branches that leave a state, and the two that enter one, differ in both
coded bits. The mapping puts such branches in cosets two levels apart
(0 and 2, or 1 and 3) instead of neighbouring ones, which keeps the
code's distance gain.

The state s' has the two predecessors ``(s' >> 1) | (x << 2)`` for
``x = 0, 1``, both with ``u = s' & 1``.

Per-pair context
----------------

Each pair keeps eight path metrics ``pm[s]`` (20 bits, modulo 2^20) and
for each state the noise history ``h1[s]`` and ``h2[s]`` (12-bit signed).
All are zero after reset and when the pair is enabled. When a pair is
enabled, its ``wp`` and P also restart at 0; its delay line and
coefficients keep their contents. The predictor
coefficients ``p1`` and ``p2`` of each pair are 8-bit signed with six
fraction bits (register ``PRED``).

One step
--------

For the FFE output y of the pair's symbol k, for each predecessor state s::

    nhat[s] = (p1 * h1[s] + p2 * h2[s]) >>> 6
    z[s]    = sat16(y - nhat[s])

For each branch from s with input u (coset j from c1, c0)::

    t      = z[s] + (63 - 2*j) * 128
    mi     = clamp((t + 512) >>> 10, 0, 15)
    i      = 4*mi + j
    d      = clamp(z[s] - a(i), -2048, 2047)
    bm     = (d >>> 3) * (d >>> 3)

For each new state s', with candidates from x = 0 and x = 1::

    cand[x] = (pm[pred_x] + bm[pred_x, u]) mod 2^20
    x = 1 wins if (cand[1] - cand[0]) mod 2^20, read as 20-bit signed, is negative
    pm'[s']  = cand[winner]
    h1'[s']  = clamp(y - a(i_winner), -2048, 2047)
    h2'[s']  = h1[pred_winner]
    dec[s']  = i_winner

Ties go to x = 0. The best new state is the lowest index whose path metric
is not greater than any other, compared modulo 2^20 as above. The
tentative decision is the winner's level into the best state, and the
error is ``e[k] = clamp(y - a(i_best), -2048, 2047)``. It feeds the LMS
(when k is a multiple of 4) and the SNR estimator.

The step from the FFE output to registered path metrics takes at most
8 cycles, with the add-compare-select for all eight states in one cycle.

Traceback
---------

The decisions of step k of pair p go to ``u_tb`` at address
``64p + ((b + k) mod 64)`` as a 48-bit word, state s in bits 6s+5..6s.
Steps count from 0 after reset and after each enable of the pair. The base
b is 0 after reset; an enable moves it to the start of the 16-word quarter
that the pair was writing. A traceback that the pair requested before the
enable reads the three quarters before that one, and runs even so; the
new steps reach the first word that it reads last only at step 16.

After the write of step n, when ``n mod 16 = 15`` and ``n >= 47``, a
traceback runs from the best state of step n back over 48 steps. At step
k in state s, with ``i = dec[s]`` read from the word of step k::

    output bits  = {i >> 2, s & 1}          (m, then u in bit 0)
    c1           = (i >> 1) & 1
    x            = c1 ^ (s & 1) ^ ((s >> 1) & 1)
    previous s   = (s >> 1) | (x << 2)

Steps n-47 to n-32 are the decoded symbols. They leave on ``dec_`` as one
burst of 16 cycles, oldest first, with ``dec_valid`` high throughout.
Bursts of different pairs never interleave. Tracebacks are served in the
order requested.

SNR estimator
=============

Each pair's noise power P (27-bit unsigned, reset 0) follows the
additive-noise loop of "Adaptive Decomposition of Noise Sources in Digital
Recording Systems With Media Noise" (Section II-B, example 2), with the
step 2^-k::

    P = P + ((16 * e*e - P) >>> SNR_SHIFT)

once a symbol of the pair, with the error e of the trellis decoder. The
register ``SNR_NOISE`` of the pair reads ``P[26:11]``.

Output formatter
================

``fmt_out`` keeps a bit accumulator for each pair. Each symbol adds its
five bits, bit 0 first. Whenever eight bits are held, the byte leaves the
accumulator (first bit in byte bit 0) and enters a 32-entry queue of
``{pair, byte}``, in the order formed. The framer bus sends one queued byte
every framer cycle with ``fr_valid`` high and its ``fr_pair``. Without a
byte, ``fr_valid``, ``fr_pair`` and ``fr_data`` are low.

Power
=====

The top gates the partition's clock at its root. The gate is open while a
pair is enabled, a soft reset runs, the FIFO holds a word or ``smp_valid``
is high, a BIST start or run is pending, a ``reg_`` or ``bist_`` handshake
is not idle on both sides, or ``dsp_busy`` is high. ``dsp_busy`` is high
while the partition has work in flight: queued words, a slot, the FFE and
decoder pipelines, a traceback, a ``dec_`` burst, an SNR update, a window
command or the memory initialization. Inside the partition each
unit's gate opens only for its work, with the same rule for work in
flight. The test enable of every gate is ``test_mode``.

Test
====

Eight scan chains run from ``fe_data[7:0]`` to ``fr_data[7:0]`` in test
mode, each a top segment followed by a partition segment.

BIST starts on ``CONTROL.BIST_START``, refused while any pair is enabled,
or from the pads when ``rst_n`` is released with ``test_mode`` high and
``scan_en`` low. ``bist_start`` is a level held until ``bist_busy``
answers. A start that comes while the memory initialization is still
writing, as a pad start always does, waits for its end with ``bist_busy``
already high, so that no macro is written through both ports in one
cycle (review row 7). ``mbist`` runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1;
down r1 w0; down r0) with a solid and a checkerboard background on each
macro in turn, through the macro's BIST port, one operation a cycle.
``bist_done`` rises at the end with ``bist_fail[5:0]``, one bit a macro in
the order ``u_smp_lo``, ``u_smp_hi``, ``u_coef_lo``, ``u_coef_mid``,
``u_coef_hi``, ``u_tb``. After BIST the macros hold test patterns, so
firmware issues a soft reset before traffic.

Size
====

The requirements estimate about 33,000 cells over both levels. The
netlists at RTL freeze (commit 60a2651, run r8) hold about twice that, and
their count is the planned size:

.. list-table::
   :header-rows: 1

   * - level
     - logic cells
     - cells in the synthesized netlist
   * - ``rx_dsp``
     - 59,338
     - 65,471, with 6,126 buffers and 7 tie cells
   * - ``mahlab_rx``
     - 4,961
     - 5,326, with 326 buffers, 5 tie cells and 34 signal pads
   * - both levels
     - 64,299
     - 70,797

Logic cells are counted as the flow's size figure counts them, without
buffers, delay cells, tie cells, fill, pads and macros. ``LANES`` is 4, the
smallest value accepted, so no setting of the design comes nearer the
estimate. Placement, the clock tree and repair add a few hundred logic
cells, so the routed partition of run r8 has 59,651 and the routed top
5,031.

The decoder takes 31,557 cells, more than half of the partition, and the
FFE 21,253. Both follow from the arithmetic that this specification sets:

- The decoder's four state units hold the 16 predictor multipliers
  (12 x 8 bits) and the 16 branch-metric squares, each formed from three
  partial products (48 multipliers of 5 x 5 and 4 x 4 bits), besides the
  adders and comparisons of whitening, slicing and add-compare-select.
  Together they take 20,047 cells.
- The pair context is 1,436 flops: a path metric and two noise histories
  for each of eight states and four pairs, and the step counts. It sits in
  the decoder's own 10,739 cells with the pipeline registers, the context's
  select and hold logic and the best-state search.
- The FFE's four 16 x 16 MAC products are written out as Baugh-Wooley rows
  reduced by carry-save adders, so they count among its gates and not among
  its multipliers. Its eight multipliers are the partial products of the LMS
  update.

At the top the output formatter and the front-end receiver are the largest
units. The pad ring holds only pads and has no logic cells.

The tables below come from ``make size-breakdown``:

- The unit table counts the flow's synthesized netlists of both levels,
  which the flow rebuilds from the frozen RTL identical to run r8's.
- Flops are the kit's flip-flop cells and muxes its mux cells. ABC maps most
  select and hold logic to AND-OR-invert cells, which count as other logic.
- Multipliers and adders are operators, not cells. Yosys counts them in the
  RTL after its coarse passes have sized them and before booth and alumacc
  map them, so their gates are part of the other logic. A comparison of two
  signals counts as an adder, and a comparison with a constant does not.
- The decoder's parts come from a second synthesis with the flow's
  settings that keeps ``tcm_state_unit`` and ``tcm_traceback`` as modules,
  with each ``tcm_branch`` inside its state unit. It finds 0.9% more cells
  in the decoder than the flow and 0.5% more in the partition. Its 20 extra
  flops hold bits that are constant or never read on the far side of a
  module boundary, which only the flattened decoder removes, and ABC maps
  each kept module on its own, so no logic is shared across a boundary.

Generated by scripts/size_breakdown.py (make size-breakdown) from the RTL at commit 60a2651.

.. list-table::
   :header-rows: 1
   :widths: 18 10 8 7 7 8 10 7

   * - unit
     - level
     - cells
     - flops
     - muxes
     - other logic
     - multipliers
     - adders
   * - ``tcm_dec``
     - ``rx_dsp``
     - 31,557
     - 3,732
     - 165
     - 27,660
     - 64
     - 180
   * - ``ffe``
     - ``rx_dsp``
     - 21,253
     - 1,676
     - 136
     - 19,441
     - 8
     - 58
   * - ``snr_est``
     - ``rx_dsp``
     - 1,891
     - 200
     - 6
     - 1,685
     - 3
     - 4
   * - ``slot_ctrl``
     - ``rx_dsp``
     - 1,632
     - 354
     - 93
     - 1,185
     - 0
     - 14
   * - ``dsp_regs``
     - ``rx_dsp``
     - 1,475
     - 282
     - 49
     - 1,144
     - 0
     - 1
   * - ``mbist``
     - ``rx_dsp``
     - 634
     - 69
     - 1
     - 564
     - 0
     - 4
   * - level's own logic
     - ``rx_dsp``
     - 896
     - 442
     - 368
     - 86
     - 0
     - 0
   * - total, ``rx_dsp``
     - 
     - **59,338**
     - **6,755**
     - **818**
     - **51,765**
     - **75**
     - **261**
   * - ``fmt_out``
     - ``mahlab_rx``
     - 2,225
     - 404
     - 6
     - 1,815
     - 0
     - 3
   * - ``fe_rx``
     - ``mahlab_rx``
     - 1,595
     - 375
     - 8
     - 1,212
     - 0
     - 2
   * - ``chip_regs``
     - ``mahlab_rx``
     - 865
     - 207
     - 4
     - 654
     - 0
     - 6
   * - ``spi_slave``
     - ``mahlab_rx``
     - 189
     - 70
     - 23
     - 96
     - 0
     - 1
   * - ``test_ctrl``
     - ``mahlab_rx``
     - 51
     - 2
     - 3
     - 46
     - 0
     - 0
   * - level's own logic
     - ``mahlab_rx``
     - 36
     - 10
     - 0
     - 26
     - 0
     - 1
   * - total, ``mahlab_rx``
     - 
     - **4,961**
     - **1,068**
     - **44**
     - **3,849**
     - **0**
     - **13**
   * - both levels
     - 
     - **64,299**
     - **7,823**
     - **862**
     - **55,614**
     - **75**
     - **274**

.. list-table::
   :header-rows: 1
   :widths: 22 9 8 7 7 8 10 7

   * - ``tcm_dec`` part
     - instances
     - cells
     - flops
     - muxes
     - other logic
     - multipliers
     - adders
   * - ``tcm_state_unit``, 16 ``tcm_branch`` inside
     - 4
     - 20,047
     - 1,400
     - 57
     - 18,590
     - 64
     - 148
   * - ``tcm_dec``, own logic
     - 1
     - 10,739
     - 2,133
     - 31
     - 8,575
     - 0
     - 24
   * - ``tcm_traceback``
     - 1
     - 1,064
     - 219
     - 49
     - 796
     - 0
     - 8
   * - total, submodules kept
     - 
     - **31,850**
     - **3,752**
     - **137**
     - **27,961**
     - **64**
     - **180**
   * - ``tcm_dec`` in the flow netlist
     - 1
     - 31,557
     - 3,732
     - 165
     - 27,660
     - 64
     - 180

.. list-table::
   :header-rows: 1
   :widths: 20 12 12

   * - module
     - operand bits
     - multipliers
   * - ``ffe``
     - 13 x 9
     - 4
   * - ``ffe``
     - 13 x 8
     - 4
   * - ``snr_est``
     - 7 x 6
     - 1
   * - ``snr_est``
     - 6 x 6
     - 2
   * - ``tcm_branch``
     - 5 x 5
     - 32
   * - ``tcm_branch``
     - 4 x 4
     - 16
   * - ``tcm_state_unit``
     - 12 x 8
     - 16

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 10

   * - level
     - flow netlist
     - breakdown synthesis
     - difference
   * - ``rx_dsp``
     - 59,338
     - 59,641
     - +0.5%
   * - ``mahlab_rx``
     - 4,961
     - 4,961
     - +0.0%

Floorplan
=========

The outline is fixed at its size at RTL freeze, and both floorplan scripts
take it as set figures, so that a closure change to the netlist no longer
moves the die:

.. list-table::
   :header-rows: 1

   * - level
     - core (um)
     - die (um)
     - derivation
   * - ``rx_dsp``
     - 1,544.16 x 1,546.02
     - 1,559.52 x 1,561.14
     - 916,027 um2 of cells and 323,296 um2 of macros at 52% give a
       1,543.8 um square, rounded up to whole sites (0.48 um) and rows
       (3.78 um), with 7.68 and 7.56 um margins
   * - ``mahlab_rx``
     - 1,701.60 x 1,704.78
     - 2,425 x 2,425
     - the top's 101,256 um2 of cells at 52% around the partition, on whole
       sites and rows, with the 360 um pad ring on every side

The sign-off limits hold both outlines as goals on the die area: at most
2,450,000 um2 for ``rx_dsp`` and 5,900,000 um2 for ``mahlab_rx``. The partition sits in the middle
of the chip's core with a band of at least 60 um for the top's logic on
every side, and its pins face the top's units: ``smp_`` west, ``dec_``
east, ``reg_`` and ``clk`` north (``clk`` under ``core_clk``), ``bist_``,
``scan_`` and ``test_mode`` south.

Inside the partition the six macros stay unrotated (R0 or MX), so that the
Metal5 straps cross their upright supply pins, and are stacked from south
to north:

.. list-table::
   :header-rows: 1

   * - row
     - macro
     - orientation
     - pins face
   * - south edge
     - ``u_smp_lo``
     - MX
     - band A
   * - above band A
     - ``u_smp_hi``
     - R0
     - band A
   * - 2 um above it
     - ``u_coef_mid``
     - MX
     - band B
   * - above band B
     - ``u_coef_hi``
     - R0
     - band B
   * - 2 um above it
     - ``u_coef_lo``
     - MX
     - band C
   * - north edge
     - ``u_tb``
     - R0
     - band C

Bands A, B and C share the height that the macros leave in the ratio 25 :
45 : 30. The 64x64 macros are 784 um wide, about half the core.

Two changes came from the first routed runs:

- The stack stands in the middle of the core's width, not against the
  west edge. Over a macro only TopMetal1 runs north to south, and at the
  west edge the first global route (run r7) sent wires between bands
  around the stack's east end, up to 1.5 mm out of their way. Centred, the
  stack lets wires pass on either side: global-route setup went from -1.44
  ns to -0.89 ns with the same netlist.
- Back-to-back macros stand 2 um apart. Abutted, the tap cells' Metal2 at
  their edges broke M2.b (r5); 1 um apart, the NWells at their edges left
  too little PWell between them for NW.b1, which wants 1.8 um (r8).
