module rle_in_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_pin_n,
  input  logic [255:0] s_axis_tdata,
  input  logic [2:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         ctl_enable,
  input  logic         ctl_signed,
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [255:0] beat_data,
  output logic [2:0]   beat_count,
  output logic         beat_last,
  output logic         beat_signed,
  output logic [3:0]   beat_equal,
  output logic [2:0]   stat_values,
  output logic         stat_error,
  output logic         busy
);

  logic         transfer;
  logic         malformed;
  logic         keep;
  logic [2:0]   lanes;
  logic         mode;
  logic         in_stripe_q;
  logic         stripe_signed_q;
  logic         in_stripe;
  logic [3:0]   equal;
  logic [63:0]  last_value_q;

  logic [255:0] data_q [2];
  logic [2:0]   count_q [2];
  logic         last_q [2];
  logic         signed_q [2];
  logic [3:0]   equal_q [2];
  logic [1:0]   valid_q;
  logic         write_q;
  logic         read_q;
  logic [3:0]   read_lane_q;
  logic [1:0]   valid;
  logic         head_valid_q;
  logic [2:0]   head_count_q;
  logic         head_last_q;
  logic [3:0]   head_equal_q;

  // protocol check
  assign transfer = s_axis_tvalid && s_axis_tready;
  assign malformed = (s_axis_tuser == 3'd0 && !s_axis_tlast) || s_axis_tuser > 3'd4;
  assign keep = transfer && !(malformed && !s_axis_tlast);
  assign lanes = malformed ? 3'd0 : s_axis_tuser;

  // mode of the stripe, taken at its first beat
  assign mode = in_stripe_q ? stripe_signed_q : ctl_signed;

  always_comb begin
    in_stripe = in_stripe_q;
    if (transfer) begin
      in_stripe = !s_axis_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_stripe_q <= 1'b0;
      stripe_signed_q <= 1'b1;
    end else if (transfer) begin
      in_stripe_q <= in_stripe;
      stripe_signed_q <= mode;
    end
  end

  // each lane against its predecessor in the stream, to spare the run splitter
  always_comb begin
    equal[0] = s_axis_tdata[63:0] == last_value_q;
    for (int lane = 1; lane < 4; lane++) begin
      equal[lane] = s_axis_tdata[64*lane +: 64] == s_axis_tdata[64*(lane-1) +: 64];
    end
  end

  always_ff @(posedge clk) begin
    if (keep && lanes != 3'd0) begin
      case (lanes)
        3'd1:    last_value_q <= s_axis_tdata[63:0];
        3'd2:    last_value_q <= s_axis_tdata[127:64];
        3'd3:    last_value_q <= s_axis_tdata[191:128];
        default: last_value_q <= s_axis_tdata[255:192];
      endcase
    end
  end

  // two-entry buffer, the reader only moves its pointer
  always_ff @(posedge clk) begin
    if (keep) begin
      data_q[write_q] <= s_axis_tdata;
      count_q[write_q] <= lanes;
      last_q[write_q] <= s_axis_tlast;
      signed_q[write_q] <= mode;
      equal_q[write_q] <= equal;
    end
  end

  always_comb begin
    valid = valid_q;
    if (beat_valid && beat_ready) begin
      valid[read_q] = 1'b0;
    end
    if (keep) begin
      valid[write_q] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 2'b00;
      write_q <= 1'b0;
      read_q <= 1'b0;
      read_lane_q <= 4'b0000;
    end else begin
      valid_q <= valid;
      if (keep) begin
        write_q <= !write_q;
      end
      if (beat_valid && beat_ready) begin
        read_q <= !read_q;
        read_lane_q <= ~read_lane_q;
      end
    end
  end

  // control of the head entry in flops of its own, as the splitter starts its run rule from them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else if (beat_valid && beat_ready) begin
      head_valid_q <= valid_q[!read_q] || (keep && write_q != read_q);
    end else begin
      head_valid_q <= valid_q[read_q] || (keep && write_q == read_q);
    end
  end

  always_ff @(posedge clk) begin
    logic [7:0] stay;
    logic [7:0] next;
    stay = keep && write_q == read_q ? {lanes, s_axis_tlast, equal} : {count_q[read_q], last_q[read_q], equal_q[read_q]};
    next = keep && write_q != read_q ? {lanes, s_axis_tlast, equal} : {count_q[!read_q], last_q[!read_q], equal_q[!read_q]};
    {head_count_q, head_last_q, head_equal_q} <= beat_valid && beat_ready ? next : stay;
  end

  assign beat_valid = head_valid_q;
  // one copy of the read pointer for each lane, as each drives 64 data selects
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      beat_data[64*lane +: 64] = data_q[read_lane_q[lane]][64*lane +: 64];
    end
  end
  assign beat_count = head_count_q;
  assign beat_last = head_last_q;
  assign beat_signed = signed_q[read_q];
  assign beat_equal = head_equal_q;

  // the raw pin clears ready at the same edge as the pin register
  always_ff @(posedge clk) begin
    if (!rst_pin_n || !rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= valid != 2'b11 && (in_stripe || ctl_enable);
    end
  end

  // statistics
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_values <= 3'd0;
      stat_error <= 1'b0;
    end else begin
      stat_values <= transfer ? lanes : 3'd0;
      stat_error <= transfer && malformed;
    end
  end

  assign busy = valid_q != 2'b00;

endmodule
