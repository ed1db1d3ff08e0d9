module rle_selector (
  input  logic                clk,
  input  logic                rst_n,
  // the held run keeps only its length, widths and stripe flags for the headers
  /* verilator lint_off UNUSEDSIGNAL */
  input  rle_pkg::run_desc_t  run,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]          run_class,
  input  logic                accept,
  // only the value, minimum and first delta are taken from the descriptor
  /* verilator lint_off UNUSEDSIGNAL */
  input  rle_pkg::run_desc_t  desc,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                start,
  input  logic                pct_valid,
  input  logic [4:0]          zz90_code,
  input  logic [4:0]          br95_code,
  input  logic [4:0]          br100_code,
  input  logic [31:1][4:0]    br_count,
  input  logic [30:0][3:0]    gap_length,
  input  logic [30:0]         gap_full,
  output logic                decide_valid,
  output logic                decide_patched,
  output logic [6:0]          decide_shift,
  output logic                rec_valid,
  output logic [191:0]        rec_bytes,
  output logic [5:0]          rec_count,
  output logic [3:0]          rec_stat,
  output logic                rec_blob,
  output logic                rec_last,
  output logic [6:0]          rec_width,
  output logic                rec_patched,
  output logic [6:0]          rec_shift,
  output logic [6:0]          rec_patch_width,
  output logic [4:0]          rec_entries,
  output logic [6:0]          rec_entry_width,
  input  logic                rec_pop,
  output logic                idle
);

  localparam logic [2:0] CLASS_END    = 3'd0;
  localparam logic [2:0] CLASS_REPEAT = 3'd1;
  localparam logic [2:0] CLASS_DIRECT = 3'd2;
  localparam logic [2:0] CLASS_DELTA  = 3'd4;

  // varint bytes, least significant group first; a byte continues when the value has bits above its group
  function automatic logic [79:0] varint(input logic [63:0] value);
    logic [79:0] bytes;
    logic [69:0] groups;
    groups = 70'(value);
    for (int i = 0; i < 10; i++) begin
      bytes[8*i +: 8] = {|(groups >> (7 * i + 7)), groups[7*i +: 7]};
    end
    return bytes;
  endfunction

  // bytes of a length: one more for every limit that the value has a bit above
  function automatic logic [3:0] length_over(input logic [63:0] value, input logic [9:0][6:0] limits,
                                             input int count);
    logic [16:1] above;
    logic [3:0]  number;
    above = '0;
    for (int i = 0; i < count; i++) begin
      above[i+1] = |(value >> limits[i]);
    end
    number = '0;
    for (int k = 0; k < 4; k++) begin
      for (int c = 1 << k; c < 16; c += 2 << k) begin
        number[k] = number[k] | (above[c] & !above[c + (1 << k)]);
      end
    end
    return number + 4'd1;
  endfunction

  localparam logic [9:0][6:0] VARINT_LIMITS = {7'd0, 7'd63, 7'd56, 7'd49, 7'd42, 7'd35, 7'd28, 7'd21, 7'd14, 7'd7};
  localparam logic [9:0][6:0] BYTE_LIMITS   = {7'd0, 7'd0, 7'd0, 7'd56, 7'd48, 7'd40, 7'd32, 7'd24, 7'd16, 7'd8};
  localparam logic [9:0][6:0] BASE_LIMITS   = {7'd0, 7'd0, 7'd0, 7'd48, 7'd40, 7'd32, 7'd30, 7'd23, 7'd15, 7'd7};

  // the low bytes of a value, most significant first
  function automatic logic [63:0] big_endian(input logic [63:0] value, input logic [3:0] length);
    logic [63:0] reversed;
    for (int k = 0; k < 8; k++) begin
      reversed[8*k +: 8] = value[8*(7-k) +: 8];
    end
    return reversed >> (6'(4'd8 - length) << 3);
  endfunction

  // stage 1: fields of the descriptor, taken as it is accepted
  logic [63:0] base_value_q;
  logic [63:0] delta_value_q;
  logic [63:0] min_q;
  logic        min_small_q;
  logic [63:0] abs_min_q;

  always_ff @(posedge clk) begin
    if (accept) begin
      base_value_q <= desc.signed_mode ? rle_pkg::zigzag(desc.value) : desc.value;
      delta_value_q <= (desc.kind == rle_pkg::RUN_VARIABLE) ? rle_pkg::zigzag(desc.first_delta) : '0;
      min_q <= desc.min;
      min_small_q <= (desc.min[63:56] == 8'h00) || ((desc.min[63:56] == 8'hff) && (desc.min[55:0] != '0));
    end
  end

  // stage 2: varints, repeat value and base magnitude
  logic [79:0] base_varint_q;
  logic [3:0]  base_length_q;
  logic [79:0] delta_varint_q;
  logic [3:0]  delta_length_q;
  logic [63:0] repeat_bytes_q;
  logic [3:0]  repeat_length_q;
  logic [63:0] base_bytes_q;
  logic [3:0]  base_bytes_length_q;

  always_ff @(posedge clk) begin
    logic [3:0] repeat_length;
    repeat_length = length_over(base_value_q, BYTE_LIMITS, 7);
    base_varint_q <= varint(base_value_q);
    base_length_q <= length_over(base_value_q, VARINT_LIMITS, 9);
    delta_varint_q <= varint(delta_value_q);
    delta_length_q <= length_over(delta_value_q, VARINT_LIMITS, 9);
    repeat_bytes_q <= big_endian(base_value_q, repeat_length);
    repeat_length_q <= repeat_length;
    abs_min_q <= min_q[63] ? -min_q : min_q;
  end

  // stage 3: base bytes of a patched run, needed only after pass 1
  always_ff @(posedge clk) begin
    logic [3:0] base_bytes_length;
    // ceil((closest_bits(bit_length(|min|)) + 1) / 8)
    base_bytes_length = length_over(abs_min_q, BASE_LIMITS, 7);
    base_bytes_length_q <= base_bytes_length;
    // the sign is the top bit of the first byte
    base_bytes_q <= big_endian(abs_min_q, base_bytes_length) | {56'd0, min_q[63], 7'd0};
  end

  // run length fields of a header
  logic [8:0] length_less;
  logic [6:0] delta_width;

  assign length_less = 9'(run.count - 10'd1);
  assign delta_width = (run.delta_bits == 7'd1) ? 7'd2 : run.delta_bits;

  // decision after pass 1
  logic       d1_valid;
  logic       d1_patched;
  logic [4:0] d1_code;
  logic [6:0] d1_patch_width;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
    end else begin
      d1_valid <= pct_valid;
    end
  end

  always_ff @(posedge clk) begin
    logic [6:0] zz90_width;
    logic [6:0] br95_width;
    logic [6:0] br100_width;
    logic [6:0] patch_width;
    zz90_width = rle_pkg::code_width(zz90_code);
    br95_width = rle_pkg::code_width(br95_code);
    br100_width = rle_pkg::code_width(br100_code);
    patch_width = rle_pkg::closest_bits(br100_width - br95_width);
    d1_patched <= (run.zz_bits > zz90_width + 7'd1) && (br100_code != br95_code) && min_small_q;
    // a 64-bit patch does not fit: patch 56 bits over an 8-bit base
    if (patch_width == 7'd64) begin
      d1_patch_width <= 7'd56;
      d1_code <= 5'd7;
    end else begin
      d1_patch_width <= patch_width;
      d1_code <= br95_code;
    end
  end

  assign decide_valid = d1_valid;
  assign decide_patched = d1_patched;
  assign decide_shift = rle_pkg::code_width(d1_code);

  logic       d2_valid;
  logic       d2_patched;
  logic [4:0] d2_code;
  logic [6:0] d2_patch_width;
  logic [2:0] d2_gap_width;
  logic [4:0] d2_entries;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d2_valid <= 1'b0;
    end else begin
      d2_valid <= d1_valid;
    end
  end

  always_ff @(posedge clk) begin
    logic [3:0] gap_width;
    logic [1:0] fillers;
    gap_width = (gap_length[d1_code] == '0) ? 4'd1 : gap_length[d1_code];
    fillers = '0;
    if (gap_width > 4'd8) begin
      gap_width = 4'd8;
      fillers = gap_full[d1_code] ? 2'd2 : 2'd1;
    end
    d2_patched <= d1_patched;
    d2_code <= d1_code;
    d2_patch_width <= d1_patch_width;
    d2_gap_width <= 3'(gap_width - 4'd1);
    d2_entries <= 5'(br_count[d1_code + 5'd1]) + 5'(fillers);
  end

  // record of the next run
  logic [1:0] build_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_q <= '0;
    end else begin
      build_q <= {build_q[0], start};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else if (build_q[1] || d2_valid) begin
      rec_valid <= 1'b1;
    end else if (rec_pop) begin
      rec_valid <= 1'b0;
    end
  end

  assign idle = !start && (build_q == '0) && !pct_valid && !d1_valid && !d2_valid && !rec_valid;

  always_ff @(posedge clk) begin
    if (d2_valid) begin
      rec_last <= run.last;
      rec_blob <= 1'b1;
      rec_shift <= rle_pkg::code_width(d2_code);
      rec_patch_width <= d2_patch_width;
      rec_entries <= d2_entries;
      rec_entry_width <= rle_pkg::closest_bits(7'(d2_gap_width) + 7'd1 + d2_patch_width);
      rec_bytes <= '0;
      if (d2_patched) begin
        rec_patched <= 1'b1;
        rec_stat <= 4'b0100;
        rec_width <= rle_pkg::code_width(d2_code);
        rec_count <= 6'd4 + 6'(base_bytes_length_q);
        rec_bytes[7:0] <= {2'b10, d2_code, length_less[8]};
        rec_bytes[15:8] <= length_less[7:0];
        rec_bytes[23:16] <= {3'(base_bytes_length_q - 4'd1), rle_pkg::width_code(d2_patch_width)};
        rec_bytes[31:24] <= {d2_gap_width, d2_entries};
        rec_bytes[95:32] <= base_bytes_q;
      end else begin
        rec_patched <= 1'b0;
        rec_stat <= 4'b0010;
        rec_width <= run.zz_bits;
        rec_count <= 6'd2;
        rec_bytes[7:0] <= {2'b01, rle_pkg::width_code(run.zz_bits), length_less[8]};
        rec_bytes[15:8] <= length_less[7:0];
      end
    end else if (build_q[1]) begin
      rec_last <= run.last || (run.kind == rle_pkg::RUN_STRIPE_END);
      rec_patched <= 1'b0;
      rec_bytes <= '0;
      case (run_class)
        CLASS_END: begin
          rec_blob <= 1'b0;
          rec_stat <= 4'b0000;
          rec_count <= 6'd0;
        end
        CLASS_REPEAT: begin
          rec_blob <= 1'b0;
          if (run.count <= 10'd10) begin
            rec_stat <= 4'b0001;
            rec_count <= 6'd1 + 6'(repeat_length_q);
            rec_bytes[7:0] <= {2'b00, 3'(repeat_length_q - 4'd1), 3'(run.count - 10'd3)};
            rec_bytes[71:8] <= repeat_bytes_q;
          end else begin
            rec_stat <= 4'b1000;
            rec_count <= 6'd3 + 6'(base_length_q);
            rec_bytes[7:0] <= {2'b11, 5'd0, length_less[8]};
            rec_bytes[15:8] <= length_less[7:0];
            rec_bytes[95:16] <= base_varint_q;
          end
        end
        CLASS_DIRECT: begin
          rec_blob <= 1'b1;
          rec_stat <= 4'b0010;
          rec_count <= 6'd2;
          rec_bytes[7:0] <= {2'b01, rle_pkg::width_code(run.zz_bits), length_less[8]};
          rec_bytes[15:8] <= length_less[7:0];
        end
        default: begin
          rec_blob <= run_class == CLASS_DELTA;
          rec_stat <= 4'b1000;
          rec_count <= 6'd2 + 6'(base_length_q) + 6'(delta_length_q);
          rec_bytes[7:0] <= {2'b11, (run_class == CLASS_DELTA) ? rle_pkg::width_code(delta_width) : 5'd0,
                             length_less[8]};
          rec_bytes[15:8] <= length_less[7:0];
          rec_bytes[175:16] <= {80'd0, base_varint_q} | (160'(delta_varint_q) << (8'(base_length_q) << 3));
        end
      endcase
      rec_width <= (run_class == CLASS_DIRECT) ? run.zz_bits : delta_width;
    end
  end

endmodule
