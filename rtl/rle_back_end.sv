module rle_back_end #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               desc_valid,
  output logic               desc_ready,
  input  rle_pkg::run_desc_t desc,
  output logic               rd_req,
  output logic               rd_window,
  output logic [8:0]         rd_index,
  input  logic [LANES*64-1:0] rd_data,
  input  logic               rd_valid,
  output logic               win_release,
  output logic               seg_valid,
  input  logic               seg_ready,
  output logic               seg_kind,
  output logic [255:0]       seg_data,
  output logic [5:0]         seg_count,
  output logic [6:0]         seg_width,
  output logic               seg_pad,
  output logic               seg_stripe_end,
  output logic [3:0]         stat_run,
  output logic               busy
);

  rle_pkg::run_desc_t    run;
  logic [2:0]            run_class;
  logic                  select_start;
  logic                  select_idle;
  logic                  decide_valid;
  logic                  decide_patched;
  logic [6:0]            decide_shift;
  logic [1:0]            rd_mode;
  logic                  rd_first;
  logic                  rd_last;
  logic [2:0]            rd_count;
  logic                  space_ok;
  logic                  ctx_write;
  logic [63:0]           patch_mask;
  logic                  rec_valid;
  logic [191:0]          rec_bytes;
  logic [5:0]            rec_count;
  logic [3:0]            rec_stat;
  logic                  rec_blob;
  logic                  rec_last;
  logic [6:0]            rec_width;
  logic                  rec_patched;
  logic [6:0]            rec_shift;
  logic [6:0]            rec_patch_width;
  logic [4:0]            rec_entries;
  logic [6:0]            rec_entry_width;
  logic                  rec_pop;
  logic                  code_valid;
  logic                  code_first;
  logic                  code_last;
  logic [LANES-1:0][31:1] zz_above;
  logic [LANES-1:0][31:1] br_above;
  logic                  head_valid;
  logic [LANES*64-1:0]   head_data;
  logic [2:0]            head_count;
  logic                  head_last;
  logic [LANES-1:0]      head_over;
  logic                  head_pop;
  logic                  patch_waiting;
  logic                  patch_pop;
  logic                  head_room;
  logic                  blob_start;
  logic                  drain_start;
  logic                  drain_valid;
  logic [127:0]          drain_data;
  logic                  drain_two;
  logic                  drain_last;
  logic                  drain_pop;
  logic                  pct_valid;
  logic [4:0]            zz90_code;
  logic [4:0]            br95_code;
  logic [4:0]            br100_code;
  logic [31:1][4:0]      br_count;
  logic [30:0][3:0]      gap_length;
  logic [30:0]           gap_full;
  logic [1:0]            gap_wr_en;
  logic [1:0][5:0]       gap_wr_addr;
  logic [1:0][63:0]      gap_wr_data;
  logic                  gap_rd_en;
  logic [5:0]            gap_rd_addr;
  logic [1:0][63:0]      gap_rd_data;

  rle_run_control #(.LANES(LANES)) u_run_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc            (desc),
    .run             (run),
    .run_class       (run_class),
    .select_start    (select_start),
    .select_idle     (select_idle),
    .decide_valid    (decide_valid),
    .decide_patched  (decide_patched),
    .decide_shift    (decide_shift),
    .rd_req          (rd_req),
    .rd_window       (rd_window),
    .rd_index        (rd_index),
    .rd_mode         (rd_mode),
    .rd_first        (rd_first),
    .rd_last         (rd_last),
    .rd_count        (rd_count),
    .space_ok        (space_ok),
    .win_release     (win_release),
    .ctx_write       (ctx_write),
    .patch_mask      (patch_mask),
    .rec_valid       (rec_valid),
    .rec_bytes       (rec_bytes),
    .rec_count       (rec_count),
    .rec_stat        (rec_stat),
    .rec_blob        (rec_blob),
    .rec_last        (rec_last),
    .rec_width       (rec_width),
    .rec_patched     (rec_patched),
    .rec_shift       (rec_shift),
    .rec_entry_width (rec_entry_width),
    .rec_pop         (rec_pop),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_count      (head_count),
    .head_last       (head_last),
    .head_pop        (head_pop),
    .patch_waiting   (patch_waiting),
    .patch_pop       (patch_pop),
    .blob_start      (blob_start),
    .head_room       (head_room),
    .drain_start     (drain_start),
    .drain_valid     (drain_valid),
    .drain_data      (drain_data),
    .drain_two       (drain_two),
    .drain_last      (drain_last),
    .drain_pop       (drain_pop),
    .seg_valid       (seg_valid),
    .seg_ready       (seg_ready),
    .seg_kind        (seg_kind),
    .seg_data        (seg_data),
    .seg_count       (seg_count),
    .seg_width       (seg_width),
    .seg_pad         (seg_pad),
    .seg_stripe_end  (seg_stripe_end),
    .stat_run        (stat_run),
    .busy            (busy)
  );

  rle_read_datapath #(.LANES(LANES)) u_read_datapath (
    .clk            (clk),
    .rst_n          (rst_n),
    .ctx_write      (ctx_write),
    .ctx_window     (desc.window),
    .ctx_min        (desc.min),
    .ctx_signed     (desc.signed_mode),
    .ctx_decreasing (desc.decreasing),
    .issue_valid    (rd_req),
    .issue_window   (rd_window),
    .issue_mode     (rd_mode),
    .issue_first    (rd_first),
    .issue_last     (rd_last),
    .issue_count    (rd_count),
    .rd_data        (rd_data),
    .rd_valid       (rd_valid),
    .patch_mask     (patch_mask),
    .code_valid     (code_valid),
    .code_first     (code_first),
    .code_last      (code_last),
    .zz_above       (zz_above),
    .br_above       (br_above),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_count     (head_count),
    .head_last      (head_last),
    .head_over      (head_over),
    .head_pop       (head_pop),
    .space_ok       (space_ok)
  );

  rle_percentile_search #(.LANES(LANES)) u_percentile_search (
    .clk        (clk),
    .rst_n      (rst_n),
    .count      (run.count),
    .code_valid (code_valid),
    .code_first (code_first),
    .code_last  (code_last),
    .zz_above   (zz_above),
    .br_above   (br_above),
    .pct_valid  (pct_valid),
    .zz90_code  (zz90_code),
    .br95_code  (br95_code),
    .br100_code (br100_code),
    .br_count   (br_count)
  );

  rle_patch_builder #(.LANES(LANES)) u_patch_builder (
    .clk              (clk),
    .rst_n            (rst_n),
    .code_valid       (code_valid),
    .code_first       (code_first),
    .br_above         (br_above),
    .gap_length       (gap_length),
    .gap_full         (gap_full),
    .blob_start       (blob_start),
    .blob_shift       (rec_shift),
    .blob_patch_width (rec_patch_width),
    .blob_entries     (rec_entries),
    .head_data        (head_data),
    .head_over        (head_over),
    .head_waiting     (patch_waiting),
    .head_pop         (patch_pop),
    .head_room        (head_room),
    .drain_start      (drain_start),
    .drain_valid      (drain_valid),
    .drain_data       (drain_data),
    .drain_two        (drain_two),
    .drain_last       (drain_last),
    .drain_pop        (drain_pop),
    .gap_wr_en        (gap_wr_en),
    .gap_wr_addr      (gap_wr_addr),
    .gap_wr_data      (gap_wr_data),
    .gap_rd_en        (gap_rd_en),
    .gap_rd_addr      (gap_rd_addr),
    .gap_rd_data      (gap_rd_data)
  );

  rle_selector u_selector (
    .clk             (clk),
    .rst_n           (rst_n),
    .run             (run),
    .run_class       (run_class),
    .accept          (desc_valid && desc_ready),
    .desc            (desc),
    .start           (select_start),
    .pct_valid       (pct_valid),
    .zz90_code       (zz90_code),
    .br95_code       (br95_code),
    .br100_code      (br100_code),
    .br_count        (br_count),
    .gap_length      (gap_length),
    .gap_full        (gap_full),
    .decide_valid    (decide_valid),
    .decide_patched  (decide_patched),
    .decide_shift    (decide_shift),
    .rec_valid       (rec_valid),
    .rec_bytes       (rec_bytes),
    .rec_count       (rec_count),
    .rec_stat        (rec_stat),
    .rec_blob        (rec_blob),
    .rec_last        (rec_last),
    .rec_width       (rec_width),
    .rec_patched     (rec_patched),
    .rec_shift       (rec_shift),
    .rec_patch_width (rec_patch_width),
    .rec_entries     (rec_entries),
    .rec_entry_width (rec_entry_width),
    .rec_pop         (rec_pop),
    .idle            (select_idle)
  );

  rle_gap_ram u_gap_ram (
    .clk     (clk),
    .rst_n   (rst_n),
    .wr_en   (gap_wr_en),
    .wr_addr (gap_wr_addr),
    .wr_data (gap_wr_data),
    .rd_en   (gap_rd_en),
    .rd_addr (gap_rd_addr),
    .rd_data (gap_rd_data)
  );

endmodule
