module rle_run_queue #(
  parameter int DEPTH = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               push,
  input  rle_pkg::run_desc_t push_data,
  output logic               full,
  output logic               almost_full,
  output logic               desc_valid,
  input  logic               desc_ready,
  output rle_pkg::run_desc_t desc,
  output logic               busy
);

  import rle_pkg::*;

  typedef struct packed {
    run_kind_t   kind;
    logic        last;
    logic        signed_mode;
    logic [9:0]  count;
    logic        window;
    logic [63:0] value;
  } entry_t;

  typedef struct packed {
    logic [63:0] min;
    logic [63:0] first_delta;
    logic        safe;
    logic        increasing;
    logic        decreasing;
    logic        fixed_delta;
    logic [6:0]  zz_bits;
    logic [6:0]  delta_bits;
  } analysis_t;

  run_desc_t        head_q;
  entry_t           entry_q [1:DEPTH-1];
  analysis_t        analysis_q [2];
  logic [DEPTH-1:0] valid_q;
  logic [DEPTH-1:0] valid;
  logic             pop;
  entry_t           push_entry;
  run_desc_t        shifted;

  assign pop = desc_valid && desc_ready;

  assign push_entry.kind = push_data.kind;
  assign push_entry.last = push_data.last;
  assign push_entry.signed_mode = push_data.signed_mode;
  assign push_entry.count = push_data.count;
  assign push_entry.window = push_data.window;
  assign push_entry.value = push_data.value;

  // at most two variable runs wait here, one a window, so their analysis is kept by window
  always_ff @(posedge clk) begin
    if (push && push_data.kind == RUN_VARIABLE) begin
      analysis_q[push_data.window].min <= push_data.min;
      analysis_q[push_data.window].first_delta <= push_data.first_delta;
      analysis_q[push_data.window].safe <= push_data.safe;
      analysis_q[push_data.window].increasing <= push_data.increasing;
      analysis_q[push_data.window].decreasing <= push_data.decreasing;
      analysis_q[push_data.window].fixed_delta <= push_data.fixed_delta;
      analysis_q[push_data.window].zz_bits <= push_data.zz_bits;
      analysis_q[push_data.window].delta_bits <= push_data.delta_bits;
    end
  end

  always_comb begin
    analysis_t analysis;
    analysis = entry_q[1].kind == RUN_VARIABLE ? analysis_q[entry_q[1].window] : '0;
    shifted.kind = entry_q[1].kind;
    shifted.last = entry_q[1].last;
    shifted.signed_mode = entry_q[1].signed_mode;
    shifted.count = entry_q[1].count;
    shifted.window = entry_q[1].window;
    shifted.value = entry_q[1].value;
    shifted.min = analysis.min;
    shifted.first_delta = analysis.first_delta;
    shifted.safe = analysis.safe;
    shifted.increasing = analysis.increasing;
    shifted.decreasing = analysis.decreasing;
    shifted.fixed_delta = analysis.fixed_delta;
    shifted.zz_bits = analysis.zz_bits;
    shifted.delta_bits = analysis.delta_bits;
  end

  // the head drives the port, the others shift towards it
  always_comb begin
    valid = valid_q;
    if (pop) begin
      valid = {1'b0, valid_q[DEPTH-1:1]};
    end
    if (push) begin
      valid = {valid[DEPTH-2:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
    end else if (push && (pop ? !valid_q[1] : !valid_q[0])) begin
      head_q <= push_data;
    end else if (pop && valid_q[1]) begin
      head_q <= shifted;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 1; slot < DEPTH; slot++) begin
      if (push && (pop ? valid_q[slot] && (slot == DEPTH - 1 || !valid_q[slot+1]) : valid_q[slot-1] && !valid_q[slot])) begin
        entry_q[slot] <= push_entry;
      end else if (pop && slot < DEPTH - 1 && valid_q[slot+1]) begin
        entry_q[slot] <= entry_q[slot+1];
      end
    end
  end

  assign desc = head_q;
  assign desc_valid = valid_q[0];
  assign full = valid_q[DEPTH-1];
  assign almost_full = valid_q[DEPTH-2];
  assign busy = valid_q[0];

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!push || !full || pop);
    end
  end

endmodule
