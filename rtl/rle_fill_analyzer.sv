module rle_fill_analyzer (
  input  logic                clk,
  input  logic                rec_valid,
  input  rle_pkg::run_kind_t  rec_kind,
  input  logic [255:0]        rec_values,
  input  logic [259:0]        rec_deltas,
  input  logic [2:0]          rec_count,
  input  logic [8:0]          rec_index,
  input  logic                rec_end,
  input  logic [9:0]          rec_length,
  input  logic                rec_last,
  input  logic                rec_signed,
  input  logic                rec_window,
  output logic                desc_push,
  output rle_pkg::run_desc_t  desc_data
);

  import rle_pkg::*;

  logic [63:0] value [4];
  logic [64:0] delta [4];
  logic [3:0]  lane_valid;
  logic [3:0]  has_delta;
  logic [3:0]  has_later_delta;
  logic        variable;
  logic        fresh;

  logic [63:0] min_q;
  logic [63:0] max_q;
  logic [63:0] first_value_q;
  logic [63:0] first_delta_q;
  logic        safe_q;
  logic        increasing_q;
  logic        decreasing_q;
  logic        fixed_delta_q;
  logic [63:0] stored_or_q;
  logic [63:0] delta_or_q;

  logic [63:0] min_next;
  logic [63:0] max_next;
  logic [63:0] first_value;
  logic [63:0] first_delta;
  logic        safe_next;
  logic        increasing_next;
  logic        decreasing_next;
  logic        fixed_delta_next;
  logic [63:0] stored_or_next;
  logic [63:0] delta_or_next;

  // closest fixed width of the bit length, straight from the bits
  function automatic logic [6:0] closest_width(input logic [63:0] bits);
    logic [6:0] width;
    if (bits[63:56] != 8'd0) begin
      width = 7'd64;
    end else if (bits[55:48] != 8'd0) begin
      width = 7'd56;
    end else if (bits[47:40] != 8'd0) begin
      width = 7'd48;
    end else if (bits[39:32] != 8'd0) begin
      width = 7'd40;
    end else if (bits[31:30] != 2'd0) begin
      width = 7'd32;
    end else if (bits[29:28] != 2'd0) begin
      width = 7'd30;
    end else if (bits[27:26] != 2'd0) begin
      width = 7'd28;
    end else if (bits[25:24] != 2'd0) begin
      width = 7'd26;
    end else begin
      width = closest_bits(bit_length({40'd0, bits[23:0]}));
    end
    return width;
  endfunction

  // lanes of the record; repeat and stripe-end records carry no values
  assign variable = rec_valid && rec_kind == RUN_VARIABLE;
  assign fresh = rec_index == 9'd0;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      value[lane] = rec_values[64*lane +: 64];
      delta[lane] = rec_deltas[65*lane +: 65];
      lane_valid[lane] = 3'(lane) < rec_count;
      has_delta[lane] = lane_valid[lane] && (rec_index + 9'(lane) >= 9'd1);
      has_later_delta[lane] = lane_valid[lane] && (rec_index + 9'(lane) >= 9'd2);
    end
  end

  // running minimum, maximum and overflow of max - min
  always_comb begin
    // only the sign and overflow bits of these differences are used
    /* verilator lint_off UNUSEDSIGNAL */
    logic [64:0] pair_difference;
    logic [64:0] above_min;
    logic [64:0] below_max;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        lane_le [4][4];
    logic [3:0]  lane_below_min;
    logic [3:0]  lane_above_max;
    logic [3:0]  pick_min;
    logic [3:0]  pick_max;
    logic        keep_min;
    logic        keep_max;
    logic        wide;

    wide = 1'b0;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        lane_le[i][j] = 1'b0;
      end
    end
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        pair_difference = {value[j][63], value[j]} - {value[i][63], value[i]};
        lane_le[i][j] = !pair_difference[64];
        // |value j - value i| >= 2^63, where -2^63 shows as equal low bits
        if (lane_valid[j] && (pair_difference[64] != pair_difference[63] ||
                              (pair_difference[64] && value[j][62:0] == value[i][62:0]))) begin
          wide = 1'b1;
        end
      end
    end

    for (int lane = 0; lane < 4; lane++) begin
      above_min = {value[lane][63], value[lane]} - {min_q[63], min_q};
      below_max = {max_q[63], max_q} - {value[lane][63], value[lane]};
      lane_below_min[lane] = above_min[64];
      lane_above_max[lane] = below_max[64];
      if (lane_valid[lane] && !fresh && ((!above_min[64] && above_min[63]) || (!below_max[64] && below_max[63]))) begin
        wide = 1'b1;
      end
    end

    // the first smallest and the last largest lane win, the kept value wins ties
    keep_min = !fresh;
    keep_max = !fresh;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_valid[lane] && lane_below_min[lane]) begin
        keep_min = 1'b0;
      end
      if (lane_valid[lane] && lane_above_max[lane]) begin
        keep_max = 1'b0;
      end
      pick_min[lane] = lane_valid[lane] && (fresh || lane_below_min[lane]);
      pick_max[lane] = lane_valid[lane] && (fresh || lane_above_max[lane]);
      for (int other = 0; other < 4; other++) begin
        if (other > lane && lane_valid[other]) begin
          pick_min[lane] = pick_min[lane] && lane_le[lane][other];
          pick_max[lane] = pick_max[lane] && !lane_le[lane][other];
        end
        if (other < lane && lane_valid[other]) begin
          pick_min[lane] = pick_min[lane] && !lane_le[other][lane];
          pick_max[lane] = pick_max[lane] && lane_le[other][lane];
        end
      end
    end

    min_next = keep_min ? min_q : 64'd0;
    max_next = keep_max ? max_q : 64'd0;
    for (int lane = 0; lane < 4; lane++) begin
      min_next = min_next | (pick_min[lane] ? value[lane] : 64'd0);
      max_next = max_next | (pick_max[lane] ? value[lane] : 64'd0);
    end
    safe_next = (fresh || safe_q) && !wide;
  end

  // first value and deltas
  always_comb begin
    logic [63:0] magnitude;

    first_value = fresh ? value[0] : first_value_q;
    if (fresh && lane_valid[1]) begin
      first_delta = delta[1][63:0];
    end else if (rec_index == 9'd1 && lane_valid[0]) begin
      first_delta = delta[0][63:0];
    end else if (fresh) begin
      first_delta = 64'd0;
    end else begin
      first_delta = first_delta_q;
    end

    increasing_next = fresh || increasing_q;
    decreasing_next = fresh || decreasing_q;
    fixed_delta_next = fresh || fixed_delta_q;
    stored_or_next = fresh ? 64'd0 : stored_or_q;
    delta_or_next = fresh ? 64'd0 : delta_or_q;
    for (int lane = 0; lane < 4; lane++) begin
      if (has_delta[lane]) begin
        increasing_next = increasing_next && !delta[lane][64];
        decreasing_next = decreasing_next && (delta[lane][64] || delta[lane] == 65'd0);
      end
      // largest delta in the 64-bit wrapped sense, as the reference writer has it
      magnitude = delta[lane][63] ? 64'd0 - delta[lane][63:0] : delta[lane][63:0];
      if (has_later_delta[lane]) begin
        fixed_delta_next = fixed_delta_next && delta[lane][63:0] == first_delta;
        delta_or_next = delta_or_next | magnitude;
      end
      if (lane_valid[lane]) begin
        stored_or_next = stored_or_next | (rec_signed ? zigzag(value[lane]) : value[lane]);
      end
    end
  end

  // accumulators of the open run
  always_ff @(posedge clk) begin
    if (variable) begin
      min_q <= min_next;
      max_q <= max_next;
      first_value_q <= first_value;
      first_delta_q <= first_delta;
      safe_q <= safe_next;
      increasing_q <= increasing_next;
      decreasing_q <= decreasing_next;
      fixed_delta_q <= fixed_delta_next;
      stored_or_q <= stored_or_next;
      delta_or_q <= delta_or_next;
    end
  end

  // descriptor
  assign desc_push = rec_valid && (rec_kind != RUN_VARIABLE || rec_end);

  always_comb begin
    desc_data = '0;
    desc_data.kind = rec_kind;
    desc_data.last = rec_last;
    desc_data.signed_mode = rec_signed;
    desc_data.count = rec_kind == RUN_STRIPE_END ? 10'd0 : rec_length;
    if (rec_kind == RUN_VARIABLE) begin
      desc_data.window = rec_window;
      desc_data.value = first_value;
      desc_data.min = min_next;
      desc_data.first_delta = first_delta;
      desc_data.safe = safe_next;
      desc_data.increasing = increasing_next;
      desc_data.decreasing = decreasing_next;
      desc_data.fixed_delta = fixed_delta_next;
      desc_data.zz_bits = closest_width(stored_or_next);
      desc_data.delta_bits = closest_width(delta_or_next);
    end else if (rec_kind == RUN_REPEAT) begin
      desc_data.value = value[0];
    end
  end

endmodule
