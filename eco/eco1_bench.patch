--- a/tb/rle_slice_tb.sv
+++ b/tb/rle_slice_tb.sv
@@ -10,6 +10,7 @@
   localparam logic [7:0] STRIPES_DONE      = 8'h20;
   localparam logic [7:0] IRQ_ENABLE        = 8'h24;
   localparam logic [7:0] IRQ_STATUS        = 8'h28;
+  localparam logic [7:0] STRIPE_BYTES      = 8'h2C;
   localparam logic [1:0] OKAY   = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
@@ -100,8 +101,8 @@
     end
   endfunction
 
-  // random streams: 0 source, 1 sink, 2 sequence
-  int unsigned random_state [3];
+  // random streams: 0 source, 1 sink, 2 sequence, 3 stripe length reads
+  int unsigned random_state [4];
 
   function automatic int unsigned random_next(int stream);
     int unsigned x;
@@ -313,6 +314,7 @@
   longint read_handshake_cycle;
   int     bready_delay = 0;
   int     rready_delay = 0;
+  bit     drain_wants = 1'b0;
 
   // the master samples at clk_lite edges and drives at the next falling clk edge, so no bench process
   // sees a master output change at the edge that samples it
@@ -321,7 +323,7 @@
     int waited;
     int hold;
     bit accepted;
-    while (write_busy) begin
+    while (write_busy || drain_wants) begin
       @(negedge clk);
     end
     write_busy = 1'b1;
@@ -386,7 +388,7 @@
     int waited;
     int hold;
     bit accepted;
-    while (read_busy) begin
+    while (read_busy || drain_wants) begin
       @(negedge clk);
     end
     read_busy = 1'b1;
@@ -691,6 +693,7 @@
     end
     sink_pointer = sink_pointer + count;
     if (m_axis_tlast) begin
