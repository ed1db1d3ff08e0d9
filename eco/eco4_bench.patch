--- a/tb/rle_slice_tb.sv
+++ b/tb/rle_slice_tb.sv
@@ -12,6 +12,7 @@
   localparam logic [7:0] IRQ_STATUS        = 8'h28;
   localparam logic [7:0] STRIPE_BYTES      = 8'h2C;
   localparam logic [7:0] QUEUE_IRQ         = 8'h30;
+  localparam logic [7:0] QUEUE_FULL_IRQ    = 8'h34;
   localparam logic [1:0] OKAY   = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
@@ -1053,16 +1054,28 @@
   bit          model_lite_run = 1'b0;
   logic        model_irq = 1'b0;
   bit          model_queue_term = 1'b0;
+  bit          model_full_enable = 1'b0;
+  bit          model_full_level = 1'b0;
+  bit          model_full_term = 1'b0;
   logic [2:0]  irq_enable_history [HISTORY];
   logic [2:0]  irq_status_history [HISTORY];
   bit          queue_enable_history [HISTORY];
   bit          level_history [HISTORY];
+  bit          full_enable_history [HISTORY];
+  bit          full_level_history [HISTORY];
   bit          level_wanted = 1'b0;
+  bit          full_wanted = 1'b0;
   int          irq_edges = 0;
   int          irq_high_edges = 0;
   int          queue_term_edges = 0;
   int          irq_register_reads = 0;
   int          queue_irq_reads = 0;
+  int          full_term_edges = 0;
+  int          full_irq_reads = 0;
+  bit          full_held_phase = 1'b0;
+  int          full_held_reads = 0;
+  int          full_held_sets = 0;
+  int          full_held_clears = 0;
 
   always @(posedge clk) begin
     int slot;
@@ -1102,16 +1115,20 @@
     irq_status_history[slot] = model_irq_status;
     queue_enable_history[slot] = model_queue_enable;
     level_history[slot] = model_level;
+    full_enable_history[slot] = model_full_enable;
+    full_level_history[slot] = model_full_level;
 
     if (checks_on) begin
       if (irq !== model_irq) begin
-        fail($sformatf("irq is %b at clk edge %0d, expected %b from IRQ_STATUS %b, IRQ_ENABLE %b and QUEUE_IRQ %b%b before clk edge %0d",
+        fail($sformatf("irq is %b at clk edge %0d, expected %b from IRQ_STATUS %b, IRQ_ENABLE %b, QUEUE_IRQ %b%b and QUEUE_FULL_IRQ %b%b before clk edge %0d",
                        irq, cycle, model_irq, irq_status_history[previous], irq_enable_history[previous],
-                       level_history[previous], queue_enable_history[previous], cycle - 2));
+                       level_history[previous], queue_enable_history[previous], full_level_history[previous],
+                       full_enable_history[previous], cycle - 2));
       end
       irq_edges++;
       irq_high_edges += int'(model_irq);
       queue_term_edges += int'(model_queue_term);
+      full_term_edges += int'(model_full_term);
     end
 
     // reset, writes, events and the count snapshot
@@ -1122,20 +1139,32 @@
       model_irq_status = 3'b000;
       model_queue_enable = 1'b0;
       model_level = 1'b0;
+      model_full_term = 1'b0;
+      model_full_enable = 1'b0;
+      model_full_level = 1'b0;
     end else begin
       model_queue_term = model_level && model_queue_enable;
-      model_irq = |(model_irq_status & model_irq_enable) || model_queue_term;
+      model_full_term = model_full_level && model_full_enable;
+      model_irq = |(model_irq_status & model_irq_enable) || model_queue_term || model_full_term;
       clear = 3'b000;
       if (s_axil_awvalid && s_axil_wvalid && s_axil_awready === 1'b1 && s_axil_wready === 1'b1 && s_axil_wstrb[0]) begin
         case (s_axil_awaddr[7:2])
           IRQ_ENABLE[7:2]: model_irq_enable = s_axil_wdata[2:0];
           IRQ_STATUS[7:2]: clear = s_axil_wdata[2:0];
           QUEUE_IRQ[7:2]: model_queue_enable = s_axil_wdata[0];
