module rle_out_funnel (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_pin_n,
  input  logic         chunk_valid,
  output logic         chunk_ready,
  input  logic [255:0] chunk_data,
  input  logic [5:0]   chunk_count,
  input  logic         chunk_stripe_end,
  output logic [255:0] m_axis_tdata,
  output logic [5:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [5:0]   stat_bytes,
  output logic         stat_stripe,
  output logic         busy
);

  // The last byte received is held back until the next chunk shows whether the stripe
  // ends there, so a stripe whose end arrives as an empty chunk still has its tlast on
  // a beat with bytes. Only an empty stripe gives a beat with no bytes.
  localparam int SLICES = 8;

  logic [255:0] hold_data;
  logic [5:0]   hold_count;
  logic [5:0]   hold_shift [SLICES];
  logic         hold_end;
  logic [5:0]   hold_count_next;
  logic         hold_end_next;

  logic         beat_ready;
  logic         chunk_fire;
  logic [7:0]   shift_stage [7][64];
  logic [511:0] merged;
  logic [6:0]   merged_count;
  logic         take_upper;
  logic [7:0]   last_byte;
  logic         emit;
  logic [5:0]   emit_count;
  logic         emit_last;

  assign chunk_ready = beat_ready && !hold_end;
  assign chunk_fire  = chunk_valid && chunk_ready;

  // append the chunk behind the held bytes
  // Each 8-byte slice of the shifter and merge reads its own copy of the held count,
  // so the count does not fan out across all 64 bytes. The copies must not be merged.
  always_comb begin
    for (int k = 0; k < 64; k++) begin
      shift_stage[0][k] = (k < 32) ? chunk_data[8*(k%32) +: 8] : 8'd0;
    end
    for (int b = 0; b < 6; b++) begin
      for (int k = 0; k < 64; k++) begin
        if (!hold_shift[k/8][b]) begin
          shift_stage[b+1][k] = shift_stage[b][k];
        end else if (k >= (1 << b)) begin
          shift_stage[b+1][k] = shift_stage[b][(k + 64 - (1 << b)) % 64];
        end else begin
          shift_stage[b+1][k] = 8'd0;
        end
      end
    end
    for (int k = 0; k < 64; k++) begin
      if (k < 32 && 6'(k) < hold_shift[k/8]) begin
        merged[8*k +: 8] = hold_data[8*(k%32) +: 8];
      end else begin
        merged[8*k +: 8] = shift_stage[6][k];
      end
    end
  end

  assign merged_count = {1'b0, hold_count} + (chunk_fire ? {1'b0, chunk_count} : 7'd0);

  // beat decision
  always_comb begin
    emit            = 1'b0;
    emit_last       = 1'b0;
    emit_count      = 6'd32;
    hold_count_next = hold_count;
    hold_end_next   = hold_end;
    if (!beat_ready) begin
      // wait for the skid buffer
    end else if (hold_end) begin
      emit            = 1'b1;
      emit_last       = 1'b1;
      emit_count      = hold_count;
      hold_count_next = 6'd0;
      hold_end_next   = 1'b0;
    end else if (chunk_fire && chunk_stripe_end) begin
      emit = 1'b1;
      if (merged_count > 7'd32) begin
        hold_count_next = 6'(merged_count - 7'd32);
        hold_end_next   = 1'b1;
      end else begin
        emit_last       = 1'b1;
        emit_count      = merged_count[5:0];
        hold_count_next = 6'd0;
      end
    end else if (chunk_fire) begin
      if (merged_count > 7'd32) begin
        emit            = 1'b1;
        hold_count_next = 6'(merged_count - 7'd32);
      end else begin
        hold_count_next = merged_count[5:0];
      end
    end else if (hold_count > 6'd1) begin
      emit            = 1'b1;
      emit_count      = hold_count - 6'd1;
      hold_count_next = 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= 6'd0;
      hold_end   <= 1'b0;
      for (int i = 0; i < SLICES; i++) begin
        hold_shift[i] <= 6'd0;
      end
    end else begin
      hold_count <= hold_count_next;
      hold_end   <= hold_end_next;
      for (int i = 0; i < SLICES; i++) begin
        hold_shift[i] <= hold_count_next;
      end
    end
  end

  // held bytes
  // Without a new chunk the held bytes leave but the last, which moves to byte 0. The
  // upper select of bytes 1 to 31 ignores chunk_valid, because those bytes are then unused.
  assign take_upper = {1'b0, hold_count} + {1'b0, chunk_count} > 7'd32;

  always_comb begin
    last_byte = hold_data[7:0];
    for (int k = 1; k < 32; k++) begin
      if (hold_count == 6'(k + 1)) begin
        last_byte = hold_data[8*k +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_ready) begin
      if (!chunk_fire) begin
        hold_data[7:0] <= last_byte;
      end else if (take_upper) begin
        hold_data[7:0] <= merged[263:256];
      end else begin
        hold_data[7:0] <= merged[7:0];
      end
      if (take_upper) begin
        hold_data[255:8] <= merged[511:264];
      end else begin
        hold_data[255:8] <= merged[255:8];
      end
    end
  end

  // output skid buffer
  rle_skid_buffer #(.WIDTH(263), .CONTROL_WIDTH(7)) u_skid_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_pin_n (rst_pin_n),
    .in_valid  (emit),
    .in_ready  (beat_ready),
    .in_data   ({emit_last, emit_count, merged[255:0]}),
    .out_valid (m_axis_tvalid),
    .out_ready (m_axis_tready),
    .out_data  ({m_axis_tlast, m_axis_tuser, m_axis_tdata})
  );

  // statistics, one cycle after the transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_bytes  <= 6'd0;
      stat_stripe <= 1'b0;
    end else begin
      stat_bytes  <= (m_axis_tvalid && m_axis_tready) ? m_axis_tuser : 6'd0;
      stat_stripe <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
    end
  end

  assign busy = hold_count != 6'd0 || m_axis_tvalid || !beat_ready;

endmodule
