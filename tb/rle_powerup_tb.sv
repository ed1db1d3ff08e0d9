module rle_powerup_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [7:0] CONTROL      = 8'h00;
  localparam logic [7:0] STATUS       = 8'h04;
  localparam logic [7:0] VALUES_IN    = 8'h18;
  localparam logic [7:0] STRIPES_DONE = 8'h20;
  localparam logic [7:0] IRQ_ENABLE   = 8'h24;
  localparam logic [7:0] IRQ_STATUS   = 8'h28;
  localparam int IDLE_CYCLES = 10;
  localparam int RANDOM_CYCLES = 40;
  localparam int CYCLES = 400;
  localparam int unsigned SEED = 1;

  // clocks, rising edges aligned
  logic clk = 1'b0;
  logic clk_lite = 1'b0;
  longint cycle = 0;

  always begin
    #5;
    clk = 1'b1;
    clk_lite = ~clk_lite;
    cycle = cycle + 1;
    #5;
    clk = 1'b0;
  end

  // device
  // Both resets are released from time 0, so every register starts unknown and the first
  // cycles run before any reset.
  logic         rst_n = 1'b1;
  logic         s_axil_aresetn = 1'b1;
  logic [255:0] s_axis_tdata = '0;
  logic [2:0]   s_axis_tuser = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic [5:0]   m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic [7:0]   s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [7:0]   s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic         irq;
  wire  [15:0]  scan_out;

  rle_slice dut (
    .clk(clk), .clk_lite(clk_lite), .rst_n(rst_n), .s_axil_aresetn(s_axil_aresetn),
    .s_axis_tdata(s_axis_tdata), .s_axis_tuser(s_axis_tuser), .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid), .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata), .m_axis_tuser(m_axis_tuser), .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid), .m_axis_tready(m_axis_tready),
    .s_axil_awaddr(s_axil_awaddr), .s_axil_awvalid(s_axil_awvalid), .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata), .s_axil_wstrb(s_axil_wstrb), .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready), .s_axil_bresp(s_axil_bresp), .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready), .s_axil_araddr(s_axil_araddr), .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready), .s_axil_rdata(s_axil_rdata), .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid), .s_axil_rready(s_axil_rready), .irq(irq),
    .scan_en(1'b0), .scan_in(16'd0), .scan_out(scan_out));

  // control outputs
  localparam int OUTPUTS = 12;
  localparam string NAMES [OUTPUTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser",
    "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_bresp", "s_axil_arready", "s_axil_rvalid",
    "s_axil_rresp", "irq"};

  function automatic logic [5:0] control_output(int index);
    case (index)
      0: return 6'(s_axis_tready);
      1: return 6'(m_axis_tvalid);
      2: return 6'(m_axis_tlast);
      3: return m_axis_tuser;
      4: return 6'(s_axil_awready);
      5: return 6'(s_axil_wready);
      6: return 6'(s_axil_bvalid);
      7: return 6'(s_axil_bresp);
      8: return 6'(s_axil_arready);
      9: return 6'(s_axil_rvalid);
      10: return 6'(s_axil_rresp);
      default: return 6'(irq);
    endcase
  endfunction

  // unknown samples
  // Outputs are sampled at the falling clk edge. Before the reset they are only counted, to
  // show that the run starts unknown, and from the first rising edge after both resets every
  // unknown sample is an error.
  bit     powering_up = 1'b1;
  bit     checking = 1'b0;
  int     powerup_unknown = 0;
  int     unknown_samples = 0;
  int     unknown_by_output [OUTPUTS];
  longint first_unknown [OUTPUTS];
  int     errors = 0;

  always @(negedge clk) begin
    for (int index = 0; index < OUTPUTS; index++) begin
      if ($isunknown(control_output(index))) begin
        if (powering_up) begin
          powerup_unknown++;
        end
        if (checking) begin
          unknown_samples++;
          if (unknown_by_output[index] == 0) begin
            first_unknown[index] = cycle;
          end
          unknown_by_output[index]++;
        end
      end
    end
  end

  function automatic void fail(string message);
    errors++;
    $display("powerup: error at cycle %0d: %s", cycle, message);
  endfunction

  // register port
  // Each wait ends at a falling clk edge before a rising clk_lite edge, so the ready and valid
  // values seen there are the ones that edge samples.
  task automatic lite_edge();
    do begin
      @(negedge clk);
    end while (clk_lite !== 1'b0);
  endtask

  task automatic lite_write(input logic [7:0] address, input logic [31:0] data);
    bit address_taken;
    bit data_taken;
    int waited;
    lite_edge();
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_wvalid = 1'b1;
    waited = 0;
    while (s_axil_awvalid || s_axil_wvalid) begin
      address_taken = s_axil_awvalid && s_axil_awready === 1'b1;
      data_taken = s_axil_wvalid && s_axil_wready === 1'b1;
      lite_edge();
      if (address_taken) s_axil_awvalid = 1'b0;
      if (data_taken) s_axil_wvalid = 1'b0;
      if (++waited > 50) begin
        fail($sformatf("write of 0x%02h not taken", address));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        return;
      end
    end
    s_axil_bready = 1'b1;
    waited = 0;
    while (s_axil_bvalid !== 1'b1) begin
      lite_edge();
      if (++waited > 50) begin
        fail($sformatf("no write response for 0x%02h", address));
        s_axil_bready = 1'b0;
        return;
      end
    end
    if (s_axil_bresp !== 2'b00) begin
      fail($sformatf("write of 0x%02h answered %b", address, s_axil_bresp));
    end
    lite_edge();
    s_axil_bready = 1'b0;
  endtask

  task automatic lite_read(input logic [7:0] address, output logic [31:0] data);
    int waited;
    data = 'x;
    lite_edge();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    while (s_axil_arready !== 1'b1) begin
      lite_edge();
      if (++waited > 50) begin
        fail($sformatf("read of 0x%02h not taken", address));
        s_axil_arvalid = 1'b0;
        return;
      end
    end
    lite_edge();
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    waited = 0;
    while (s_axil_rvalid !== 1'b1) begin
      lite_edge();
      if (++waited > 50) begin
        fail($sformatf("no read data for 0x%02h", address));
        s_axil_rready = 1'b0;
        return;
      end
    end
    data = s_axil_rdata;
    if (s_axil_rresp !== 2'b00) begin
      fail($sformatf("read of 0x%02h answered %b", address, s_axil_rresp));
    end
    lite_edge();
    s_axil_rready = 1'b0;
  endtask

  // stream port, one stripe of two-value beats
  task automatic send_stripe(input int beats);
    int waited;
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge clk);
      s_axis_tdata = '0;
      s_axis_tdata[63:0] = 64'(7 * beat + 100);
      s_axis_tdata[127:64] = 64'(7 * beat + 103);
      s_axis_tuser = 3'd2;
      s_axis_tlast = beat == beats - 1;
      s_axis_tvalid = 1'b1;
      waited = 0;
      while (s_axis_tready !== 1'b1) begin
        @(negedge clk);
        if (++waited > 100) begin
          fail($sformatf("input beat %0d not taken", beat));
          s_axis_tvalid = 1'b0;
          return;
        end
      end
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  int output_beats = 0;
  int output_stripes = 0;

  always @(negedge clk) begin
    if (checking && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      output_beats++;
      output_stripes += m_axis_tlast === 1'b1;
    end
  end

  // requests before the reset
  // Every input is known and random, whatever the unknown outputs answer. Register requests
  // change at the falling clk edge before each rising clk_lite edge, stream requests at every
  // falling clk edge, and the addresses cover the whole register map and beyond it.
  task automatic random_requests(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      s_axis_tdata = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      s_axis_tuser = 3'($urandom);
      s_axis_tlast = 1'($urandom);
      s_axis_tvalid = 1'($urandom);
      m_axis_tready = 1'($urandom);
      if (clk_lite === 1'b0) begin
        s_axil_awaddr = {2'($urandom), 4'($urandom), 2'b00};
        s_axil_awvalid = 1'($urandom);
        s_axil_wdata = $urandom;
        s_axil_wstrb = 4'($urandom);
        s_axil_wvalid = 1'($urandom);
        s_axil_bready = 1'($urandom);
        s_axil_araddr = {2'($urandom), 4'($urandom), 2'b00};
        s_axil_arvalid = 1'($urandom);
        s_axil_rready = 1'($urandom);
      end
    end
  endtask

  task automatic idle_requests();
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b1;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  initial begin
    logic [31:0] data;

    // power-up without reset
    void'($urandom(SEED));
    repeat (IDLE_CYCLES) @(negedge clk);
    random_requests(RANDOM_CYCLES);
    lite_edge();
    idle_requests();

    // resets at their minimum lengths
    // rst_n is low for four clk edges and s_axil_aresetn for two clk_lite edges, counted from
    // the first edge that samples each low, and both rise at the falling edge after their last.
    lite_edge();
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    powering_up = 1'b0;
    $display("powerup: %0d cycles from an unknown start, %0d unknown samples of %0d control outputs, resets from cycle %0d",
             cycle, powerup_unknown, OUTPUTS, cycle + 1);
    @(posedge clk_lite);
    @(negedge clk);
    @(posedge clk_lite);
    @(negedge clk);
    s_axil_aresetn = 1'b1;
    @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    checking = 1'b1;
    $display("powerup: resets released, checking from cycle %0d", cycle);

    // one stripe with register traffic
    lite_write(IRQ_ENABLE, 32'h1);
    lite_write(CONTROL, 32'h3);
    lite_read(CONTROL, data);
    if (data !== 32'h3) begin
      fail($sformatf("CONTROL reads %h", data));
    end
    send_stripe(4);

    while (output_stripes == 0 && cycle < CYCLES - 100) begin
      @(negedge clk);
    end
    if (output_stripes == 0) begin
      fail("no output tlast");
    end
    repeat (10) @(negedge clk);
    if (irq !== 1'b1) begin
      fail("irq is not set after the stripe");
    end
    lite_read(IRQ_STATUS, data);
    lite_write(IRQ_STATUS, 32'h1);
    lite_read(STATUS, data);
    lite_read(VALUES_IN, data);
    if (data !== 32'd8) begin
      fail($sformatf("VALUES_IN reads %h after the reset and one stripe of 8 values", data));
    end
    lite_read(STRIPES_DONE, data);
    if (data !== 32'd1) begin
      fail($sformatf("STRIPES_DONE reads %h after the reset and one stripe", data));
    end

    while (cycle < CYCLES) begin
      @(negedge clk);
    end

    // results
    if (powerup_unknown == 0) begin
      fail("every control output was known before the reset, so the run did not start unknown");
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_by_output[index] > 0) begin
        $display("powerup: %s unknown in %0d samples, first at cycle %0d", NAMES[index],
                 unknown_by_output[index], first_unknown[index]);
      end
    end
    $display("powerup: %0d cycles, %0d output beats, %0d stripes, %0d errors", cycle, output_beats,
             output_stripes, errors);
    if (unknown_samples > 0 || errors > 0) begin
      $display("powerup: FAIL, %0d unknown samples of %0d control outputs after reset, %0d errors", unknown_samples,
               OUTPUTS, errors);
      $fatal(1);
    end
    $display("powerup: PASS, %0d control outputs known at every cycle after a reset from an unknown start", OUTPUTS);
    $finish;
  end

  // time limit
  initial begin
    #(20 * CYCLES * 1ns);
    $display("powerup: FAIL, no end after %0d cycles", 2 * CYCLES);
    $fatal(1);
  end

endmodule
