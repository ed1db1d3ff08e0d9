--- a/tb/rle_slice_tb.sv
+++ b/tb/rle_slice_tb.sv
@@ -2420,6 +2420,214 @@
     idle_cycles(8);
   endtask
 
+  // interrupt events near rst_n
+  // The messages of these checks are printed whatever the error count, since the interrupt model of some
+  // configurations reports the same fault at every clk_lite edge and would use up the count first.
+  int     event_cases = 0;
+  longint malformed_edge = -1;
+
+  always @(posedge clk) begin
+    if (s_axis_tvalid && s_axis_tready === 1'b1 && s_axis_tlast && s_axis_tuser == 3'd6) begin
+      malformed_edge = cycle;
+    end
+  end
+
+  function automatic void event_fail(string message);
+    errors = errors + 1;
+    $display("BENCH FAIL cycle %0d: %s", cycle, message);
+  endfunction
+
+  // one event at clk edge `at`, then rst_n first sampled low `offset` clk edges later and held for its minimum
+  // length: a stripe's tlast transfer (kind 0), a malformed tlast beat taken (1), or a tlast transfer with four
+  // lengths held (2)
+  task automatic event_near_reset(int kind, bit on_lite, int offset);
+    string names [3];
+    string place;
+    string what;
+    string set_note;
+    longint at;
+    longint first;
+    longint set_edge;
+    longint clear_edge;
+    longint wrong;
+    int wrong_edges;
+    logic expected_irq;
+    logic [31:0] expected;
+    logic [31:0] clear;
+    logic [31:0] remaining;
+    logic [31:0] data;
+    logic [1:0] response;
+    bit done;
+    bit placed;
+    names = '{"stripe done", "protocol error", "length lost"};
+    if (on_lite) begin
+      place = "on a clk_lite edge";
+    end else begin
+      place = "between clk_lite edges";
+    end
+    placed = 1'b0;
+    for (int attempt = 0; attempt < 4 && !placed; attempt++) begin
+      @(negedge clk);
+      ready_mode = 0;
+      if (kind == 2) begin
+        fill_with_empty_stripes();
+      end
+      write_expect(IRQ_STATUS, 32'h7, 4'hF, OKAY);
+      load_single_beat(kind == 1);
+      at = lite_edge_from(cycle + 60) + !on_lite;
+      first = at + offset;
+      what = $sformatf("%s at clk edge %0d %s, rst_n first sampled low at the event's edge + %0d", names[kind], at,
+                       place, offset);
+
+      // the event at its edge, rst_n from `first` for four clk cycles
+      @(negedge clk);
+      if (kind == 1) begin
+        source_not_before = at - 1;
+      end else begin
+        ready_mode = 2;
+        ready_pulse_cycle = at;
+      end
+      start_traffic(0, 1, 1);
+      at_negedge_before(first);
+      rst_n = 1'b0;
+      at_negedge_before(first + 3);
+      source_active = 1'b0;
+      source_restart = 1'b1;
+      source_not_before = 0;
+      sink_active = 1'b0;
+      ready_mode = 0;
+      at_negedge_before(first + 4);
+      rst_n = 1'b1;
+      if (kind == 1) begin
+        placed = malformed_edge == at;
+        if (placed && tlast_cycle >= at) begin
+          event_fail({what, ": the malformed beat's stripe reached m_axis before rst_n"});
+        end
+      end else begin
+        placed = tlast_cycle == at;
+      end
+      idle_cycles(8);
+    end
+    if (!placed) begin
+      event_fail({what, ": the event could not be placed at its edge"});
+      return;
+    end
+    event_cases++;
+
+    // set at the first clk_lite edge two or more clk edges after the event, unless the reset discards it
+    if (offset == 0) begin
+      expected = 32'h0;
+    end else if (kind == 2) begin
+      expected = 32'h5;
+    end else begin
+      expected = 32'(1 << kind);
+    end
+    set_edge = lite_edge_from(at + 2);
+    if (offset == 0) begin
+      set_note = "IRQ_STATUS never set";
+    end else begin
+      set_note = $sformatf("IRQ_STATUS set at clk edge %0d", set_edge);
+    end
+
+    // read after the reset, then W1C writes of the bits set
+    // A lost length clears bit 0 first, so that bit 2 alone holds irq until the second write.
+    lite_read(IRQ_STATUS, data, response, done);
+    if (!done || response !== OKAY || data !== expected) begin
+      event_fail($sformatf("%s: IRQ_STATUS read after the reset gives rresp %b data 0x%08h, expected OKAY and 0x%08h",
+                           what, response, data, expected));
+    end
+    remaining = expected;
+    for (int step = 0; step == 0 || remaining != 32'h0; step++) begin
+      if (offset == 0) begin
+        clear = 32'h7;
+      end else if (kind == 2 && step == 0) begin
+        clear = 32'h1;
+      end else begin
+        clear = remaining;
+      end
+      remaining = remaining & ~clear;
+      lite_write(IRQ_STATUS, clear, 4'hF, 0, response, done);
+      clear_edge = write_handshake_cycle;
+      if (!done || response !== OKAY) begin
+        event_fail($sformatf("%s: W1C write of 0x%08h to IRQ_STATUS: bresp %b, expected OKAY", what, clear, response));
+      end
+      lite_read(IRQ_STATUS, data, response, done);
+      if (!done || response !== OKAY || data !== remaining) begin
+        event_fail($sformatf("%s: IRQ_STATUS after a W1C write of 0x%08h gives rresp %b data 0x%08h, expected OKAY and 0x%08h",
+                             what, clear, response, data, remaining));
+      end
+    end
+
+    // irq rises at the clk_lite edge after the one that sets the bits and falls at the one after the last clear
+    wait_cycle(clear_edge + 16);
+    wrong = -1;
+    wrong_edges = 0;
+    for (longint edge_at = at - 8; edge_at <= clear_edge + 12; edge_at++) begin
+      expected_irq = offset != 0 && edge_at > set_edge + 2 && edge_at <= clear_edge + 2;
+      if (lite_edge(edge_at) && sampled(PORT_IRQ, edge_at) !== expected_irq) begin
+        wrong = wrong < 0 ? edge_at : wrong;
+        wrong_edges++;
+      end
+    end
+    if (wrong >= 0) begin
+      event_fail($sformatf("%s: irq is %b at clk edge %0d, expected %b (wrong at %0d clk_lite edges, %s, W1C write at clk edge %0d)",
+                           what, sampled(PORT_IRQ, wrong), wrong, !sampled(PORT_IRQ, wrong), wrong_edges, set_note,
+                           clear_edge));
+    end
+  endtask
+
+  task automatic event_hold_checks();
+    logic [7:0] level_enables [2];
+    logic [1:0] response;
+    bit done;
+    @(negedge clk);
+    control_hold = 1'b1;
+    drain_hold = 1'b1;
+    while (control_busy || drain_busy) begin
+      @(negedge clk);
+    end
+    drain_all("before the interrupt events near rst_n");
+
+    // irq from IRQ_STATUS alone: the queue levels' enables, where mapped, written 0
+    level_enables = '{8'h30, 8'h34};
+    foreach (level_enables[i]) begin
+      lite_write(level_enables[i], 32'h0, 4'hF, 0, response, done);
+      if (!done || (response !== OKAY && response !== SLVERR)) begin
+        event_fail($sformatf("write of 0 to 0x%02h: bresp %b, expected OKAY or SLVERR", level_enables[i], response));
+      end
+    end
+    write_control(32'h1);
+    @(negedge clk);
+    control_request = 32'h1;
+    write_expect(IRQ_ENABLE, 32'h7, 4'hF, OKAY);
+
+    for (int kind = 0; kind < 3; kind++) begin
+      for (int phase = 0; phase < 2; phase++) begin
+        for (int offset = 0; offset <= 3; offset++) begin
+          event_near_reset(kind, phase == 0, offset);
+        end
+      end
+    end
+    write_expect(IRQ_ENABLE, 32'h0, 4'hF, OKAY);
+    $display("interrupt events near rst_n: %0d of 24 cases placed", event_cases);
+    load_case(case_list);
+    build_drive(1'b0);
+    @(negedge clk);
+    ready_mode = 1;
+    drain_hold = 1'b0;
+    control_hold = 1'b0;
+  endtask
+
+  // a process of its own, so that the simulator builds these checks apart from the main sequence
+  bit event_hold_start = 1'b0;
+  bit event_hold_done = 1'b0;
+
+  initial begin
+    wait (event_hold_start);
+    event_hold_checks();
+    event_hold_done = 1'b1;
+  end
+
   task automatic resets_test();
     reset_both_at_start(1'b1);
     drain_on = 1'b1;
@@ -2440,6 +2648,8 @@
     if (release_takes == 0 || enable_takes == 0) begin
       fail("no first beat checked at its edge after rst_n or after a CONTROL.enable write");
     end
+    event_hold_start = 1'b1;
+    wait (event_hold_done);
     @(negedge clk);
     ready_mode = 1;
     clear_counters();
