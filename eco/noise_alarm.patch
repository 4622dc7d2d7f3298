diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst	2026-12-27 17:23:53.000000000 +0000
+++ b/doc/interface.rst	2026-12-27 18:15:29.747214064 +0000
@@ -147,8 +147,9 @@
    * - 0x02
      - ``STATUS``
      - R, W1C
-     - [0] ``FIFO_OVERFLOW`` (sticky, write 1 clears), [1] ``SLIP``
-       (partition's sticky slip bit), [2] ``BIST_DONE``, [3]
+     - [0] ``FIFO_OVERFLOW`` (sticky, write 1 clears), [1] ``DSP_IRQ``
+       (the partition's interrupt ``reg_irq``; ``DSP_STATUS`` holds the
+       cause), [2] ``BIST_DONE``, [3]
        ``BIST_FAIL``, [4] ``BIST_BUSY``, [5] ``BIST_REFUSED`` (sticky, write
        1 clears), [6] ``SPARE_IN`` (synchronized strap), [7] ``INIT_BUSY``
    * - 0x03
@@ -189,7 +190,13 @@
      - ``DSP_STATUS``
      - R, W1C
      - [0] ``SLIP`` (sticky, write 1 clears), [1] ``INIT_BUSY``,
-       [2] ``WINDOW_BUSY``
+       [2] ``WINDOW_BUSY``, [6:3] ``NOISE_ALARM`` of pairs 0 to 3 (sticky,
+       write 1 clears)
+   * - 0x2E
+     - ``NOISE_LIMIT``
+     - R/W
+     - [15:0] noise alarm limit, compared with ``SNR_NOISE`` (reset
+       0xFFFF)
    * - 0x30
      - ``COEF_SEL``
      - R/W
@@ -245,6 +252,30 @@
 
 After reset every coefficient and delay-line sample is zero.
 
+Noise alarms
+------------
+
+Firmware sets ``NOISE_LIMIT`` and enables ``IRQ_EN`` instead of polling
+``SNR_NOISE0`` to ``SNR_NOISE3``. Each time the SNR estimator updates the
+noise power of a pair that is enabled in ``PAIR_EN``, the new ``P[26:11]``
+(the value that the pair's ``SNR_NOISE`` reads) is compared with
+``NOISE_LIMIT``. If it is greater, the pair's ``NOISE_ALARM`` bit is set.
+A value equal to the limit sets nothing.
+
+- The bit is sticky. A write of 1 to it clears it, and with the noise still
+  above the limit the pair's next update sets it again (within a symbol in
+  traffic).
+- The compare runs only at an update, so a lower ``NOISE_LIMIT`` sets no
+  bit until the pair's next update. A disabled pair has no update that sets
+  its bit, its ``SNR_NOISE`` holds its last value, and its bit never sets.
+- ``rst_n`` and the soft reset clear the bits and return ``NOISE_LIMIT`` to
+  0xFFFF, the largest value, at which no bit can set.
+- ``reg_irq``, and so ``STATUS.DSP_IRQ`` and ``irq_n`` with ``IRQ_EN``, is
+  high while ``DSP_STATUS.SLIP`` or any ``NOISE_ALARM`` bit is set.
+
+A set and a write-1 clear of the same bit that meet in one cycle leave the
+bit set, so no event is lost.
+
 Held requests
 -------------
 
@@ -318,7 +349,9 @@
 ===============
 
 All partition ports are registered inside the partition and driven or
-sampled by registers at the top, on the partition's clock.
+sampled by registers at the top, on the partition's clock. The one
+exception is ``reg_irq``, an OR of five partition registers, which the top
+samples in a register.
 
 .. list-table::
    :header-rows: 1
@@ -381,7 +414,7 @@
      - request done, held until ``reg_req`` falls
    * - ``reg_irq``
      - out
-     - the partition's sticky ``SLIP`` bit
+     - high while ``DSP_STATUS.SLIP`` or any ``NOISE_ALARM`` bit is set
    * - ``bist_start``
      - in
      - BIST request, held until ``bist_busy`` rises
@@ -464,6 +497,15 @@
    * - ``rst_n`` and an SPI transfer
      - the transfer is lost; the first full transfer after release is
        executed
+   * - a noise update that sets ``NOISE_ALARM`` and a write 1 to clear the
+       same bit, in one cycle
+     - the bit stays set
+   * - a noise update and a ``NOISE_LIMIT`` write
+     - an update compared before the write takes effect uses the old limit;
+       no update is compared twice
+   * - pair disable and a noise update in flight
+     - the update still changes ``SNR_NOISE`` but sets no ``NOISE_ALARM``
+       bit once ``PAIR_EN`` has cleared the pair
    * - pair disable and a burst in flight
      - the burst and any traceback already requested complete; symbols
        decoded since the last traceback are dropped
diff -ruN a/doc/plan.rst b/doc/plan.rst
--- a/doc/plan.rst	2026-12-27 17:23:53.000000000 +0000
+++ b/doc/plan.rst	2026-12-27 18:15:29.747683874 +0000
@@ -23,7 +23,7 @@
 the outside world at its own clock. The hardened partition ``rx_dsp`` holds
 the whole core-clock datapath with all six SRAMs. The partition has one
 clock (``clk``) and one reset (``rst_n``), and every partition port is
-registered on both sides.
+registered on both sides, except that ``reg_irq`` is an OR of registers.
 
 .. list-table::
    :header-rows: 1
@@ -503,6 +503,15 @@
 once a symbol of the pair, with the error e of the trellis decoder. The
 register ``SNR_NOISE`` of the pair reads ``P[26:11]``.
 
+``snr_est`` marks each update with ``noise_update``. One cycle later, with
+the new P in place, ``rx_dsp`` compares ``P[26:11]`` of an enabled pair
+with ``NOISE_LIMIT`` and sets the pair's sticky ``NOISE_ALARM`` bit if it is
+greater. The alarm registers run on the partition's clock, not on the
+register unit's gated clock, because an update sets them with no register
+access in progress. A write-1 clear from ``dsp_regs`` in the same cycle as a
+set leaves the bit set. ``reg_irq`` is the OR of ``SLIP`` and the four
+alarm bits.
+
 Output formatter
 ================
 
diff -ruN a/doc/units.rst b/doc/units.rst
--- a/doc/units.rst	2026-12-27 17:23:53.000000000 +0000
+++ b/doc/units.rst	2026-12-27 18:15:29.748005137 +0000
@@ -97,6 +97,9 @@
    * - ``noise[63:0]``
      - out
      - pair p's ``P[26:11]`` in bits 16p+15..16p
+   * - ``noise_update[3:0]``
+     - out
+     - one cycle per update: pair p's P is written at the next edge
    * - ``busy``
      - out
      - an update is in flight
diff -ruN a/rtl/dsp_regs.sv b/rtl/dsp_regs.sv
--- a/rtl/dsp_regs.sv	2026-12-27 17:23:53.000000000 +0000
+++ b/rtl/dsp_regs.sv	2026-12-27 18:15:29.748240286 +0000
@@ -23,6 +23,9 @@
   input  logic                  slip_sticky,
   output logic                  slip_clear,
   input  logic                  init_active,
+  output logic [15:0]           noise_limit,
+  input  logic [3:0]            noise_alarm,
+  output logic [3:0]            noise_clear,
 
   output logic                  window_request,
   output logic [1:0]            window_operation,
@@ -43,6 +46,7 @@
   localparam int ADDR_SNR_NOISE  = 'h28;
   localparam int ADDR_SLIP_COUNT = 'h2c;
   localparam int ADDR_DSP_STATUS = 'h2d;
+  localparam int ADDR_NOISE_LIMIT = 'h2e;
   localparam int ADDR_COEF_SEL   = 'h30;
   localparam int ADDR_COEF_LO    = 'h31;
   localparam int ADDR_COEF_HI    = 'h32;
@@ -98,8 +102,11 @@
       snr_shift    <= 4'd6;
       pred         <= '0;
       slip_clear   <= 1'b0;
+      noise_limit  <= 16'hFFFF;
+      noise_clear  <= '0;
     end else begin
       slip_clear <= write && selected[ADDR_DSP_STATUS] && reg_wdata[0];
+      noise_clear <= {4{write && selected[ADDR_DSP_STATUS]}} & reg_wdata[6:3];
 
       if (write && selected[ADDR_PAIR_EN]) begin
         pair_enable <= reg_wdata[3:0];
@@ -113,6 +120,9 @@
       if (write && selected[ADDR_SNR_SHIFT]) begin
         snr_shift <= reg_wdata[3:0];
       end
+      if (write && selected[ADDR_NOISE_LIMIT]) begin
+        noise_limit <= reg_wdata;
+      end
       // Constant slices only: Yosys dropped the writes to PRED1 to PRED3
       // through a variable part-select on this register.
       for (int p = 0; p < 4; p++) begin
@@ -240,7 +250,8 @@
     read_value |= {16{selected[ADDR_LMS_SHIFT]}}  & {11'd0, lms_shift};
     read_value |= {16{selected[ADDR_SNR_SHIFT]}}  & {12'd0, snr_shift};
     read_value |= {16{selected[ADDR_SLIP_COUNT]}} & slip_count;
-    read_value |= {16{selected[ADDR_DSP_STATUS]}} & {13'd0, window_busy, init_active, slip_sticky};
+    read_value |= {16{selected[ADDR_DSP_STATUS]}} & {9'd0, noise_alarm, window_busy, init_active, slip_sticky};
+    read_value |= {16{selected[ADDR_NOISE_LIMIT]}} & noise_limit;
     read_value |= {16{selected[ADDR_COEF_SEL]}}   & {8'd0, coef_select};
     read_value |= {16{selected[ADDR_COEF_LO]}}    & coef_lane_value;
     read_value |= {16{selected[ADDR_COEF_HI]}}    & coef_lane_high;
diff -ruN a/rtl/rx_dsp.sv b/rtl/rx_dsp.sv
--- a/rtl/rx_dsp.sv	2026-12-27 17:23:53.000000000 +0000
+++ b/rtl/rx_dsp.sv	2026-12-27 18:15:29.748491316 +0000
@@ -99,6 +99,10 @@
   logic [3:0]  snr_shift;
   logic [63:0] pred;
   logic [63:0] noise;
+  logic [3:0]  noise_update;
+  logic [15:0] noise_limit;
+  logic [3:0]  noise_clear;
+  logic [3:0]  noise_alarm;
   logic [3:0]  pair_clear;
   logic [3:0]  pair_clear_dec;
   logic [3:0]  pair_clear_snr;
@@ -448,6 +452,7 @@
     .pair_clear (pair_clear_snr),
     .snr_shift  (snr_shift),
     .noise      (noise),
+    .noise_update (noise_update),
     .busy       (snr_busy)
   );
 
@@ -472,6 +477,9 @@
     .slip_sticky           (slip_sticky),
     .slip_clear            (slip_clear),
     .init_active           (init_active),
+    .noise_limit           (noise_limit),
+    .noise_alarm           (noise_alarm),
+    .noise_clear           (noise_clear),
     .window_request        (window_request),
     .window_operation      (window_operation),
     .window_coef_address   (window_coef_address),
@@ -505,9 +513,33 @@
     .tb_rdata       (tb_rdata)
   );
 
+  // NOISE ALARMS
+  // These flops run on the partition clock rather than the register gate's,
+  // because a noise update must set them with no register access open. The
+  // compare takes the pair's P one cycle after its update, and a set beats a
+  // write-1 clear in the same cycle.
+
+  logic [3:0] noise_updated;
+  logic [3:0] noise_above;
+
+  always_comb begin
+    for (int p = 0; p < 4; p++)
+      noise_above[p] = noise[16*p +: 16] > noise_limit;
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      noise_updated <= '0;
+      noise_alarm   <= '0;
+    end else begin
+      noise_updated <= noise_update;
+      noise_alarm   <= (noise_updated & pair_enable & noise_above) | (noise_alarm & ~noise_clear);
+    end
+  end
+
   // BOUNDARY OUTPUTS
 
-  assign reg_irq = slip_sticky;
+  assign reg_irq = slip_sticky || (|noise_alarm);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ruN a/rtl/snr_est.sv b/rtl/snr_est.sv
--- a/rtl/snr_est.sv	2026-12-27 17:23:53.000000000 +0000
+++ b/rtl/snr_est.sv	2026-12-27 18:15:29.748763306 +0000
@@ -8,6 +8,7 @@
   input  logic [3:0]  pair_clear,
   input  logic [3:0]  snr_shift,
   output logic [63:0] noise,
+  output logic [3:0]  noise_update,   // the pair's P is written at the next edge
   output logic        busy
 );
 
@@ -108,6 +109,11 @@
       noise[16*p +: 16] = power[p][26:11];
   end
 
+  always_comb begin
+    for (int p = 0; p < 4; p++)
+      noise_update[p] = stage_live[2] && update_pair == 2'(p);
+  end
+
   assign busy = stage_valid != '0;
 
 endmodule
diff -ruN a/tb/mahlab_rx_tb.sv b/tb/mahlab_rx_tb.sv
--- a/tb/mahlab_rx_tb.sv	2026-12-27 17:23:53.000000000 +0000
+++ b/tb/mahlab_rx_tb.sv	2026-12-27 18:15:46.652372805 +0000
@@ -15,6 +15,7 @@
   localparam logic [6:0] SNR_NOISE0  = 7'h28;
   localparam logic [6:0] SLIP_COUNT  = 7'h2C;
   localparam logic [6:0] DSP_STATUS  = 7'h2D;
+  localparam logic [6:0] NOISE_LIMIT = 7'h2E;
   localparam logic [6:0] COEF_SEL    = 7'h30;
   localparam logic [6:0] COEF_LO     = 7'h31;
   localparam logic [6:0] COEF_HI     = 7'h32;
@@ -35,6 +36,7 @@
 
   // DSP_STATUS bits
   localparam int WINDOW_BUSY = 2;
+  localparam logic [15:0] NOISE_ALARMS = 16'h0078;
 
   localparam real FE_NOMINAL   = 24.4140625;
   localparam real SPI_HALF     = 20.0;
@@ -1532,20 +1534,369 @@
       clear_status();
       run_case("short", 0.0, 0);
     end
+
+    test_noise_alarms();
+  endtask
+
+  // NOISE ALARMS
+  // The coefficients are zero after a reset, so y is zero and the decoder's error is -128 in every
+  // symbol. With SNR_SHIFT 2 the noise power of an enabled pair climbs from zero, passes 0x0040 in
+  // its third symbol and settles at 262141 within 20 symbols, where SNR_NOISE reads 0x007F.
+  localparam logic [15:0] SETTLED_NOISE = 16'h007F;
+  localparam real         SYMBOL_NS     = 390.625;
+  localparam int          SWEEP_STEPS   = 56;
+
+  task automatic expect_irq(input logic value, input string what);
+    if (irq_n !== value)
+      fail($sformatf("%s: irq_n is %b, expected %b", what, irq_n, value));
+  endtask
+
+  task automatic noise_alarm_start(input logic [3:0] pairs, input logic [15:0] limit);
+    soft_reset();
+    clear_status();
+    reg_write(CONTROL, 16'h0004);
+    reg_write(SNR_SHIFT, 16'd2);
+    reg_write(NOISE_LIMIT, limit);
+    reg_expect(DSP_STATUS, NOISE_ALARMS, 16'h0000, "NOISE_ALARM before any pair is enabled");
+    expect_irq(1'b1, "before any pair is enabled");
+    reg_write(PAIR_EN, {12'h000, pairs});
+    fe_random_samples = 1'b0;
+    fe_start(FE_FRAMES, 0.0);
+  endtask
+
+  task automatic test_noise_alarms();
+    monitor_arm(1'b0);
+
+    // Rise past the limit, with pairs 1 and 3 disabled while their words arrive
+    noise_alarm_start(4'b0101, 16'h0040);
+    #(30.0 * SYMBOL_NS);
+    reg_expect(DSP_STATUS, NOISE_ALARMS, 16'h0028, "NOISE_ALARM after the noise of pairs 0 and 2 rose past the limit");
+    expect_irq(1'b0, "noise of pairs 0 and 2 above the limit");
+    reg_expect(STATUS, 16'h0002, 16'h0002, "STATUS.DSP_IRQ with noise alarms set");
+    reg_expect(DSP_STATUS, 16'h0001, 16'h0000, "DSP_STATUS.SLIP with noise alarms set");
+    for (int p = 0; p < 4; p++)
+      reg_expect(SNR_NOISE0 + 7'(p), 16'hFFFF, (p % 2 == 0) ? SETTLED_NOISE : 16'h0000,
+                 $sformatf("settled SNR_NOISE of pair %0d", p));
+
+    // Equal to the limit
+    reg_write(NOISE_LIMIT, SETTLED_NOISE);
+    reg_write(DSP_STATUS, NOISE_ALARMS);
+    #(10.0 * SYMBOL_NS);
+    reg_expect(DSP_STATUS, NOISE_ALARMS, 16'h0000, "NOISE_ALARM with the noise equal to the limit");
+    expect_irq(1'b1, "after write 1 to clear with nothing else set");
+    reg_expect(STATUS, 16'h0002, 16'h0000, "STATUS.DSP_IRQ after the noise alarms were cleared");
+    reg_expect(SNR_NOISE0, 16'hFFFF, SETTLED_NOISE, "SNR_NOISE of pair 0 equal to the limit");
+
+    // One above the limit
+    reg_write(NOISE_LIMIT, SETTLED_NOISE - 16'd1);
+    #(3.0 * SYMBOL_NS);
+    reg_expect(DSP_STATUS, NOISE_ALARMS, 16'h0028, "NOISE_ALARM with the noise one above the limit");
+    expect_irq(1'b0, "noise one above the limit");
+
+    // Pair 2 disabled above the limit, then cleared: with no update it stays clear, even at limit 0
+    reg_write(PAIR_EN, 16'h0001);
+    reg_write(DSP_STATUS, NOISE_ALARMS);
+    #(10.0 * SYMBOL_NS);
+    reg_expect(DSP_STATUS, NOISE_ALARMS, 16'h0008, "NOISE_ALARM after pair 2 was disabled and cleared");
+    reg_write(NOISE_LIMIT, 16'h0000);
+    #(10.0 * SYMBOL_NS);
+    reg_expect(DSP_STATUS, NOISE_ALARMS, 16'h0008, "NOISE_ALARM of disabled pairs at limit 0");
+    reg_expect(SNR_NOISE0 + 7'd2, 16'hFFFF, SETTLED_NOISE, "SNR_NOISE of disabled pair 2");
+
+    clear_meets_set();
+    disable_meets_update();
+    noise_alarm_resets();
+    fe_stop();
+  endtask
+
+  // Pair 0's noise stays above the limit, so each of its updates sets the bit, and irq_n follows
+  // the bit a fixed number of cycles later. A write 1 to clear is swept in steps of one core cycle
+  // over a symbol from an irq_n fall. In each step irq_n must rise and fall again at the next
+  // update, except where the clear meets an update: there the set wins and irq_n never rises.
+  // The steps run a few past 52, in case the frame phase slips by a cycle during the sweep.
+  realtime irq_fall_time = 0.0;
+
+  always @(negedge irq_n)
+    irq_fall_time = $realtime;
+
+  task automatic clear_meets_set();
+    logic [15:0] unused;
+    realtime     start;
+    realtime     reference;
+    realtime     target;
+    int          high_cycles;
+    int          longest;
+    int          kept;
+    string       kept_steps;
+
+    clear_status();
+    reg_expect(STATUS, 16'h0001, 16'h0000, "FIFO_OVERFLOW before the clear sweep");
+    reg_expect(DSP_STATUS, 16'h0001, 16'h0000, "DSP_STATUS.SLIP before the clear sweep");
+    if (irq_n !== 1'b0) begin
+      fail($sformatf("irq_n is %b before the clear sweep, with pair 0 above the limit", irq_n));
+      return;
+    end
+
+    // First reference
+    start = $realtime;
+    reg_write(DSP_STATUS, 16'h0008);
+    while (irq_fall_time <= start && $realtime < start + 6.0 * SYMBOL_NS)
+      @(posedge core_clk);
+    if (irq_fall_time <= start) begin
+      fail("irq_n did not rise and fall again after write 1 to clear pair 0's bit");
+      return;
+    end
+    reference = irq_fall_time;
+
+    // Sweep
+    kept = 0;
+    longest = 0;
+    kept_steps = "";
+    for (int k = 0; k < SWEEP_STEPS; k++) begin
+      high_cycles = 0;
+      fork
+        spi_transfer(1'b0, DSP_STATUS, 16'h0008, unused, 0, 1'b0, 24);
+        begin
+          target = reference;
+          while (target < $realtime + 1000.0)
+            target += 52.0 * core_period;
+          #(target + real'(k) * core_period - $realtime);
+          spi_release = 1'b1;
+          repeat (104) begin
+            @(posedge core_clk);
+            if (irq_n === 1'b1)
+              high_cycles++;
+          end
+        end
+      join
+      if (irq_n !== 1'b0)
+        fail($sformatf("clear sweep step %0d: irq_n is %b two symbols after the clear", k, irq_n));
+      if (high_cycles == 0) begin
+        kept++;
+        kept_steps = {kept_steps, $sformatf(" %0d", k)};
+      end else begin
+        reference = irq_fall_time;
+      end
+      if (high_cycles > longest)
+        longest = high_cycles;
+    end
+    $display("clear sweep: irq_n stayed low in step(s)%s, longest high %0d cycles", kept_steps, longest);
+    if (kept == 0)
+      fail("clear sweep: irq_n rose in every step, so no set won over a clear in its cycle");
+    if (kept > 3)
+      fail($sformatf("clear sweep: irq_n stayed low in %0d steps, so a clear was lost", kept));
+    if (longest > 52)
+      fail($sformatf("clear sweep: irq_n high for %0d cycles after a clear", longest));
+    reg_expect(STATUS, 16'h0001, 16'h0000, "FIFO_OVERFLOW after the clear sweep");
+    reg_expect(DSP_STATUS, 16'h0001, 16'h0000, "DSP_STATUS.SLIP after the clear sweep");
+  endtask
+
+  // Pair 0's power restarts from zero at its enable, so after one update SNR_NOISE reads 0x0020,
+  // which sets the bit at limit 0. A disable is swept in steps of one core cycle up to that first
+  // update's set, timed from the first front-end edge. Where the disable lands with the update in
+  // flight, SNR_NOISE changes and the bit must stay clear. The sweep must also show steps on
+  // either side of that window, with no update and with the bit set.
+  localparam int DISABLE_STEPS = 96;
+
+  realtime irq_fall_delay = 0.0;
+
+  task automatic disable_step(input bit disable_pair, input realtime release_delay, output logic [15:0] noise,
+                              output logic [15:0] alarms);
+    logic [15:0] unused;
+    realtime     first_edge;
+
+    fe_stop();
+    reg_write(PAIR_EN, 16'h0000);
+    reg_write(DSP_STATUS, NOISE_ALARMS);
+    reg_write(PAIR_EN, 16'h0001);
+
+    // The held transfer reaches its last edge before the front end starts
+    fork
+      spi_transfer(1'b0, PAIR_EN, disable_pair ? 16'h0000 : 16'h0001, unused, 0, 1'b0, 24);
+      begin
+        #(1700.0);
+        fe_start(FE_FRAMES, 0.0);
+        @(posedge fe_clk);
+        first_edge = $realtime;
+        if (disable_pair) begin
+          #(release_delay);
+        end else begin
+          while (irq_fall_time <= first_edge && $realtime < first_edge + 20.0 * SYMBOL_NS)
+            @(posedge core_clk);
+        end
+        irq_fall_delay = irq_fall_time - first_edge;
+        spi_release = 1'b1;
+      end
+    join
+
+    #(4.0 * SYMBOL_NS);
+    fe_stop();
+    reg_read(SNR_NOISE0, noise);
+    reg_read(DSP_STATUS, alarms);
+    alarms &= NOISE_ALARMS;
+  endtask
+
+  task automatic disable_meets_update();
+    logic [15:0] noise;
+    logic [15:0] alarms;
+    realtime     settle;
+    realtime     release_delay;
+    int          early;
+    int          in_flight;
+    int          late;
+    string       in_flight_steps;
+
+    // Calibration with the pair left enabled
+    disable_step(1'b0, 0.0, noise, alarms);
+    settle = irq_fall_delay;
+    if (alarms != 16'h0008 || noise == 16'h0000 || settle <= 0.0) begin
+      fail($sformatf("disable sweep calibration: SNR_NOISE 0x%04h, NOISE_ALARM 0x%04h, irq_n fall %0.3f ns",
+                     noise, alarms, settle));
+      return;
+    end
+
+    early = 0;
+    in_flight = 0;
+    late = 0;
+    in_flight_steps = "";
+    for (int k = 0; k < DISABLE_STEPS; k++) begin
+      release_delay = settle - real'(DISABLE_STEPS - k) * core_period;
+      disable_step(1'b1, (release_delay > 0.0) ? release_delay : 0.0, noise, alarms);
+      if (noise == 16'h0000 && alarms != 16'h0000)
+        fail($sformatf("disable sweep step %0d: NOISE_ALARM 0x%04h with no noise update", k, alarms));
+      else if (noise == 16'h0000)
+        early++;
+      else if (alarms == 16'h0000) begin
+        in_flight++;
+        in_flight_steps = {in_flight_steps, $sformatf(" %0d", k)};
+      end else
+        late++;
+    end
+    $display("disable sweep: %0d steps with no update, update in flight in step(s)%s, %0d steps set",
+             early, in_flight_steps, late);
+    if (early == 0 || late == 0)
+      fail($sformatf("disable sweep: %0d steps with no update and %0d set, so the sweep missed the update",
+                     early, late));
+    if (in_flight == 0)
+      fail("disable sweep: no step changed SNR_NOISE with NOISE_ALARM clear, so an update in flight at a disable set its bit");
+
+    // Back to pair 0 above limit 0 in traffic
+    reg_expect(DSP_STATUS, 16'h0001, 16'h0000, "DSP_STATUS.SLIP after the disable sweep");
+    reg_write(PAIR_EN, 16'h0001);
+    fe_start(FE_FRAMES, 0.0);
+    #(3.0 * SYMBOL_NS);
+  endtask
+
+  // Every pair is enabled with its noise settled. Each value that a pair's SNR_NOISE reads is set as
+  // the limit, then one below it, and every pair's bit is judged against both, so an inverted bit of
+  // any pair's compared noise shows. The expected bits come from the values read, so the noise must
+  // hold still, which the last reads check.
+  task automatic limit_at_noise();
+    logic [15:0] noise_read [4];
+    logic [15:0] noise_after;
+    logic [15:0] limit;
+    logic [15:0] expected;
+    bit          repeated;
+
+    for (int p = 0; p < 4; p++)
+      reg_read(SNR_NOISE0 + 7'(p), noise_read[p]);
+
+    for (int p = 0; p < 4; p++) begin
+      repeated = 1'b0;
+      for (int q = 0; q < p; q++)
+        if (noise_read[q] == noise_read[p])
+          repeated = 1'b1;
+      if (repeated)
+        continue;
+
+      for (int below = 0; below < 2; below++) begin
+        if (below == 1 && noise_read[p] == 16'h0000)
+          continue;
+        limit = noise_read[p] - 16'(below);
+        reg_write(NOISE_LIMIT, limit);
+        reg_write(DSP_STATUS, NOISE_ALARMS);
+        #(3.0 * SYMBOL_NS);
+
+        expected = 16'h0000;
+        for (int q = 0; q < 4; q++)
+          expected[3 + q] = noise_read[q] > limit;
+        reg_expect(DSP_STATUS, NOISE_ALARMS, expected,
+                   $sformatf("NOISE_ALARM at limit 0x%04h, %s the SNR_NOISE of pair %0d", limit,
+                             (below == 1) ? "one below" : "equal to", p));
+        expect_irq(expected == 16'h0000, $sformatf("limit 0x%04h with every pair enabled", limit));
+      end
+    end
+
+    for (int p = 0; p < 4; p++) begin
+      reg_read(SNR_NOISE0 + 7'(p), noise_after);
+      if (noise_after !== noise_read[p])
+        fail($sformatf("SNR_NOISE of pair %0d moved from 0x%04h to 0x%04h during the limit checks", p,
+                       noise_read[p], noise_after));
+    end
+
+    // Back to the reset limit and clear, so that the next case sees its own sets
+    reg_write(NOISE_LIMIT, 16'hFFFF);
+    reg_write(DSP_STATUS, NOISE_ALARMS);
+    core_wait(8);
+    reg_expect(DSP_STATUS, NOISE_ALARMS, 16'h0000, "NOISE_ALARM after the limit checks were cleared");
+  endtask
+
+  // Both resets in traffic clear the bits and return NOISE_LIMIT to 0xFFFF, and the first read
+  // after each shows it.
+  task automatic noise_alarm_resets();
+    reg_expect(DSP_STATUS, NOISE_ALARMS, 16'h0008, "NOISE_ALARM before the soft reset");
+    reg_write(CONTROL, 16'h0005);
+    poll_status(CONTROL, 0, 1'b0, 5000.0, "soft reset with a noise alarm set");
+    reg_expect(NOISE_LIMIT, 16'hFFFF, 16'hFFFF, "first partition read after a soft reset in traffic");
+    reg_expect(DSP_STATUS, NOISE_ALARMS, 16'h0000, "NOISE_ALARM after a soft reset in traffic");
+    expect_irq(1'b1, "after a soft reset in traffic");
+
+    // At the reset limit the settled noise never sets a bit. The frames restart from a frame start
+    // after the enable, so that no pair begins half-filled and slips.
+    fe_stop();
+    reg_write(SNR_SHIFT, 16'd2);
+    reg_write(PAIR_EN, 16'h000F);
+    fe_start(FE_FRAMES, 0.0);
+    #(30.0 * SYMBOL_NS);
+    reg_expect(SNR_NOISE0 + 7'd3, 16'hFFFF, SETTLED_NOISE, "settled SNR_NOISE of pair 3 after the soft reset");
+    reg_expect(DSP_STATUS, NOISE_ALARMS, 16'h0000, "NOISE_ALARM at limit 0xFFFF");
+    expect_irq(1'b1, "every pair enabled at limit 0xFFFF");
+    limit_at_noise();
+
+    reg_write(NOISE_LIMIT, 16'h0000);
+    #(3.0 * SYMBOL_NS);
+    reg_expect(DSP_STATUS, NOISE_ALARMS, NOISE_ALARMS, "NOISE_ALARM of every pair at limit 0");
+    expect_irq(1'b0, "every pair above limit 0");
+
+    fork
+      pad_reset(1.5);
+      begin
+        logic [15:0] data;
+        wait (rst_n === 1'b0);
+        wait (rst_n === 1'b1);
+        reg_read(NOISE_LIMIT, data);
+        expect_word(NOISE_LIMIT, data, 16'hFFFF, "first read after rst_n in traffic");
+      end
+    join
+    reg_expect(DSP_STATUS, NOISE_ALARMS, 16'h0000, "NOISE_ALARM after rst_n in traffic");
+    reg_write(CONTROL, 16'h0004);
+    core_wait(8);
+    expect_irq(1'b1, "IRQ_EN set after rst_n in traffic");
+    reg_write(CONTROL, 16'h0000);
   endtask
 
   // SPI
   task automatic test_spi();
     logic [15:0] data;
-    logic [6:0]  writable [13];
-    logic [15:0] masks [13];
+    logic [6:0]  writable [14];
+    logic [15:0] masks [14];
     logic [15:0] pattern;
     logic [23:0] staged [8];
 
     writable = '{CONTROL, PAIR_EN, ADAPT_EN, LMS_SHIFT, SNR_SHIFT, PRED0, PRED0 + 7'd1, PRED0 + 7'd2,
-                 PRED0 + 7'd3, COEF_SEL, COEF_LO, COEF_HI, SMP_SEL};
+                 PRED0 + 7'd3, COEF_SEL, COEF_LO, COEF_HI, SMP_SEL, NOISE_LIMIT};
     masks = '{16'h0004, 16'h000F, 16'h000F, 16'h001F, 16'h000F, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF,
-              16'h00FF, 16'hFFFF, 16'h00FF, 16'h01FF};
+              16'h00FF, 16'hFFFF, 16'h00FF, 16'h01FF, 16'hFFFF};
 
     rst_n = 1'b0;
     scan_en = 1'b0;
@@ -1585,7 +1936,8 @@
       reg_expect(SNR_NOISE0 + 7'(p), 16'hFFFF, 16'h0000, "SNR_NOISE reset value");
     end
     reg_expect(SLIP_COUNT, 16'hFFFF, 16'h0000, "SLIP_COUNT reset value");
-    reg_expect(DSP_STATUS, 16'h0005, 16'h0000, "DSP_STATUS reset value");
+    reg_expect(DSP_STATUS, 16'h007D, 16'h0000, "DSP_STATUS reset value");
+    reg_expect(NOISE_LIMIT, 16'hFFFF, 16'hFFFF, "NOISE_LIMIT reset value");
     spare_in = 1'b0;
     #100.0;
     reg_expect(STATUS, 16'h0040, 16'h0000, "STATUS.SPARE_IN with the strap low");
@@ -1599,10 +1951,10 @@
     reg_expect(7'h7F, 16'hFFFF, 16'h0000, "unmapped address 0x7F");
 
     // Unassigned partition addresses and read-only registers
-    reg_write(7'h2E, 16'hFFFF);
+    reg_write(7'h2F, 16'hFFFF);
     reg_write(7'h36, 16'hFFFF);
     reg_write(7'h3F, 16'hFFFF);
-    reg_expect(7'h2E, 16'hFFFF, 16'h0000, "unassigned partition address 0x2E");
+    reg_expect(7'h2F, 16'hFFFF, 16'h0000, "unassigned partition address 0x2F");
     reg_expect(7'h36, 16'hFFFF, 16'h0000, "unassigned partition address 0x36");
     reg_expect(7'h3F, 16'hFFFF, 16'h0000, "unassigned partition address 0x3F");
     reg_write(CHIP_ID, 16'h0000);
@@ -1616,7 +1968,7 @@
 
     // Every writable register, with two complementary patterns, all pairs idle
     for (int round = 0; round < 2; round++) begin
-      for (int r = 0; r < 13; r++) begin
+      for (int r = 0; r < 14; r++) begin
         pattern = (round == 0) ? 16'hA5C3 : 16'h5A3C;
         if (writable[r] == CONTROL)
           pattern = (round == 0) ? 16'h0004 : 16'h0000;
@@ -1630,6 +1982,11 @@
       reg_write(PAIR_EN, 16'h0000);
     end
 
+    // Write 1 to every DSP_STATUS bit with no alarm set
+    reg_write(DSP_STATUS, 16'hFFFF);
+    reg_expect(DSP_STATUS, 16'h007F, 16'h0000, "DSP_STATUS after write 1 to every bit");
+    reg_expect(NOISE_LIMIT, 16'hFFFF, 16'h5A3C, "NOISE_LIMIT after a write to DSP_STATUS");
+
     // Staging word lane by lane
     for (int l = 0; l < lanes; l++) begin
       staged[l] = 24'($urandom);
@@ -1692,10 +2049,12 @@
 
     // First transfer after a soft reset; chip registers survive it. Every
     // CONTROL write sets IRQ_EN from bit 2, so the soft reset keeps it set.
+    reg_write(NOISE_LIMIT, 16'h1234);
     reg_write(CONTROL, 16'h0004);
     reg_write(CONTROL, 16'h0005);
     poll_status(CONTROL, 0, 1'b0, 5000.0, "soft reset end");
     reg_expect(STATUS, 16'h0080, 16'h0000, "STATUS.INIT_BUSY after a soft reset, no partition access since");
+    reg_expect(NOISE_LIMIT, 16'hFFFF, 16'hFFFF, "first read after a soft reset: NOISE_LIMIT");
     reg_write(SNR_SHIFT, 16'h0009);
     reg_expect(SNR_SHIFT, 16'h000F, 16'h0009, "first write after a soft reset");
     reg_expect(LMS_SHIFT, 16'h001F, 16'd16, "LMS_SHIFT cleared by the soft reset");
@@ -1703,6 +2062,7 @@
     reg_write(CONTROL, 16'h0000);
 
     // rst_n in the middle of a transfer loses it
+    reg_write(NOISE_LIMIT, 16'h4321);
     fork
       spi_transfer(1'b0, ADAPT_EN, 16'h000A, data, 0, 1'b0, 0);
       begin
@@ -1711,6 +2071,7 @@
         pad_reset(4.0);
       end
     join
+    reg_expect(NOISE_LIMIT, 16'hFFFF, 16'hFFFF, "first read after rst_n: NOISE_LIMIT");
     reg_expect(ADAPT_EN, 16'h000F, 16'h0000, "write cut by rst_n");
     reg_write(ADAPT_EN, 16'h0006);
     reg_expect(ADAPT_EN, 16'h000F, 16'h0006, "write after a transfer cut by rst_n");
