--- a/tb/rle_slice_tb.sv
+++ b/tb/rle_slice_tb.sv
@@ -1043,8 +1043,9 @@
 
   // interrupt model
   // The interrupt registers are kept from the ports and the queue model by the interface's rules. An event
-  // at clk edge E sets its IRQ_STATUS bit at the first clk_lite edge from E + 2, unless rst_n is sampled low
-  // at a clk edge from E - 1 up to the one before that edge. irq sampled at clk_lite edge L was set at L - 2.
+  // at clk edge E, the edge of its transfer, sets its IRQ_STATUS bit at the first clk_lite edge from E + 2,
+  // unless E samples rst_n low, so that the reset discards the transfer. irq sampled at clk_lite edge L was set
+  // at L - 2.
   bit          core_run_history [HISTORY];
   logic [2:0]  model_irq_enable = 3'b000;
   logic [2:0]  model_irq_status = 3'b000;
@@ -1076,14 +1077,9 @@
 
   function automatic logic [2:0] status_sets(longint at);
     logic [2:0] sets;
-    bit kept;
     sets = 3'b000;
     for (longint event_edge = at - 3; event_edge <= at - 2; event_edge++) begin
-      kept = 1'b1;
-      for (longint sample = event_edge - 1; sample <= at - 2; sample++) begin
-        kept = kept && core_run_history[int'(sample % HISTORY)];
-      end
-      if (kept) begin
+      if (core_run_history[int'(event_edge % HISTORY)]) begin
         sets = sets | event_history[int'(event_edge % HISTORY)];
       end
     end
