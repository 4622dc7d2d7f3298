====================
Unit interfaces
====================

These are the internal interfaces that more than one unit relies on. Port
names are as in the RTL. All units of the partition run on ``clk`` with the
active-low asynchronous reset ``rst_n`` and take ``test_mode`` for the test
enable of their clock gates.

Wrappers
========

.. list-table::
   :header-rows: 1

   * - wrapper
     - ports
     - behaviour
   * - ``clk_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
     - kit cell ``sg13g2_slgcp_1``; the clock passes while ``enable`` or
       ``test_enable`` is high, latched while ``clk`` is low
   * - ``clk_mux``
     - ``clk0``, ``clk1``, ``select``, ``clk_out``
     - kit cell ``sg13g2_mux2_2``; ``clk1`` when ``select`` is high. The
       select is static (``test_mode``)
   * - ``sync_2ff``
     - ``clk``, ``rst_n``, ``d``, ``q``
     - two flops, reset to 0; a reset synchronizer is a ``sync_2ff`` with
       ``d`` tied high
   * - ``sram_64x64``
     - ``clk``, ``men``, ``wen``, ``ren``, ``addr[5:0]``, ``wdata[63:0]``,
       ``rdata[63:0]``, ``bist_en``, ``bist_men``, ``bist_wen``,
       ``bist_ren``, ``bist_addr[5:0]``, ``bist_wdata[63:0]``
     - one RM_IHPSG13_1P_64x64_c2_bm_bist; ``A_BM``, ``A_BIST_BM`` and
       ``A_DLY`` tied high, ``A_BIST_CLK`` on ``clk``. ``rdata`` is the
       macro output registered once: a read presented in cycle c is on
       ``rdata`` in cycle c+2
   * - ``sram_256x48``
     - as ``sram_64x64`` with ``addr[7:0]`` and 48-bit data
     - one RM_IHPSG13_1P_256x48_c2_bm_bist, same rules

Trellis decoder and SNR estimator
=================================

``tcm_dec``:

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - function
   * - ``y_valid``, ``y_pair[1:0]``, ``y[15:0]``
     - in
     - one FFE output of a pair (signed), at most one every 12 cycles per
       pair and one per cycle in all
   * - ``pair_clear[3:0]``
     - in
     - one-cycle pulse per pair: clear its path metrics and noise history,
       and restart its step count at the start of the ``u_tb`` quarter
       that it was writing; tracebacks that it requested still run
   * - ``pred[63:0]``
     - in
     - pair p's ``p1`` in bits 16p+7..16p and ``p2`` in 16p+15..16p+8
   * - ``err_valid``, ``err_pair[1:0]``, ``err[11:0]``
     - out
     - the error of each step (signed), one pulse per step, in step order
       per pair
   * - ``tb_men``, ``tb_wen``, ``tb_ren``, ``tb_addr[7:0]``,
       ``tb_wdata[47:0]``, ``tb_rdata[47:0]``
     - out, in
     - functional port of ``u_tb`` through ``sram_256x48``
   * - ``dec_valid``, ``dec_pair[1:0]``, ``dec_bits[4:0]``
     - out
     - decoded bursts, registered
   * - ``busy``
     - out
     - a step, traceback or burst is in flight

``snr_est``:

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - function
   * - ``err_valid``, ``err_pair[1:0]``, ``err[11:0]``
     - in
     - from ``tcm_dec``
   * - ``pair_clear[3:0]``
     - in
     - clear the pair's P
   * - ``snr_shift[3:0]``
     - in
     - ``SNR_SHIFT``
   * - ``noise[63:0]``
     - out
     - pair p's ``P[26:11]`` in bits 16p+15..16p
   * - ``busy``
     - out
     - an update is in flight
