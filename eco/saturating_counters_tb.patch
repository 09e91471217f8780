--- a/tests/registers/tb_registers.sv
+++ b/tests/registers/tb_registers.sv
@@ -201,6 +201,7 @@
 
   // The reference takes the clear and capture strobes from the design and
   // predicts every counter value cycle by cycle from the applied traffic.
+  // A counter stops at all ones.
   logic [31:0] model [8];
   logic [31:0] model_snapshot [8];
   logic [2:0]  model_increment [7];
@@ -240,7 +241,10 @@
       model_load_peak  = '0;
     end else begin
       for (int k = 0; k < 7; k++)
-        model[k] = model[k] + 32'(model_increment[k]);
+        if (32'(model_increment[k]) > 32'hFFFF_FFFF - model[k])
+          model[k] = 32'hFFFF_FFFF;
+        else
+          model[k] = model[k] + 32'(model_increment[k]);
       if (model_store_level > model_store_peak)
         model_store_peak = model_store_level;
       if (model_load_level > model_load_peak)
@@ -478,6 +482,56 @@
     hclk_cycles(30);
   endtask
 
+  // SATURATION TASKS
+
+  // Deposits a value into a counter and into the reference. Called at a
+  // falling edge of clk, half a cycle from any edge of the counter's gated
+  // clock. The gate opens only on an increment, a clear or a reset, so the
+  // value stays until the next rising edge that one of them opens, and that
+  // edge starts from it.
+  task automatic deposit_count(input int index, input logic [31:0] value);
+    case (index)
+      0: u_counters.counter[0].count = value;
+      1: u_counters.counter[1].count = value;
+      2: u_counters.counter[2].count = value;
+      3: u_counters.counter[3].count = value;
+      4: u_counters.counter[4].count = value;
+      5: u_counters.counter[5].count = value;
+      6: u_counters.counter[6].count = value;
+      default: check(1'b0, $sformatf("no counter %0d", index));
+    endcase
+    model[index] = value;
+  endtask
+
+  // Deposits an increment for the next rising edge of clk into the design
+  // and into the reference. Called at a falling edge of clk with no traffic:
+  // that edge loads the next increment from the ports, which is zero.
+  // BLOCKS_IN, BLOCKS_DROPPED, BLOCKS_OUT and STALLS take at most 1 a cycle
+  // from their ports, so every counter gets its increments this way.
+  task automatic deposit_increment(input int index, input logic [2:0] amount);
+    u_counters.increment[index] = amount;
+    model_increment[index]      = amount;
+  endtask
+
+  // Reads a counter and compares it with the value given and the reference.
+  task automatic expect_counter(input int index, input logic [31:0] value);
+    logic [31:0] data;
+    read_register(BLOCKS_IN + 12'(4 * index), data);
+    check(data == value && data == result_expect[0],
+          $sformatf("counter %0d reads 0x%08h, expected 0x%08h, reference 0x%08h",
+                    index, data, value, result_expect[0]));
+  endtask
+
+  // One increment from a deposited value, read back.
+  task automatic saturation_case(input int index, input logic [31:0] start, input logic [2:0] amount,
+                                 input logic [31:0] value);
+    @(negedge clk);
+    deposit_count(index, start);
+    deposit_increment(index, amount);
+    clk_cycles(2);
+    expect_counter(index, value);
+  endtask
+
   // TESTS
 
   logic [31:0] data;
@@ -490,6 +544,7 @@
   int          seen_count;
   logic [17:0] control_outputs;
   int          status_seen;
+  int          saturated_collisions;
 
   initial begin
     int seed;
@@ -902,6 +957,73 @@
     ahb_hsel = 1'b0;
     expect_register(IRQ_MASK, 32'h0000_0006);
 
+    // SATURATION
+    // Increments of 1, 2 and 3 that reach or cross all ones end at all ones,
+    // smaller sums are kept.
+    for (int k = 0; k < 7; k++) begin
+      saturation_case(k, 32'hFFFF_FFFE, 3'd0, 32'hFFFF_FFFE);
+      saturation_case(k, 32'hFFFF_FFFD, 3'd1, 32'hFFFF_FFFE);
+      saturation_case(k, 32'hFFFF_FFFC, 3'd2, 32'hFFFF_FFFE);
+      saturation_case(k, 32'hFFFF_FFFE, 3'd1, 32'hFFFF_FFFF);
+      saturation_case(k, 32'hFFFF_FFFF, 3'd1, 32'hFFFF_FFFF);
+      saturation_case(k, 32'hFFFF_FFFD, 3'd2, 32'hFFFF_FFFF);
+      saturation_case(k, 32'hFFFF_FFFE, 3'd2, 32'hFFFF_FFFF);
+      saturation_case(k, 32'hFFFF_FFFC, 3'd3, 32'hFFFF_FFFF);
+      saturation_case(k, 32'hFFFF_FFFD, 3'd3, 32'hFFFF_FFFF);
+      saturation_case(k, 32'hFFFF_FFFE, 3'd3, 32'hFFFF_FFFF);
+      saturation_case(k, 32'hFFFF_FFFF, 3'd3, 32'hFFFF_FFFF);
+      saturation_case(k, 32'hFFFF_FFFB, 3'd3, 32'hFFFF_FFFE);
+      saturation_case(k, 32'h7FFF_FFFF, 3'd3, 32'h8000_0002);
+    end
+
+    // Traffic from the ports runs every counter into all ones.
+    @(negedge clk);
+    for (int k = 0; k < 7; k++)
+      deposit_count(k, 32'hFFFF_FFF8);
+    traffic       = 1'b1;
+    event_traffic = 1'b1;
+    clk_cycles(1000);
+    traffic       = 1'b0;
+    event_traffic = 1'b0;
+    settle();
+    for (int k = 0; k < 7; k++)
+      expect_counter(k, 32'hFFFF_FFFF);
+
+    // A clear at all ones.
+    @(negedge clk);
+    for (int k = 0; k < 7; k++)
+      deposit_count(k, 32'hFFFF_FFFF);
+    for (int k = 0; k < 7; k++)
+      expect_counter(k, 32'hFFFF_FFFF);
+    clears_before = clear_count;
+    write_register(CONTROL, 32'h0000_0003);
+    settle();
+    check(clear_count == clears_before + 1, "one clear at all ones");
+    for (int k = 0; k < 7; k++)
+      expect_counter(k, 32'd0);
+
+    // A clear meets an increment at all ones: the clear wins.
+    saturated_collisions = 0;
+    for (int amount = 1; amount <= 3; amount++) begin
+      fork
+        write_register(CONTROL, 32'h0000_0003);
+        begin
+          @(negedge clk);
+          while (!u_counters.counter_clear)
+            @(negedge clk);
+          for (int k = 0; k < 7; k++) begin
+            deposit_count(k, 32'hFFFF_FFFF);
+            deposit_increment(k, 3'(amount));
+          end
+          saturated_collisions++;
+        end
+      join
+      settle();
+      for (int k = 0; k < 7; k++)
+        expect_counter(k, 32'd0);
+    end
+    check(saturated_collisions == 3, "three clears met an increment at all ones");
+
     // SUMMARY
     settle();
     $display("%0d passed, %0d failed", passed, failed);
