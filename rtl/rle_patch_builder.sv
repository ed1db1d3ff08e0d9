module rle_patch_builder #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  code_valid,
  input  logic                  code_first,
  input  logic [LANES-1:0][31:1] br_above,
  output logic [30:0][3:0]      gap_length,
  output logic [30:0]           gap_full,
  input  logic                  blob_start,
  input  logic [6:0]            blob_shift,
  input  logic [6:0]            blob_patch_width,
  input  logic [4:0]            blob_entries,
  input  logic [LANES*64-1:0]   head_data,
  input  logic [LANES-1:0]      head_over,
  input  logic                  head_waiting,
  input  logic                  head_pop,
  output logic                  head_room,
  input  logic                  drain_start,
  output logic                  drain_valid,
  output logic [127:0]          drain_data,
  output logic                  drain_two,
  output logic                  drain_last,
  input  logic                  drain_pop,
  output logic [1:0]            gap_wr_en,
  output logic [1:0][5:0]       gap_wr_addr,
  output logic [1:0][63:0]      gap_wr_data,
  output logic                  gap_rd_en,
  output logic [5:0]            gap_rd_addr,
  input  logic [1:0][63:0]      gap_rd_data
);

  localparam int LANE_W = $clog2(LANES);

  // lanes of a beat over a threshold: first, last and the largest gap inside the beat
  function automatic logic [LANE_W-1:0] first_lane(input logic [LANES-1:0] over);
    logic [LANE_W-1:0] lane;
    lane = '0;
    for (int j = LANES - 1; j >= 0; j--) begin
      if (over[j]) begin
        lane = LANE_W'(j);
      end
    end
    return lane;
  endfunction

  function automatic logic [LANE_W-1:0] last_lane(input logic [LANES-1:0] over);
    logic [LANE_W-1:0] lane;
    lane = '0;
    for (int j = 0; j < LANES; j++) begin
      if (over[j]) begin
        lane = LANE_W'(j);
      end
    end
    return lane;
  endfunction

  function automatic logic [LANE_W-1:0] inner_gap(input logic [LANES-1:0] over);
    logic [LANE_W-1:0] gap;
    logic [LANE_W-1:0] previous;
    logic              seen;
    gap = '0;
    previous = '0;
    seen = 1'b0;
    for (int j = 0; j < LANES; j++) begin
      if (over[j]) begin
        if (seen && (LANE_W'(j) - previous > gap)) begin
          gap = LANE_W'(j) - previous;
        end
        previous = LANE_W'(j);
        seen = 1'b1;
      end
    end
    return gap;
  endfunction

  function automatic logic [3:0] length9(input logic [8:0] value);
    logic [3:0] length;
    length = '0;
    for (int i = 0; i < 9; i++) begin
      if (value[i]) begin
        length = 4'(i + 1);
      end
    end
    return length;
  endfunction

  // pass 1: for every threshold code the bit length of the largest gap (all the header needs) and whether a gap
  // of 511 occurred, from the distance between the beat and the last value over the threshold
  logic [30:0][8:0] distance_q;

  always_ff @(posedge clk) begin
    if (code_valid) begin
      for (int c = 0; c < 31; c++) begin
        logic [LANES-1:0] over;
        logic [8:0]       distance;
        logic [8:0]       gap;
        logic [3:0]       length;
        logic [3:0]       candidate;
        logic             full;
        for (int j = 0; j < LANES; j++) begin
          over[j] = br_above[j][c+1];
        end
        distance = code_first ? '0 : distance_q[c];
        length = code_first ? '0 : gap_length[c];
        full = code_first ? 1'b0 : gap_full[c];
        gap = distance + 9'(first_lane(over));
        candidate = length9(gap);
        if (length9(9'(inner_gap(over))) > candidate) begin
          candidate = length9(9'(inner_gap(over)));
        end
        if (over != '0) begin
          if (candidate > length) begin
            length = candidate;
          end
          full = full || (gap == 9'd511);
          distance = 9'(LANES) - 9'(last_lane(over));
        end else begin
          distance = distance + 9'(LANES);
        end
        gap_length[c] <= length;
        gap_full[c] <= full;
        distance_q[c] <= distance;
      end
    end
  end

  // pass 2: entries of the beat at the head of the value queue
  logic [6:0]        shift_q;
  logic [6:0]        patch_width_q;
  logic [4:0]        entries_q;
  logic [8:0]        head_distance_q;
  logic [LANES-1:0]  one_filler_q;
  logic [LANES-1:0]  two_fillers_q;

  always_ff @(posedge clk) begin
    if (blob_start) begin
      shift_q <= blob_shift;
      patch_width_q <= blob_patch_width;
      entries_q <= blob_entries;
    end
  end

  logic [LANES-1:0][7:0] entry_gap;
  logic [LANES-1:0][2:0] entry_rank;
  logic [1:0]            fillers;
  logic [2:0]            beat_entries;

  always_comb begin
    logic              seen;
    logic [LANE_W-1:0] previous;
    logic [2:0]        rank;
    seen = 1'b0;
    previous = '0;
    rank = '0;
    fillers = '0;
    for (int j = 0; j < LANES; j++) begin
      entry_gap[j] = 8'(LANE_W'(j) - previous);
      entry_rank[j] = rank;
      if (head_over[j]) begin
        if (!seen) begin
          // a gap over 255 takes filler entries of gap 255 ahead of it
          if (two_fillers_q[j]) begin
            fillers = 2'd2;
            entry_gap[j] = 8'd1;
          end else if (one_filler_q[j]) begin
            fillers = 2'd1;
            entry_gap[j] = 8'(head_distance_q) + 8'(j + 1);
          end else begin
            entry_gap[j] = 8'(head_distance_q) + 8'(j);
          end
        end
        seen = 1'b1;
        previous = LANE_W'(j);
        rank = rank + 1'b1;
      end
    end
    beat_entries = rank;
  end

  // fillers go into the queue a cycle ahead of their beat, which keeps them off the beat's write selects
  logic filled_q;
  logic filler_write;

  assign filler_write = head_waiting && (fillers != '0) && !filled_q;

  always_ff @(posedge clk) begin
    if (blob_start || head_pop) begin
      filled_q <= 1'b0;
    end else if (filler_write) begin
      filled_q <= 1'b1;
    end
  end

  // filler flags of every lane are registered with the distance, off the queue enables
  always_ff @(posedge clk) begin
    logic [8:0] distance;
    if (blob_start || head_pop) begin
      if (blob_start) begin
        distance = '0;
      end else if (head_over != '0) begin
        distance = 9'(LANES) - 9'(last_lane(head_over));
      end else begin
        distance = head_distance_q + 9'(LANES);
      end
      head_distance_q <= distance;
      for (int j = 0; j < LANES; j++) begin
        two_fillers_q[j] <= distance == 9'(511 - j);
        one_filler_q[j] <= (distance > 9'(255 - j)) && (distance != 9'(511 - j));
      end
    end
  end

  // patch queue in front of the gap-list macros
  logic [7:0][7:0]  queue_gap;
  logic [7:0][63:0] queue_value;
  logic [2:0]       queue_write_ptr;
  logic [2:0]       queue_read_ptr;
  logic [3:0]       queue_fill;
  logic [1:0]       queue_take;
  logic [4:0]       written_q;

  // room for the beat's patches, from flops only to keep the read credit short. Fillers need no room check:
  // they follow a gap of 256 values or more, by which time the queue has drained.
  logic [2:0] queue_entries;

  assign queue_entries = filler_write ? 3'(fillers) : beat_entries;
  assign head_room = (4'd8 - queue_fill >= 4'(beat_entries)) && ((fillers == '0) || filled_q);

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      logic [2:0] position;
      position = 3'(s) - queue_write_ptr;
      if (filler_write && (position < 3'(fillers))) begin
        queue_gap[s] <= 8'd255;
        queue_value[s] <= '0;
      end else if (head_pop) begin
        for (int j = 0; j < LANES; j++) begin
          if (head_over[j] && (entry_rank[j] == position)) begin
            queue_gap[s] <= entry_gap[j];
            queue_value[s] <= head_data[64*j +: 64];
          end
        end
      end
    end
  end

  // two entries a cycle, alternating between the macros
  assign queue_take = (queue_fill >= 4'd2) ? 2'd2 : 2'(queue_fill);

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      logic       second;
      logic [3:0] row;
      logic [2:0] slot;
      second = (r[0] != written_q[0]);
      row = 4'((written_q + 5'(second)) >> 1);
      slot = queue_read_ptr + 3'(second);
      gap_wr_en[r] = 2'(second) < queue_take;
      gap_wr_addr[r] = {2'b00, row};
      gap_wr_data[r] = (64'(queue_gap[slot]) << patch_width_q) | (queue_value[slot] >> shift_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_ptr <= '0;
      queue_read_ptr <= '0;
      queue_fill <= '0;
    end else begin
      if (head_pop || filler_write) begin
        queue_write_ptr <= queue_write_ptr + queue_entries;
      end
      queue_read_ptr <= queue_read_ptr + 3'(queue_take);
      queue_fill <= queue_fill + ((head_pop || filler_write) ? 4'(queue_entries) : 4'd0) - 4'(queue_take);
    end
  end

  always_ff @(posedge clk) begin
    if (blob_start) begin
      written_q <= '0;
    end else begin
      written_q <= written_q + 5'(queue_take);
    end
  end

  // drain: one read in flight, two entries a segment
  typedef enum logic [2:0] {
    DRAIN_IDLE,
    DRAIN_FLUSH,
    DRAIN_READ,
    DRAIN_WAIT1,
    DRAIN_WAIT2,
    DRAIN_HOLD
  } drain_state_t;

  drain_state_t drain_state;
  logic [3:0]   drain_addr_q;

  // the queue never overflows, and the list holds as many entries as the header says
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(head_pop || filler_write) || (5'(queue_fill) + 5'(queue_entries) <= 5'd8));
      assert (!(head_pop && filler_write));
      assert (!(drain_state == DRAIN_READ) || (written_q == entries_q));
    end
  end

  assign drain_valid = drain_state == DRAIN_HOLD;
  assign drain_data = {gap_rd_data[1], gap_rd_data[0]};
  assign drain_two = {drain_addr_q, 1'b1} < entries_q;
  assign drain_last = 5'({drain_addr_q, 1'b0}) + 5'd2 >= entries_q;
  assign gap_rd_en = (drain_state == DRAIN_READ) || (drain_valid && drain_pop && !drain_last);
  assign gap_rd_addr = {2'b00, (drain_state == DRAIN_READ) ? drain_addr_q : drain_addr_q + 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_state <= DRAIN_IDLE;
    end else begin
      case (drain_state)
        DRAIN_IDLE: begin
          if (drain_start) begin
            drain_state <= DRAIN_FLUSH;
          end
        end
        DRAIN_FLUSH: begin
          if (queue_fill == '0) begin
            drain_state <= DRAIN_READ;
          end
        end
        DRAIN_READ: begin
          drain_state <= DRAIN_WAIT1;
        end
        DRAIN_WAIT1: begin
          drain_state <= DRAIN_WAIT2;
        end
        DRAIN_WAIT2: begin
          drain_state <= DRAIN_HOLD;
        end
        DRAIN_HOLD: begin
          if (drain_pop) begin
            drain_state <= drain_last ? DRAIN_IDLE : DRAIN_WAIT1;
          end
        end
        default: begin
          drain_state <= DRAIN_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (drain_start) begin
      drain_addr_q <= '0;
    end else if (drain_valid && drain_pop) begin
      drain_addr_q <= drain_addr_q + 1'b1;
    end
  end

endmodule
