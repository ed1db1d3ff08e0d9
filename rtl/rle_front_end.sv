module rle_front_end #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rst_pin_n,
  input  logic [255:0]       s_axis_tdata,
  input  logic [2:0]         s_axis_tuser,
  input  logic               s_axis_tlast,
  input  logic               s_axis_tvalid,
  output logic               s_axis_tready,
  input  logic               ctl_enable,
  input  logic               ctl_signed,
  output logic               desc_valid,
  input  logic               desc_ready,
  output rle_pkg::run_desc_t desc,
  input  logic               rd_req,
  input  logic               rd_window,
  input  logic [8:0]         rd_index,
  output logic [LANES*64-1:0] rd_data,
  output logic               rd_valid,
  input  logic               win_release,
  output logic [2:0]         stat_values,
  output logic               stat_error,
  output logic               busy
);

  import rle_pkg::*;

  logic         beat_valid;
  logic         beat_ready;
  logic [255:0] beat_data;
  logic [2:0]   beat_count;
  logic         beat_last;
  logic         beat_signed;
  logic [3:0]   beat_equal;
  logic         in_busy;

  logic         rec_valid;
  run_kind_t    rec_kind;
  logic [255:0] rec_values;
  logic [259:0] rec_deltas;
  logic [2:0]   rec_count;
  logic [8:0]   rec_index;
  logic         rec_end;
  logic [9:0]   rec_length;
  logic         rec_last;
  logic         rec_signed;
  logic         rec_window;
  logic         splitter_busy;

  logic         window_free;
  logic [3:0]   write_enable;
  logic         write_window;
  logic [27:0]  write_address;
  logic [255:0] write_data;

  logic         desc_push;
  run_desc_t    desc_data;
  logic         queue_full;
  logic         queue_almost_full;
  logic         queue_busy;

  rle_in_stage u_in_stage (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_pin_n     (rst_pin_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .ctl_enable    (ctl_enable),
    .ctl_signed    (ctl_signed),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .beat_count    (beat_count),
    .beat_last     (beat_last),
    .beat_signed   (beat_signed),
    .beat_equal    (beat_equal),
    .stat_values   (stat_values),
    .stat_error    (stat_error),
    .busy          (in_busy)
  );

  rle_run_splitter u_run_splitter (
    .clk               (clk),
    .rst_n             (rst_n),
    .beat_valid        (beat_valid),
    .beat_ready        (beat_ready),
    .beat_data         (beat_data),
    .beat_count        (beat_count),
    .beat_last         (beat_last),
    .beat_signed       (beat_signed),
    .beat_equal        (beat_equal),
    .window_free       (window_free),
    .queue_full        (queue_full),
    .queue_almost_full (queue_almost_full),
    .rec_valid         (rec_valid),
    .rec_kind          (rec_kind),
    .rec_values        (rec_values),
    .rec_deltas        (rec_deltas),
    .rec_count         (rec_count),
    .rec_index         (rec_index),
    .rec_end           (rec_end),
    .rec_length        (rec_length),
    .rec_last          (rec_last),
    .rec_signed        (rec_signed),
    .busy              (splitter_busy)
  );

  rle_window_writer u_window_writer (
    .clk           (clk),
    .rst_n         (rst_n),
    .rec_valid     (rec_valid),
    .rec_kind      (rec_kind),
    .rec_values    (rec_values),
    .rec_count     (rec_count),
    .rec_index     (rec_index),
    .rec_signed    (rec_signed),
    .win_release   (win_release),
    .rec_window    (rec_window),
    .window_free   (window_free),
    .write_enable  (write_enable),
    .write_window  (write_window),
    .write_address (write_address),
    .write_data    (write_data)
  );

  rle_fill_analyzer u_fill_analyzer (
    .clk        (clk),
    .rec_valid  (rec_valid),
    .rec_kind   (rec_kind),
    .rec_values (rec_values),
    .rec_deltas (rec_deltas),
    .rec_count  (rec_count),
    .rec_index  (rec_index),
    .rec_end    (rec_end),
    .rec_length (rec_length),
    .rec_last   (rec_last),
    .rec_signed (rec_signed),
    .rec_window (rec_window),
    .desc_push  (desc_push),
    .desc_data  (desc_data)
  );

  rle_run_queue u_run_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (desc_push),
    .push_data   (desc_data),
    .full        (queue_full),
    .almost_full (queue_almost_full),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc        (desc),
    .busy        (queue_busy)
  );

  rle_window_store #(
    .LANES (LANES)
  ) u_window_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_enable  (write_enable),
    .write_window  (write_window),
    .write_address (write_address),
    .write_data    (write_data),
    .rd_req        (rd_req),
    .rd_window     (rd_window),
    .rd_index      (rd_index),
    .rd_data       (rd_data),
    .rd_valid      (rd_valid)
  );

  assign busy = in_busy || splitter_busy || queue_busy;

endmodule
