package rle_pkg;

  localparam int WINDOW_VALUES = 512;

  typedef enum logic [1:0] {
    RUN_VARIABLE   = 2'd0,
    RUN_REPEAT     = 2'd1,
    RUN_STRIPE_END = 2'd2
  } run_kind_t;

  typedef enum logic [1:0] {
    ENC_SHORT_REPEAT = 2'd0,
    ENC_DIRECT       = 2'd1,
    ENC_PATCHED_BASE = 2'd2,
    ENC_DELTA        = 2'd3
  } encoding_t;

  // run descriptor, front end to back end
  typedef struct packed {
    run_kind_t   kind;
    logic        last;
    logic        signed_mode;
    logic [9:0]  count;
    logic        window;
    logic [63:0] value;
    logic [63:0] min;
    logic [63:0] first_delta;
    logic        safe;
    logic        increasing;
    logic        decreasing;
    logic        fixed_delta;
    logic [6:0]  zz_bits;
    logic [6:0]  delta_bits;
  } run_desc_t;

  // bit length, 0 for 0
  function automatic logic [6:0] bit_length(input logic [63:0] value);
    logic [6:0] length;
    length = 7'd0;
    for (int i = 0; i < 64; i++) begin
      if (value[i]) begin
        length = 7'(i + 1);
      end
    end
    return length;
  endfunction

  // closest fixed width of the format for a bit length
  function automatic logic [6:0] closest_bits(input logic [6:0] length);
    logic [6:0] width;
    if (length == 7'd0) begin
      width = 7'd1;
    end else if (length <= 7'd24) begin
      width = length;
    end else if (length <= 7'd26) begin
      width = 7'd26;
    end else if (length <= 7'd28) begin
      width = 7'd28;
    end else if (length <= 7'd30) begin
      width = 7'd30;
    end else if (length <= 7'd32) begin
      width = 7'd32;
    end else if (length <= 7'd40) begin
      width = 7'd40;
    end else if (length <= 7'd48) begin
      width = 7'd48;
    end else if (length <= 7'd56) begin
      width = 7'd56;
    end else begin
      width = 7'd64;
    end
    return width;
  endfunction

  // 5-bit width code of a closest fixed width
  function automatic logic [4:0] width_code(input logic [6:0] width);
    logic [4:0] code;
    case (width)
      7'd26:   code = 5'd24;
      7'd28:   code = 5'd25;
      7'd30:   code = 5'd26;
      7'd32:   code = 5'd27;
      7'd40:   code = 5'd28;
      7'd48:   code = 5'd29;
      7'd56:   code = 5'd30;
      7'd64:   code = 5'd31;
      default: code = 5'(width - 7'd1);
    endcase
    return code;
  endfunction

  // closest fixed width of a width code
  function automatic logic [6:0] code_width(input logic [4:0] code);
    logic [6:0] width;
    case (code)
      5'd24:   width = 7'd26;
      5'd25:   width = 7'd28;
      5'd26:   width = 7'd30;
      5'd27:   width = 7'd32;
      5'd28:   width = 7'd40;
      5'd29:   width = 7'd48;
      5'd30:   width = 7'd56;
      5'd31:   width = 7'd64;
      default: width = 7'({2'b00, code} + 7'd1);
    endcase
    return width;
  endfunction

  function automatic logic [63:0] zigzag(input logic [63:0] value);
    return {value[62:0], 1'b0} ^ {64{value[63]}};
  endfunction

  function automatic logic [63:0] unzigzag(input logic [63:0] value);
    return {1'b0, value[63:1]} ^ {64{value[0]}};
  endfunction

endpackage
