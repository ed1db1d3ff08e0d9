module rle_csr #(parameter int LANES = 4) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        clk_lite,
  input  logic        lite_rst_n,
  input  logic        lite_rst_pin_n,
  // byte offset bits and unmapped data bits are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,
  output logic        ctl_enable,
  output logic        ctl_signed,
  output logic        ctl_clear,
  input  logic [2:0]  stat_values,
  input  logic [3:0]  stat_run,
  input  logic [5:0]  stat_bytes,
  input  logic        stat_stripe,
  input  logic        stat_error,
  input  logic        core_busy
);

  localparam int COUNTERS = 7;

  localparam logic [5:0] WORD_CONTROL     = 6'h00;
  localparam logic [5:0] WORD_STATUS      = 6'h01;
  localparam logic [5:0] WORD_COUNTER     = 6'h02;
  localparam logic [5:0] WORD_IRQ_ENABLE  = 6'h09;
  localparam logic [5:0] WORD_IRQ_STATUS  = 6'h0a;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // statistics counters (clk)
  logic [31:0] counter [COUNTERS];
  logic [5:0]  counter_step [COUNTERS];

  assign counter_step[0] = {5'd0, stat_run[0]};
  assign counter_step[1] = {5'd0, stat_run[1]};
  assign counter_step[2] = {5'd0, stat_run[2]};
  assign counter_step[3] = {5'd0, stat_run[3]};
  assign counter_step[4] = {3'd0, stat_values};
  assign counter_step[5] = stat_bytes;
  assign counter_step[6] = {5'd0, stat_stripe};

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!core_rst_n || ctl_clear) begin
        counter[i] <= 32'd0;
      end else begin
        counter[i] <= counter[i] + {26'd0, counter_step[i]};
      end
    end
  end

  // events held two clk cycles, so exactly one clk_lite edge samples them
  logic stripe_event;
  logic error_event;
  logic stripe_hold;
  logic error_hold;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stripe_event <= 1'b0;
      error_event  <= 1'b0;
      stripe_hold  <= 1'b0;
      error_hold   <= 1'b0;
    end else begin
      stripe_event <= stat_stripe;
      error_event  <= stat_error;
      stripe_hold  <= stat_stripe || stripe_event;
      error_hold   <= stat_error || error_event;
    end
  end

  // snapshots and status (clk_lite)
  logic [31:0] snapshot [COUNTERS];
  logic        status_busy;
  logic        status_core_reset;

  always_ff @(posedge clk_lite) begin
    if (!lite_rst_n) begin
      for (int i = 0; i < COUNTERS; i++) begin
        snapshot[i] <= 32'd0;
      end
      status_busy       <= 1'b0;
      status_core_reset <= 1'b0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        snapshot[i] <= counter[i];
      end
      status_busy       <= core_busy;
      status_core_reset <= !core_rst_n;
    end
  end

  // write channel
  logic       write_fire;
  logic [5:0] write_word;
  logic       write_low;

  assign write_fire = s_axil_awready && s_axil_awvalid && s_axil_wvalid;
  assign write_word = s_axil_awaddr[7:2];
  assign write_low  = s_axil_wstrb[0];

  always_ff @(posedge clk_lite) begin
    if (!lite_rst_pin_n) begin
      s_axil_awready <= 1'b0;
    end else begin
      s_axil_awready <= s_axil_awvalid && s_axil_wvalid && !s_axil_awready && !s_axil_bvalid;
    end
  end

  assign s_axil_wready = s_axil_awready;

  // response valids drop at the pin's first reset edge, as the readies do
  always_ff @(posedge clk_lite) begin
    if (!lite_rst_n || !lite_rst_pin_n) begin
      s_axil_bvalid <= 1'b0;
      s_axil_bresp  <= RESP_OKAY;
    end else if (write_fire) begin
      s_axil_bvalid <= 1'b1;
      s_axil_bresp  <= write_word > WORD_IRQ_STATUS ? RESP_SLVERR : RESP_OKAY;
    end else if (s_axil_bready) begin
      s_axil_bvalid <= 1'b0;
    end
  end

  // control and interrupt registers
  logic [1:0] irq_enable;
  logic [1:0] irq_status;
  logic [1:0] irq_clear;

  assign irq_clear = (write_fire && write_low && write_word == WORD_IRQ_STATUS) ? s_axil_wdata[1:0] : 2'b00;

  always_ff @(posedge clk_lite) begin
    if (!lite_rst_n) begin
      ctl_enable <= 1'b0;
      ctl_signed <= 1'b1;
      ctl_clear  <= 1'b0;
      irq_enable <= 2'b00;
      irq_status <= 2'b00;
      irq        <= 1'b0;
    end else begin
      ctl_clear <= 1'b0;
      if (write_fire && write_low && write_word == WORD_CONTROL) begin
        ctl_enable <= s_axil_wdata[0];
        ctl_signed <= s_axil_wdata[1];
        ctl_clear  <= s_axil_wdata[2];
      end
      if (write_fire && write_low && write_word == WORD_IRQ_ENABLE) begin
        irq_enable <= s_axil_wdata[1:0];
      end
      irq_status <= (irq_status & ~irq_clear) | {error_hold, stripe_hold};
      irq        <= |(irq_status & irq_enable);
    end
  end

  // read channel
  logic       read_fire;
  logic [5:0] read_word;
  logic [31:0] read_data;

  assign read_fire = s_axil_arready && s_axil_arvalid;
  assign read_word = s_axil_araddr[7:2];

  always_ff @(posedge clk_lite) begin
    if (!lite_rst_pin_n) begin
      s_axil_arready <= 1'b0;
    end else begin
      s_axil_arready <= s_axil_arvalid && !s_axil_arready && !s_axil_rvalid;
    end
  end

  always_comb begin
    read_data = 32'd0;
    case (read_word)
      WORD_CONTROL:    read_data = {30'd0, ctl_signed, ctl_enable};
      WORD_STATUS:     read_data = {25'd0, 3'(LANES), 2'd0, status_core_reset, status_busy};
      WORD_IRQ_ENABLE: read_data = {30'd0, irq_enable};
      WORD_IRQ_STATUS: read_data = {30'd0, irq_status};
      default: begin
        if (read_word >= WORD_COUNTER && read_word < WORD_IRQ_ENABLE) begin
          read_data = snapshot[3'(read_word - WORD_COUNTER)];
        end
      end
    endcase
  end

  always_ff @(posedge clk_lite) begin
    if (!lite_rst_n || !lite_rst_pin_n) begin
      s_axil_rvalid <= 1'b0;
      s_axil_rdata  <= 32'd0;
      s_axil_rresp  <= RESP_OKAY;
    end else if (read_fire) begin
      s_axil_rvalid <= 1'b1;
      s_axil_rdata  <= read_data;
      s_axil_rresp  <= read_word > WORD_IRQ_STATUS ? RESP_SLVERR : RESP_OKAY;
    end else if (s_axil_rready) begin
      s_axil_rvalid <= 1'b0;
    end
  end

endmodule
