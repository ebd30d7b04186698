--- a/rtl/ctu_regfile.sv
+++ b/rtl/ctu_regfile.sv
@@ -194,11 +194,12 @@
   end
 
   // APPLIED REGISTERS
-  // The applied registers keep their values for four cycles into an hclk
-  // reset. A domain that saw a toggle just before its copy of hrst rose may
-  // still be sampling them, and must never load the defaults.
+  // Review finding G3: the applied registers return to their defaults only
+  // in a reset of the whole unit, four cycles after the copies show both
+  // other domains in reset as well. hresetn alone keeps them, so that both
+  // domains and any later reload of one of them hold the same settings.
   // A shift register rather than a counter, so that it leaves an unknown
-  // start state within four cycles of reset in a four-state simulation.
+  // start state within four cycles in a four-state simulation.
   logic [3:0] reset_cycles;
   logic       applied_rst;
 
@@ -206,7 +207,7 @@
     if (!rst) begin
       reset_cycles <= '0;
     end else begin
-      reset_cycles <= {reset_cycles[2:0], 1'b1};
+      reset_cycles <= {reset_cycles[2:0], core_in_reset && adc_in_reset};
     end
   end
 
@@ -274,12 +275,15 @@
 
   // A domain in reset drops its part of an apply and is reloaded once it
   // leaves reset. A toggle never starts in the cycle that the applied
-  // registers change.
+  // registers change. Review finding G3: a part of an apply still crossing
+  // when hresetn is asserted, and a domain that is in reset during it, are
+  // sent the applied registers again once hresetn ends. The flag holds
+  // itself through the reset, since busy includes it.
   always_ff @(posedge clk) begin
     if (rst) begin
       core_apply_toggle <= 1'b0;
       core_send <= 1'b0;
-      core_reload <= 1'b0;
+      core_reload <= core_busy || core_in_reset;
     end else if (core_in_reset) begin
       core_apply_toggle <= 1'b0;
       core_send <= 1'b0;
@@ -297,7 +301,7 @@
     if (rst) begin
       adc_apply_toggle <= 1'b0;
       adc_send <= 1'b0;
-      adc_reload <= 1'b0;
+      adc_reload <= adc_busy || adc_in_reset;
     end else if (adc_in_reset) begin
       adc_apply_toggle <= 1'b0;
       adc_send <= 1'b0;
