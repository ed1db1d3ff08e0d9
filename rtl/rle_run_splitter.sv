module rle_run_splitter (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                beat_valid,
  output logic                beat_ready,
  input  logic [255:0]        beat_data,
  input  logic [2:0]          beat_count,
  input  logic                beat_last,
  input  logic                beat_signed,
  input  logic [3:0]          beat_equal,
  input  logic                window_free,
  input  logic                queue_full,
  input  logic                queue_almost_full,
  output logic                rec_valid,
  output rle_pkg::run_kind_t  rec_kind,
  output logic [255:0]        rec_values,
  output logic [259:0]        rec_deltas,
  output logic [2:0]          rec_count,
  output logic [8:0]          rec_index,
  output logic                rec_end,
  output logic [9:0]          rec_length,
  output logic                rec_last,
  output logic                rec_signed,
  output logic                busy
);

  import rle_pkg::*;

  typedef enum logic [1:0] {
    BUF_EMPTY,
    BUF_VARIABLE,
    BUF_REPEAT
  } buffer_state_t;

  typedef enum logic [2:0] {
    END_NONE,
    END_TRIPLE,
    END_VARIABLE_FULL,
    END_REPEAT_BREAK,
    END_REPEAT_FULL,
    END_FLUSH
  } end_kind_t;

  // value sources: 0 and 1 pending, 2 previous value, 3 to 6 beat lanes
  localparam logic [2:0] SOURCE_PENDING = 3'd0;
  localparam logic [2:0] SOURCE_PREVIOUS = 3'd2;
  localparam logic [2:0] SOURCE_LANE = 3'd3;

  buffer_state_t state_q;
  logic [9:0]    length_q;
  logic          tail_two_q;
  logic [1:0]    pending_q;
  logic [8:0]    out_index_q;
  logic [2:0]    cursor_q;
  logic [2:0]    rest_count_q;
  logic [3:0]    rest_equal_q;
  logic [63:0]   pending_value_q [2];
  logic [64:0]   pending_delta_q [2];
  logic [63:0]   previous_q;

  logic [63:0]   lane_value [4];
  logic [64:0]   lane_delta [4];
  logic          credit;
  logic          record_desc_q;

  // beat as seen from the cursor
  logic [2:0]    available;
  logic [3:0]    equal;
  logic          repeat_start;
  logic [9:0]    start_length;
  logic [1:0]    start_pending;
  logic          start_tail;
  logic          started;
  logic [9:0]    length_plus [8];
  logic [8:0]    index_plus [8];

  // per position
  logic [7:0]    tail;
  logic [3:0]    here;
  logic [3:0]    short_triple;
  logic [3:0]    in_repeat;
  logic [3:0]    run_end_at;
  end_kind_t     end_kind_at [4];

  // outcome
  logic          has_end;
  logic [2:0]    end_position;
  end_kind_t     end_kind;
  logic [2:0]    short_position;
  logic          short_seen;
  logic          take_end;
  logic [2:0]    consumed;
  logic [2:0]    emitted;
  logic          flushed;
  logic          stall_window;
  logic [2:0]    prefix_values [8];
  logic [3:0]    end_values_at [8];
  logic [1:0]    pending_at [8];
  logic [2:0]    pending_source_at [8][2];
  logic [3:0]    flush_values;

  logic [2:0]    record_source [4];
  logic          record_valid;
  run_kind_t     record_kind;
  logic          record_end;
  logic [9:0]    record_length;
  logic          record_last;

  buffer_state_t state;
  logic [9:0]    length;
  logic          tail_two;
  logic [1:0]    pending;
  logic [2:0]    pending_source [2];
  logic [2:0]    last_source;

  // deltas to the predecessors
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_value[lane] = beat_data[64*lane +: 64];
    end
    lane_delta[0] = {lane_value[0][63], lane_value[0]} - {previous_q[63], previous_q};
    for (int lane = 1; lane < 4; lane++) begin
      lane_delta[lane] = {lane_value[lane][63], lane_value[lane]} - {lane_value[lane-1][63], lane_value[lane-1]};
    end
  end

  // one more descriptor fits, counting the one in the record register
  assign record_desc_q = rec_valid && (rec_kind != RUN_VARIABLE || rec_end);
  assign credit = record_desc_q ? !queue_almost_full : !queue_full;

  function automatic logic [2:0] lane_source(input logic [2:0] cursor, input logic [2:0] position);
    return SOURCE_LANE + cursor + position;
  endfunction

  // undecided values of the run in order: the pending ones, then the beat
  function automatic logic [2:0] queued_source(input logic [2:0] cursor, input logic [1:0] pending_count,
                                               input logic [2:0] index);
    logic [2:0] source;
    if (index < {1'b0, pending_count}) begin
      source = SOURCE_PENDING + index;
    end else begin
      source = lane_source(cursor, index - {1'b0, pending_count});
    end
    return source;
  endfunction

  always_comb begin
    available = !beat_valid ? 3'd0 : cursor_q == 3'd0 ? beat_count : rest_count_q;
    equal = cursor_q == 3'd0 ? beat_equal : rest_equal_q;
    repeat_start = state_q == BUF_REPEAT;
    start_length = state_q == BUF_EMPTY ? 10'd0 : length_q;
    start_pending = state_q == BUF_EMPTY ? 2'd0 : pending_q;
    start_tail = state_q == BUF_VARIABLE && tail_two_q;
    started = out_index_q != 9'd0;
    // sums ahead of the late selects
    for (int step = 0; step < 5; step++) begin
      length_plus[step] = start_length + 10'(step);
      index_plus[step] = out_index_q + 9'(step);
    end
    for (int step = 5; step < 8; step++) begin
      length_plus[step] = length_plus[4];
      index_plus[step] = index_plus[4];
    end
  end

  // run rule at each position, as if no run had ended before it in this cycle
  always_comb begin
    logic triple;
    logic long_enough;
    logic at_limit;

    tail[0] = start_tail;
    for (int position = 1; position < 5; position++) begin
      tail[position] = equal[position-1] && (start_length != 10'd0 || position >= 2);
    end
    for (int position = 5; position < 8; position++) begin
      tail[position] = tail[4];
    end
    short_seen = 1'b0;
    short_position = 3'd0;
    for (int position = 0; position < 4; position++) begin
      here[position] = 3'(position) < available;
      triple = tail[position] && equal[position];
      long_enough = start_length + 10'(position) >= 10'd3;
      at_limit = start_length == 10'(WINDOW_VALUES - 1 - position);
      in_repeat[position] = repeat_start || short_seen;
      short_triple[position] = here[position] && !in_repeat[position] && triple && !long_enough;
      if (in_repeat[position]) begin
        run_end_at[position] = here[position] && (!equal[position] || (repeat_start && at_limit));
        end_kind_at[position] = equal[position] ? END_REPEAT_FULL : END_REPEAT_BREAK;
      end else begin
        run_end_at[position] = here[position] && ((triple && long_enough) || (!triple && at_limit));
        end_kind_at[position] = triple ? END_TRIPLE : END_VARIABLE_FULL;
      end
      if (short_triple[position] && !short_seen) begin
        short_seen = 1'b1;
        short_position = 3'(position);
      end
    end
  end

  // first run end of the cycle, or the stripe end after the beat
  always_comb begin
    has_end = 1'b0;
    end_position = available;
    end_kind = END_NONE;
    for (int position = 3; position >= 0; position--) begin
      if (run_end_at[position]) begin
        has_end = 1'b1;
        end_position = 3'(position);
        end_kind = end_kind_at[position];
      end
    end
    if (!has_end && beat_valid && beat_last) begin
      has_end = 1'b1;
      end_kind = END_FLUSH;
    end
  end

  // record size and state left for each place the cycle may stop
  always_comb begin
    logic [2:0] queued;
    for (int position = 0; position < 5; position++) begin
      queued = {1'b0, start_pending} + 3'(position);
      prefix_values[position] = queued < 3'd2 ? 3'd0 : queued - 3'd2;
      pending_at[position] = queued > 3'd2 ? 2'd2 : 2'(queued);
      pending_source_at[position][0] = queued_source(cursor_q, start_pending, queued < 3'd2 ? 3'd0 : queued - 3'd2);
      pending_source_at[position][1] = queued_source(cursor_q, start_pending, queued - 3'd1);
      end_values_at[position] = 4'd0;
      if (position < 4 && end_kind_at[position%4] == END_TRIPLE) begin
        end_values_at[position] = {1'b0, queued} - 4'd2;
      end
      if (position < 4 && end_kind_at[position%4] == END_VARIABLE_FULL) begin
        end_values_at[position] = {1'b0, queued} + 4'd1;
      end
    end
    // a cycle takes four values at most, so the top entries repeat the fifth
    for (int position = 5; position < 8; position++) begin
      prefix_values[position] = prefix_values[4];
      pending_at[position] = pending_at[4];
      pending_source_at[position] = pending_source_at[4];
      end_values_at[position] = end_values_at[4];
    end
    flush_values = {2'b00, start_pending} + {1'b0, available};
  end

  // how far the cycle gets: through the run end, up to it, or up to the first value that needs a window
  always_comb begin
    logic       repeat_phase;
    logic [3:0] end_values;
    logic [2:0] before_values;
    logic [2:0] free_values;

    repeat_phase = repeat_start || (short_seen && short_position < end_position);
    if (end_kind == END_FLUSH) begin
      end_values = repeat_phase ? 4'd0 : flush_values;
    end else begin
      end_values = end_values_at[end_position];
    end
    before_values = repeat_phase ? 3'd0 : prefix_values[end_position];
    free_values = start_pending == 2'd0 ? 3'd2 : start_pending == 2'd1 ? 3'd1 : 3'd0;

    take_end = has_end && credit && end_values <= 4'd4 && (started || window_free || end_values == 4'd0);
    stall_window = !take_end && !started && !window_free && before_values != 3'd0;
    flushed = 1'b0;
    if (take_end) begin
      consumed = end_kind == END_FLUSH ? end_position : end_position + 3'd1;
      emitted = end_values[2:0];
      flushed = end_kind == END_FLUSH ||
                ((end_kind == END_VARIABLE_FULL || end_kind == END_REPEAT_FULL) && beat_last &&
                 end_position == available - 3'd1);
    end else if (!stall_window) begin
      consumed = end_position;
      emitted = before_values;
    end else begin
      consumed = free_values < end_position ? free_values : end_position;
      emitted = 3'd0;
    end
  end

  assign beat_ready = beat_valid && consumed == available && (!beat_last || flushed);

  // record of the cycle
  always_comb begin
    logic repeat_phase;
    repeat_phase = repeat_start || (short_seen && short_position < end_position);
    record_valid = emitted != 3'd0;
    record_kind = RUN_VARIABLE;
    record_end = 1'b0;
    record_length = 10'd0;
    record_last = flushed;
    for (int lane = 0; lane < 4; lane++) begin
      record_source[lane] = queued_source(cursor_q, start_pending, 3'(lane));
    end
    if (take_end) begin
      record_valid = 1'b1;
      case (end_kind)
        END_TRIPLE: begin
          record_end = 1'b1;
          record_length = length_plus[end_position] - 10'd2;
        end
        END_VARIABLE_FULL: begin
          record_end = 1'b1;
          record_length = 10'(WINDOW_VALUES);
        end
        END_REPEAT_FULL: begin
          record_kind = RUN_REPEAT;
          record_length = 10'(WINDOW_VALUES);
          record_source[0] = lane_source(cursor_q, end_position);
        end
        default: begin
          // a break or the stripe end: the run so far, with the value before this position
          if (repeat_phase) begin
            record_kind = RUN_REPEAT;
            record_length = repeat_start ? length_plus[end_position] :
                            {7'd0, end_position - short_position} + 10'd2;
            record_source[0] = end_position == 3'd0 ? SOURCE_PREVIOUS : lane_source(cursor_q, end_position - 3'd1);
          end else if (start_length + {7'd0, end_position} == 10'd0) begin
            record_kind = RUN_STRIPE_END;
          end else begin
            record_end = 1'b1;
            record_length = length_plus[end_position];
          end
        end
      endcase
    end
  end

  // state after the cycle
  always_comb begin
    state = state_q;
    length = length_q;
    tail_two = tail_two_q;
    pending = pending_q;
    pending_source[0] = SOURCE_PENDING;
    pending_source[1] = SOURCE_PENDING + 3'd1;
    last_source = consumed == 3'd0 ? SOURCE_PREVIOUS : lane_source(cursor_q, consumed - 3'd1);
    if (take_end) begin
      case (end_kind)
        END_TRIPLE: begin
          state = BUF_REPEAT;
          length = 10'd3;
          pending = 2'd0;
        end
        END_REPEAT_BREAK: begin
          state = BUF_VARIABLE;
          length = 10'd1;
          tail_two = 1'b0;
          pending = 2'd1;
          pending_source[0] = lane_source(cursor_q, end_position);
        end
        default: begin
          state = BUF_EMPTY;
          length = 10'd0;
          pending = 2'd0;
        end
      endcase
    end else if (repeat_start) begin
      length = length_plus[consumed];
    end else if (short_seen && short_position < consumed) begin
      state = BUF_REPEAT;
      length = {7'd0, consumed - short_position} + 10'd2;
      pending = 2'd0;
    end else if (consumed != 3'd0) begin
      state = BUF_VARIABLE;
      length = length_plus[consumed];
      tail_two = tail[consumed];
      pending = pending_at[consumed];
      pending_source = pending_source_at[consumed];
    end
  end

  // buffer state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= BUF_EMPTY;
      length_q <= 10'd0;
      tail_two_q <= 1'b0;
      pending_q <= 2'd0;
      out_index_q <= 9'd0;
      cursor_q <= 3'd0;
    end else begin
      state_q <= state;
      length_q <= length;
      tail_two_q <= tail_two;
      pending_q <= pending;
      out_index_q <= record_end ? 9'd0 : index_plus[emitted];
      if (beat_ready) begin
        cursor_q <= 3'd0;
      end else begin
        cursor_q <= cursor_q + consumed;
      end
    end
  end

  // what is left of a beat that takes more than one cycle
  always_ff @(posedge clk) begin
    rest_count_q <= available - consumed;
    rest_equal_q <= equal >> consumed;
  end

  function automatic logic [63:0] source_value(input logic [2:0] source, input logic [63:0] pending0,
                                               input logic [63:0] pending1, input logic [63:0] previous,
                                               input logic [255:0] lanes);
    logic [63:0] value;
    case (source)
      3'd0:    value = pending0;
      3'd1:    value = pending1;
      3'd2:    value = previous;
      3'd3:    value = lanes[63:0];
      3'd4:    value = lanes[127:64];
      3'd5:    value = lanes[191:128];
      default: value = lanes[255:192];
    endcase
    return value;
  endfunction

  function automatic logic [64:0] source_delta(input logic [2:0] source, input logic [64:0] pending0,
                                               input logic [64:0] pending1, input logic [64:0] lane0,
                                               input logic [64:0] lane1, input logic [64:0] lane2,
                                               input logic [64:0] lane3);
    logic [64:0] delta;
    case (source)
      3'd0:    delta = pending0;
      3'd1:    delta = pending1;
      3'd3:    delta = lane0;
      3'd4:    delta = lane1;
      3'd5:    delta = lane2;
      default: delta = lane3;
    endcase
    return delta;
  endfunction

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      pending_value_q[k] <= source_value(pending_source[k], pending_value_q[0], pending_value_q[1], previous_q,
                                         beat_data);
      pending_delta_q[k] <= source_delta(pending_source[k], pending_delta_q[0], pending_delta_q[1], lane_delta[0],
                                         lane_delta[1], lane_delta[2], lane_delta[3]);
    end
    previous_q <= source_value(last_source, pending_value_q[0], pending_value_q[1], previous_q, beat_data);
  end

  // record register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= record_valid;
    end
  end

  always_ff @(posedge clk) begin
    rec_kind <= record_kind;
    for (int lane = 0; lane < 4; lane++) begin
      rec_values[64*lane +: 64] <= source_value(record_source[lane], pending_value_q[0], pending_value_q[1],
                                                previous_q, beat_data);
      rec_deltas[65*lane +: 65] <= source_delta(record_source[lane], pending_delta_q[0], pending_delta_q[1],
                                                lane_delta[0], lane_delta[1], lane_delta[2], lane_delta[3]);
    end
    rec_count <= emitted;
    rec_index <= out_index_q;
    rec_end <= record_end;
    rec_length <= record_length;
    rec_last <= record_last;
    rec_signed <= beat_signed;
  end

  assign busy = state_q != BUF_EMPTY || rec_valid;

endmodule
