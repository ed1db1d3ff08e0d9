--- a/rtl/rle_csr.sv
+++ b/rtl/rle_csr.sv
@@ -45,6 +45,8 @@
   localparam logic [5:0] WORD_COUNTER     = 6'h02;
   localparam logic [5:0] WORD_IRQ_ENABLE  = 6'h09;
   localparam logic [5:0] WORD_IRQ_STATUS  = 6'h0a;
+  localparam logic [5:0] WORD_STRIPE_BYTES = 6'h0b;
+  localparam int         LENGTHS = 4;
 
   localparam logic [1:0] RESP_OKAY   = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
@@ -91,10 +93,81 @@
     end
   end
 
+  // stripe length queue (clk)
+  // CONTROL.clear leaves the queue and the stripe in progress alone, so that a clear in
+  // mid-stripe never shortens a length.
+  logic [31:0] stripe_length;
+  logic [31:0] stripe_total;
+  logic [31:0] length_entry [LENGTHS];
+  logic [1:0]  length_head;
+  logic [1:0]  length_tail;
+  logic [2:0]  length_count;
+  logic [31:0] length_oldest;
+  logic        length_remove_lite;
+  logic        length_remove_seen;
+  logic        length_remove;
+  logic        length_pop;
+  logic        length_push;
+  logic        length_lost;
+  logic        lost_event;
+  logic        lost_hold;
+
+  // The upper 26 bits take the carry of a six-bit add by selecting their own increment, which
+  // is kept in a register, so that no long carry follows the byte count or the length.
+  logic [6:0]  stripe_low;
+  logic [25:0] stripe_high_plus_one;
+
+  assign stripe_low   = {1'b0, stripe_length[5:0]} + {1'b0, stat_bytes};
+  assign stripe_total = {stripe_low[6] ? stripe_high_plus_one : stripe_length[31:6], stripe_low[5:0]};
+  assign length_tail   = length_head + length_count[1:0];
+  assign length_remove = length_remove_lite && !length_remove_seen;
+  assign length_pop    = length_remove && length_count != 3'd0;
+  assign length_push   = stat_stripe && (length_count != 3'(LENGTHS) || length_pop);
+  assign length_lost   = stat_stripe && length_count == 3'(LENGTHS) && !length_pop;
+  assign length_oldest = length_count == 3'd0 ? 32'd0 : length_entry[length_head];
+
+  always_ff @(posedge clk) begin
+    if (!core_rst_n || stat_stripe) begin
+      stripe_length        <= 32'd0;
+      stripe_high_plus_one <= 26'd1;
+    end else begin
+      stripe_length <= stripe_total;
+      if (stripe_low[6]) begin
+        stripe_high_plus_one <= stripe_high_plus_one + 26'd1;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (length_push) begin
+      length_entry[length_tail] <= stripe_total;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!core_rst_n) begin
+      length_head        <= 2'd0;
+      length_count       <= 3'd0;
+      length_remove_seen <= 1'b0;
+      lost_event         <= 1'b0;
+      lost_hold          <= 1'b0;
+    end else begin
+      if (length_pop) begin
+        length_head <= length_head + 2'd1;
+      end
+      length_count       <= length_count + 3'(length_push) - 3'(length_pop);
+      length_remove_seen <= length_remove_lite;
+      lost_event         <= length_lost;
+      lost_hold          <= length_lost || lost_event;
+    end
+  end
+
   // snapshots and status (clk_lite)
   logic [31:0] snapshot [COUNTERS];
   logic        status_busy;
   logic        status_core_reset;
+  logic [31:0] length_snapshot;
+  logic [2:0]  count_snapshot;
 
   always_ff @(posedge clk_lite) begin
     if (!lite_rst_n) begin
@@ -103,12 +176,16 @@
       end
       status_busy       <= 1'b0;
       status_core_reset <= 1'b0;
+      length_snapshot   <= 32'd0;
+      count_snapshot    <= 3'd0;
     end else begin
       for (int i = 0; i < COUNTERS; i++) begin
         snapshot[i] <= counter[i];
       end
       status_busy       <= core_busy;
       status_core_reset <= !core_rst_n;