+          QUEUE_FULL_IRQ[7:2]: begin
+            if (full_held_phase && model_full_level && s_axil_wdata[0] != model_full_enable) begin
+              full_held_sets += int'(s_axil_wdata[0]);
+              full_held_clears += int'(!s_axil_wdata[0]);
+            end
+            model_full_enable = s_axil_wdata[0];
+          end
           default: ;
         endcase
       end
       model_irq_status = (model_irq_status & ~clear) | (cycle >= 8 ? status_sets(cycle) : 3'b000);
       model_level = count_history[int'((cycle - 1) % HISTORY)] != 3'd0;
+      model_full_level = count_history[int'((cycle - 1) % HISTORY)] == 3'(QUEUE_DEPTH);
     end
     model_lite_run = s_axil_aresetn;
   end
@@ -1144,19 +1173,29 @@
   function automatic void check_irq_read(logic [7:0] address, longint taken, logic [31:0] data, logic [1:0] response);
     int slot;
     logic [31:0] expected;
+    string prefix;
     slot = int'(taken % HISTORY);
     case (address[7:2])
       IRQ_ENABLE[7:2]: expected = {29'd0, irq_enable_history[slot]};
       IRQ_STATUS[7:2]: expected = {29'd0, irq_status_history[slot]};
+      QUEUE_FULL_IRQ[7:2]: begin
+        expected = {30'd0, full_level_history[slot], full_enable_history[slot]};
+        full_irq_reads++;
+        full_held_reads += int'(full_held_phase && full_level_history[slot]);
+      end
       default: begin
         expected = {30'd0, level_history[slot], queue_enable_history[slot]};
         queue_irq_reads++;
       end
     endcase
     irq_register_reads++;
+    prefix = "";
+    if (full_held_phase) begin
+      prefix = "queue held full, ";
+    end
     if (response !== OKAY || data !== expected) begin
-      fail($sformatf("read of 0x%02h taken at clk edge %0d: rresp %b data 0x%08h, expected OKAY and 0x%08h", address,
-                     taken, response, data, expected));
+      fail($sformatf("%sread of 0x%02h taken at clk edge %0d: rresp %b data 0x%08h, expected OKAY and 0x%08h", prefix,
+                     address, taken, response, data, expected));
     end
   endfunction
 
@@ -1169,13 +1208,19 @@
     if (level_wanted && queue_term_edges == 0) begin
       fail("irq never judged with the queue-not-empty level enabled and a length held");
     end
+    $display("irq: queue-full term high at %0d clk_lite edges; %0d reads of QUEUE_FULL_IRQ checked", full_term_edges,
+             full_irq_reads);
+    if (full_wanted && full_term_edges == 0) begin
+      fail("irq never judged with the queue-full level enabled and four lengths held");
+    end
   endfunction
 
   // interrupt sources: the queue level enabled, and in the traffic runs that measure no figure, accesses to
-  // IRQ_ENABLE, QUEUE_IRQ and IRQ_STATUS at random times
+  // IRQ_ENABLE, QUEUE_IRQ, QUEUE_FULL_IRQ and IRQ_STATUS at random times
   bit          irq_accesses_on = 1'b0;
   int unsigned irq_access_state = 1;
   int          irq_accesses = 0;
+  int          full_writes = 0;
 
   function automatic int unsigned irq_access_next();
     irq_access_state = irq_access_state ^ (irq_access_state << 13);
@@ -1188,6 +1233,8 @@
     longint next_write;
     int unsigned pick;
     logic [3:0] strobe;
+    logic [7:0] targets [4];
+    targets = '{IRQ_ENABLE, IRQ_STATUS, QUEUE_IRQ, QUEUE_FULL_IRQ};
     next_write = 0;
     forever begin
       @(negedge clk);
@@ -1197,11 +1244,15 @@
         if (pick[5:4] != 2'b00) begin
           strobe[0] = 1'b1;
         end
-        case (pick % 6)
+        case (pick % 8)
           0: plan_write(IRQ_ENABLE, irq_access_next(), strobe, OKAY);
           1: plan_write(QUEUE_IRQ, irq_access_next(), strobe, OKAY);
-          2, 3: plan_write(IRQ_STATUS, irq_access_next(), strobe, OKAY);
-          default: plan_read(pick[8] ? IRQ_STATUS : pick[9] ? IRQ_ENABLE : QUEUE_IRQ, 32'h0, 32'h0, "");
+          2: begin
+            plan_write(QUEUE_FULL_IRQ, irq_access_next(), strobe, OKAY);
+            full_writes++;
+          end
+          3, 4: plan_write(IRQ_STATUS, irq_access_next(), strobe, OKAY);
+          default: plan_read(targets[pick[9:8]], 32'h0, 32'h0, "");
         endcase
         irq_accesses++;
         next_write = cycle + 48 + longint'(irq_access_next() % 400);
@@ -1220,7 +1271,11 @@
     irq_accesses_on = 1'b0;
     run_plan();
     if (irq_accesses > 0) begin
-      $display("%0d interrupt register accesses at random times", irq_accesses);
+      $display("%0d interrupt register accesses at random times, %0d of them writes of QUEUE_FULL_IRQ", irq_accesses,
+               full_writes);
+      if (full_irq_reads == 0) begin
+        fail("no read of QUEUE_FULL_IRQ checked among the random register accesses");
+      end
     end
   endtask
 
@@ -1232,7 +1287,8 @@
     logic [31:0] expected;
     int slot;
     int stripe;
-    if (address[7:2] == IRQ_ENABLE[7:2] || address[7:2] == IRQ_STATUS[7:2] || address[7:2] == QUEUE_IRQ[7:2]) begin
+    if (address[7:2] == IRQ_ENABLE[7:2] || address[7:2] == IRQ_STATUS[7:2] || address[7:2] == QUEUE_IRQ[7:2]
+        || address[7:2] == QUEUE_FULL_IRQ[7:2]) begin
       check_irq_read(address, taken, data, response);
       return;
     end
@@ -1892,7 +1948,7 @@
     logic [1:0] response;
     bit done;
     logic [7:0] unmapped [7];
-    unmapped = '{8'h34, 8'h37, 8'h3C, 8'h40, 8'h80, 8'hC0, 8'hFC};
+    unmapped = '{8'h38, 8'h3B, 8'h3C, 8'h40, 8'h80, 8'hC0, 8'hFC};
 
     // reset values
     read_register(STATUS, status_value);
@@ -1907,6 +1963,7 @@
     read_expect(IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE reset value");
     read_expect(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS reset value");
     plan_read(QUEUE_IRQ, 32'h0, 32'hFFFF_FFFF, "QUEUE_IRQ reset value");
+    plan_read(QUEUE_FULL_IRQ, 32'h0, 32'hFFFF_FFFF, "QUEUE_FULL_IRQ reset value");
     run_plan();
     if (irq !== 1'b0) begin
       fail("irq high after reset");
@@ -1939,6 +1996,7 @@
     read_expect(CONTROL, 32'h2, 32'hFFFF_FFFF, "CONTROL after unmapped and read-only writes");
     read_expect(IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after unmapped and read-only writes");
     plan_read(QUEUE_IRQ, 32'h0, 32'hFFFF_FFFF, "QUEUE_IRQ after unmapped and read-only writes");
+    plan_read(QUEUE_FULL_IRQ, 32'h0, 32'hFFFF_FFFF, "QUEUE_FULL_IRQ after unmapped and read-only writes");
     run_plan();
 
     // CONTROL and byte strobes
@@ -1960,8 +2018,18 @@
     plan_write(QUEUE_IRQ, 32'hFFFF_FFFF, 4'h1, OKAY);
     plan_read(QUEUE_IRQ, 32'h1, 32'hFFFF_FFFF, "QUEUE_IRQ written all ones with no length held");
     plan_read(IRQ_ENABLE, 32'h7, 32'hFFFF_FFFF, "IRQ_ENABLE after QUEUE_IRQ written all ones");
+    plan_read(QUEUE_FULL_IRQ, 32'h0, 32'hFFFF_FFFF, "QUEUE_FULL_IRQ after QUEUE_IRQ written all ones");
+    plan_write(QUEUE_FULL_IRQ, 32'hFFFF_FFFF, 4'hE, OKAY);
+    plan_read(QUEUE_FULL_IRQ, 32'h0, 32'hFFFF_FFFF, "QUEUE_FULL_IRQ with byte 0 not strobed");
+    plan_write(QUEUE_FULL_IRQ, 32'hFFFF_FFFF, 4'h1, OKAY);
+    plan_read(QUEUE_FULL_IRQ, 32'h1, 32'hFFFF_FFFF, "QUEUE_FULL_IRQ written all ones with no length held");
+    plan_read(QUEUE_IRQ, 32'h1, 32'hFFFF_FFFF, "QUEUE_IRQ after QUEUE_FULL_IRQ written all ones");
     plan_write(8'h33, 32'hFFFF_FFFE, 4'h1, OKAY);
     plan_read(QUEUE_IRQ, 32'h0, 32'hFFFF_FFFF, "QUEUE_IRQ written 0 at 0x33");
+    plan_read(QUEUE_FULL_IRQ, 32'h1, 32'hFFFF_FFFF, "QUEUE_FULL_IRQ after QUEUE_IRQ written 0");
+    plan_write(8'h37, 32'hFFFF_FFFE, 4'h1, OKAY);
+    plan_read(8'h36, 32'h0, 32'hFFFF_FFFF, "QUEUE_FULL_IRQ read at 0x36 after a write of 0 at 0x37");
+    plan_read(IRQ_ENABLE, 32'h7, 32'hFFFF_FFFF, "IRQ_ENABLE after QUEUE_FULL_IRQ written");
     run_plan();
     write_expect(IRQ_ENABLE, 32'h0, 4'hE, OKAY);
     read_expect(IRQ_ENABLE, 32'h7, 32'hFFFF_FFFF, "IRQ_ENABLE with byte 0 not strobed");
@@ -2751,6 +2819,9 @@
     clear_counters();
     run_whole_case("after resets");
     check_stats("after resets");
+    for (int phase = 0; phase < 4; phase++) begin
+      full_both_resets(phase);
+    end
     drain_finish("resets");
   endtask
 
@@ -2940,7 +3011,7 @@
       end
     end
     write_expect(STRIPE_BYTES, 32'hFFFF_FFFF, 4'hF, OKAY);
-    addresses = '{8'h34, 8'h37, 8'h38};
+    addresses = '{8'h38, 8'h3B, 8'h3C};
     foreach (addresses[i]) begin
       lite_read(addresses[i], data, response, done);
       if (!done || response !== SLVERR || data !== 32'h0) begin
@@ -2949,11 +3020,17 @@
       write_expect(addresses[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
     end
     read_expect(STATUS, 32'h0, 32'h700, "STATUS[10:8] after a removing write with no length held");
-    plan_read(QUEUE_IRQ, 32'h0, 32'hFFFF_FFFF, "QUEUE_IRQ after writes of 0x34 and above");
+    plan_read(QUEUE_IRQ, 32'h0, 32'hFFFF_FFFF, "QUEUE_IRQ after writes of 0x38 and above");
+    plan_read(QUEUE_FULL_IRQ, 32'h0, 32'hFFFF_FFFF, "QUEUE_FULL_IRQ after writes of 0x38 and above");
     plan_write(8'h33, 32'h1, 4'h1, OKAY);
     plan_read(8'h31, 32'h1, 32'hFFFF_FFFF, "QUEUE_IRQ read at 0x31 after a write of 1 at 0x33");
     plan_write(QUEUE_IRQ, 32'h0, 4'h1, OKAY);
     plan_read(QUEUE_IRQ, 32'h0, 32'hFFFF_FFFF, "QUEUE_IRQ after a write of 0");
+    plan_write(8'h37, 32'h1, 4'h1, OKAY);
+    plan_read(8'h35, 32'h1, 32'hFFFF_FFFF, "QUEUE_FULL_IRQ read at 0x35 after a write of 1 at 0x37");
+    plan_read(QUEUE_IRQ, 32'h0, 32'hFFFF_FFFF, "QUEUE_IRQ after a write of 1 to QUEUE_FULL_IRQ");
+    plan_write(QUEUE_FULL_IRQ, 32'h0, 4'h1, OKAY);
+    plan_read(QUEUE_FULL_IRQ, 32'h0, 32'hFFFF_FFFF, "QUEUE_FULL_IRQ after a write of 0");
     run_plan();
 
     // the removal on the empty queue leaves the next length
@@ -3553,7 +3630,7 @@
     // writes that leave the level and the enable
     plan_write(QUEUE_IRQ, 32'h0, 4'hE, OKAY);
     plan_write(QUEUE_IRQ, 32'h1, 4'h1, OKAY);
-    plan_write(8'h34, 32'h0, 4'hF, SLVERR);
+    plan_write(8'h38, 32'h0, 4'hF, SLVERR);
     plan_write(IRQ_STATUS, 32'h7, 4'hF, OKAY);
     plan_read(QUEUE_IRQ, 32'h3, 32'hFFFF_FFFF, "QUEUE_IRQ after writes that leave it");
     run_plan();
@@ -3628,6 +3705,592 @@
     queue_irq_done = 1'b1;
   end
 
+  // queue-full interrupt
+  // a write whose handshake is at clk_lite edge W changes irq at W + 1
+  task automatic enable_edge(logic [7:0] address, logic [31:0] value, logic was, logic becomes, string what);
+    longint handshake;
+    logic [1:0] response;
+    timed_write(address, value, 4'hF, lite_edge_from(cycle + 4), handshake, response);
+    if (handshake < 0 || response !== OKAY) begin
+      fail({what, ": write not taken with OKAY"});
+      return;
+    end
+    expect_irq_edge(handshake - 4, handshake + 2, was, becomes, 8, what);
+  endtask
+
+  // empty stripes up to four lengths held; with only the full level enabled, irq rises at the last push
+  task automatic fill_to_full(string what);
+    int held;
+    longint from;
+    held = model_length.size();
+    if (held >= QUEUE_DEPTH) begin
+      return;
+    end
+    if (held < QUEUE_DEPTH - 1) begin
+      push_empty_stripes(QUEUE_DEPTH - 1 - held);
+    end
+    from = cycle;
+    push_empty_stripes(1);
+    expect_irq_edge(from, queue_rise_edge(tlast_cycle + PUSH_DELAY), 1'b0, 1'b1, 8, what);
+  endtask
+
+  // a removal that takes effect at the push edge of an empty stripe, four lengths held
+  task automatic full_race();
+    longint at;
+    longint handshake;
+    logic [1:0] response;
+    bit placed;
+    string what;
+    what = "push and removal at one clk edge, four held, QUEUE_FULL_IRQ[0] set";
+    placed = 1'b0;
+    for (int attempt = 0; attempt < 6 && !placed; attempt++) begin
+      fill_to_full({what, ": four lengths held again"});
+      plan_write(IRQ_STATUS, 32'h7, 4'hF, OKAY);
+      run_plan();
+      load_single_beat(1'b0);
+      at = lite_edge_from(cycle + 60);
+      @(negedge clk);
+      ready_mode = 2;
+      ready_pulse_cycle = at;
+      start_traffic(0, 1, 1);
+      while (m_axis_tvalid !== 1'b1 && cycle < at - 4) begin
+        @(posedge clk);
+      end
+      if (m_axis_tvalid !== 1'b1) begin
+        @(negedge clk);
+        ready_mode = 0;
+      end
+      timed_write(STRIPE_BYTES, random_next(3), 4'hF, at - 2, handshake, response);
+      wait_traffic_done(what);
+      placed = tlast_cycle == at && handshake == at && response === OKAY;
+      @(negedge clk);
+      ready_mode = 0;
+      idle_cycles(16);
+    end
+    if (!placed) begin
+      fail({what, ": could not place the removal at the push edge"});
+      return;
+    end
+    plan_read(STATUS, 32'h400, 32'h700, {what, ": lengths held"});
+    plan_read(QUEUE_FULL_IRQ, 32'h3, 32'hFFFF_FFFF, what);
+    plan_read(IRQ_STATUS, 32'h1, 32'hFFFF_FFFF, {what, ": no length lost"});
+    run_plan();
+    expect_irq_level(at - 4, at + 24, 1'b1, what);
+  endtask
+
+  // four lengths held and only the full level enabled, then rst_n alone from a clk_lite edge (kind 0) or from
+  // between two (kind 1), or s_axil_aresetn alone (kind 2)
+  task automatic full_resets();
+    longint first;
+    longint fall;
+    string what;
+    for (int kind = 0; kind < 3; kind++) begin
+      fill_to_full("push that makes four lengths held before a reset");
+      @(negedge clk);
+      control_hold = 1'b1;
+      while (control_busy) begin
+        @(negedge clk);
+      end
+      first = lite_edge_from(cycle + 8) + (kind == 1);
+      what = $sformatf("%s alone from clk edge %0d with four lengths held and QUEUE_FULL_IRQ[0] set",
+                       kind < 2 ? "rst_n" : "s_axil_aresetn", first);
+      at_negedge_before(first);
+      if (kind < 2) begin
+        rst_n = 1'b0;
+      end else begin
+        s_axil_aresetn = 1'b0;
+      end
+      at_negedge_before(first + 4);
+      rst_n = 1'b1;
+      s_axil_aresetn = 1'b1;
+      if (kind == 2) begin
+        control_shadow = 32'h2;
+      end
+
+      // both levels fall at edge 5 or 6 of rst_n; irq is 0 from clk_lite edge 2 of s_axil_aresetn
+      fall = kind == 0 ? first + 4 : kind == 1 ? first + 5 : first + 2;
+      expect_irq_level(first - 4, kind < 2 ? fall : first, 1'b1, what);
+      expect_irq_level(fall + 1, fall + 24, 1'b0, what);
+      plan_read(QUEUE_FULL_IRQ, kind < 2 ? 32'h1 : 32'h2, 32'hFFFF_FFFF, {what, ": QUEUE_FULL_IRQ after it"});
+      plan_read(QUEUE_IRQ, kind < 2 ? 32'h0 : 32'h2, 32'hFFFF_FFFF, {what, ": QUEUE_IRQ after it"});
+      plan_read(STATUS, kind < 2 ? 32'h0 : 32'h400, 32'h700, {what, ": lengths held after it"});
+      run_plan();
+      @(negedge clk);
+      control_hold = 1'b0;
+    end
+  endtask
+
+  // both resets, each for its minimum length, with four lengths held, QUEUE_FULL_IRQ[0] set and the other
+  // registers at random: together from a clk_lite edge (phase 0) or from between two (phase 1), rst_n first from
+  // between two and s_axil_aresetn three clk edges later (phase 2), or s_axil_aresetn first and rst_n one
+  // clk_lite cycle later (phase 3); a write and a read of QUEUE_FULL_IRQ wait in the first cycle after
+  // s_axil_aresetn
+  task automatic full_both_resets(int phase);
+    bit was_held;
+    int pushes;
+    longint first;
+    longint core_first;
+    longint lite_first;
+    longint present;
+    longint write_handshake;
+    longint read_handshake;
+    string what;
+    full_wanted = 1'b1;
+    was_held = drain_hold;
+    drain_hold = 1'b1;
+    while (drain_busy) begin
+      @(negedge clk);
+    end
+    pushes = QUEUE_DEPTH - model_length.size() + int'(random_next(2) % 2);
+    push_empty_stripes(pushes > 0 ? pushes : 0);
+    plan_write(IRQ_ENABLE, random_next(2), 4'hF, OKAY);
+    plan_write(QUEUE_IRQ, random_next(2), 4'hF, OKAY);
+    plan_write(IRQ_STATUS, random_next(2), 4'hF, OKAY);
+    plan_write(QUEUE_FULL_IRQ, random_next(2) | 32'h1, 4'hF, OKAY);
+    plan_read(STATUS, 32'h400, 32'h700, "four lengths held before both resets");
+    plan_read(QUEUE_FULL_IRQ, 32'h3, 32'hFFFF_FFFF, "QUEUE_FULL_IRQ before both resets");
+    run_plan();
+    @(negedge clk);
+    control_hold = 1'b1;
+    while (control_busy) begin
+      @(negedge clk);
+    end
+    write_control(random_next(2) & 32'h3);
+
+    first = lite_edge_from(cycle + 8) + (phase == 1 || phase == 2);
+    core_first = phase == 3 ? first + 2 : first;
+    lite_first = phase == 2 ? first + 3 : lite_edge_from(first);
+    present = lite_first + 4;
+    if (phase < 2) begin
+      what = $sformatf("rst_n and s_axil_aresetn together from clk edge %0d, four lengths held and QUEUE_FULL_IRQ[0] set",
+                       first);
+    end else if (phase == 2) begin
+      what = $sformatf("rst_n from clk edge %0d and s_axil_aresetn from clk edge %0d, four lengths held and QUEUE_FULL_IRQ[0] set",
+                       first, lite_first);
+    end else begin
+      what = $sformatf("s_axil_aresetn from clk edge %0d and rst_n from clk edge %0d, four lengths held and QUEUE_FULL_IRQ[0] set",
+                       first, core_first);
+    end
+    fork
+      begin
+        at_negedge_before(core_first);
+        rst_n = 1'b0;
+        at_negedge_before(core_first + 4);
+        rst_n = 1'b1;
+      end
+      begin
+        at_negedge_before(phase < 2 ? first : lite_first);
+        s_axil_aresetn = 1'b0;
+        at_negedge_before(phase < 2 ? first + 4 : lite_first + 4);
+        s_axil_aresetn = 1'b1;
+        control_shadow = 32'h2;
+      end
+      present_request(1'b1, QUEUE_FULL_IRQ, 32'h1, present, write_handshake);
+      present_request(1'b0, QUEUE_FULL_IRQ, 32'h0, present, read_handshake);
+    join
+
+    // irq held by the full level up to clk_lite edge 2 of s_axil_aresetn, 0 from there with every enable reset
+    check_request({what, ", QUEUE_FULL_IRQ write in the first cycle after them"}, 1'b1, present, present - 2, 1'b1,
+                  "clk_lite edge ", 32'h0);
+    check_request({what, ", QUEUE_FULL_IRQ read in the first cycle after them"}, 1'b0, present, present - 2, 1'b1,
+                  "clk_lite edge ", 32'h0);
+    expect_irq_level(first - 8, lite_first + 2, 1'b1, what);
+    expect_irq_level(lite_first + 3, present + 24, 1'b0, what);
+    plan_read(QUEUE_FULL_IRQ, 32'h1, 32'hFFFF_FFFF, {what, ": QUEUE_FULL_IRQ after its write in the first cycle"});
+    plan_read(QUEUE_IRQ, 32'h0, 32'hFFFF_FFFF, {what, ": QUEUE_IRQ after them"});
+    plan_read(IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, {what, ": IRQ_ENABLE after them"});
+    plan_read(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, {what, ": IRQ_STATUS after them"});
+    plan_read(CONTROL, 32'h2, 32'hFFFF_FFFF, {what, ": CONTROL after them"});
+    plan_read(STATUS, 32'h0, 32'h703, {what, ": STATUS busy, core in reset and lengths held after them"});
+    plan_read(STRIPE_BYTES, 32'h0, 32'hFFFF_FFFF, {what, ": STRIPE_BYTES after them"});
+    for (int i = 0; i < 7; i++) begin
+      plan_read(RUNS_SHORT_REPEAT + 8'(4 * i), 32'h0, 32'hFFFF_FFFF, {what, ": counter after them"});
+    end
+    run_plan();
+
+    // the enable written in the first cycle raises irq again at the fourth length
+    @(negedge clk);
+    control_hold = 1'b0;
+    fill_to_full("push that makes four lengths held after both resets together");
+    plan_write(QUEUE_FULL_IRQ, 32'h0, 4'hF, OKAY);
+    run_plan();
+    drain_hold = was_held;
+  endtask
+
+  // a write of 1 and a read of QUEUE_FULL_IRQ taken at the first clk_lite edge of both resets, four lengths held
+  // and every enable 0: neither is answered, the reset undoes the write, and irq stays 0
+  task automatic full_first_edge_access();
+    longint first;
+    longint from;
+    longint write_handshake;
+    longint read_handshake;
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+    logic [31:0] data;
+    string what;
+    if (model_length.size() < QUEUE_DEPTH) begin
+      push_empty_stripes(QUEUE_DEPTH - model_length.size());
+    end
+    plan_write(IRQ_ENABLE, 32'h0, 4'hF, OKAY);
+    plan_write(QUEUE_IRQ, 32'h0, 4'hF, OKAY);
+    plan_write(QUEUE_FULL_IRQ, 32'h0, 4'hF, OKAY);
+    plan_write(IRQ_STATUS, 32'h7, 4'hF, OKAY);
+    plan_read(STATUS, 32'h400, 32'h700, "four lengths held before an access at the first edge of both resets");
+    plan_read(QUEUE_FULL_IRQ, 32'h2, 32'hFFFF_FFFF, "QUEUE_FULL_IRQ before an access at the first edge of both resets");
+    run_plan();
+    @(negedge clk);
+    control_hold = 1'b1;
+    while (control_busy) begin
+      @(negedge clk);
+    end
+    first = lite_edge_from(cycle + 8);
+    what = $sformatf("QUEUE_FULL_IRQ written 1 and read at clk edge %0d, the first of rst_n and s_axil_aresetn together, four lengths held",
+                     first);
+    fork
+      begin
+        at_negedge_before(first);
+        rst_n = 1'b0;
+        s_axil_aresetn = 1'b0;
+        at_negedge_before(first + 4);
+        rst_n = 1'b1;
+        s_axil_aresetn = 1'b1;
+        control_shadow = 32'h2;
+      end
+      timed_access(1'b1, QUEUE_FULL_IRQ, 32'h1, 4'hF, 1'b1, QUEUE_FULL_IRQ, first - 2, write_handshake, read_handshake,
+                   write_response, read_response, data);
+    join
+    if (write_handshake != first || read_handshake != first) begin
+      fail($sformatf("%s: taken at clk edges %0d and %0d", what, write_handshake, read_handshake));
+    end
+    expect_irq_level(first - 8, first + 24, 1'b0, what);
+    if (first_high(PORT_BVALID, first, first + 24) >= 0 || first_high(PORT_RVALID, first, first + 24) >= 0) begin
+      fail({what, ": answered"});
+    end
+    plan_read(QUEUE_FULL_IRQ, 32'h0, 32'hFFFF_FFFF, {what, ": QUEUE_FULL_IRQ after them"});
+    plan_read(QUEUE_IRQ, 32'h0, 32'hFFFF_FFFF, {what, ": QUEUE_IRQ after them"});
+    plan_read(STATUS, 32'h0, 32'h703, {what, ": STATUS busy, core in reset and lengths held after them"});
+    run_plan();
+
+    // four lengths held again with the enable 0: irq stays 0
+    @(negedge clk);
+    control_hold = 1'b0;
+    from = cycle;
+    push_empty_stripes(QUEUE_DEPTH);
+    plan_read(QUEUE_FULL_IRQ, 32'h2, 32'hFFFF_FFFF, {what, ": QUEUE_FULL_IRQ with four lengths held again"});
+    run_plan();
+    expect_irq_level(from, cycle, 1'b0, {what, ": four lengths held again"});
+  endtask
+
+  // one reset inside the random phase: rst_n alone, s_axil_aresetn alone or both, from a clk_lite edge or from
+  // between two, at the minimum lengths, with whatever lengths and enables the phase left, the full enable set
+  // first if asked
+  int mix_resets = 0;
+
+  task automatic mix_reset(int kind, bit set_enable);
+    int held;
+    bit enable;
+    longint first;
+    longint lite_first;
+    string reset_name;
+    string what;
+    while (empty_stripes_wanted > 0) begin
+      @(negedge clk);
+    end
+    if (set_enable) begin
+      plan_write(QUEUE_FULL_IRQ, random_next(3) | 32'h1, 4'hF, OKAY);
+    end
+    run_plan();
+    idle_cycles(16);
+    @(negedge clk);
+    control_hold = 1'b1;
+    while (control_busy) begin
+      @(negedge clk);
+    end
+    first = lite_edge_from(cycle + 8) + int'(random_next(3) % 2);
+    lite_first = lite_edge_from(first);
+    held = model_length.size();
+    enable = model_full_enable;
+    reset_name = "rst_n and s_axil_aresetn";
+    if (kind == 0) begin
+      reset_name = "rst_n";
+    end else if (kind == 1) begin
+      reset_name = "s_axil_aresetn";
+    end
+    what = $sformatf("%s from clk edge %0d in the random phase, %0d lengths held and QUEUE_FULL_IRQ[0] %0d", reset_name,
+                     first, held, enable);
+    at_negedge_before(first);
+    rst_n = kind == 1;
+    s_axil_aresetn = kind == 0;
+    at_negedge_before(first + 4);
+    rst_n = 1'b1;
+    s_axil_aresetn = 1'b1;
+    if (kind != 0) begin
+      control_shadow = 32'h2;
+      expect_irq_level(lite_first + 3, lite_first + 24, 1'b0, what);
+    end else begin
+      idle_cycles(16);
+    end
+    plan_read(QUEUE_FULL_IRQ, {30'd0, kind == 1 && held == QUEUE_DEPTH, kind == 0 && enable}, 32'hFFFF_FFFF,
+              {what, ": QUEUE_FULL_IRQ after it"});
+    plan_read(STATUS, kind == 1 ? 32'(held) << 8 : 32'h0, 32'h703, {what, ": STATUS after it"});
+    run_plan();
+    @(negedge clk);
+    control_hold = 1'b0;
+    mix_resets++;
+    $display("reset in the random phase: %s", what);
+  endtask
+
+  // pushes, removals, reads and writes of the interrupt registers at random times, every irq edge judged by
+  // the model; two resets of different kinds fall inside
+  task automatic full_random_mix();
+    int unsigned pick;
+    logic [3:0] strobe;
+    logic [7:0] targets [4];
+    int kind;
+    targets = '{IRQ_ENABLE, QUEUE_IRQ, QUEUE_FULL_IRQ, IRQ_STATUS};
+    kind = int'(random_next(3) % 3);
+    for (int i = 0; i < 40; i++) begin
+      if (i == 13 || i == 27) begin
+        mix_reset(kind, i == 13);
+        kind = (kind + 1 + int'(random_next(3) % 2)) % 3;
+      end
+      @(negedge clk);
+      pick = random_next(3);
+      strobe = 4'(random_next(3));
+      if (pick[5:4] != 2'b00) begin
+        strobe[0] = 1'b1;
+      end
+      case (pick % 8)
+        0, 1, 2: empty_stripes_wanted++;
+        3, 4: plan_removals(1);
+        5: plan_read(targets[pick[9:8]], 32'h0, 32'h0, "");
+        default: plan_write(targets[pick[9:8]], random_next(3), strobe, OKAY);
+      endcase
+      idle_cycles(8 + int'(random_next(3) % 48));
+    end
+    while (empty_stripes_wanted > 0) begin
+      @(negedge clk);
+    end
+    run_plan();
+    idle_cycles(16);
+    if (mix_resets != 2) begin
+      fail($sformatf("%0d resets placed in the random phase, expected 2", mix_resets));
+    end
+  endtask
+
+  // offsets with address bits 7 and 6 set, and 0x74 and 0xB4: SLVERR, reads 0 and no effect, with four lengths
+  // held, IRQ_STATUS 5 and the enables 0 and then 1
+  task automatic alias_checks();
+    logic [7:0] aliases [$];
+    logic [31:0] kept [14];
+    logic [31:0] data;
+    logic [31:0] value;
+    logic [1:0] response;
+    bit done;
+    aliases.push_back(8'h74);
+    aliases.push_back(8'hB4);
+    for (int i = 0; i < 14; i++) begin
+      aliases.push_back(8'hC0 | 8'(4 * i));
+    end
+    @(negedge clk);
+    control_hold = 1'b1;
+    while (control_busy) begin
+      @(negedge clk);
+    end
+    plan_write(IRQ_ENABLE, 32'h0, 4'hF, OKAY);
+    plan_write(QUEUE_IRQ, 32'h0, 4'hF, OKAY);
+    plan_write(QUEUE_FULL_IRQ, 32'h0, 4'hF, OKAY);
+    plan_write(IRQ_STATUS, 32'h7, 4'hF, OKAY);
+    run_plan();
+    push_empty_stripes(QUEUE_DEPTH + 1 - model_length.size());
+    idle_cycles(8);
+    for (int i = 0; i < 14; i++) begin
+      read_register(8'(4 * i), kept[i]);
+    end
+    if (kept[1][10:8] != 3'd4 || kept[10] != 32'h5 || kept[8] == 32'h0) begin
+      fail($sformatf("address aliases: STATUS 0x%08h, IRQ_STATUS 0x%08h and STRIPES_DONE %0d before them, expected four lengths held, 5 and a stripe counted",
+                     kept[1], kept[10], kept[8]));
+    end
+
+    for (int pass = 0; pass < 2; pass++) begin
+      value = pass == 0 ? 32'hFFFF_FFFF : 32'h0;
+      if (pass == 1) begin
+        plan_write(IRQ_ENABLE, 32'h7, 4'hF, OKAY);
+        plan_write(QUEUE_IRQ, 32'h1, 4'hF, OKAY);
+        plan_write(QUEUE_FULL_IRQ, 32'h1, 4'hF, OKAY);
+        run_plan();
+        kept[9] = 32'h7;
+        kept[12] = 32'h3;
+        kept[13] = 32'h3;
+      end
+      foreach (aliases[i]) begin
+        lite_read(aliases[i], data, response, done);
+        if (!done || response !== SLVERR || data !== 32'h0) begin
+          fail($sformatf("address alias 0x%02h: read answered rresp %b data 0x%08h, expected SLVERR and 0", aliases[i],
+                         response, data));
+        end
+        lite_write(aliases[i], value, 4'hF, 0, response, done);
+        if (!done || response !== SLVERR) begin
+          fail($sformatf("address alias 0x%02h: write of 0x%08h answered bresp %b, expected SLVERR", aliases[i], value,
+                         response));
+        end
+      end
+      idle_cycles(8);
+      for (int i = 0; i < 14; i++) begin
+        plan_read(8'(4 * i), kept[i], 32'hFFFF_FFFF,
+                  $sformatf("register after writes of 0x%08h to the aliases with address bits 7 and 6 set", value));
+      end
+      run_plan();
+    end
+
+    plan_write(IRQ_ENABLE, 32'h0, 4'hF, OKAY);
+    plan_write(QUEUE_IRQ, 32'h0, 4'hF, OKAY);
+    plan_write(QUEUE_FULL_IRQ, 32'h0, 4'hF, OKAY);
+    plan_write(IRQ_STATUS, 32'h7, 4'hF, OKAY);
+    run_plan();
+    @(negedge clk);
+    control_hold = 1'b0;
+    $display("address aliases: %0d offsets read and written with all ones and with 0", aliases.size());
+  endtask
+
+  task automatic queue_full_checks();
+    logic [31:0] data;
+    logic [1:0] response;
+    logic [1:0] read_response;
+    longint read_handshake;
+    longint write_handshake;
+    longint handshake;
+    longint from;
+    full_wanted = 1'b1;
+    plan_write(IRQ_STATUS, 32'h7, 4'hF, OKAY);
+    plan_write(IRQ_ENABLE, 32'h0, 4'hF, OKAY);
+    plan_write(QUEUE_IRQ, 32'h0, 4'hF, OKAY);
+    plan_read(STATUS, 32'h0, 32'h700, "no length held before the queue-full interrupt checks");
+
+    // enable written through byte 0 alone, apart from QUEUE_IRQ
+    plan_write(QUEUE_FULL_IRQ, 32'h1, 4'hE, OKAY);
+    plan_read(QUEUE_FULL_IRQ, 32'h0, 32'hFFFF_FFFF, "QUEUE_FULL_IRQ written 1 with wstrb[0] = 0");
+    plan_write(QUEUE_FULL_IRQ, 32'hFFFF_FFFF, 4'h1, OKAY);
+    plan_read(QUEUE_FULL_IRQ, 32'h1, 32'hFFFF_FFFF, "QUEUE_FULL_IRQ written all ones with no length held");
+    plan_read(QUEUE_IRQ, 32'h0, 32'hFFFF_FFFF, "QUEUE_IRQ after QUEUE_FULL_IRQ written all ones");
+    run_plan();
+
+    // level and irq from the fourth length alone
+    for (int held = 1; held <= QUEUE_DEPTH; held++) begin
+      from = cycle;
+      push_empty_stripes(1);
+      if (held < QUEUE_DEPTH) begin
+        expect_irq_level(from, cycle, 1'b0, $sformatf("%0d lengths held and only QUEUE_FULL_IRQ[0] set", held));
+      end else begin
+        expect_irq_edge(from, queue_rise_edge(tlast_cycle + PUSH_DELAY), 1'b0, 1'b1, 8,
+                        "push that makes four lengths held");
+      end
+      plan_read(STATUS, 32'(held) << 8, 32'h700, $sformatf("%0d lengths held with QUEUE_FULL_IRQ[0] set", held));
+      plan_read(QUEUE_FULL_IRQ, held == QUEUE_DEPTH ? 32'h3 : 32'h1, 32'hFFFF_FFFF,
+                $sformatf("QUEUE_FULL_IRQ with %0d lengths held", held));
+      plan_read(QUEUE_IRQ, 32'h2, 32'hFFFF_FFFF, $sformatf("QUEUE_IRQ with %0d lengths held", held));
+      run_plan();
+    end
+
+    // the removal that leaves three held, handshake at W, read at W, W + 1 and W + 2: irq falls at W + 2
+    for (int after = 0; after <= 4; after += 2) begin
+      fill_to_full("push that makes four lengths held again");
+      handshake = lite_edge_from(cycle + 8);
+      fork
+        timed_write(STRIPE_BYTES, random_next(3), 4'hF, handshake - 2, write_handshake, response);
+        timed_read(QUEUE_FULL_IRQ, handshake + after - 2, read_handshake, data, read_response);
+      join
+      if (write_handshake != handshake || read_handshake != handshake + after || response !== OKAY
+          || read_response !== OKAY) begin
+        fail("removing write and QUEUE_FULL_IRQ read not taken at their planned edges with OKAY");
+      end else if (data !== (after < 4 ? 32'h3 : 32'h1)) begin
+        fail($sformatf("QUEUE_FULL_IRQ read %0d clk edges after the handshake of the removal that leaves three lengths held gives 0x%08h, expected 0x%08h",
+                       after, data, after < 4 ? 32'h3 : 32'h1));
+      end
+      expect_irq_edge(handshake - 4, handshake + 4, 1'b1, 1'b0, 8, "removal that leaves three lengths held");
+      plan_read(STATUS, 32'h300, 32'h700, "lengths held after a removal from four");
+      plan_read(QUEUE_FULL_IRQ, 32'h1, 32'hFFFF_FFFF, "QUEUE_FULL_IRQ with three lengths held after a removal");
+      run_plan();
+    end
+
+    // enable cleared at edge W with four held: a read at W returns it set and irq falls at W + 1
+    fill_to_full("push that makes four lengths held before QUEUE_FULL_IRQ[0] is cleared");
+    timed_access(1'b1, QUEUE_FULL_IRQ, 32'h0, 4'hF, 1'b1, QUEUE_FULL_IRQ, lite_edge_from(cycle + 4), write_handshake,
+                 read_handshake, response, read_response, data);
+    if (write_handshake < 0 || write_handshake != read_handshake || response !== OKAY || read_response !== OKAY) begin
+      fail("QUEUE_FULL_IRQ write and read not taken at one clk_lite edge with OKAY");
+    end else if (data !== 32'h3) begin
+      fail($sformatf("QUEUE_FULL_IRQ read at the handshake edge of its write gives 0x%08h, expected 0x00000003", data));
+    end
+    expect_irq_edge(write_handshake - 4, write_handshake + 2, 1'b1, 1'b0, 8,
+                    "QUEUE_FULL_IRQ[0] cleared with four lengths held");
+
+    // QUEUE_IRQ all ones with four held: only the queue-not-empty level is enabled
+    enable_edge(QUEUE_IRQ, 32'hFFFF_FFFF, 1'b0, 1'b1, "QUEUE_IRQ written all ones with four lengths held");
+    plan_read(QUEUE_FULL_IRQ, 32'h2, 32'hFFFF_FFFF, "QUEUE_FULL_IRQ after QUEUE_IRQ written all ones with four lengths held");
+    plan_read(QUEUE_IRQ, 32'h3, 32'hFFFF_FFFF, "QUEUE_IRQ written all ones with four lengths held");
+    run_plan();
+    enable_edge(QUEUE_IRQ, 32'h0, 1'b1, 1'b0, "QUEUE_IRQ[0] cleared with four lengths held and QUEUE_FULL_IRQ[0] 0");
+
+    // enable set at edge W: irq rises at W + 1
+    enable_edge(QUEUE_FULL_IRQ, 32'h1, 1'b0, 1'b1, "QUEUE_FULL_IRQ[0] set with four lengths held");
+    full_race();
+    full_resets();
+
+    // a stripe lost with four held and the full level enabled: the level and irq stay high
+    enable_edge(QUEUE_FULL_IRQ, 32'h1, 1'b0, 1'b1, "QUEUE_FULL_IRQ[0] set after s_axil_aresetn with four lengths held");
+    plan_write(IRQ_STATUS, 32'h7, 4'hF, OKAY);
+    run_plan();
+    from = cycle;
+    push_empty_stripes(1);
+    expect_irq_level(from, cycle, 1'b1, "stripe lost with four lengths held and QUEUE_FULL_IRQ[0] set");
+    plan_read(IRQ_STATUS, 32'h5, 32'hFFFF_FFFF, "IRQ_STATUS after a stripe lost with QUEUE_FULL_IRQ[0] set");
+    plan_read(STATUS, 32'h400, 32'h700, "lengths held after a stripe lost with QUEUE_FULL_IRQ[0] set");
+    plan_read(QUEUE_FULL_IRQ, 32'h3, 32'hFFFF_FFFF, "QUEUE_FULL_IRQ after a stripe lost");
+
+    // IRQ_STATUS[2] enabled too: it holds irq through the removal, and the full level through its W1C
+    plan_write(IRQ_ENABLE, 32'h4, 4'hF, OKAY);
+    run_plan();
+    from = cycle;
+    plan_removals(1);
+    plan_read(QUEUE_FULL_IRQ, 32'h1, 32'hFFFF_FFFF, "QUEUE_FULL_IRQ after a removal with IRQ_STATUS[2] set");
+    run_plan();
+    expect_irq_level(from, cycle + 8, 1'b1, "removal from four lengths with IRQ_STATUS[2] and IRQ_ENABLE[2] set");
+    enable_edge(IRQ_STATUS, 32'h4, 1'b1, 1'b0, "W1C of IRQ_STATUS[2] with three lengths held");
+    fill_to_full("push that makes four lengths held with IRQ_ENABLE[2] set");
+    from = cycle;
+    push_empty_stripes(1);
+    plan_write(IRQ_STATUS, 32'h7, 4'hF, OKAY);
+    plan_read(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after a W1C with four lengths held");
+    run_plan();
+    expect_irq_level(from, cycle + 8, 1'b1, "stripe lost and IRQ_STATUS cleared with QUEUE_FULL_IRQ[0] set");
+    enable_edge(QUEUE_FULL_IRQ, 32'h0, 1'b1, 1'b0, "QUEUE_FULL_IRQ[0] cleared with IRQ_STATUS cleared");
+
+    alias_checks();
+    full_random_mix();
+    for (int phase = 0; phase < 4; phase++) begin
+      full_both_resets(phase);
+    end
+    full_first_edge_access();
+    plan_write(IRQ_ENABLE, 32'h0, 4'hF, OKAY);
+    plan_write(QUEUE_IRQ, 32'h0, 4'hF, OKAY);
+    plan_write(QUEUE_FULL_IRQ, 32'h0, 4'hF, OKAY);
+    plan_removals(model_length.size());
+    plan_write(IRQ_STATUS, 32'h7, 4'hF, OKAY);
+    plan_read(QUEUE_FULL_IRQ, 32'h0, 32'hFFFF_FFFF, "QUEUE_FULL_IRQ after the queue-full interrupt checks");
+    run_plan();
+    $display("queue-full interrupt: %0d reads of QUEUE_FULL_IRQ checked", full_irq_reads);
+  endtask
+
+  bit queue_full_start = 1'b0;
+  bit queue_full_done = 1'b0;
+
+  initial begin
+    wait (queue_full_start);
+    queue_full_checks();
+    queue_full_done = 1'b1;
+  end
+
   task automatic lengths_test();
     logic [31:0] data;
     logic [1:0] response;
@@ -3660,9 +4323,62 @@
     lost_in_lite_reset();
     queue_irq_start = 1'b1;
     wait (queue_irq_done);
+    queue_full_start = 1'b1;
+    wait (queue_full_done);
     drain_finish("lengths");
   endtask
 
+  // random accesses with four lengths held: the drain waits, so no length is removed, and every stripe of the
+  // phase is lost
+  task automatic full_held_accesses();
+    int unsigned pick;
+    logic [3:0] strobe;
+    logic [7:0] targets [4];
+    int edges;
+    targets = '{IRQ_ENABLE, IRQ_STATUS, QUEUE_IRQ, STATUS};
+    drain_hold = 1'b1;
+    while (drain_busy) begin
+      @(negedge clk);
+    end
+    if (model_length.size() < QUEUE_DEPTH) begin
+      push_empty_stripes(QUEUE_DEPTH - model_length.size());
+    end
+    plan_read(STATUS, 32'h400, 32'h700, "four lengths held before the accesses with the queue full");
+    run_plan();
+    edges = full_term_edges;
+    full_held_phase = 1'b1;
+    for (int i = 0; i < 48; i++) begin
+      pick = irq_access_next();
+      strobe = 4'(irq_access_next());
+      if (pick[5:4] != 2'b00) begin
+        strobe[0] = 1'b1;
+      end
+      case (pick % 8)
+        0, 1: plan_read(QUEUE_FULL_IRQ, 32'h0, 32'h0, "");
+        2, 3, 4: plan_write(QUEUE_FULL_IRQ, irq_access_next(), strobe, OKAY);
+        5: plan_write(targets[pick[9:8]], irq_access_next(), strobe, OKAY);
+        6: plan_read(targets[pick[9:8]], 32'h0, 32'h0, "");
+        default: empty_stripes_wanted++;
+      endcase
+      run_plan();
+      idle_cycles(4 + int'(irq_access_next() % 40));
+    end
+    while (empty_stripes_wanted > 0) begin
+      @(negedge clk);
+    end
+    idle_cycles(8);
+    full_held_phase = 1'b0;
+    plan_read(STATUS, 32'h400, 32'h700, "four lengths held after the accesses with the queue full");
+    run_plan();
+    $display("queue held full: %0d reads of QUEUE_FULL_IRQ with the level 1, %0d sets and %0d clears of its enable, queue-full term high at %0d clk_lite edges",
+             full_held_reads, full_held_sets, full_held_clears, full_term_edges - edges);
+    if (full_held_reads < 8 || full_held_sets < 2 || full_held_clears < 2) begin
+      fail($sformatf("queue held full: %0d reads of QUEUE_FULL_IRQ with the level 1, %0d sets and %0d clears of its enable checked, expected at least 8, 2 and 2",
+                     full_held_reads, full_held_sets, full_held_clears));
+    end
+    drain_hold = 1'b0;
+  endtask
+
   // traffic runs
   task automatic traffic_test();
     string names [$];
@@ -3723,6 +4439,9 @@
       $display("FIGURE latency_cycles %0d", worst_latency);
     end
     irq_sources_stop();
+    if (test_name == "basic" || test_name == "stress") begin
+      full_held_accesses();
+    end
     drain_finish(test_name);
   endtask
 
