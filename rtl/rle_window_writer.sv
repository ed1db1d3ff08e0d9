module rle_window_writer (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rec_valid,
  input  rle_pkg::run_kind_t  rec_kind,
  input  logic [255:0]        rec_values,
  input  logic [2:0]          rec_count,
  input  logic [8:0]          rec_index,
  input  logic                rec_signed,
  input  logic                win_release,
  output logic                rec_window,
  output logic                window_free,
  output logic [3:0]          write_enable,
  output logic                write_window,
  output logic [27:0]         write_address,
  output logic [255:0]        write_data
);

  import rle_pkg::*;

  logic       allocate;
  logic [1:0] in_use_q;
  logic       next_window_q;
  logic       run_window_q;

  // ping-pong allocation, the first record of a variable run takes a window
  assign allocate = rec_valid && rec_kind == RUN_VARIABLE && rec_index == 9'd0 && rec_count != 3'd0;
  assign rec_window = allocate ? next_window_q : run_window_q;
  assign window_free = in_use_q == 2'd0 || (in_use_q == 2'd1 && !allocate);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_use_q <= 2'd0;
      next_window_q <= 1'b0;
      run_window_q <= 1'b0;
    end else begin
      in_use_q <= in_use_q + {1'b0, allocate} - {1'b0, win_release};
      if (allocate) begin
        next_window_q <= !next_window_q;
        run_window_q <= next_window_q;
      end
    end
  end

  // value i of the run goes to lane i mod 4, address i div 4
  always_comb begin
    logic [1:0]  source;
    logic [63:0] value;
    for (int lane = 0; lane < 4; lane++) begin
      source = 2'(lane) - rec_index[1:0];
      value = rec_values[64*source +: 64];
      write_enable[lane] = rec_valid && rec_kind == RUN_VARIABLE && {1'b0, source} < rec_count;
      write_address[7*lane +: 7] = rec_index[8:2] + ((2'(lane) < rec_index[1:0]) ? 7'd1 : 7'd0);
      write_data[64*lane +: 64] = rec_signed ? zigzag(value) : value;
    end
  end

  assign write_window = rec_window;

endmodule