+      length_ended(32'(limit - stripe_start));
       if (sink_pointer != limit) begin
         fail($sformatf("case %s stripe %0d: tlast after %0d bytes, expected %0d", case_name, sink_stripe,
                        sink_pointer - stripe_start, limit - stripe_start));
@@ -895,6 +898,365 @@
     return $sformatf("%s%0d", prefix, lite ? (at - origin) / 2 : at - origin);
   endfunction
 
+  // stripe length queue model
+  localparam int QUEUE_DEPTH = 4;
+  localparam int PUSH_DELAY = 1;
+  localparam int HISTORY = 64;
+  logic [31:0] model_length [$];
+  int          model_stripe [$];
+  int          model_popped = 0;
+  int          model_lost = 0;
+  int          model_dropped = 0;
+  longint      lost_edge = -1000;
+  logic [31:0] head_history [HISTORY];
+  int          stripe_history [HISTORY];
+  logic [2:0]  count_history [HISTORY];
+  bit          lite_reset_history [HISTORY];
+  logic [31:0] ended_length [$];
+  int          ended_stripe [$];
+  longint      ended_edge [$];
+  longint      removal_edges [$];
+  string       stripe_label [$];
+  longint      lost_clear_edge = 0;
+  int          length_reads = 0;
+  int          count_reads = 0;
+
+  function automatic void length_ended(logic [31:0] length);
+    stripe_label.push_back($sformatf("case %s stripe %0d", case_name, sink_stripe));
+    ended_length.push_back(length);
+    ended_stripe.push_back(stripe_label.size() - 1);
+    ended_edge.push_back(cycle);
+  endfunction
+
+  // each clk edge at the falling edge after it, a removal first so that a push at the same edge finds room
+  always @(negedge clk) begin
+    longint now;
+    bit removing;
+    int slot;
+    now = cycle;
+    slot = int'(now % HISTORY);
+    removing = 1'b0;
+    while (removal_edges.size() > 0 && removal_edges[0] <= now) begin
+      removing = removing || removal_edges[0] == now;
+      void'(removal_edges.pop_front());
+    end
+    lite_reset_history[slot] = !aresetn_history[0];
+    if (!aresetn_history[0]) begin
+      lost_clear_edge = now;
+    end
+    if (!rst_n_history[0]) begin
+      model_dropped += model_length.size() + ended_edge.size();
+      model_length.delete();
+      model_stripe.delete();
+      ended_length.delete();
+      ended_stripe.delete();
+      ended_edge.delete();
+    end else begin
+      if (removing && model_length.size() > 0) begin
+        void'(model_length.pop_front());
+        void'(model_stripe.pop_front());
+        model_popped++;
+      end
+      while (ended_edge.size() > 0 && ended_edge[0] + PUSH_DELAY <= now) begin
+        if (model_length.size() < QUEUE_DEPTH) begin
+          model_length.push_back(ended_length[0]);
+          model_stripe.push_back(ended_stripe[0]);
+        end else begin
+          model_lost++;
+          if (aresetn_history[0]) begin
+            lost_edge = now;
+          end
+        end
+        void'(ended_length.pop_front());
+        void'(ended_stripe.pop_front());
+        void'(ended_edge.pop_front());
+      end
+    end
+    head_history[slot] = model_length.size() > 0 ? model_length[0] : 32'h0;
+    stripe_history[slot] = model_stripe.size() > 0 ? model_stripe[0] : -1;
+    count_history[slot] = 3'(model_length.size());
+  end
+
+  // read age: any of the four clk edges before the handshake, or 0 from a snapshot in s_axil_aresetn
+  function automatic void check_queue_read(logic [7:0] address, longint taken, logic [31:0] data, logic [1:0] response);
+    bit fits;
+    bit count;
+    logic [31:0] value;
+    logic [31:0] expected;
+    int slot;
+    int stripe;
+    count = address[7:2] == STATUS[7:2];
+    if (!count && address[7:2] != STRIPE_BYTES[7:2]) begin
+      return;
+    end
+    if (!count && response !== OKAY) begin
+      fail($sformatf("read of STRIPE_BYTES: rresp %b, expected OKAY", response));
+    end
+    value = count ? {29'b0, data[10:8]} : data;
+    fits = 1'b0;
+    for (longint at = taken - 4; at < taken; at++) begin
+      slot = int'(at % HISTORY);
+      fits = fits || (lite_reset_history[slot] && value == 32'h0)
+             || value == (count ? {29'b0, count_history[slot]} : head_history[slot]);
+    end
+    if (count) begin
+      count_reads++;
+    end else begin
+      length_reads++;
+    end
+    if (!fits) begin
+      slot = int'((taken - 1) % HISTORY);
+      stripe = stripe_history[slot];
+      expected = count ? {29'b0, count_history[slot]} : head_history[slot];
+      fail($sformatf("%s read at clk edge %0d gives %0d, expected %0d (%s)", count ? "STATUS[10:8]" : "STRIPE_BYTES",
+                     taken, value, expected, stripe >= 0 ? {"oldest length held: ", stripe_label[stripe]}
+                                                         : "no length held"));
+    end
+  endfunction
+
+  // register port against the model
+  // a removing write taken at the first edge of s_axil_aresetn still removes, so writes are not gated by it
+  bit         queue_read_open = 1'b0;
+  logic [7:0] queue_read_address;
+  longint     queue_read_edge;
+
+  always @(posedge clk_lite) begin
+    if (checks_on && queue_read_open && s_axil_aresetn && s_axil_rvalid === 1'b1 && s_axil_rready) begin
+      check_queue_read(queue_read_address, queue_read_edge, s_axil_rdata, s_axil_rresp);
+      queue_read_open = 1'b0;
+    end
+    if (!s_axil_aresetn || !checks_on) begin
+      queue_read_open = 1'b0;
+    end else if (s_axil_arvalid && s_axil_arready === 1'b1) begin
+      queue_read_open = 1'b1;
+      queue_read_address = s_axil_araddr;
+      queue_read_edge = cycle;
+    end
+    if (checks_on && s_axil_awvalid && s_axil_wvalid && s_axil_awready === 1'b1 && s_axil_wready === 1'b1
+        && s_axil_wstrb[0]) begin
+      if (s_axil_awaddr[7:2] == STRIPE_BYTES[7:2]) begin
+        removal_edges.push_back(cycle + 1);
+      end
+      if (s_axil_awaddr[7:2] == IRQ_STATUS[7:2] && s_axil_wdata[2]) begin
+        lost_clear_edge = cycle;
+      end
+    end
+  end
+
+  // write and read first sampled at clk_lite edge `present`
+  task automatic timed_access(input bit do_write, input logic [7:0] write_address, input logic [31:0] write_data,
+                              input logic [3:0] strobe, input bit do_read, input logic [7:0] read_address,
+                              input longint present, output longint write_handshake, output longint read_handshake,
+                              output logic [1:0] write_response, output logic [1:0] read_response,
+                              output logic [31:0] read_data);
+    bit write_taken;
+    bit read_taken;
+    bit write_done;
+    bit read_done;
+    while ((do_write && write_busy) || (do_read && read_busy)) begin
+      @(negedge clk);
+    end
+    write_busy = write_busy || do_write;
+    read_busy = read_busy || do_read;
+    write_handshake = -1;
+    read_handshake = -1;
+    write_response = 2'bxx;
+    read_response = 2'bxx;
+    read_data = 'x;
+    if (present <= cycle) begin
+      fail($sformatf("timed access planned at clk edge %0d, now %0d", present, cycle));
+    end
+    at_negedge_before(present);
+    if (do_write) begin
+      s_axil_awaddr = write_address;
+      s_axil_wdata = write_data;
+      s_axil_wstrb = strobe;
+      s_axil_awvalid = 1'b1;
+      s_axil_wvalid = 1'b1;
+      s_axil_bready = 1'b1;
+    end
+    if (do_read) begin
+      s_axil_araddr = read_address;
+      s_axil_arvalid = 1'b1;
+      s_axil_rready = 1'b1;
+    end
+    write_taken = 1'b0;
+    read_taken = 1'b0;
+    write_done = !do_write;
+    read_done = !do_read;
+    for (int i = 0; i < 32 && !(write_done && read_done); i++) begin
+      @(posedge clk_lite);
+      if (write_taken && !write_done && s_axil_bvalid === 1'b1) begin
+        write_response = s_axil_bresp;
+        write_done = 1'b1;
+      end
+      if (read_taken && !read_done && s_axil_rvalid === 1'b1) begin
+        read_response = s_axil_rresp;
+        read_data = s_axil_rdata;
+        read_done = 1'b1;
+      end
+      if (do_write && !write_taken && s_axil_awready === 1'b1 && s_axil_wready === 1'b1) begin
+        write_taken = 1'b1;
+        write_handshake = cycle;
+      end
+      if (do_read && !read_taken && s_axil_arready === 1'b1) begin
+        read_taken = 1'b1;
+        read_handshake = cycle;
+      end
+      if (!s_axil_aresetn) begin
+        break;
+      end
+      @(negedge clk);
+      if (write_taken) begin
+        s_axil_awvalid = 1'b0;
+        s_axil_wvalid = 1'b0;
+      end
+      if (read_taken) begin
+        s_axil_arvalid = 1'b0;
+      end
+    end
+    @(negedge clk);
+    if (do_write) begin
+      s_axil_awvalid = 1'b0;
+      s_axil_wvalid = 1'b0;
+      s_axil_bready = 1'b0;
+      write_busy = 1'b0;
+    end
+    if (do_read) begin
+      s_axil_arvalid = 1'b0;
+      s_axil_rready = 1'b0;
+      read_busy = 1'b0;
+    end
+  endtask
+
+  task automatic timed_write(input logic [7:0] address, input logic [31:0] value, input logic [3:0] strobe,
+                             input longint present, output longint handshake, output logic [1:0] response);
+    longint unused_handshake;
+    logic [1:0] unused_response;
+    logic [31:0] unused_data;
+    timed_access(1'b1, address, value, strobe, 1'b0, 8'h0, present, handshake, unused_handshake, response,
+                 unused_response, unused_data);
+  endtask
+
+  task automatic timed_read(input logic [7:0] address, input longint present, output longint handshake,
+                            output logic [31:0] data, output logic [1:0] response);
+    longint unused_handshake;
+    logic [1:0] unused_response;
+    timed_access(1'b0, 8'h0, 32'h0, 4'h0, 1'b1, address, present, unused_handshake, handshake, unused_response,
+                 response, data);
+  endtask
+
+  // stripe length drain
+  // a length is read at the handshake edge of its removing write, so the read returns the removed length
+  bit drain_on = 1'b0;
+  bit drain_hold = 1'b0;
+  bit drain_busy = 1'b0;
+
+  function automatic bit queue_settled();
+    return ended_edge.size() == 0 && removal_edges.size() == 0;
+  endfunction
+
+  function automatic bit queue_empty();
+    return model_length.size() == 0;
+  endfunction
+
+  function automatic longint lite_edge_from(longint at);
+    return at + !lite_edge(at);
+  endfunction
+
+  task automatic drain_step();
+    longint write_handshake;
+    longint read_handshake;
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+    logic [31:0] data;
+    if (queue_empty()) begin
+      return;
+    end
+    timed_access(1'b1, STRIPE_BYTES, random_next(3), 4'(random_next(3)) | 4'h1, 1'b1, STRIPE_BYTES,
+                 lite_edge_from(cycle + 3), write_handshake, read_handshake, write_response, read_response, data);
+    if (write_handshake < 0 || read_handshake < 0 || write_response !== OKAY || read_response !== OKAY) begin
+      fail($sformatf("STRIPE_BYTES read and removal: bresp %b rresp %b", write_response, read_response));
+    end
+    timed_access(1'b0, 8'h0, 32'h0, 4'h0, 1'b1, STATUS, lite_edge_from(cycle + 1), write_handshake, read_handshake,
+                 write_response, read_response, data);
+    if (read_handshake < 0 || read_response !== OKAY) begin
+      fail($sformatf("STATUS read after a stripe length: rresp %b", read_response));
+    end
+  endtask
+
+  initial begin
+    forever begin
+      @(negedge clk);
+      if (drain_on && !drain_hold && checks_on && s_axil_aresetn && !queue_empty()) begin
+        drain_busy = 1'b1;
+        drain_wants = 1'b1;
+        while (write_busy || read_busy) begin
+          @(negedge clk);
+        end
+        drain_wants = 1'b0;
+        if (!drain_hold && s_axil_aresetn) begin
+          drain_step();
+        end
+        drain_busy = 1'b0;
+      end
+    end
+  end
+
+  task automatic drain_all(string what);
+    longint start;
+    bit was_held;
+    was_held = drain_hold;
+    drain_hold = 1'b1;
+    while (drain_busy) begin
+      @(negedge clk);
+    end
+    start = cycle;
+    forever begin
+      @(negedge clk);
+      if (queue_settled() && queue_empty()) begin
+        break;
+      end
+      if (cycle - start > 20000) begin
+        fail({what, ": stripe lengths not drained"});
+        break;
+      end
+      drain_step();
+    end
+    drain_hold = was_held;
+  endtask
+
+  // lost bit, not judged near a clear
+  function automatic void check_lost_bit(logic bit_value, string what);
+    bit expected;
+    expected = lost_edge > lost_clear_edge;
+    if (expected != bit_value && (lost_edge < lost_clear_edge - 8 || lost_edge > lost_clear_edge + 8)
+        && cycle - lost_edge >= 8) begin
+      fail($sformatf("%s: IRQ_STATUS[2] reads %b with %0d lengths lost", what, bit_value, model_lost));
+    end
+  endfunction
+
+  task automatic drain_finish(string what);
+    logic [31:0] data;
+    logic [1:0] response;
+    bit done;
+    idle_cycles(8);
+    drain_all(what);
+    idle_cycles(8);
+    read_expect(STATUS, 32'h0, 32'h700, {what, ": STATUS[10:8] after every length was removed"});
+    lite_read(STRIPE_BYTES, data, response, done);
+    if (!done || response !== OKAY || data !== 32'h0) begin
+      fail($sformatf("%s: STRIPE_BYTES with no length held: rresp %b data 0x%08h", what, response, data));
+    end
+    read_register(IRQ_STATUS, data);
+    check_lost_bit(data[2], what);
+    $display("stripe lengths: %0d stripes ended, %0d removed, %0d lost, %0d cleared by rst_n; %0d reads of STRIPE_BYTES and %0d of STATUS checked",
+             stripe_label.size(), model_popped, model_lost, model_dropped, length_reads, count_reads);
+    if (stripe_label.size() > 0 && length_reads == 0) begin
+      fail({what, ": no stripe length was read"});
+    end
+  endtask
+
   // sequence helpers; shared bench state changes only at falling clk edges
   task automatic wait_cycle(longint target);
     while (cycle < target) begin
@@ -1156,9 +1518,14 @@
     logic [1:0] response;
     bit done;
     longint start;
-    write_expect(IRQ_STATUS, 32'h3, 4'hF, OKAY);
+    if (kind == 2) begin
+      fill_with_empty_stripes();
+      write_expect(IRQ_STATUS, 32'h7, 4'hF, OKAY);
+    end else begin
+      write_expect(IRQ_STATUS, 32'h3, 4'hF, OKAY);
+    end
     load_single_beat(kind == 1);
-    if (kind == 0) begin
+    if (kind != 1) begin
       @(negedge clk);
       ready_mode = 2;
       ready_pulse_cycle = at;
@@ -1187,9 +1554,13 @@
       lite_read(IRQ_STATUS, data, response, done);
       handshake_offset = read_handshake_cycle - at;
       status_bit = data[kind];
+      if (kind == 2 && data[0] !== data[2]) begin
+        fail($sformatf("IRQ_STATUS read %0d cycles after a lost stripe's tlast: bit 2 is %b and bit 0 is %b",
+                       handshake_offset, data[2], data[0]));
+      end
     end
     wait_traffic_done("irq event");
-    on_time = kind == 0 ? tlast_cycle == at : accept_cycle[0] == at;
+    on_time = kind != 1 ? tlast_cycle == at : accept_cycle[0] == at;
     @(negedge clk);
     ready_mode = 0;
     source_not_before = 0;
@@ -1198,6 +1569,7 @@
       read_register(IRQ_STATUS, data);
       status_bit = data[kind];
     end
+    drain_all("irq event");
   endtask
 
   // s_axis_tready may be low at the planned edge, so an event that slips is tried again
@@ -1247,6 +1619,10 @@
       return;
     end
     set_edge = first_set - 2;
+    if (kind == 2 && set_edge != 2 && set_edge != 3) begin
+      fail($sformatf("IRQ_STATUS[2] set %0d cycles after the lost stripe's tlast transfer, expected at the first clk_lite edge two or more cycles after it (event phase %0d)",
+                     set_edge, phase));
+    end
     for (longint step = -2; step <= 2; step += 2) begin
       planned_irq_event(kind, phase, 1'b1, set_edge + step, value, handshake);
       if (handshake != set_edge + step) begin
@@ -1264,7 +1640,7 @@
     logic [1:0] response;
     bit done;
     logic [7:0] unmapped [7];
-    unmapped = '{8'h2C, 8'h30, 8'h3C, 8'h40, 8'h80, 8'hC0, 8'hFC};
+    unmapped = '{8'h30, 8'h34, 8'h3C, 8'h40, 8'h80, 8'hC0, 8'hFC};
 
     // reset values
     read_register(STATUS, status_value);
@@ -1291,6 +1667,13 @@
       write_expect(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
     end
 
+    // STRIPE_BYTES with no length held
+    lite_read(STRIPE_BYTES, data, response, done);
+    if (!done || response !== OKAY || data !== 32'h0) begin
+      fail($sformatf("read of STRIPE_BYTES with no length held: rresp %b data 0x%08h", response, data));
+    end
+    write_expect(STRIPE_BYTES, 32'hFFFF_FFFF, 4'hF, OKAY);
+
     // read-only registers
     for (int i = 0; i < 8; i++) begin
       write_expect(STATUS + 8'(4 * i), 32'hFFFF_FFFF, 4'hF, OKAY);
@@ -1314,9 +1697,9 @@
     write_expect(CONTROL, 32'h2, 4'hF, OKAY);
     read_expect(CONTROL, 32'h2, 32'hFFFF_FFFF, "CONTROL written 2");
     write_expect(IRQ_ENABLE, 32'hFFFF_FFFF, 4'hF, OKAY);
-    read_expect(IRQ_ENABLE, 32'h3, 32'hFFFF_FFFF, "IRQ_ENABLE written all ones");
+    read_expect(IRQ_ENABLE, 32'h7, 32'hFFFF_FFFF, "IRQ_ENABLE written all ones");
     write_expect(IRQ_ENABLE, 32'h0, 4'hE, OKAY);
-    read_expect(IRQ_ENABLE, 32'h3, 32'hFFFF_FFFF, "IRQ_ENABLE with byte 0 not strobed");
+    read_expect(IRQ_ENABLE, 32'h7, 32'hFFFF_FFFF, "IRQ_ENABLE with byte 0 not strobed");
     write_expect(IRQ_ENABLE, 32'h2, 4'h1, OKAY);
     read_expect(IRQ_ENABLE, 32'h2, 32'hFFFF_FFFF, "IRQ_ENABLE written 2");
 
@@ -1563,6 +1946,7 @@
     write_expect(IRQ_STATUS, 32'h3, 4'hF, OKAY);
     write_expect(IRQ_ENABLE, 32'h2, 4'hF, OKAY);
     @(negedge clk);
+    drain_on = 1'b1;
     pause_length = 400;
     start_traffic(0, drive_words.size(), expected_ends.size());
     while (source_position <= pause_at) begin
@@ -1579,6 +1963,7 @@
       fail("irq low after malformed beats with IRQ_ENABLE[1] set");
     end
     $display("%0d malformed beats inserted", malformed_count);
+    drain_finish("csr");
   endtask
 
   // resets
@@ -1859,7 +2244,8 @@
     // the bench's own CONTROL writes wait, so the accesses around the reset are the only ones
     @(negedge clk);
     control_hold = 1'b1;
-    while (control_busy || hammer_busy) begin
+    drain_hold = 1'b1;
+    while (control_busy || hammer_busy || drain_busy) begin
       @(negedge clk);
     end
 
@@ -2028,12 +2414,15 @@
       control_hold = 1'b0;
       source_ignore_control = 1'b0;
     end
+    @(negedge clk);
+    drain_hold = 1'b0;
     wait_traffic_done($sformatf("reset event %0d", index));
     idle_cycles(8);
   endtask
 
   task automatic resets_test();
     reset_both_at_start(1'b1);
+    drain_on = 1'b1;
     read_expect(STATUS, 32'h0, 32'h3, "STATUS after the first reset");
     load_case(case_list);
     build_drive(1'b0);
@@ -2056,6 +2445,646 @@
     clear_counters();
     run_whole_case("after resets");
     check_stats("after resets");
+    drain_finish("resets");
+  endtask
+
+  // stripe length queue test
+  logic [271:0] base_in [$];
+  logic [7:0]   base_bytes [$];
+  int           base_ends [$];
+  int           base_first [$];
+  int           distinct [$];
+  int           same_mode [$];
+  int           cut_stripe;
+
+  function automatic int base_length(int stripe);
+    if (stripe < 0) begin
+      return 0;
+    end
+    return base_ends[stripe] - (stripe == 0 ? 0 : base_ends[stripe - 1]);
+  endfunction
+
+  // stripes of distinct lengths, and the one that sends most bytes before its last beat
+  task automatic keep_base_case();
+    bit seen;
+    int stripe;
+    int early [$];
+    int run_end;
+    base_in = in_words;
+    base_bytes = expected_bytes;
+    base_ends = expected_ends;
+    base_first.delete();
+    distinct.delete();
+    same_mode.delete();
+    foreach (in_words[i]) begin
+      if (i == 0 || in_words[i - 1][259]) begin
+        base_first.push_back(i);
+      end
+    end
+    foreach (base_ends[s]) begin
+      early.push_back(0);
+    end
+    foreach (run_words[r]) begin
+      stripe = 0;
+      while (base_first.size() > stripe + 1 && base_first[stripe + 1] <= int'(run_words[r][31:0])) begin
+        stripe++;
+      end
+      run_end = r + 1 < run_words.size() ? int'(run_words[r + 1][63:32]) : expected_bytes.size();
+      run_end = run_end < base_ends[stripe] ? run_end : base_ends[stripe];
+      if (!in_words[run_words[r][31:0]][259] && !in_words[run_words[r][31:0] + 1][259]) begin
+        early[stripe] += run_end - int'(run_words[r][63:32]);
+      end
+    end
+    cut_stripe = 0;
+    foreach (base_ends[s]) begin
+      seen = base_length(s) == 0;
+      foreach (distinct[k]) begin
+        seen = seen || base_length(distinct[k]) == base_length(s);
+      end
+      if (!seen) begin
+        distinct.push_back(s);
+      end
+      if (early[s] > early[cut_stripe]) begin
+        cut_stripe = s;
+      end
+    end
+    foreach (distinct[k]) begin
+      if (base_in[base_first[distinct[k]]][260] == base_in[base_first[distinct[0]]][260]) begin
+        same_mode.push_back(distinct[k]);
+      end
+    end
+  endtask
+
+  // a case of the given stripes in order, -1 for an empty stripe in the mode of the one before
+  task automatic use_stripes(input int chosen [$], input string name);
+    logic [271:0] word;
+    int beat;
+    case_name = name;
+    in_words.delete();
+    expected_bytes.delete();
+    expected_ends.delete();
+    run_words.delete();
+    foreach (chosen[i]) begin
+      if (chosen[i] < 0) begin
+        word = '0;
+        word[259] = 1'b1;
+        word[260] = in_words.size() > 0 ? in_words[in_words.size() - 1][260] : control_shadow[1];
+        in_words.push_back(word);
+      end else begin
+        beat = base_first[chosen[i]];
+        do begin
+          in_words.push_back(base_in[beat]);
+          beat++;
+        end while (!base_in[beat - 1][259]);
+        for (int b = chosen[i] == 0 ? 0 : base_ends[chosen[i] - 1]; b < base_ends[chosen[i]]; b++) begin
+          expected_bytes.push_back(base_bytes[b]);
+        end
+      end
+      expected_ends.push_back(expected_bytes.size());
+    end
+    build_drive(1'b0);
+  endtask
+
+  task automatic remove_length();
+    write_expect(STRIPE_BYTES, random_next(3), 4'hF, OKAY);
+  endtask
+
+  // read and remove every length held
+  task automatic expect_lengths(input int chosen [$], input string what);
+    read_expect(STATUS, 32'(chosen.size()) << 8, 32'h700, {what, ": lengths held"});
+    foreach (chosen[i]) begin
+      read_expect(STRIPE_BYTES, 32'(base_length(chosen[i])), 32'hFFFF_FFFF, $sformatf("%s: length %0d", what, i + 1));
+      remove_length();
+    end
+    read_expect(STATUS, 32'h0, 32'h700, {what, ": lengths held after the removals"});
+    read_expect(STRIPE_BYTES, 32'h0, 32'hFFFF_FFFF, {what, ": STRIPE_BYTES with no length held"});
+  endtask
+
+  task automatic fill_with_empty_stripes();
+    for (int i = 0; i < QUEUE_DEPTH; i++) begin
+      load_single_beat(1'b0);
+      run_whole_case("empty stripe");
+    end
+    idle_cycles(16);
+    read_expect(STATUS, 32'h400, 32'h700, "four lengths held before a lost stripe");
+  endtask
+
+  task automatic run_stripes(input int chosen [$], input string name);
+    use_stripes(chosen, name);
+    run_whole_case(name);
+    idle_cycles(16);
+  endtask
+
+  // pause before the last beat
+  function automatic int pause_last_stripe();
+    int beat;
+    beat = drive_words.size() - 2;
+    if (beat < 0 || drive_first[beat] || drive_stripe[beat] != expected_ends.size() - 1) begin
+      fail({case_name, ": last stripe too short to pause in"});
+      return -1;
+    end
+    drive_pause[beat] = 1'b1;
+    return beat;
+  endfunction
+
+  // last stripe held in mid-stripe
+  task automatic stop_in_last_stripe(output int sent);
+    int pause_at;
+    int start;
+    pause_at = pause_last_stripe();
+    pause_length = 2000;
+    @(negedge clk);
+    start_traffic(0, drive_words.size(), expected_ends.size());
+    while (source_position <= pause_at) begin
+      @(posedge clk);
+    end
+    // output settled: no byte for 100 cycles
+    sent = -1;
+    for (int quiet = 0; quiet < 100; quiet++) begin
+      if (sent != sink_pointer) begin
+        quiet = 0;
+      end
+      sent = sink_pointer;
+      @(posedge clk);
+    end
+    start = expected_ends.size() < 2 ? 0 : expected_ends[expected_ends.size() - 2];
+    sent = sink_stripe == expected_ends.size() - 1 ? sink_pointer - start : 0;
+    if (sent <= 0) begin
+      fail({case_name, ": no byte of the last stripe sent before its pause"});
+    end
+  endtask
+
+  task automatic resume_source();
+    @(negedge clk);
+    source_not_before = 0;
+  endtask
+
+  task automatic length_access_checks();
+    logic [31:0] data;
+    logic [1:0] response;
+    bit done;
+    int chosen [$];
+    logic [7:0] addresses [3];
+    addresses = '{STRIPE_BYTES, 8'h2F, 8'h2E};
+    foreach (addresses[i]) begin
+      lite_read(addresses[i], data, response, done);
+      if (!done || response !== OKAY || data !== 32'h0) begin
+        fail($sformatf("read of 0x%02h with no length held: rresp %b data 0x%08h, expected OKAY and 0", addresses[i],
+                       response, data));
+      end
+    end
+    write_expect(STRIPE_BYTES, 32'hFFFF_FFFF, 4'hF, OKAY);
+    addresses = '{8'h30, 8'h33, 8'h34};
+    foreach (addresses[i]) begin
+      lite_read(addresses[i], data, response, done);
+      if (!done || response !== SLVERR || data !== 32'h0) begin
+        fail($sformatf("read of 0x%02h: rresp %b data 0x%08h, expected SLVERR and 0", addresses[i], response, data));
+      end
+      write_expect(addresses[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
+    end
+    read_expect(STATUS, 32'h0, 32'h700, "STATUS[10:8] after a removing write with no length held");
+
+    // the removal on the empty queue leaves the next length
+    chosen.push_back(distinct[0]);
+    run_stripes(chosen, "one stripe");
+    read_expect(STATUS, 32'h100, 32'h700, "one stripe after a removing write to the empty queue");
+    read_expect(STRIPE_BYTES, 32'(base_length(distinct[0])), 32'hFFFF_FFFF, "length of one stripe");
+    write_expect(STRIPE_BYTES, 32'hFFFF_FFFF, 4'hE, OKAY);
+    read_expect(STATUS, 32'h100, 32'h700, "after a write of STRIPE_BYTES with wstrb[0] = 0");
+    read_expect(STRIPE_BYTES, 32'(base_length(distinct[0])), 32'hFFFF_FFFF,
+                "after a write of STRIPE_BYTES with wstrb[0] = 0");
+    write_expect(8'h2D, 32'h0, 4'h1, OKAY);
+    read_expect(STATUS, 32'h0, 32'h700, "after a removing write of data 0, wstrb 4'h1, to 0x2D");
+    read_expect(STRIPE_BYTES, 32'h0, 32'hFFFF_FFFF, "after the only length was removed");
+  endtask
+
+  // empty stripe after a stripe
+  task automatic empty_after_stripe();
+    int chosen [$];
+    clear_counters();
+    chosen.push_back(distinct[1]);
+    chosen.push_back(-1);
+    run_stripes(chosen, "empty stripe after a stripe");
+    read_expect(STRIPES_DONE, 32'h2, 32'hFFFF_FFFF, "STRIPES_DONE after a stripe and an empty stripe");
+    read_expect(STATUS, 32'h200, 32'h700, "lengths held after a stripe and an empty stripe");
+    read_expect(STRIPE_BYTES, 32'(base_length(distinct[1])), 32'hFFFF_FFFF, "length of the stripe before an empty one");
+    remove_length();
+    read_expect(STATUS, 32'h100, 32'h700, "lengths held after one removal");
+    read_expect(STRIPE_BYTES, 32'h0, 32'hFFFF_FFFF, "length of an empty stripe after a stripe");
+    remove_length();
+    chosen.delete();
+    chosen.push_back(distinct[2]);
+    run_stripes(chosen, "one stripe");
+    read_expect(STRIPES_DONE, 32'h3, 32'hFFFF_FFFF, "STRIPES_DONE after a third stripe");
+    expect_lengths(chosen, "a stripe after an empty one");
+  endtask
+
+  // six stripes without removal
+  task automatic lengths_overflow();
+    int chosen [$];
+    int kept [$];
+    write_expect(IRQ_STATUS, 32'h7, 4'hF, OKAY);
+    write_expect(IRQ_ENABLE, 32'h0, 4'hF, OKAY);
+    chosen.push_back(same_mode[0]);
+    chosen.push_back(same_mode[1]);
+    chosen.push_back(-1);
+    chosen.push_back(same_mode[2]);
+    chosen.push_back(-1);
+    chosen.push_back(-1);
+    for (int i = 0; i < QUEUE_DEPTH; i++) begin
+      kept.push_back(chosen[i]);
+    end
+    run_stripes(chosen, "six stripes without removal");
+    read_expect(STATUS, 32'h400, 32'h700, "lengths held after six stripes without removal");
+    read_expect(IRQ_STATUS, 32'h5, 32'hFFFF_FFFF, "IRQ_STATUS after lengths were lost");
+    if (irq !== 1'b0) begin
+      fail("irq high with IRQ_ENABLE 0 after lengths were lost");
+    end
+    write_expect(IRQ_ENABLE, 32'h4, 4'hF, OKAY);
+    idle_cycles(8);
+    if (irq !== 1'b1) begin
+      fail("irq low with IRQ_STATUS[2] and IRQ_ENABLE[2] set");
+    end
+    write_expect(IRQ_STATUS, 32'h3, 4'hF, OKAY);
+    read_expect(IRQ_STATUS, 32'h4, 32'hFFFF_FFFF, "IRQ_STATUS[2] after a W1C of bits 0 and 1");
+    write_expect(IRQ_ENABLE, 32'h3, 4'hF, OKAY);
+    idle_cycles(8);
+    if (irq !== 1'b0) begin
+      fail("irq high with IRQ_STATUS[2] set and IRQ_ENABLE[2] clear");
+    end
+    write_expect(IRQ_ENABLE, 32'h4, 4'hF, OKAY);
+    write_expect(IRQ_STATUS, 32'h4, 4'hF, OKAY);
+    read_expect(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after a W1C of bit 2");
+    idle_cycles(8);
+    if (irq !== 1'b0) begin
+      fail("irq high after IRQ_STATUS[2] was cleared");
+    end
+    write_expect(IRQ_ENABLE, 32'h0, 4'hF, OKAY);
+    expect_lengths(kept, "the four oldest lengths after two were lost");
+  endtask
+
+  // read age against a removal
+  task automatic read_age_checks();
+    int chosen [$];
+    longint handshake;
+    longint write_handshake;
+    longint read_handshake;
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+    logic [31:0] data;
+    logic [31:0] expected [5];
+    logic [7:0] address;
+    int after;
+    for (int i = 0; i < QUEUE_DEPTH; i++) begin
+      chosen.push_back(distinct[i]);
+    end
+    run_stripes(chosen, "four stripes");
+    expected[0] = 32'(base_length(distinct[0]));
+    expected[1] = 32'(base_length(distinct[1]));
+    expected[2] = 32'(base_length(distinct[3]));
+    expected[3] = 32'h1;
+    expected[4] = 32'h0;
+    for (int step = 0; step < 5; step++) begin
+      if (step == 4) begin
+        chosen.delete();
+        chosen.push_back(distinct[0]);
+        run_stripes(chosen, "one stripe");
+      end
+      address = step < 3 ? STRIPE_BYTES : STATUS;
+      after = step == 0 ? 0 : step == 1 || step == 3 ? 2 : 4;
+      handshake = lite_edge_from(cycle + 8);
+      fork
+        timed_write(STRIPE_BYTES, random_next(3), 4'hF, handshake - 2, write_handshake, write_response);
+        timed_read(address, handshake + after - 2, read_handshake, data, read_response);
+      join
+      if (address == STATUS) begin
+        data = {29'b0, data[10:8]};
+      end
+      if (write_handshake != handshake || read_handshake != handshake + after) begin
+        fail("removing write and read not taken at their planned edges");
+      end else if (data !== expected[step]) begin
+        fail($sformatf("%s read %0d clk edges after the handshake of a removing write gives %0d, expected %0d",
+                       address == STATUS ? "STATUS[10:8]" : "STRIPE_BYTES", after, data, expected[step]));
+      end
+    end
+  endtask
+
+  // removal taking effect `offset` clk edges after an empty stripe's tlast transfer
+  task automatic race_point(input int held, input int offset, output int count_after, output bit lost_bit);
+    int chosen [$];
+    int rest [$];
+    longint at;
+    longint handshake;
+    logic [1:0] response;
+    logic [31:0] data;
+    bit placed;
+    bit legal;
+    placed = 1'b0;
+    count_after = -1;
+    lost_bit = 1'b0;
+    for (int attempt = 0; attempt < 6 && !placed; attempt++) begin
+      chosen.delete();
+      for (int i = 0; i < held; i++) begin
+        chosen.push_back(distinct[i]);
+      end
+      if (held > 0) begin
+        run_stripes(chosen, "removal race fill");
+      end
+      write_expect(IRQ_STATUS, 32'h7, 4'hF, OKAY);
+      write_expect(IRQ_ENABLE, 32'h4, 4'hF, OKAY);
+      load_single_beat(1'b0);
+      at = cycle + 60;
+      at = at + ((at + offset) % 2 != 0);
+      @(negedge clk);
+      ready_mode = 2;
+      ready_pulse_cycle = at;
+      start_traffic(0, 1, 1);
+      fork
+        timed_write(STRIPE_BYTES, random_next(3), 4'hF, at + offset - 3, handshake, response);
+        begin
+          while (m_axis_tvalid !== 1'b1 && cycle < at - 2) begin
+            @(posedge clk);
+          end
+          if (m_axis_tvalid !== 1'b1) begin
+            @(negedge clk);
+            ready_mode = 0;
+          end
+        end
+      join
+      wait_traffic_done("removal race");
+      placed = tlast_cycle == at && handshake == at + offset - 1 && response === OKAY;
+      @(negedge clk);
+      ready_mode = 0;
+      idle_cycles(16);
+      if (!placed) begin
+        drain_all("removal race, placed again");
+        continue;
+      end
+      read_register(STATUS, data);
+      count_after = int'(data[10:8]);
+      read_register(IRQ_STATUS, data);
+      lost_bit = data[2];
+      idle_cycles(4);
+      if (irq !== lost_bit) begin
+        fail($sformatf("irq is %b with IRQ_ENABLE[2] set and IRQ_STATUS[2] %b", irq, lost_bit));
+      end
+      legal = held == QUEUE_DEPTH ? (count_after == held && !lost_bit) || (count_after == held - 1 && lost_bit)
+            : held == 0 ? count_after <= 1 && !lost_bit : count_after == held && !lost_bit;
+      if (!legal) begin
+        fail($sformatf("removal %0d clk edges after a stripe's tlast transfer with %0d lengths held: %0d held after it, IRQ_STATUS[2] %b",
+                       offset, held, count_after, lost_bit));
+        drain_all("removal race");
+      end else begin
+        rest.delete();
+        for (int i = 1; i < held; i++) begin
+          rest.push_back(distinct[i]);
+        end
+        if (count_after > rest.size()) begin
+          rest.push_back(-1);
+        end
+        expect_lengths(rest, $sformatf("removal %0d clk edges after a tlast transfer, %0d held", offset, held));
+      end
+      write_expect(IRQ_STATUS, 32'h7, 4'hF, OKAY);
+      write_expect(IRQ_ENABLE, 32'h0, 4'hF, OKAY);
+    end
+    if (!placed) begin
+      fail($sformatf("removal race: could not place a removal %0d clk edges after a tlast transfer", offset));
+    end
+  endtask
+
+  // removal against a push, four, three and no lengths held
+  task automatic removal_races();
+    int helds [3];
+    int count_after;
+    bit lost_bit;
+    bit kept;
+    bit expected;
+    helds = '{QUEUE_DEPTH, QUEUE_DEPTH - 1, 0};
+    foreach (helds[h]) begin
+      for (int offset = -3; offset <= 5; offset++) begin
+        race_point(helds[h], offset, count_after, lost_bit);
+        if (count_after < 0 || helds[h] == QUEUE_DEPTH - 1) begin
+          continue;
+        end
+        kept = helds[h] == QUEUE_DEPTH ? count_after == QUEUE_DEPTH : count_after == 1;
+        expected = offset <= PUSH_DELAY;
+        if (kept != expected) begin
+          fail($sformatf("removal %0d clk edges after a tlast transfer, push %0d edge after it, %0d held: new length %s",
+                         offset, PUSH_DELAY, helds[h], kept ? "kept" : helds[h] == 0 ? "removed" : "lost"));
+        end
+      end
+    end
+  endtask
+
+  // CONTROL.clear in mid-stripe
+  task automatic clear_in_stripe();
+    int chosen [$];
+    int sent;
+    chosen.push_back(distinct[0] != cut_stripe ? distinct[0] : distinct[1]);
+    chosen.push_back(cut_stripe);
+    use_stripes(chosen, "CONTROL.clear in mid-stripe");
+    stop_in_last_stripe(sent);
+    write_control(control_shadow | 32'h4);
+    idle_cycles(8);
+    read_expect(STRIPES_DONE, 32'h0, 32'hFFFF_FFFF, "STRIPES_DONE after CONTROL.clear in mid-stripe");
+    read_expect(BYTES_OUT, 32'h0, 32'hFFFF_FFFF, "BYTES_OUT after CONTROL.clear in mid-stripe");
+    read_expect(STATUS, 32'h100, 32'h700, "lengths held after CONTROL.clear");
+    resume_source();
+    wait_traffic_done("CONTROL.clear in mid-stripe");
+    idle_cycles(16);
+    read_expect(STRIPES_DONE, 32'h1, 32'hFFFF_FFFF, "STRIPES_DONE after a stripe cleared in mid-stripe");
+    read_expect(BYTES_OUT, 32'(base_length(cut_stripe) - sent), 32'hFFFF_FFFF,
+                "BYTES_OUT after a stripe cleared in mid-stripe");
+    expect_lengths(chosen, "lengths around a CONTROL.clear in mid-stripe");
+  endtask
+
+  // rst_n alone in mid-stripe, a removing write while it is low
+  task automatic core_reset_in_stripe();
+    int chosen [$];
+    int sent;
+    longint first;
+    longint handshake;
+    logic [1:0] response;
+    chosen.push_back(distinct[0] != cut_stripe ? distinct[0] : distinct[2]);
+    chosen.push_back(distinct[1] != cut_stripe ? distinct[1] : distinct[2]);
+    chosen.push_back(cut_stripe);
+    use_stripes(chosen, "rst_n in mid-stripe");
+    stop_in_last_stripe(sent);
+    read_expect(STATUS, 32'h200, 32'h700, "lengths held before rst_n");
+    first = lite_edge_from(cycle + 8);
+    fork
+      begin
+        at_negedge_before(first);
+        rst_n = 1'b0;
+        source_junk = 1'b1;
+        at_negedge_before(first + 3);
+        source_junk = 1'b0;
+        source_restart = 1'b1;
+        source_active = 1'b0;
+        source_not_before = 0;
+        at_negedge_before(first + 4);
+        rst_n = 1'b1;
+      end
+      begin
+        timed_write(STRIPE_BYTES, random_next(3), 4'hF, first - 2, handshake, response);
+        if (handshake != first || response !== OKAY) begin
+          fail($sformatf("removing write at the first edge of rst_n: handshake at clk edge %0d, planned %0d, bresp %b",
+                         handshake, first, response));
+        end
+      end
+    join
+    idle_cycles(8);
+    read_expect(STATUS, 32'h0, 32'h700, "lengths held after rst_n alone");
+    read_expect(STRIPE_BYTES, 32'h0, 32'hFFFF_FFFF, "STRIPE_BYTES after rst_n alone");
+    run_whole_case("after rst_n in mid-stripe");
+    idle_cycles(16);
+    expect_lengths(chosen, "lengths after rst_n in mid-stripe");
+  endtask
+
+  // s_axil_aresetn alone in mid-stripe, a removing write at its first edge
+  task automatic lite_reset_in_stripe();
+    int chosen [$];
+    int rest [$];
+    int sent;
+    longint first;
+    longint handshake;
+    longint read_handshake;
+    logic [1:0] response;
+    logic [1:0] read_response;
+    logic [31:0] data;
+    chosen.push_back(distinct[0] != cut_stripe ? distinct[0] : distinct[2]);
+    chosen.push_back(distinct[1] != cut_stripe ? distinct[1] : distinct[2]);
+    chosen.push_back(cut_stripe);
+    rest.push_back(chosen[1]);
+    rest.push_back(cut_stripe);
+    use_stripes(chosen, "s_axil_aresetn in mid-stripe");
+    stop_in_last_stripe(sent);
+    write_expect(IRQ_ENABLE, 32'h7, 4'hF, OKAY);
+    read_expect(STATUS, 32'h200, 32'h700, "lengths held before s_axil_aresetn");
+    @(negedge clk);
+    control_hold = 1'b1;
+    while (control_busy) begin
+      @(negedge clk);
+    end
+    first = lite_edge_from(cycle + 8);
+    fork
+      begin
+        at_negedge_before(first);
+        s_axil_aresetn = 1'b0;
+        at_negedge_before(first + 4);
+        s_axil_aresetn = 1'b1;
+        control_shadow = 32'h2;
+      end
+      begin
+        timed_write(STRIPE_BYTES, random_next(3), 4'hF, first - 2, handshake, response);
+        if (handshake != first) begin
+          fail($sformatf("removing write not taken at the first edge of s_axil_aresetn (clk edge %0d, planned %0d)",
+                         handshake, first));
+        end
+      end
+      begin
+        timed_read(STATUS, first + 4, read_handshake, data, read_response);
+        if (read_handshake != first + 6 || read_response !== OKAY) begin
+          fail("STATUS read in the first cycle after s_axil_aresetn not answered at its planned edge");
+        end else if (data[10:8] !== 3'd0 && data[10:8] !== 3'd1) begin
+          fail($sformatf("STATUS[10:8] read in the first cycle after s_axil_aresetn gives %0d, expected 1 (or 0 from the snapshot in reset)",
+                         data[10:8]));
+        end
+      end
+    join
+    read_expect(IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after s_axil_aresetn");
+    read_expect(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after s_axil_aresetn");
+    read_expect(STATUS, 32'h100, 32'h700, "lengths held after a removal at the first edge of s_axil_aresetn");
+    read_expect(STRIPE_BYTES, 32'(base_length(chosen[1])), 32'hFFFF_FFFF,
+                "STRIPE_BYTES after a removal at the first edge of s_axil_aresetn");
+    resume_source();
+    control_hold = 1'b0;
+    wait_traffic_done("s_axil_aresetn in mid-stripe");
+    idle_cycles(16);
+    expect_lengths(rest, "lengths across s_axil_aresetn in mid-stripe");
+  endtask
+
+  // lengths lost before and during s_axil_aresetn
+  task automatic lost_in_lite_reset();
+    int chosen [$];
+    int kept [$];
+    longint first;
+    for (int i = 0; i < QUEUE_DEPTH; i++) begin
+      chosen.push_back(distinct[i]);
+      kept.push_back(distinct[i]);
+    end
+    chosen.push_back(-1);
+    write_expect(IRQ_STATUS, 32'h7, 4'hF, OKAY);
+    run_stripes(chosen, "five stripes");
+    write_expect(IRQ_ENABLE, 32'h4, 4'hF, OKAY);
+    read_expect(IRQ_STATUS, 32'h5, 32'hFFFF_FFFF, "IRQ_STATUS after a length was lost");
+    idle_cycles(8);
+    if (irq !== 1'b1) begin
+      fail("irq low with IRQ_STATUS[2] and IRQ_ENABLE[2] set before s_axil_aresetn");
+    end
+    load_single_beat(1'b0);
+    @(negedge clk);
+    control_hold = 1'b1;
+    while (control_busy) begin
+      @(negedge clk);
+    end
+    first = lite_edge_from(cycle + 60);
+    ready_mode = 2;
+    ready_pulse_cycle = first + 1;
+    start_traffic(0, 1, 1);
+    at_negedge_before(first);
+    s_axil_aresetn = 1'b0;
+    at_negedge_before(first + 4);
+    s_axil_aresetn = 1'b1;
+    control_shadow = 32'h2;
+    if (tlast_cycle != first + 1) begin
+      fail($sformatf("stripe end planned at clk edge %0d while s_axil_aresetn is low, sent at %0d", first + 1,
+                     tlast_cycle));
+    end
+    wait_traffic_done("lost in s_axil_aresetn");
+    @(negedge clk);
+    ready_mode = 0;
+    control_hold = 1'b0;
+    idle_cycles(16);
+    read_expect(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after a length lost while s_axil_aresetn was low");
+    read_expect(IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after s_axil_aresetn");
+    if (irq !== 1'b0) begin
+      fail("irq high after s_axil_aresetn");
+    end
+    expect_lengths(kept, "the four lengths held through s_axil_aresetn");
+  endtask
+
+  task automatic lengths_test();
+    logic [31:0] data;
+    logic [1:0] response;
+    bit done;
+    reset_both_at_start(1'b0);
+    read_register(STATUS, data);
+    take_lanes(data);
+    lite_write(IRQ_ENABLE, 32'h0, 4'hF, 0, response, done);
+    write_delay = write_handshake_cycle - write_start_cycle;
+    read_register(IRQ_ENABLE, data);
+    read_delay = read_handshake_cycle - read_start_cycle;
+    load_case(case_list);
+    keep_base_case();
+    if (distinct.size() < QUEUE_DEPTH || same_mode.size() < 3) begin
+      fail({"case ", case_list, " has too few stripes of distinct lengths"});
+      return;
+    end
+    length_access_checks();
+    empty_after_stripe();
+    lengths_overflow();
+    read_age_checks();
+    removal_races();
+    for (int phase = 0; phase < 2; phase++) begin
+      w1c_race(2, phase);
+    end
+    write_expect(IRQ_STATUS, 32'h7, 4'hF, OKAY);
+    clear_in_stripe();
+    core_reset_in_stripe();
+    lite_reset_in_stripe();
+    lost_in_lite_reset();
+    drain_finish("lengths");
   endtask
 
   // traffic runs
@@ -2071,6 +3100,7 @@
       end
     end
     reset_both_at_start(1'b0);
+    drain_on = 1'b1;
     read_register(STATUS, data);
     take_lanes(data);
     if (data[1:0] !== 2'b00) begin
@@ -2114,6 +3144,7 @@
       $display("worst latency counted from the deciding beat alone: %0d cycles", worst_plain_latency);
       $display("FIGURE latency_cycles %0d", worst_latency);
     end
+    drain_finish(test_name);
   endtask
 
   task automatic run_test();
@@ -2161,6 +3192,8 @@
       // each reset alone and both, at minimum length, in mid-traffic and in each cycle of an AXI4-Lite
       // transfer, with an access in the first cycle after each reset
       "resets": resets_test();
+      // stripe length queue
+      "lengths": lengths_test();
       default: fail({"unknown test ", test_name});
     endcase
   endtask
@@ -2170,7 +3203,7 @@
     void'($value$plusargs("case=%s", case_list));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("timeout_cycles=%d", timeout_cycles));
-    for (int i = 0; i < 3; i++) begin
+    for (int i = 0; i < 4; i++) begin
       random_state[i] = 32'h9E37_79B9 * (seed + 1) + 32'h6A09_E667 * i + 1;
     end
     $display("test %s, cases %s, seed %0d, clk period %0.3f ns", test_name, case_list, seed, period_ns);