+      length_snapshot   <= length_oldest;
+      count_snapshot    <= length_count;
     end
   end
 
@@ -138,38 +215,40 @@
       s_axil_bresp  <= RESP_OKAY;
     end else if (write_fire) begin
       s_axil_bvalid <= 1'b1;
-      s_axil_bresp  <= write_word > WORD_IRQ_STATUS ? RESP_SLVERR : RESP_OKAY;
+      s_axil_bresp  <= write_word > WORD_STRIPE_BYTES ? RESP_SLVERR : RESP_OKAY;
     end else if (s_axil_bready) begin
       s_axil_bvalid <= 1'b0;
     end
   end
 
   // control and interrupt registers
-  logic [1:0] irq_enable;
-  logic [1:0] irq_status;
-  logic [1:0] irq_clear;
+  logic [2:0] irq_enable;
+  logic [2:0] irq_status;
+  logic [2:0] irq_clear;
 
-  assign irq_clear = (write_fire && write_low && write_word == WORD_IRQ_STATUS) ? s_axil_wdata[1:0] : 2'b00;
+  assign irq_clear = (write_fire && write_low && write_word == WORD_IRQ_STATUS) ? s_axil_wdata[2:0] : 3'b000;
 
   always_ff @(posedge clk_lite) begin
     if (!lite_rst_n) begin
       ctl_enable <= 1'b0;
       ctl_signed <= 1'b1;
       ctl_clear  <= 1'b0;
-      irq_enable <= 2'b00;
-      irq_status <= 2'b00;
+      irq_enable <= 3'b000;
+      irq_status <= 3'b000;
       irq        <= 1'b0;
+      length_remove_lite <= 1'b0;
     end else begin
       ctl_clear <= 1'b0;
+      length_remove_lite <= write_fire && write_low && write_word == WORD_STRIPE_BYTES;
       if (write_fire && write_low && write_word == WORD_CONTROL) begin
         ctl_enable <= s_axil_wdata[0];
         ctl_signed <= s_axil_wdata[1];
         ctl_clear  <= s_axil_wdata[2];
       end
       if (write_fire && write_low && write_word == WORD_IRQ_ENABLE) begin
-        irq_enable <= s_axil_wdata[1:0];
+        irq_enable <= s_axil_wdata[2:0];
       end
-      irq_status <= (irq_status & ~irq_clear) | {error_hold, stripe_hold};
+      irq_status <= (irq_status & ~irq_clear) | {lost_hold, error_hold, stripe_hold};
       irq        <= |(irq_status & irq_enable);
     end
   end
@@ -194,9 +273,10 @@
     read_data = 32'd0;
     case (read_word)
       WORD_CONTROL:    read_data = {30'd0, ctl_signed, ctl_enable};
-      WORD_STATUS:     read_data = {25'd0, 3'(LANES), 2'd0, status_core_reset, status_busy};
-      WORD_IRQ_ENABLE: read_data = {30'd0, irq_enable};
-      WORD_IRQ_STATUS: read_data = {30'd0, irq_status};
+      WORD_STATUS:     read_data = {21'd0, count_snapshot, 1'b0, 3'(LANES), 2'd0, status_core_reset, status_busy};
+      WORD_IRQ_ENABLE: read_data = {29'd0, irq_enable};
+      WORD_IRQ_STATUS: read_data = {29'd0, irq_status};
+      WORD_STRIPE_BYTES: read_data = length_snapshot;
       default: begin
         if (read_word >= WORD_COUNTER && read_word < WORD_IRQ_ENABLE) begin
           read_data = snapshot[3'(read_word - WORD_COUNTER)];
@@ -213,7 +293,7 @@
     end else if (read_fire) begin
       s_axil_rvalid <= 1'b1;
       s_axil_rdata  <= read_data;
-      s_axil_rresp  <= read_word > WORD_IRQ_STATUS ? RESP_SLVERR : RESP_OKAY;
+      s_axil_rresp  <= read_word > WORD_STRIPE_BYTES ? RESP_SLVERR : RESP_OKAY;
     end else if (s_axil_rready) begin
       s_axil_rvalid <= 1'b0;
     end
