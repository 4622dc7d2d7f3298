==============================================
Run r22: the two RTL repairs laid out again
==============================================

Run r22 laid out both levels again from synthesis, with the SPI slave's
repair of a transfer cut by ``rst_n`` and the decoder's repair of a pair
enabled again under a requested traceback. It ran in one build folder with
eight threads in every stage, on a new machine, so no database of release
1.2 was at hand for an ECO. Neither level closed setup, and no sign-off of
the layout was run.

What was run
============

.. list-table::
   :header-rows: 1

   * - step
     - outcome
   * - ``make gds`` on commit 0df324d's RTL
     - partition routed, 0 router markers, 0 overflow at global route
       (setup -0.627 ns there); the two ECO passes changed 389 and 24 cells
       and rerouted 999 and 101 nets
   * - partition finish after the second ECO pass
     - setup **-0.277 ns** at slow, one endpoint under 0.05 ns:
       ``u_ffe/g_lms[3].part_high[20]``, launched by the LMS operand
       registers of pair 3; hold +0.051 ns
   * - new load-split stage, five trials on the second pass's database
     - see below; the committed stage, in two rounds, ends at **-0.204
       ns**, hold +0.051 ns
   * - top, on the partition's views of each trial
     - the last finished top (on the SPI slave variant with the kit's
       set/reset flop, since replaced) reads setup **-0.270 ns**, from
       ``u_chip_regs/bist_busy_q`` into the gating check of the
       partition's root clock gate (release 1.2: +0.100 ns on the same
       kind of path), hold +0.317 ns

The path
========

The failing cone is the LMS update of pair 3 in ``u_ffe``: from
``g_lms[3].operand[8..14]`` through a row of ``xnor2_1`` and ``xor2_1``
cells, which have no larger size in the kit, into ``part_high[17..20]``.
Its cells lie up to 80 um apart. The worst stage was an ``xnor2_1``
(``u_ffe/_36542_``) driving 48 fF at 0.66 ns of slew, 0.62 ns of delay.
The ECO passes estimate such nets without parasitics (EST-0027) and their
rebuffering fails (RSZ-0075), so they read +0.003 ns where the extraction
reads -0.277 ns. The operand registers have over 3 ns to spare at their
D pins, and 0.16 to 0.26 ns of hold into other registers.

Trials of the load-split stage
==============================

Each trial ran from the second pass's database and was judged on the
finish stage's extraction (the flow's own report, slow corner).

.. list-table::
   :header-rows: 1

   * - trial
     - edits
     - setup after
   * - 1
     - side loads of ``_36542_`` to a buf_4 beside it
     - -0.275 ns, the next path through ``_36483_`` and ``_36514_``
   * - 2
     - six splits, also where the next stage was far or the side loads as
       short as the path
     - -0.421 ns (worse)
   * - 3
     - splits only with the next stage within 20 um and 0.15 ns of room;
       one launch register one tree stage earlier
     - -0.269 ns, now from ``operand[10]``
   * - 4
     - as 3, with 13 launch registers moved up to two stages, hold
       repaired after
     - -0.185 ns, from ``operand[12]``, whose leaf's parent net was full
   * - 5 (committed)
     - as 4, with buf_1 upsizing, repeaters where the next stage is far,
       a grandparent net where the parent is full, in two rounds
     - -0.220 ns after the first round, -0.204 ns after the second

What is open
============

- Setup at both levels. The partition needs a placement of the pair-3 LMS
  cone that keeps its weak cells together, or a restructured partial
  product there; moving launch clocks earlier is limited by 0.16 to 0.26
  ns of hold. The top's root gate enable follows the partition's views.
- No sign-off of the layout ran, and no own check but the flow's reports.
- The top's layout of this run was made from an SPI slave variant that
  the tree no longer holds; the partition's RTL is the tree's.

.. image:: rx_dsp_r22_routed.png
