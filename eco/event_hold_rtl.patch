--- a/rtl/rle_csr.sv
+++ b/rtl/rle_csr.sv
@@ -81,10 +81,11 @@
 
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
+      // an event taken before the reset keeps its second cycle, so a clk_lite edge samples it
       stripe_event <= 1'b0;
       error_event  <= 1'b0;
-      stripe_hold  <= 1'b0;
-      error_hold   <= 1'b0;
+      stripe_hold  <= stripe_event;
+      error_hold   <= error_event;
     end else begin
       stripe_event <= stat_stripe;
       error_event  <= stat_error;
@@ -150,7 +151,7 @@
       length_count       <= 3'd0;
       length_remove_seen <= 1'b0;
       lost_event         <= 1'b0;
-      lost_hold          <= 1'b0;
+      lost_hold          <= lost_event;
     end else begin
       if (length_pop) begin
         length_head <= length_head + 2'd1;
