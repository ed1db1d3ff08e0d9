--- a/tb/rle_slice_tb.sv
+++ b/tb/rle_slice_tb.sv
@@ -11,6 +11,7 @@
   localparam logic [7:0] IRQ_ENABLE        = 8'h24;
   localparam logic [7:0] IRQ_STATUS        = 8'h28;
   localparam logic [7:0] STRIPE_BYTES      = 8'h2C;
+  localparam logic [7:0] QUEUE_IRQ         = 8'h30;
   localparam logic [1:0] OKAY   = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
@@ -469,6 +470,66 @@
     end
   endtask
 
+  // register accesses planned in order and made by a process of their own, so that the simulator builds
+  // their code once and not at every call
+  typedef struct {
+    bit          write;
+    logic [7:0]  address;
+    logic [31:0] value;
+    logic [3:0]  strobe;
+    logic [31:0] mask;
+    logic [1:0]  response;
+    string       what;
+  } planned_access;
+
+  planned_access access_plan [$];
+
+  function automatic void plan_write(logic [7:0] address, logic [31:0] value, logic [3:0] strobe,
+                                     logic [1:0] response);
+    access_plan.push_back('{1'b1, address, value, strobe, 32'h0, response, ""});
+  endfunction
+
+  function automatic void plan_read(logic [7:0] address, logic [31:0] expected, logic [31:0] mask, string what);
+    access_plan.push_back('{1'b0, address, expected, 4'h0, mask, OKAY, what});
+  endfunction
+
+  initial begin
+    planned_access next;
+    logic [31:0] data;
+    logic [1:0] response;
+    bit done;
+    string kind;
+    forever begin
+      @(negedge clk);
+      if (access_plan.size() > 0) begin
+        next = access_plan[0];
+        if (next.write) begin
+          kind = "write to";
+          lite_write(next.address, next.value, next.strobe, 0, response, done);
+        end else begin
+          kind = "read of";
+          lite_read(next.address, data, response, done);
+        end
+        if (!done) begin
+          fail($sformatf("%s 0x%02h did not complete", kind, next.address));
+        end else if (response !== next.response) begin
+          fail($sformatf("%s 0x%02h: response %b, expected %b", kind, next.address, response, next.response));
+        end else if (!next.write && (data & next.mask) !== (next.value & next.mask)) begin
+          fail($sformatf("%s: 0x%02h reads 0x%08h, expected 0x%08h (mask 0x%08h)", next.what, next.address, data,
+                         next.value, next.mask));
+        end
+        @(negedge clk);
+        void'(access_plan.pop_front());
+      end
+    end
+  end
+
+  task automatic run_plan();
+    while (access_plan.size() > 0) begin
+      @(negedge clk);
+    end
+  endtask
+
   // CONTROL as the bench last wrote it
   logic [31:0] control_shadow = 32'h2;
   logic [31:0] control_request = 32'h2;
@@ -920,6 +981,7 @@
   longint      lost_clear_edge = 0;
   int          length_reads = 0;
   int          count_reads = 0;
+  logic [2:0]  event_history [HISTORY];
 
   function automatic void length_ended(logic [31:0] length);
     stripe_label.push_back($sformatf("case %s stripe %0d", case_name, sink_stripe));
@@ -944,7 +1006,8 @@
     if (!aresetn_history[0]) begin
       lost_clear_edge = now;
     end
-    if (!rst_n_history[0]) begin
+    // rst_n empties the queue at the second clk edge that samples it low
+    if (!rst_n_history[1]) begin
       model_dropped += model_length.size() + ended_edge.size();
       model_length.delete();
       model_stripe.delete();
@@ -963,6 +1026,7 @@
           model_stripe.push_back(ended_stripe[0]);
         end else begin
           model_lost++;
+          event_history[int'(ended_edge[0] % HISTORY)][2] = 1'b1;
           if (aresetn_history[0]) begin
             lost_edge = now;
           end
@@ -977,6 +1041,189 @@
     count_history[slot] = 3'(model_length.size());
   end
 
+  // interrupt model
+  // The interrupt registers are kept from the ports and the queue model by the interface's rules. An event
+  // at clk edge E sets its IRQ_STATUS bit at the first clk_lite edge from E + 2, unless rst_n is sampled low
+  // at a clk edge from E - 1 up to the one before that edge. irq sampled at clk_lite edge L was set at L - 2.
+  bit          core_run_history [HISTORY];
+  logic [2:0]  model_irq_enable = 3'b000;
+  logic [2:0]  model_irq_status = 3'b000;
+  bit          model_queue_enable = 1'b0;
+  bit          model_level = 1'b0;
+  bit          model_lite_run = 1'b0;
+  logic        model_irq = 1'b0;
+  bit          model_queue_term = 1'b0;
+  logic [2:0]  irq_enable_history [HISTORY];
+  logic [2:0]  irq_status_history [HISTORY];
+  bit          queue_enable_history [HISTORY];
+  bit          level_history [HISTORY];
+  bit          level_wanted = 1'b0;
+  int          irq_edges = 0;
+  int          irq_high_edges = 0;
+  int          queue_term_edges = 0;
+  int          irq_register_reads = 0;
+  int          queue_irq_reads = 0;
+
+  always @(posedge clk) begin
+    int slot;
+    slot = int'(cycle % HISTORY);
+    event_history[slot] = {1'b0,
+                           s_axis_tvalid && s_axis_tready === 1'b1
+                           && (s_axis_tuser > 3'd4 || (s_axis_tuser == 3'd0 && !s_axis_tlast)),
+                           m_axis_tvalid === 1'b1 && m_axis_tready && m_axis_tlast === 1'b1};
+    core_run_history[slot] = rst_n;
+  end
+
+  function automatic logic [2:0] status_sets(longint at);
+    logic [2:0] sets;
+    bit kept;
+    sets = 3'b000;
+    for (longint event_edge = at - 3; event_edge <= at - 2; event_edge++) begin
+      kept = 1'b1;
+      for (longint sample = event_edge - 1; sample <= at - 2; sample++) begin
+        kept = kept && core_run_history[int'(sample % HISTORY)];
+      end
+      if (kept) begin
+        sets = sets | event_history[int'(event_edge % HISTORY)];
+      end
+    end
+    return sets;
+  endfunction
+
+  always @(posedge clk_lite) begin
+    int slot;
+    int previous;
+    logic [2:0] clear;
+    slot = int'(cycle % HISTORY);
+    previous = int'((cycle + HISTORY - 2) % HISTORY);
+
+    // registers before this edge, as a read taken at it returns them
+    irq_enable_history[slot] = model_irq_enable;
+    irq_status_history[slot] = model_irq_status;
+    queue_enable_history[slot] = model_queue_enable;
+    level_history[slot] = model_level;
+
+    if (checks_on) begin
+      if (irq !== model_irq) begin
+        fail($sformatf("irq is %b at clk edge %0d, expected %b from IRQ_STATUS %b, IRQ_ENABLE %b and QUEUE_IRQ %b%b before clk edge %0d",
+                       irq, cycle, model_irq, irq_status_history[previous], irq_enable_history[previous],
+                       level_history[previous], queue_enable_history[previous], cycle - 2));
+      end
+      irq_edges++;
+      irq_high_edges += int'(model_irq);
+      queue_term_edges += int'(model_queue_term);
+    end
+
+    // reset, writes, events and the count snapshot
+    if (!model_lite_run) begin
+      model_irq = 1'b0;
+      model_queue_term = 1'b0;
+      model_irq_enable = 3'b000;
+      model_irq_status = 3'b000;
+      model_queue_enable = 1'b0;
+      model_level = 1'b0;
+    end else begin
+      model_queue_term = model_level && model_queue_enable;
+      model_irq = |(model_irq_status & model_irq_enable) || model_queue_term;
+      clear = 3'b000;
+      if (s_axil_awvalid && s_axil_wvalid && s_axil_awready === 1'b1 && s_axil_wready === 1'b1 && s_axil_wstrb[0]) begin
+        case (s_axil_awaddr[7:2])
+          IRQ_ENABLE[7:2]: model_irq_enable = s_axil_wdata[2:0];
+          IRQ_STATUS[7:2]: clear = s_axil_wdata[2:0];
+          QUEUE_IRQ[7:2]: model_queue_enable = s_axil_wdata[0];
+          default: ;
+        endcase
+      end
+      model_irq_status = (model_irq_status & ~clear) | (cycle >= 8 ? status_sets(cycle) : 3'b000);
+      model_level = count_history[int'((cycle - 1) % HISTORY)] != 3'd0;
+    end
+    model_lite_run = s_axil_aresetn;
+  end
+
+  // a read returns the registers as they were before its handshake edge
+  function automatic void check_irq_read(logic [7:0] address, longint taken, logic [31:0] data, logic [1:0] response);
+    int slot;
+    logic [31:0] expected;
+    slot = int'(taken % HISTORY);
+    case (address[7:2])
+      IRQ_ENABLE[7:2]: expected = {29'd0, irq_enable_history[slot]};
+      IRQ_STATUS[7:2]: expected = {29'd0, irq_status_history[slot]};
+      default: begin
+        expected = {30'd0, level_history[slot], queue_enable_history[slot]};
+        queue_irq_reads++;
+      end
+    endcase
+    irq_register_reads++;
+    if (response !== OKAY || data !== expected) begin
+      fail($sformatf("read of 0x%02h taken at clk edge %0d: rresp %b data 0x%08h, expected OKAY and 0x%08h", address,
+                     taken, response, data, expected));
+    end
+  endfunction
+
+  function automatic void irq_summary();
+    $display("irq: judged at %0d clk_lite edges, expected high at %0d, queue-not-empty term high at %0d; %0d reads of IRQ_ENABLE, IRQ_STATUS and QUEUE_IRQ checked",
+             irq_edges, irq_high_edges, queue_term_edges, irq_register_reads);
+    if (irq_edges == 0) begin
+      fail("irq never judged");
+    end
+    if (level_wanted && queue_term_edges == 0) begin
+      fail("irq never judged with the queue-not-empty level enabled and a length held");
+    end
+  endfunction
+
+  // interrupt sources: the queue level enabled, and in the traffic runs that measure no figure, accesses to
+  // IRQ_ENABLE, QUEUE_IRQ and IRQ_STATUS at random times
+  bit          irq_accesses_on = 1'b0;
+  int unsigned irq_access_state = 1;
+  int          irq_accesses = 0;
+
+  function automatic int unsigned irq_access_next();
+    irq_access_state = irq_access_state ^ (irq_access_state << 13);
+    irq_access_state = irq_access_state ^ (irq_access_state >> 17);
+    irq_access_state = irq_access_state ^ (irq_access_state << 5);
+    return irq_access_state;
+  endfunction
+
+  initial begin
+    longint next_write;
+    int unsigned pick;
+    logic [3:0] strobe;
+    next_write = 0;
+    forever begin
+      @(negedge clk);
+      if (irq_accesses_on && cycle >= next_write && access_plan.size() == 0 && !hammer_busy) begin
+        pick = irq_access_next();
+        strobe = 4'(irq_access_next());
+        if (pick[5:4] != 2'b00) begin
+          strobe[0] = 1'b1;
+        end
+        case (pick % 6)
+          0: plan_write(IRQ_ENABLE, irq_access_next(), strobe, OKAY);
+          1: plan_write(QUEUE_IRQ, irq_access_next(), strobe, OKAY);
+          2, 3: plan_write(IRQ_STATUS, irq_access_next(), strobe, OKAY);
+          default: plan_read(pick[8] ? IRQ_STATUS : pick[9] ? IRQ_ENABLE : QUEUE_IRQ, 32'h0, 32'h0, "");
+        endcase
+        irq_accesses++;
+        next_write = cycle + 48 + longint'(irq_access_next() % 400);
+      end
+    end
+  end
+
+  function automatic void irq_sources_start(bit random_accesses);
+    level_wanted = 1'b1;
+    plan_write(QUEUE_IRQ, 32'h1, 4'h1, OKAY);
+    irq_access_state = 32'h2545_F491 * (seed + 1) + 32'(test_name.len());
+    irq_accesses_on = random_accesses;
+  endfunction
+
+  task automatic irq_sources_stop();
+    irq_accesses_on = 1'b0;
+    run_plan();
+    if (irq_accesses > 0) begin
+      $display("%0d interrupt register accesses at random times", irq_accesses);
+    end
+  endtask
+
   // read age: any of the four clk edges before the handshake, or 0 from a snapshot in s_axil_aresetn
   function automatic void check_queue_read(logic [7:0] address, longint taken, logic [31:0] data, logic [1:0] response);
     bit fits;
@@ -985,6 +1232,10 @@
     logic [31:0] expected;
     int slot;
     int stripe;
+    if (address[7:2] == IRQ_ENABLE[7:2] || address[7:2] == IRQ_STATUS[7:2] || address[7:2] == QUEUE_IRQ[7:2]) begin
+      check_irq_read(address, taken, data, response);
+      return;
+    end
     count = address[7:2] == STATUS[7:2];
     if (!count && address[7:2] != STRIPE_BYTES[7:2]) begin
       return;
@@ -1438,6 +1689,7 @@
   endfunction
 
   task automatic finish_run();
+    irq_summary();
     $display("%0d clk cycles", cycle);
     if (errors == 0) begin
       $display("BENCH PASS");
@@ -1640,7 +1892,7 @@
     logic [1:0] response;
     bit done;
     logic [7:0] unmapped [7];
-    unmapped = '{8'h30, 8'h34, 8'h3C, 8'h40, 8'h80, 8'hC0, 8'hFC};
+    unmapped = '{8'h34, 8'h37, 8'h3C, 8'h40, 8'h80, 8'hC0, 8'hFC};
 
     // reset values
     read_register(STATUS, status_value);
@@ -1654,6 +1906,8 @@
     end
     read_expect(IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE reset value");
     read_expect(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS reset value");
+    plan_read(QUEUE_IRQ, 32'h0, 32'hFFFF_FFFF, "QUEUE_IRQ reset value");
+    run_plan();
     if (irq !== 1'b0) begin
       fail("irq high after reset");
     end
@@ -1684,6 +1938,8 @@
     end
     read_expect(CONTROL, 32'h2, 32'hFFFF_FFFF, "CONTROL after unmapped and read-only writes");
     read_expect(IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after unmapped and read-only writes");
+    plan_read(QUEUE_IRQ, 32'h0, 32'hFFFF_FFFF, "QUEUE_IRQ after unmapped and read-only writes");
+    run_plan();
 
     // CONTROL and byte strobes
     write_expect(CONTROL, 32'h0, 4'hF, OKAY);
@@ -1698,6 +1954,15 @@
     read_expect(CONTROL, 32'h2, 32'hFFFF_FFFF, "CONTROL written 2");
     write_expect(IRQ_ENABLE, 32'hFFFF_FFFF, 4'hF, OKAY);
     read_expect(IRQ_ENABLE, 32'h7, 32'hFFFF_FFFF, "IRQ_ENABLE written all ones");
+    plan_read(QUEUE_IRQ, 32'h0, 32'hFFFF_FFFF, "QUEUE_IRQ after IRQ_ENABLE written all ones");
+    plan_write(QUEUE_IRQ, 32'hFFFF_FFFF, 4'hE, OKAY);
+    plan_read(QUEUE_IRQ, 32'h0, 32'hFFFF_FFFF, "QUEUE_IRQ with byte 0 not strobed");
+    plan_write(QUEUE_IRQ, 32'hFFFF_FFFF, 4'h1, OKAY);
+    plan_read(QUEUE_IRQ, 32'h1, 32'hFFFF_FFFF, "QUEUE_IRQ written all ones with no length held");
+    plan_read(IRQ_ENABLE, 32'h7, 32'hFFFF_FFFF, "IRQ_ENABLE after QUEUE_IRQ written all ones");
+    plan_write(8'h33, 32'hFFFF_FFFE, 4'h1, OKAY);
+    plan_read(QUEUE_IRQ, 32'h0, 32'hFFFF_FFFF, "QUEUE_IRQ written 0 at 0x33");
+    run_plan();
     write_expect(IRQ_ENABLE, 32'h0, 4'hE, OKAY);
     read_expect(IRQ_ENABLE, 32'h7, 32'hFFFF_FFFF, "IRQ_ENABLE with byte 0 not strobed");
     write_expect(IRQ_ENABLE, 32'h2, 4'h1, OKAY);
@@ -1909,6 +2174,42 @@
     write_expect(IRQ_STATUS, 32'h3, 4'hF, OKAY);
   endtask
 
+  // STATUS busy while the last beat of a stripe waits on m_axis alone, its bytes held in the output
+  task automatic busy_with_last_beat();
+    int last_beat;
+    longint start;
+    load_case(case_list);
+    build_drive(1'b0);
+    last_beat = 0;
+    while (!drive_words[last_beat][259]) begin
+      last_beat++;
+    end
+    if (expected_ends[0] == 0) begin
+      fail({"case ", case_list, " starts with an empty stripe"});
+    end
+    @(negedge clk);
+    ready_mode = 2;
+    ready_pulse_cycle = -1;
+    start_traffic(0, last_beat + 1, 1);
+    start = cycle;
+    while (!(m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1) && cycle - start < 4000) begin
+      @(negedge clk);
+      if (m_axis_tvalid === 1'b1 && m_axis_tlast !== 1'b1 && ready_pulse_cycle < cycle) begin
+        ready_pulse_cycle = cycle + 2;
+      end
+    end
+    if (!(m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1)) begin
+      fail("last beat of a stripe not offered on m_axis");
+    end
+    idle_cycles(64);
+    read_expect(STATUS, 32'h1, 32'h1, "STATUS busy with the last beat of a stripe waiting on m_axis");
+    @(negedge clk);
+    ready_mode = 0;
+    wait_traffic_done("last beat waiting on m_axis");
+    idle_cycles(24);
+    read_expect(STATUS, 32'h0, 32'h1, "STATUS busy after the last beat was taken");
+  endtask
+
   task automatic csr_test();
     int malformed_count;
     int pause_at;
@@ -1917,6 +2218,7 @@
     register_checks();
     control_hold = 1'b0;
     irq_checks();
+    busy_with_last_beat();
 
     // counter clear, twice
     clear_counters();
@@ -1945,6 +2247,8 @@
     end
     write_expect(IRQ_STATUS, 32'h3, 4'hF, OKAY);
     write_expect(IRQ_ENABLE, 32'h2, 4'hF, OKAY);
+    irq_sources_start(1'b0);
+    run_plan();
     @(negedge clk);
     drain_on = 1'b1;
     pause_length = 400;
@@ -2228,6 +2532,8 @@
     reset_name = core && lite ? "rst_n and s_axil_aresetn" : core ? "rst_n" : "s_axil_aresetn";
 
     write_expect(IRQ_ENABLE, 32'h3, 4'hF, OKAY);
+    irq_sources_start(1'b0);
+    run_plan();
     read_register(IRQ_STATUS, status_before);
     @(negedge clk);
     ready_mode = 1;
@@ -2634,7 +2940,7 @@
       end
     end
     write_expect(STRIPE_BYTES, 32'hFFFF_FFFF, 4'hF, OKAY);
-    addresses = '{8'h30, 8'h33, 8'h34};
+    addresses = '{8'h34, 8'h37, 8'h38};
     foreach (addresses[i]) begin
       lite_read(addresses[i], data, response, done);
       if (!done || response !== SLVERR || data !== 32'h0) begin
@@ -2643,6 +2949,12 @@
       write_expect(addresses[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
     end
     read_expect(STATUS, 32'h0, 32'h700, "STATUS[10:8] after a removing write with no length held");
+    plan_read(QUEUE_IRQ, 32'h0, 32'hFFFF_FFFF, "QUEUE_IRQ after writes of 0x34 and above");
+    plan_write(8'h33, 32'h1, 4'h1, OKAY);
+    plan_read(8'h31, 32'h1, 32'hFFFF_FFFF, "QUEUE_IRQ read at 0x31 after a write of 1 at 0x33");
+    plan_write(QUEUE_IRQ, 32'h0, 4'h1, OKAY);
+    plan_read(QUEUE_IRQ, 32'h0, 32'hFFFF_FFFF, "QUEUE_IRQ after a write of 0");
+    run_plan();
 
     // the removal on the empty queue leaves the next length
     chosen.push_back(distinct[0]);
@@ -3054,6 +3366,268 @@
     expect_lengths(kept, "the four lengths held through s_axil_aresetn");
   endtask
 
+  // queue-not-empty interrupt
+  function automatic longint queue_rise_edge(longint push);
+    return lite_edge_from(push + 1) + 2;
+  endfunction
+
+  task automatic expect_irq_level(longint from, longint to, logic value, string what);
+    wait_cycle(to + 1);
+    for (longint at = from; at <= to; at++) begin
+      if (sampled(PORT_IRQ, at) !== value) begin
+        fail($sformatf("%s: irq is %b at clk edge %0d, expected %b from clk edge %0d to %0d", what,
+                       sampled(PORT_IRQ, at), at, value, from, to));
+        break;
+      end
+    end
+  endtask
+
+  // irq sampled `was` from clk edge `from` to `at`, so it changes at `at`, and `becomes` for `hold` edges
+  task automatic expect_irq_edge(longint from, longint at, logic was, logic becomes, int hold, string what);
+    expect_irq_level(from, at, was, what);
+    expect_irq_level(at + 1, at + hold, becomes, what);
+  endtask
+
+  // empty stripes from a process of their own, so that the simulator builds the stripe source's code once
+  int empty_stripes_wanted = 0;
+
+  initial begin
+    forever begin
+      @(negedge clk);
+      if (empty_stripes_wanted > 0) begin
+        load_single_beat(1'b0);
+        run_whole_case("empty stripe");
+        idle_cycles(16);
+        @(negedge clk);
+        empty_stripes_wanted--;
+      end
+    end
+  end
+
+  task automatic push_empty_stripes(int count);
+    empty_stripes_wanted = count;
+    while (empty_stripes_wanted > 0) begin
+      @(negedge clk);
+    end
+  endtask
+
+  function automatic void plan_removals(int count);
+    for (int i = 0; i < count; i++) begin
+      plan_write(STRIPE_BYTES, random_next(3), 4'hF, OKAY);
+    end
+  endfunction
+
+  // a removal that takes effect at the push edge of an empty stripe, with none and with one length held
+  task automatic queue_races();
+    longint at;
+    longint handshake;
+    logic [1:0] response;
+    bit placed;
+    string what;
+    for (int held = 0; held <= 1; held++) begin
+      what = $sformatf("push and removal at one clk edge, %0d held", held);
+      placed = 1'b0;
+      for (int attempt = 0; attempt < 6 && !placed; attempt++) begin
+        if (model_length.size() != held) begin
+          plan_removals(model_length.size());
+          run_plan();
+          push_empty_stripes(held);
+        end
+        load_single_beat(1'b0);
+        at = lite_edge_from(cycle + 60);
+        @(negedge clk);
+        ready_mode = 2;
+        ready_pulse_cycle = at;
+        start_traffic(0, 1, 1);
+        while (m_axis_tvalid !== 1'b1 && cycle < at - 4) begin
+          @(posedge clk);
+        end
+        if (m_axis_tvalid !== 1'b1) begin
+          @(negedge clk);
+          ready_mode = 0;
+        end
+        timed_write(STRIPE_BYTES, random_next(3), 4'hF, at - 2, handshake, response);
+        wait_traffic_done(what);
+        placed = tlast_cycle == at && handshake == at && response === OKAY;
+        @(negedge clk);
+        ready_mode = 0;
+        idle_cycles(16);
+      end
+      if (!placed) begin
+        fail({what, ": could not place the removal at the push edge"});
+        continue;
+      end
+      plan_read(STATUS, 32'h100, 32'h700, {what, ": lengths held"});
+      plan_read(QUEUE_IRQ, 32'h3, 32'hFFFF_FFFF, what);
+      run_plan();
+      if (held == 0) begin
+        expect_irq_edge(at - 4, queue_rise_edge(at + PUSH_DELAY), 1'b0, 1'b1, 8, what);
+      end else begin
+        expect_irq_level(at - 4, at + 24, 1'b1, what);
+      end
+    end
+  endtask
+
+  // one length held, then rst_n alone from a clk_lite edge (kind 0) or from between two (kind 1), or
+  // s_axil_aresetn alone (kind 2)
+  task automatic queue_resets();
+    longint first;
+    longint fall;
+    string reset_name;
+    string what;
+    for (int kind = 0; kind < 3; kind++) begin
+      push_empty_stripes(1);
+      expect_irq_edge(tlast_cycle - 4, queue_rise_edge(tlast_cycle + PUSH_DELAY), 1'b0, 1'b1, 8,
+                      "push into the empty queue with QUEUE_IRQ[0] set");
+      @(negedge clk);
+      control_hold = 1'b1;
+      while (control_busy) begin
+        @(negedge clk);
+      end
+      first = lite_edge_from(cycle + 8) + (kind == 1);
+      if (kind < 2) begin
+        reset_name = "rst_n";
+      end else begin
+        reset_name = "s_axil_aresetn";
+      end
+      what = $sformatf("%s alone from clk edge %0d with a length held and QUEUE_IRQ[0] set", reset_name, first);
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
+      // irq falls at edge 5 or 6 of rst_n, as the queue empties at edge 2, and is 0 from clk_lite edge 2 of
+      // s_axil_aresetn
+      fall = kind == 0 ? first + 4 : kind == 1 ? first + 5 : first + 2;
+      expect_irq_level(first - 4, kind < 2 ? fall : first, 1'b1, what);
+      expect_irq_level(fall + 1, fall + 24, 1'b0, what);
+      plan_read(QUEUE_IRQ, kind < 2 ? 32'h1 : 32'h2, 32'hFFFF_FFFF, {what, ": QUEUE_IRQ after it"});
+      plan_read(STATUS, kind < 2 ? 32'h0 : 32'h100, 32'h700, {what, ": lengths held after it"});
+      run_plan();
+      @(negedge clk);
+      control_hold = 1'b0;
+    end
+    plan_removals(1);
+    plan_read(QUEUE_IRQ, 32'h0, 32'hFFFF_FFFF, "QUEUE_IRQ after the last length was removed");
+    run_plan();
+  endtask
+
+  task automatic queue_irq_checks();
+    logic [31:0] data;
+    logic [1:0] response;
+    logic [1:0] read_response;
+    longint read_handshake;
+    longint write_handshake;
+    level_wanted = 1'b1;
+    plan_write(IRQ_STATUS, 32'h7, 4'hF, OKAY);
+    plan_write(IRQ_ENABLE, 32'h0, 4'hF, OKAY);
+    plan_read(STATUS, 32'h0, 32'h700, "no length held before the queue-not-empty interrupt checks");
+
+    // enable written through byte 0 alone
+    plan_write(QUEUE_IRQ, 32'h1, 4'hE, OKAY);
+    plan_read(QUEUE_IRQ, 32'h0, 32'hFFFF_FFFF, "QUEUE_IRQ written 1 with wstrb[0] = 0");
+    plan_write(QUEUE_IRQ, 32'hFFFF_FFFF, 4'h1, OKAY);
+    plan_read(QUEUE_IRQ, 32'h1, 32'hFFFF_FFFF, "QUEUE_IRQ written all ones with no length held");
+    run_plan();
+
+    // level from the first to the fourth length
+    for (int held = 1; held <= QUEUE_DEPTH; held++) begin
+      push_empty_stripes(1);
+      if (held == 1) begin
+        expect_irq_edge(tlast_cycle - 4, queue_rise_edge(tlast_cycle + PUSH_DELAY), 1'b0, 1'b1, 8,
+                        "push into the empty queue");
+      end
+      plan_read(STATUS, 32'(held) << 8, 32'h700, $sformatf("%0d lengths held with QUEUE_IRQ[0] set", held));
+      plan_read(QUEUE_IRQ, 32'h3, 32'hFFFF_FFFF, $sformatf("QUEUE_IRQ with %0d lengths held", held));
+      run_plan();
+    end
+
+    // writes that leave the level and the enable
+    plan_write(QUEUE_IRQ, 32'h0, 4'hE, OKAY);
+    plan_write(QUEUE_IRQ, 32'h1, 4'h1, OKAY);
+    plan_write(8'h34, 32'h0, 4'hF, SLVERR);
+    plan_write(IRQ_STATUS, 32'h7, 4'hF, OKAY);
+    plan_read(QUEUE_IRQ, 32'h3, 32'hFFFF_FFFF, "QUEUE_IRQ after writes that leave it");
+    run_plan();
+
+    // enable cleared at edge W: a read at W returns it set and irq falls at W + 1
+    timed_access(1'b1, QUEUE_IRQ, 32'h0, 4'hF, 1'b1, QUEUE_IRQ, lite_edge_from(cycle + 4), write_handshake,
+                 read_handshake, response, read_response, data);
+    if (write_handshake < 0 || write_handshake != read_handshake || response !== OKAY || read_response !== OKAY) begin
+      fail("QUEUE_IRQ write and read not taken at one clk_lite edge with OKAY");
+    end else if (data !== 32'h3) begin
+      fail($sformatf("QUEUE_IRQ read at the handshake edge of its write gives 0x%08h, expected 0x00000003", data));
+    end
+    expect_irq_edge(write_handshake - 4, write_handshake + 2, 1'b1, 1'b0, 8, "QUEUE_IRQ[0] cleared with lengths held");
+
+    // IRQ_ENABLE all ones: irq follows IRQ_STATUS alone
+    plan_write(IRQ_ENABLE, 32'hFFFF_FFFF, 4'hF, OKAY);
+    plan_read(QUEUE_IRQ, 32'h2, 32'hFFFF_FFFF, "QUEUE_IRQ after IRQ_ENABLE written all ones with lengths held");
+    run_plan();
+    expect_irq_level(cycle - 16, cycle + 8, 1'b0, "IRQ_ENABLE all ones, IRQ_STATUS 0, lengths held, QUEUE_IRQ[0] 0");
+    push_empty_stripes(1);
+    plan_read(IRQ_STATUS, 32'h5, 32'hFFFF_FFFF, "IRQ_STATUS after a stripe was lost with four lengths held");
+    run_plan();
+    expect_irq_level(cycle - 4, cycle, 1'b1, "IRQ_ENABLE all ones and IRQ_STATUS 5");
+    plan_write(IRQ_STATUS, 32'h7, 4'hF, OKAY);
+    run_plan();
+    expect_irq_level(cycle + 4, cycle + 16, 1'b0, "IRQ_STATUS cleared, IRQ_ENABLE all ones, QUEUE_IRQ[0] 0, lengths held");
+    plan_write(IRQ_ENABLE, 32'h0, 4'hF, OKAY);
+    plan_read(QUEUE_IRQ, 32'h2, 32'hFFFF_FFFF, "QUEUE_IRQ after IRQ_ENABLE was written all ones and then 0");
+    run_plan();
+
+    // enable set at edge W: irq rises at W + 1
+    timed_write(QUEUE_IRQ, 32'h1, 4'h1, lite_edge_from(cycle + 4), write_handshake, response);
+    expect_irq_edge(write_handshake - 4, write_handshake + 2, 1'b0, 1'b1, 8, "QUEUE_IRQ[0] set with lengths held");
+
+    // removals keep the level up to the last length
+    for (int i = QUEUE_DEPTH - 1; i > 0; i--) begin
+      plan_removals(1);
+      plan_read(QUEUE_IRQ, 32'h3, 32'hFFFF_FFFF, $sformatf("QUEUE_IRQ with %0d lengths held after a removal", i));
+    end
+    run_plan();
+
+    // the last removal at edge W: a read at W still gives the level, irq falls at W + 2
+    timed_access(1'b1, STRIPE_BYTES, random_next(3), 4'hF, 1'b1, QUEUE_IRQ, lite_edge_from(cycle + 4), write_handshake,
+                 read_handshake, response, read_response, data);
+    if (write_handshake < 0 || write_handshake != read_handshake || response !== OKAY || read_response !== OKAY) begin
+      fail("removing write of the last length and QUEUE_IRQ read not taken at one clk_lite edge with OKAY");
+    end else if (data !== 32'h3) begin
+      fail($sformatf("QUEUE_IRQ read at the handshake edge of the removal of the last length gives 0x%08h, expected 0x00000003",
+                     data));
+    end
+    expect_irq_edge(write_handshake - 4, write_handshake + 4, 1'b1, 1'b0, 8, "removal of the last length");
+    plan_read(QUEUE_IRQ, 32'h1, 32'hFFFF_FFFF, "QUEUE_IRQ after the last length was removed");
+    run_plan();
+
+    queue_races();
+    plan_removals(1);
+    run_plan();
+    queue_resets();
+    plan_write(IRQ_STATUS, 32'h7, 4'hF, OKAY);
+    run_plan();
+    $display("queue-not-empty interrupt: %0d reads of QUEUE_IRQ checked", queue_irq_reads);
+  endtask
+
+  // the lengths test hands these checks to a process of their own and waits for it, so that the simulator
+  // builds their code apart from the main sequence, whose size sets the bench's build time
+  bit queue_irq_start = 1'b0;
+  bit queue_irq_done = 1'b0;
+
+  initial begin
+    wait (queue_irq_start);
+    queue_irq_checks();
+    queue_irq_done = 1'b1;
+  end
+
   task automatic lengths_test();
     logic [31:0] data;
     logic [1:0] response;
@@ -3084,6 +3658,8 @@
     core_reset_in_stripe();
     lite_reset_in_stripe();
     lost_in_lite_reset();
+    queue_irq_start = 1'b1;
+    wait (queue_irq_done);
     drain_finish("lengths");
   endtask
 
@@ -3101,11 +3677,13 @@
     end
     reset_both_at_start(1'b0);
     drain_on = 1'b1;
+    irq_sources_start(!measure_latency);
     read_register(STATUS, data);
     take_lanes(data);
     if (data[1:0] !== 2'b00) begin
       fail($sformatf("STATUS after reset reads 0x%08h", data));
     end
+    run_plan();
     foreach (names[i]) begin
       load_case(names[i]);
       build_drive(with_malformed);
@@ -3144,6 +3722,7 @@
       $display("worst latency counted from the deciding beat alone: %0d cycles", worst_plain_latency);
       $display("FIGURE latency_cycles %0d", worst_latency);
     end
+    irq_sources_stop();
     drain_finish(test_name);
   endtask
 
