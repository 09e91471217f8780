--- a/rtl/fec_counters.sv
+++ b/rtl/fec_counters.sv
@@ -123,6 +123,7 @@
   for (genvar k = 0; k < COUNTERS; k++) begin : counter
     logic        count_clock;
     logic [31:0] count;
+    logic [32:0] count_sum;
 
     fec_clock_gate u_clock_gate (
       .clk       (clk),
@@ -131,11 +132,16 @@
       .gated_clk (count_clock)
     );
 
+    // stops at all ones
+    assign count_sum = {1'b0, count} + 33'(increment[k]);
+
     always_ff @(posedge count_clock)
       if (reset || counter_clear)
         count <= '0;
+      else if (count_sum[32])
+        count <= '1;
       else
-        count <= count + 32'(increment[k]);
+        count <= count_sum[31:0];
 
     assign core_value[k] = count;
   end
