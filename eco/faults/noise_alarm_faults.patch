Deliberate test faults, never for release. This patch applies on top of the noise alarm ECO's
copy and gives the alarm logic faults that the plusargs below turn on one at a time, so that the
bench's alarm checks can be seen to fail. With no fault plusarg the logic is the ECO's.

  +fault_compare_ge       the compare is >=, so a noise equal to the limit sets the bit
  +fault_clear_wins       a write-1 clear wins over a set in the same cycle
  +fault_any_pair         every pair is compared at any pair's update, enabled or not
  +fault_enable_ignored   the PAIR_EN term of the set is dropped
  +fault_clear_ignored    a write 1 clears nothing
  +fault_clear_wrong_bit  a write 1 to pair p's bit clears pair p+1's bit instead
  +fault_reset_alarm      the alarm bits keep their value through a reset
  +fault_reset_limit      NOISE_LIMIT keeps its value through a reset

diff -ruN a/rtl/dsp_regs.sv b/rtl/dsp_regs.sv
--- a/rtl/dsp_regs.sv	2026-12-27 11:33:37.607235736 +0000
+++ b/rtl/dsp_regs.sv	2026-12-27 11:33:37.813973213 +0000
@@ -92,6 +92,14 @@
     end
   end
 
+  // TEST FAULT
+  // With this plusarg NOISE_LIMIT keeps its value through a reset, a deliberate fault for the
+  // bench's own test.
+  bit fault_reset_limit;
+
+  initial
+    fault_reset_limit = $test$plusargs("fault_reset_limit");
+
   // CONTROL REGISTERS
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -102,7 +110,7 @@
       snr_shift    <= 4'd6;
       pred         <= '0;
       slip_clear   <= 1'b0;
-      noise_limit  <= 16'hFFFF;
+      noise_limit  <= fault_reset_limit ? noise_limit : 16'hFFFF;
       noise_clear  <= '0;
     end else begin
       slip_clear <= write && selected[ADDR_DSP_STATUS] && reg_wdata[0];
diff -ruN a/rtl/rx_dsp.sv b/rtl/rx_dsp.sv
--- a/rtl/rx_dsp.sv	2026-12-27 11:33:37.607838389 +0000
+++ b/rtl/rx_dsp.sv	2026-12-27 11:33:37.813633125 +0000
@@ -522,18 +522,56 @@
   logic [3:0] noise_updated;
   logic [3:0] noise_above;
 
+  // TEST FAULTS
+  // Each plusarg turns on one deliberate fault, so that the bench's alarm checks can be seen to
+  // fail. The any-pair fault compares every pair at any update, because the enable term alone
+  // differs only for an update in flight at a disable.
+  bit         fault_compare_ge;
+  bit         fault_clear_wins;
+  bit         fault_any_pair;
+  bit         fault_enable_ignored;
+  bit         fault_clear_ignored;
+  bit         fault_clear_wrong_bit;
+  bit         fault_reset_alarm;
+  logic [3:0] fault_updated;
+  logic [3:0] fault_enable;
+  logic [3:0] fault_clear;
+  logic [3:0] fault_set;
+
+  initial begin
+    fault_compare_ge      = $test$plusargs("fault_compare_ge");
+    fault_clear_wins      = $test$plusargs("fault_clear_wins");
+    fault_any_pair        = $test$plusargs("fault_any_pair");
+    fault_enable_ignored  = $test$plusargs("fault_enable_ignored");
+    fault_clear_ignored   = $test$plusargs("fault_clear_ignored");
+    fault_clear_wrong_bit = $test$plusargs("fault_clear_wrong_bit");
+    fault_reset_alarm     = $test$plusargs("fault_reset_alarm");
+  end
+
   always_comb begin
     for (int p = 0; p < 4; p++)
-      noise_above[p] = noise[16*p +: 16] > noise_limit;
+      noise_above[p] = fault_compare_ge ? noise[16*p +: 16] >= noise_limit : noise[16*p +: 16] > noise_limit;
+    fault_updated = fault_any_pair ? {4{|noise_updated}} : noise_updated;
+    fault_enable = (fault_any_pair || fault_enable_ignored) ? 4'hF : pair_enable;
+    if (fault_clear_ignored)
+      fault_clear = '0;
+    else if (fault_clear_wrong_bit)
+      fault_clear = {noise_clear[2:0], noise_clear[3]};
+    else
+      fault_clear = noise_clear;
+    fault_set = fault_updated & fault_enable & noise_above;
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       noise_updated <= '0;
-      noise_alarm   <= '0;
+      noise_alarm   <= fault_reset_alarm ? noise_alarm : '0;
     end else begin
       noise_updated <= noise_update;
-      noise_alarm   <= (noise_updated & pair_enable & noise_above) | (noise_alarm & ~noise_clear);
+      if (fault_clear_wins)
+        noise_alarm <= (fault_set | noise_alarm) & ~fault_clear;
+      else
+        noise_alarm <= fault_set | (noise_alarm & ~fault_clear);
     end
   end
 
