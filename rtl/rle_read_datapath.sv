module rle_read_datapath #(
  parameter int LANES = 4,
  parameter int DEPTH = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ctx_write,
  input  logic                  ctx_window,
  input  logic [63:0]           ctx_min,
  input  logic                  ctx_signed,
  input  logic                  ctx_decreasing,
  input  logic                  issue_valid,
  input  logic                  issue_window,
  input  logic [1:0]            issue_mode,
  input  logic                  issue_first,
  input  logic                  issue_last,
  input  logic [2:0]            issue_count,
  input  logic [LANES*64-1:0]   rd_data,
  input  logic                  rd_valid,
  input  logic [63:0]           patch_mask,
  output logic                  code_valid,
  output logic                  code_first,
  output logic                  code_last,
  output logic [LANES-1:0][31:1] zz_above,
  output logic [LANES-1:0][31:1] br_above,
  output logic                  head_valid,
  output logic [LANES*64-1:0]   head_data,
  output logic [2:0]            head_count,
  output logic                  head_last,
  output logic [LANES-1:0]      head_over,
  input  logic                  head_pop,
  output logic                  space_ok
);

  // width codes as thermometers: bit c is set when the code of closest_bits(bit_length(value)) is c or more,
  // that is when the value has a bit at or above the limit of code c
  function automatic logic [31:1] code_above(input logic [63:0] value);
    logic [31:1] above;
    for (int c = 1; c <= 24; c++) begin
      above[c] = |(value >> c);
    end
    for (int c = 25; c <= 28; c++) begin
      above[c] = |(value >> (2 * c - 24));
    end
    for (int c = 29; c <= 31; c++) begin
      above[c] = |(value >> (8 * c - 192));
    end
    return above;
  endfunction

  localparam logic [1:0] MODE_PASS1  = 2'd0;
  localparam logic [1:0] MODE_DIRECT = 2'd1;
  localparam logic [1:0] MODE_DELTA  = 2'd2;
  localparam int         PTR_W       = $clog2(DEPTH);

  typedef struct packed {
    logic       window;
    logic [1:0] mode;
    logic       first;
    logic       last;
    logic [2:0] count;
  } read_tag_t;

  // per-window run context
  logic [1:0][63:0] min_q;
  logic [1:0]       signed_q;
  logic [1:0]       decreasing_q;

  always_ff @(posedge clk) begin
    if (ctx_write) begin
      min_q[ctx_window]        <= ctx_min;
      signed_q[ctx_window]     <= ctx_signed;
      decreasing_q[ctx_window] <= ctx_decreasing;
    end
  end

  // read tags, aligned with rd_valid
  read_tag_t       issue_tag;
  read_tag_t [2:0] tag_q;
  logic [2:0]      tag_valid_q;
  read_tag_t       rd_tag;

  assign issue_tag = '{window: issue_window, mode: issue_mode, first: issue_first, last: issue_last,
                       count: issue_count};
  assign rd_tag = tag_q[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid_q <= '0;
    end else begin
      tag_valid_q <= {tag_valid_q[1:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_q <= {tag_q[1:0], issue_tag};
  end

  // stage 1: read data registered as it arrives
  logic                   s1_valid;
  logic                   s1_window;
  logic [1:0]             s1_mode;
  logic                   s1_first;
  logic                   s1_last;
  logic [2:0]             s1_count;
  logic [LANES-1:0][63:0] stored;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_window <= rd_tag.window;
    s1_mode   <= rd_tag.mode;
    s1_first  <= rd_tag.first;
    s1_last   <= rd_tag.last;
    s1_count  <= rd_tag.count;
    stored    <= rd_data;
  end

  // base reduction or deltas on one adder a lane: raw + ~subtrahend + 1, or its complement for a falling run
  logic [LANES-1:0][63:0] raw;
  logic [LANES-1:0][63:0] value;
  logic [LANES-1:0][63:0] lane_out;
  logic [63:0]            prev_raw_q;
  logic                   use_raw;
  logic                   falling;
  logic                   shift_delta;
  logic [2:0]             out_count;

  assign use_raw = signed_q[s1_window] && (s1_mode != MODE_DIRECT);
  assign falling = (s1_mode == MODE_DELTA) && decreasing_q[s1_window];

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      logic [63:0] addend;
      logic        carry;
      raw[j] = use_raw ? rle_pkg::unzigzag(stored[j]) : stored[j];
      if (s1_mode == MODE_DIRECT) begin
        addend = '0;
        carry = 1'b0;
      end else if (s1_mode == MODE_DELTA) begin
        addend = (j == 0) ? ~prev_raw_q : ~raw[(j == 0) ? 0 : j - 1];
        carry = !falling;
      end else begin
        addend = ~min_q[s1_window];
        carry = 1'b1;
      end
      value[j] = (raw[j] + addend + 64'(carry)) ^ {64{falling}};
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      prev_raw_q <= raw[LANES-1];
    end
  end

  // deltas start at value 2
  assign shift_delta = (s1_mode == MODE_DELTA) && s1_first;
  assign out_count = shift_delta ? s1_count - 3'd2 : s1_count;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      if (shift_delta) begin
        lane_out[j] = (j + 2 < LANES) ? value[(j + 2 < LANES) ? j + 2 : 0] : '0;
      end else begin
        lane_out[j] = value[j];
      end
    end
  end

  logic [LANES-1:0] s1_lanes;
  logic [LANES-1:0] s1_over;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      s1_lanes[j] = 3'(j) < out_count;
      s1_over[j] = s1_lanes[j] && ((lane_out[j] & ~patch_mask) != '0);
    end
  end

  // stage 2: width codes of pass 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
    end else begin
      code_valid <= s1_valid && (s1_mode == MODE_PASS1);
    end
  end

  always_ff @(posedge clk) begin
    code_first <= s1_first;
    code_last  <= s1_last;
    for (int j = 0; j < LANES; j++) begin
      zz_above[j] <= code_above(stored[j]) & {31{s1_lanes[j]}};
      br_above[j] <= code_above(value[j]) & {31{s1_lanes[j]}};
    end
  end

  // value queue of pass 2
  logic [DEPTH-1:0][LANES*64-1:0] fifo_data;
  logic [DEPTH-1:0][2:0]          fifo_count;
  logic [DEPTH-1:0]               fifo_last;
  logic [DEPTH-1:0][LANES-1:0]    fifo_over;
  logic [PTR_W-1:0]               write_ptr;
  logic [PTR_W-1:0]               read_ptr;
  logic [PTR_W:0]                 fill;
  logic                           fifo_write;
  logic                           head_free;
  logic                           head_load;
  logic                           bypass;

  // an empty queue passes stage 1 straight to the head
  assign head_free = !head_valid || head_pop;
  assign fifo_write = s1_valid && (s1_mode != MODE_PASS1) && (out_count != '0);
  assign bypass = head_free && (fill == '0) && fifo_write;
  assign head_load = head_free && (fill != '0);

  always_ff @(posedge clk) begin
    if (fifo_write && !bypass) begin
      fifo_data[write_ptr]  <= lane_out;
      fifo_count[write_ptr] <= out_count;
      fifo_last[write_ptr]  <= s1_last;
      fifo_over[write_ptr]  <= s1_over;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      fill <= '0;
    end else begin
      if (fifo_write && !bypass) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (head_load) begin
        read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      fill <= fill + (PTR_W+1)'(fifo_write && !bypass) - (PTR_W+1)'(head_load);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load || bypass) begin
      head_valid <= 1'b1;
    end else if (head_pop) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (bypass) begin
      head_data  <= lane_out;
      head_count <= out_count;
      head_last  <= s1_last;
      head_over  <= s1_over;
    end else if (head_load) begin
      head_data  <= fifo_data[read_ptr];
      head_count <= fifo_count[read_ptr];
      head_last  <= fifo_last[read_ptr];
      head_over  <= fifo_over[read_ptr];
    end
  end

  // read credit: queue, head and every pass-2 read still in flight, less a head leaving now
  logic [3:0] in_flight;
  logic [3:0] reserved;

  always_comb begin
    in_flight = 4'(issue_valid && (issue_mode != MODE_PASS1));
    for (int k = 0; k < 3; k++) begin
      in_flight = in_flight + 4'(tag_valid_q[k] && (tag_q[k].mode != MODE_PASS1));
    end
    in_flight = in_flight + 4'(s1_valid && (s1_mode != MODE_PASS1));
    reserved = in_flight + 4'(fill) + 4'(head_valid && !head_pop);
  end

  assign space_ok = reserved < 4'(DEPTH + 1);

endmodule
