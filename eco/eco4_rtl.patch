--- a/rtl/rle_csr.sv
+++ b/rtl/rle_csr.sv
@@ -47,6 +47,7 @@
   localparam logic [5:0] WORD_IRQ_STATUS  = 6'h0a;
   localparam logic [5:0] WORD_STRIPE_BYTES = 6'h0b;
   localparam logic [5:0] WORD_QUEUE_IRQ   = 6'h0c;
+  localparam logic [5:0] WORD_QUEUE_FULL_IRQ = 6'h0d;
   localparam int         LENGTHS = 4;
 
   localparam logic [1:0] RESP_OKAY   = 2'b00;
@@ -216,7 +217,7 @@
       s_axil_bresp  <= RESP_OKAY;
     end else if (write_fire) begin
       s_axil_bvalid <= 1'b1;
-      s_axil_bresp  <= write_word > WORD_QUEUE_IRQ ? RESP_SLVERR : RESP_OKAY;
+      s_axil_bresp  <= write_word > WORD_QUEUE_FULL_IRQ ? RESP_SLVERR : RESP_OKAY;
     end else if (s_axil_bready) begin
       s_axil_bvalid <= 1'b0;
     end
@@ -232,6 +233,23 @@
 
   assign queue_level = count_snapshot != 3'd0;
 
+  // queue-full interrupt: the snapshot holds 0 to 4, so bit 2 alone means full
+  logic       queue_full_irq_enable;
+  logic       queue_full_level;
+  logic       snapshot_check_armed;
+
+  assign queue_full_level = count_snapshot[2];
+
+  // The check is armed by the first reset. Until then a simulation that starts with the
+  // resets released holds an unknown snapshot, which the check would take as a failure.
+  always_ff @(posedge clk_lite) begin
+    if (!lite_rst_n) begin
+      snapshot_check_armed <= 1'b1;
+    end else if (snapshot_check_armed) begin
+      assert (count_snapshot <= 3'd4);
+    end
+  end
+
   assign irq_clear = (write_fire && write_low && write_word == WORD_IRQ_STATUS) ? s_axil_wdata[2:0] : 3'b000;
 
   always_ff @(posedge clk_lite) begin
@@ -242,6 +260,7 @@
       irq_enable <= 3'b000;
       irq_status <= 3'b000;
       queue_irq_enable <= 1'b0;
+      queue_full_irq_enable <= 1'b0;
       irq        <= 1'b0;
       length_remove_lite <= 1'b0;
     end else begin
@@ -258,8 +277,12 @@
       if (write_fire && write_low && write_word == WORD_QUEUE_IRQ) begin
         queue_irq_enable <= s_axil_wdata[0];
       end
+      if (write_fire && write_low && write_word == WORD_QUEUE_FULL_IRQ) begin
+        queue_full_irq_enable <= s_axil_wdata[0];
+      end
       irq_status <= (irq_status & ~irq_clear) | {lost_hold, error_hold, stripe_hold};
-      irq        <= |(irq_status & irq_enable) || (queue_level && queue_irq_enable);
+      irq        <= |(irq_status & irq_enable) || (queue_level && queue_irq_enable) ||
+                    (queue_full_level && queue_full_irq_enable);
     end
   end
 
@@ -288,6 +311,7 @@
       WORD_IRQ_STATUS: read_data = {29'd0, irq_status};
       WORD_STRIPE_BYTES: read_data = length_snapshot;
       WORD_QUEUE_IRQ:  read_data = {30'd0, queue_level, queue_irq_enable};
+      WORD_QUEUE_FULL_IRQ: read_data = {30'd0, queue_full_level, queue_full_irq_enable};
       default: begin
         if (read_word >= WORD_COUNTER && read_word < WORD_IRQ_ENABLE) begin
           read_data = snapshot[3'(read_word - WORD_COUNTER)];
@@ -304,7 +328,7 @@
     end else if (read_fire) begin
       s_axil_rvalid <= 1'b1;
       s_axil_rdata  <= read_data;
-      s_axil_rresp  <= read_word > WORD_QUEUE_IRQ ? RESP_SLVERR : RESP_OKAY;
+      s_axil_rresp  <= read_word > WORD_QUEUE_FULL_IRQ ? RESP_SLVERR : RESP_OKAY;
     end else if (s_axil_rready) begin
       s_axil_rvalid <= 1'b0;
     end
