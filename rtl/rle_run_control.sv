module rle_run_control #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 desc_valid,
  output logic                 desc_ready,
  input  rle_pkg::run_desc_t   desc,
  output rle_pkg::run_desc_t   run,
  output logic [2:0]           run_class,
  output logic                 select_start,
  input  logic                 select_idle,
  input  logic                 decide_valid,
  input  logic                 decide_patched,
  input  logic [6:0]           decide_shift,
  output logic                 rd_req,
  output logic                 rd_window,
  output logic [8:0]           rd_index,
  output logic [1:0]           rd_mode,
  output logic                 rd_first,
  output logic                 rd_last,
  output logic [2:0]           rd_count,
  input  logic                 space_ok,
  output logic                 win_release,
  output logic                 ctx_write,
  output logic [63:0]          patch_mask,
  input  logic                 rec_valid,
  input  logic [191:0]         rec_bytes,
  input  logic [5:0]           rec_count,
  input  logic [3:0]           rec_stat,
  input  logic                 rec_blob,
  input  logic                 rec_last,
  input  logic [6:0]           rec_width,
  input  logic                 rec_patched,
  input  logic [6:0]           rec_shift,
  input  logic [6:0]           rec_entry_width,
  output logic                 rec_pop,
  input  logic                 head_valid,
  input  logic [LANES*64-1:0]  head_data,
  input  logic [2:0]           head_count,
  input  logic                 head_last,
  output logic                 head_pop,
  output logic                 patch_waiting,
  output logic                 patch_pop,
  output logic                 blob_start,
  input  logic                 head_room,
  output logic                 drain_start,
  input  logic                 drain_valid,
  input  logic [127:0]         drain_data,
  input  logic                 drain_two,
  input  logic                 drain_last,
  output logic                 drain_pop,
  output logic                 seg_valid,
  input  logic                 seg_ready,
  output logic                 seg_kind,
  output logic [255:0]         seg_data,
  output logic [5:0]           seg_count,
  output logic [6:0]           seg_width,
  output logic                 seg_pad,
  output logic                 seg_stripe_end,
  output logic [3:0]           stat_run,
  output logic                 busy
);

  localparam int         LANE_W       = $clog2(LANES);
  localparam int         BEAT_W       = 9 - LANE_W;
  localparam logic [1:0] MODE_PASS1   = 2'd0;
  localparam logic [1:0] MODE_DIRECT  = 2'd1;
  localparam logic [1:0] MODE_DELTA   = 2'd2;
  localparam logic [1:0] MODE_PATCHED = 2'd3;
  localparam logic [2:0] CLASS_END    = 3'd0;
  localparam logic [2:0] CLASS_REPEAT = 3'd1;
  localparam logic [2:0] CLASS_DIRECT = 3'd2;
  localparam logic [2:0] CLASS_FIXED  = 3'd3;
  localparam logic [2:0] CLASS_DELTA  = 3'd4;
  localparam logic [2:0] CLASS_REDUCE = 3'd5;

  // run class, in the order of the run rules
  logic [2:0] desc_class;

  always_comb begin
    if (desc.kind == rle_pkg::RUN_STRIPE_END) begin
      desc_class = CLASS_END;
    end else if (desc.kind == rle_pkg::RUN_REPEAT) begin
      desc_class = CLASS_REPEAT;
    end else if ((desc.count <= 10'd3) || !desc.safe) begin
      desc_class = CLASS_DIRECT;
    end else if (desc.fixed_delta) begin
      desc_class = CLASS_FIXED;
    end else if ((desc.first_delta != '0) && (desc.increasing || desc.decreasing)) begin
      desc_class = CLASS_DELTA;
    end else begin
      desc_class = CLASS_REDUCE;
    end
  end

  // read sequencing
  typedef enum logic [1:0] {
    READ_IDLE,
    READ_PASS1,
    READ_DECIDE,
    READ_PASS2
  } read_state_t;

  read_state_t       read_state;
  logic              accept;
  logic              accepted_q;
  logic              desc_reads;
  logic [1:0]        pass2_mode_q;
  logic [BEAT_W-1:0] beat_q;
  logic [BEAT_W-1:0] last_beat_q;
  logic [2:0]        last_count_q;
  logic [9:0]        desc_count_less;
  logic              issue;
  logic [BEAT_W-1:0] issue_beat;
  logic [BEAT_W-1:0] issue_last_beat;
  logic [2:0]        issue_last_count;
  logic              issue_last;
  logic [1:0]        issue_mode;

  assign desc_ready = (read_state == READ_IDLE) && select_idle && !accepted_q;
  assign accept = desc_valid && desc_ready;
  assign ctx_write = accept && (desc.kind == rle_pkg::RUN_VARIABLE);
  assign select_start = accepted_q && (run_class != CLASS_REDUCE);
  assign desc_reads = (desc_class == CLASS_DIRECT) || (desc_class == CLASS_DELTA);
  assign desc_count_less = desc.count - 10'd1;

  // the first read of a pass leaves with the descriptor or the decision
  always_comb begin
    issue = 1'b0;
    issue_beat = beat_q;
    issue_last_beat = last_beat_q;
    issue_last_count = last_count_q;
    issue_mode = pass2_mode_q;
    case (read_state)
      READ_IDLE: begin
        issue = accept && ((desc_class == CLASS_REDUCE) || (desc_reads && space_ok));
        issue_beat = '0;
        issue_last_beat = BEAT_W'(desc_count_less >> LANE_W);
        issue_last_count = 3'(desc_count_less[LANE_W-1:0]) + 3'd1;
        issue_mode = (desc_class == CLASS_REDUCE) ? MODE_PASS1 :
                     (desc_class == CLASS_DELTA) ? MODE_DELTA : MODE_DIRECT;
      end
      READ_PASS1: begin
        issue = 1'b1;
        issue_mode = MODE_PASS1;
      end
      READ_DECIDE: begin
        issue = decide_valid && space_ok;
        issue_beat = '0;
        issue_mode = decide_patched ? MODE_PATCHED : MODE_DIRECT;
      end
      default: begin
        issue = space_ok;
      end
    endcase
    issue_last = issue_beat == issue_last_beat;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      run <= desc;
      run_class <= desc_class;
      last_beat_q <= issue_last_beat;
      last_count_q <= issue_last_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_state <= READ_IDLE;
      accepted_q <= 1'b0;
    end else begin
      accepted_q <= accept;
      case (read_state)
        READ_IDLE: begin
          if (accept && (desc_class == CLASS_REDUCE)) begin
            read_state <= issue_last ? READ_DECIDE : READ_PASS1;
          end else if (accept && desc_reads && !(issue && issue_last)) begin
            read_state <= READ_PASS2;
          end
        end
        READ_PASS1: begin
          if (issue_last) begin
            read_state <= READ_DECIDE;
          end
        end
        READ_DECIDE: begin
          if (decide_valid) begin
            read_state <= (issue && issue_last) ? READ_IDLE : READ_PASS2;
          end
        end
        default: begin
          if (issue && issue_last) begin
            read_state <= READ_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      beat_q <= issue_beat + 1'b1;
    end else if (accept || ((read_state == READ_DECIDE) && decide_valid)) begin
      beat_q <= '0;
    end
    if (accept || ((read_state == READ_DECIDE) && decide_valid)) begin
      pass2_mode_q <= issue_mode;
    end
    if ((read_state == READ_DECIDE) && decide_valid) begin
      patch_mask <= ~({64{1'b1}} << decide_shift);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_req <= 1'b0;
      win_release <= 1'b0;
    end else begin
      rd_req <= issue;
      win_release <= (rd_req && rd_last && (rd_mode != MODE_PASS1)) ||
                     (accepted_q && (run_class == CLASS_FIXED));
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      rd_window <= (read_state == READ_IDLE) ? desc.window : run.window;
      rd_index <= 9'({issue_beat, LANE_W'(0)});
      rd_mode <= issue_mode;
      rd_first <= issue_beat == '0;
      rd_last <= issue_last;
      rd_count <= issue_last ? issue_last_count : 3'(LANES);
    end
  end

  // segment emission in stream order
  typedef enum logic [1:0] {
    EMIT_IDLE,
    EMIT_BLOB,
    EMIT_DRAIN
  } emit_state_t;

  emit_state_t emit_state;
  logic        out_free;
  logic        load_header;
  logic        blob_last_q;
  logic        blob_patched_q;
  logic [6:0]  blob_width_q;
  logic [6:0]  entry_width_q;
  logic [63:0] blob_mask_q;

  assign out_free = !seg_valid || seg_ready;
  assign load_header = (emit_state == EMIT_IDLE) && rec_valid && out_free;
  assign rec_pop = load_header;
  assign blob_start = load_header;
  assign head_pop = (emit_state == EMIT_BLOB) && head_valid && out_free && (!blob_patched_q || head_room);
  assign patch_waiting = (emit_state == EMIT_BLOB) && head_valid && blob_patched_q;
  assign patch_pop = head_pop && blob_patched_q;
  assign drain_start = patch_pop && head_last;
  assign drain_pop = (emit_state == EMIT_DRAIN) && drain_valid && out_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_state <= EMIT_IDLE;
    end else begin
      case (emit_state)
        EMIT_IDLE: begin
          if (load_header && rec_blob) begin
            emit_state <= EMIT_BLOB;
          end
        end
        EMIT_BLOB: begin
          if (head_pop && head_last) begin
            emit_state <= blob_patched_q ? EMIT_DRAIN : EMIT_IDLE;
          end
        end
        EMIT_DRAIN: begin
          if (drain_pop && drain_last) begin
            emit_state <= EMIT_IDLE;
          end
        end
        default: begin
          emit_state <= EMIT_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (load_header) begin
      blob_last_q <= rec_last;
      blob_patched_q <= rec_patched;
      blob_width_q <= rec_width;
      entry_width_q <= rec_entry_width;
      blob_mask_q <= rec_patched ? ~({64{1'b1}} << rec_shift) : {64{1'b1}};
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_valid <= 1'b0;
      stat_run <= '0;
    end else begin
      seg_valid <= load_header || head_pop || drain_pop || (seg_valid && !seg_ready);
      stat_run <= load_header ? rec_stat : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_header) begin
      seg_kind <= 1'b0;
      seg_data <= 256'(rec_bytes);
      seg_count <= rec_count;
      seg_width <= '0;
      seg_pad <= 1'b0;
      seg_stripe_end <= rec_last && !rec_blob;
    end else if (head_pop) begin
      seg_kind <= 1'b1;
      // lanes past the count are cleared so that stale window data never reaches the packer
      for (int j = 0; j < LANES; j++) begin
        seg_data[64*j +: 64] <= head_data[64*j +: 64] & blob_mask_q & {64{3'(j) < head_count}};
      end
      for (int j = LANES; j < 4; j++) begin
        seg_data[64*j +: 64] <= '0;
      end
      seg_count <= 6'(head_count);
      seg_width <= blob_width_q;
      seg_pad <= head_last;
      seg_stripe_end <= head_last && blob_last_q && !blob_patched_q;
    end else if (drain_pop) begin
      seg_kind <= 1'b1;
      seg_data <= {128'd0, drain_data[127:64] & {64{drain_two}}, drain_data[63:0]};
      seg_count <= drain_two ? 6'd2 : 6'd1;
      seg_width <= entry_width_q;
      seg_pad <= drain_last;
      seg_stripe_end <= drain_last && blob_last_q;
    end
  end

  assign busy = (read_state != READ_IDLE) || accepted_q || !select_idle || (emit_state != EMIT_IDLE) ||
                seg_valid;

endmodule
