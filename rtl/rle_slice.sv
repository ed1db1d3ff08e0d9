module rle_slice #(parameter int LANES = 2) (
  input  logic         clk,
  input  logic         clk_lite,
  input  logic         rst_n,
  input  logic         s_axil_aresetn,
  input  logic [255:0] s_axis_tdata,
  input  logic [2:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic [5:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  input  logic [7:0]   s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [7:0]   s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         irq,
  // scan inputs are used only after scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic lite_rst_n;

  rle_reset_sync u_core_reset (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .rst_n     (core_rst_n)
  );

  rle_reset_sync u_lite_reset (
    .clk       (clk_lite),
    .rst_pin_n (s_axil_aresetn),
    .rst_n     (lite_rst_n)
  );

  // control and statistics
  logic       ctl_enable;
  logic       ctl_signed;
  logic [2:0] stat_values;
  logic [3:0] stat_run;
  logic [5:0] stat_bytes;
  logic       stat_stripe;
  logic       stat_error;
  logic       core_busy;

  rle_csr #(.LANES(LANES)) u_csr (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .clk_lite       (clk_lite),
    .lite_rst_n     (lite_rst_n),
    .lite_rst_pin_n (s_axil_aresetn),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .ctl_enable     (ctl_enable),
    .ctl_signed     (ctl_signed),
    // the counter clear is used inside the csr only
    /* verilator lint_off PINCONNECTEMPTY */
    .ctl_clear      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .stat_values    (stat_values),
    .stat_run       (stat_run),
    .stat_bytes     (stat_bytes),
    .stat_stripe    (stat_stripe),
    .stat_error     (stat_error),
    .core_busy      (core_busy)
  );

  // front end
  logic                  desc_valid;
  logic                  desc_ready;
  rle_pkg::run_desc_t    desc;
  logic                  rd_req;
  logic                  rd_window;
  logic [8:0]            rd_index;
  logic [LANES*64-1:0]   rd_data;
  logic                  rd_valid;
  logic                  win_release;
  logic                  front_end_busy;

  rle_front_end #(.LANES(LANES)) u_front_end (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .rst_pin_n     (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .ctl_enable    (ctl_enable),
    .ctl_signed    (ctl_signed),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc          (desc),
    .rd_req        (rd_req),
    .rd_window     (rd_window),
    .rd_index      (rd_index),
    .rd_data       (rd_data),
    .rd_valid      (rd_valid),
    .win_release   (win_release),
    .stat_values   (stat_values),
    .stat_error    (stat_error),
    .busy          (front_end_busy)
  );

  // back end
  logic         seg_valid;
  logic         seg_ready;
  logic         seg_kind;
  logic [255:0] seg_data;
  logic [5:0]   seg_count;
  logic [6:0]   seg_width;
  logic         seg_pad;
  logic         seg_stripe_end;
  logic         back_end_busy;

  rle_back_end #(.LANES(LANES)) u_back_end (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc           (desc),
    .rd_req         (rd_req),
    .rd_window      (rd_window),
    .rd_index       (rd_index),
    .rd_data        (rd_data),
    .rd_valid       (rd_valid),
    .win_release    (win_release),
    .seg_valid      (seg_valid),
    .seg_ready      (seg_ready),
    .seg_kind       (seg_kind),
    .seg_data       (seg_data),
    .seg_count      (seg_count),
    .seg_width      (seg_width),
    .seg_pad        (seg_pad),
    .seg_stripe_end (seg_stripe_end),
    .stat_run       (stat_run),
    .busy           (back_end_busy)
  );

  // packer
  logic         chunk_valid;
  logic         chunk_ready;
  logic [255:0] chunk_data;
  logic [5:0]   chunk_count;
  logic         chunk_stripe_end;
  logic         packer_busy;

  rle_packer #(.LANES(LANES)) u_packer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .seg_valid        (seg_valid),
    .seg_ready        (seg_ready),
    .seg_kind         (seg_kind),
    .seg_data         (seg_data),
    .seg_count        (seg_count),
    .seg_width        (seg_width),
    .seg_pad          (seg_pad),
    .seg_stripe_end   (seg_stripe_end),
    .chunk_valid      (chunk_valid),
    .chunk_ready      (chunk_ready),
    .chunk_data       (chunk_data),
    .chunk_count      (chunk_count),
    .chunk_stripe_end (chunk_stripe_end),
    .busy             (packer_busy)
  );

  // output funnel
  logic funnel_busy;

  rle_out_funnel u_out_funnel (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .rst_pin_n        (rst_n),
    .chunk_valid      (chunk_valid),
    .chunk_ready      (chunk_ready),
    .chunk_data       (chunk_data),
    .chunk_count      (chunk_count),
    .chunk_stripe_end (chunk_stripe_end),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tuser     (m_axis_tuser),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .stat_bytes       (stat_bytes),
    .stat_stripe      (stat_stripe),
    .busy             (funnel_busy)
  );

  assign core_busy = front_end_busy || back_end_busy || packer_busy || funnel_busy;

  // scan chains are stitched after placement
  assign scan_out = 16'd0;

endmodule
