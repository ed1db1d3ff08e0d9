module rle_packer #(parameter int LANES = 4) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         seg_valid,
  output logic         seg_ready,
  input  logic         seg_kind,
  input  logic [255:0] seg_data,
  input  logic [5:0]   seg_count,
  input  logic [6:0]   seg_width,
  input  logic         seg_pad,
  input  logic         seg_stripe_end,
  output logic         chunk_valid,
  input  logic         chunk_ready,
  output logic [255:0] chunk_data,
  output logic [5:0]   chunk_count,
  output logic         chunk_stripe_end,
  output logic         busy
);

  // The bit stream is assembled MSB first in a 264-bit field: stream bit p sits at
  // field bit 263-p, so stream byte k is field[263-8k -: 8]. Byte segments run through
  // the same path as four 64-bit values at width 64.
  localparam int FIELD_BITS = 264;
  localparam int LEAD_BITS  = 3;
  localparam int SLICES     = 8;
  localparam int SLICE_BITS = FIELD_BITS / SLICES;

  logic advance;

  // input register
  logic               in_valid;
  logic [63:0]        in_value [4];
  logic [3:0]         in_lane;
  logic [5:0]         in_align [4];
  logic [6:0]         in_width;
  logic [8:0]         in_total;
  logic               in_pad;
  logic               in_end;

  logic [8:0]         seg_total;
  logic [6:0]         seg_value_width;
  logic [3:0]         seg_lane;

  always_comb begin
    if (seg_kind) begin
      seg_value_width = seg_width;
      case (seg_count[2:0])
        3'd1:    seg_total = {2'd0, seg_value_width};
        3'd2:    seg_total = {1'b0, seg_value_width, 1'b0};
        3'd3:    seg_total = {2'd0, seg_value_width} + {1'b0, seg_value_width, 1'b0};
        3'd4:    seg_total = {seg_value_width, 2'b0};
        default: seg_total = 9'd0;
      endcase
      for (int j = 0; j < 4; j++) begin
        seg_lane[j] = j < LANES && 3'(j) < seg_count[2:0];
      end
    end else begin
      seg_value_width = 7'd64;
      seg_total       = {seg_count, 3'd0};
      seg_lane        = 4'hf;
    end
  end

  // a stripe never ends inside a blob
  always_ff @(posedge clk) begin
    if (rst_n && seg_valid && seg_ready && seg_kind && seg_stripe_end) begin
      assert (seg_pad);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (advance) begin
      in_valid <= seg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && seg_valid) begin
      for (int j = 0; j < 4; j++) begin
        for (int b = 0; b < 8; b++) begin
          in_value[j][63-8*b -: 8] <= seg_kind ? seg_data[64*j+56-8*b +: 8] : seg_data[64*j+8*b +: 8];
        end
        in_align[j] <= seg_kind ? ~(seg_value_width[5:0] - 6'd1) : 6'd0;
      end
      in_lane  <= seg_lane;
      in_width <= seg_value_width;
      in_total <= seg_total;
      in_pad   <= seg_pad;
      in_end   <= seg_stripe_end;
    end
  end

  // stage 1: left-align each value, place the lanes
  logic                 align_valid;
  logic [63:0]          align_value [4];
  logic [7:0]           align_offset [4][SLICES];
  logic [LEAD_BITS-1:0] align_lead;
  logic [5:0]           align_bytes;
  logic                 align_extra;
  logic                 align_emit;
  logic                 align_end;

  logic [LEAD_BITS-1:0] lead;
  logic [8:0]           in_bits;
  logic [5:0]           in_bytes;

  assign in_bits  = {6'd0, lead} + in_total;
  assign in_bytes = in_bits[8:3] + 6'(in_pad && in_bits[2:0] != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead <= '0;
    end else if (advance && in_valid) begin
      lead <= in_pad ? '0 : in_bits[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
    end else if (advance) begin
      align_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && in_valid) begin
      for (int j = 0; j < 4; j++) begin
        align_value[j]  <= in_lane[j] ? in_value[j] << in_align[j] : 64'd0;
        for (int s = 0; s < SLICES; s++) begin
          align_offset[j][s] <= {5'd0, lead} + 8'(j) * {1'b0, in_width};
        end
      end
      align_lead  <= lead;
      align_bytes <= in_bytes;
      align_extra <= in_bytes > 6'd32;
      align_emit  <= in_bytes != 6'd0 || in_end;
      align_end   <= in_end;
    end
  end

  // stage 2: shift into the field, merge the leftover bits
  logic                  field_valid;
  logic [FIELD_BITS-1:0] field;
  logic [5:0]            field_count;
  logic                  field_extra;
  logic                  field_end;
  logic                  field_final_end;

  logic [FIELD_BITS-1:0] field_next;
  logic [7:0]            carry_byte;
  logic [7:0]            lead_mask;

  always_comb begin
    carry_byte = 8'd0;
    for (int k = 0; k <= 32; k++) begin
      if (field_count == 6'(k)) begin
        carry_byte = field[FIELD_BITS-1-8*k -: 8];
      end
    end
  end

  assign lead_mask = ~(8'hff >> align_lead);

  // Each 33-bit slice of the shifter reads its own copy of the shift amount, so no
  // control bit drives more than an eighth of a stage. The copies must not be merged.
  logic [FIELD_BITS-1:0] shift_stage [LANES][9];

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      shift_stage[j][0] = {align_value[j], 200'd0};
      for (int k = 0; k < 8; k++) begin
        for (int i = 0; i < FIELD_BITS; i++) begin
          if (!align_offset[j][i / SLICE_BITS][k]) begin
            shift_stage[j][k+1][i] = shift_stage[j][k][i];
          end else if (i + (1 << k) < FIELD_BITS) begin
            shift_stage[j][k+1][i] = shift_stage[j][k][(i + (1 << k)) % FIELD_BITS];
          end else begin
            shift_stage[j][k+1][i] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    field_next = {carry_byte & lead_mask, 256'd0};
    for (int j = 0; j < LANES; j++) begin
      field_next = field_next | shift_stage[j][8];
    end
    for (int j = LANES; j < 4; j++) begin
      field_next = field_next | ({align_value[j], 200'd0} >> (64 * j));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      field_valid <= 1'b0;
    end else if (advance) begin
      field_valid <= align_valid && align_emit;
    end
  end

  // The field holds the last segment until the next one loads, because its leftover
  // bits are read back from it. A padded segment that fills 33 bytes sends 32 and then
  // its last byte alone, holding the input for that cycle.
  always_ff @(posedge clk) begin
    if (advance && align_valid) begin
      field           <= field_next;
      field_count     <= align_extra ? 6'd32 : align_bytes;
      field_extra     <= align_extra;
      field_end       <= align_end && !align_extra;
      field_final_end <= align_end;
    end else if (field_valid && field_extra && chunk_ready) begin
      field[FIELD_BITS-1 -: 8] <= field[7:0];
      field_count <= 6'd1;
      field_extra <= 1'b0;
      field_end   <= field_final_end;
    end
  end

  assign advance   = !field_valid || (chunk_ready && !field_extra);
  assign seg_ready = advance;

  // chunk
  assign chunk_valid      = field_valid;
  assign chunk_count      = field_count;
  assign chunk_stripe_end = field_end;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      chunk_data[8*k +: 8] = field[FIELD_BITS-1-8*k -: 8];
    end
  end

  assign busy = in_valid || align_valid || field_valid || lead != '0;

endmodule
