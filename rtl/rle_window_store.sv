module rle_window_store #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [3:0]         write_enable,
  input  logic               write_window,
  input  logic [27:0]        write_address,
  input  logic [255:0]       write_data,
  input  logic               rd_req,
  input  logic               rd_window,
  // bit 0 is always 0, as the index is a multiple of LANES
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]         rd_index,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [LANES*64-1:0] rd_data,
  output logic               rd_valid
);

  logic [7:0]  read_enable;
  logic [63:0] lane_data [8];
  logic [2:0]  read_pending_q;
  logic [2:0]  window_q;
  logic [2:0]  half_q;

  // macros of the addressed window, all four lanes or the addressed pair
  always_comb begin
    for (int macro = 0; macro < 8; macro++) begin
      read_enable[macro] = rd_req && rd_window == macro[2] && (LANES == 4 || rd_index[1] == macro[1]);
    end
  end

  rle_window_ram u_window_ram_w0_l0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_enable  (write_enable[0] && write_window == 1'b0),
    .write_address (write_address[6:0]),
    .write_data    (write_data[63:0]),
    .read_enable   (read_enable[0]),
    .read_address  (rd_index[8:2]),
    .read_data     (lane_data[0])
  );

  rle_window_ram u_window_ram_w0_l1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_enable  (write_enable[1] && write_window == 1'b0),
    .write_address (write_address[13:7]),
    .write_data    (write_data[127:64]),
    .read_enable   (read_enable[1]),
    .read_address  (rd_index[8:2]),
    .read_data     (lane_data[1])
  );

  rle_window_ram u_window_ram_w0_l2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_enable  (write_enable[2] && write_window == 1'b0),
    .write_address (write_address[20:14]),
    .write_data    (write_data[191:128]),
    .read_enable   (read_enable[2]),
    .read_address  (rd_index[8:2]),
    .read_data     (lane_data[2])
  );

  rle_window_ram u_window_ram_w0_l3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_enable  (write_enable[3] && write_window == 1'b0),
    .write_address (write_address[27:21]),
    .write_data    (write_data[255:192]),
    .read_enable   (read_enable[3]),
    .read_address  (rd_index[8:2]),
    .read_data     (lane_data[3])
  );

  rle_window_ram u_window_ram_w1_l0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_enable  (write_enable[0] && write_window == 1'b1),
    .write_address (write_address[6:0]),
    .write_data    (write_data[63:0]),
    .read_enable   (read_enable[4]),
    .read_address  (rd_index[8:2]),
    .read_data     (lane_data[4])
  );

  rle_window_ram u_window_ram_w1_l1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_enable  (write_enable[1] && write_window == 1'b1),
    .write_address (write_address[13:7]),
    .write_data    (write_data[127:64]),
    .read_enable   (read_enable[5]),
    .read_address  (rd_index[8:2]),
    .read_data     (lane_data[5])
  );

  rle_window_ram u_window_ram_w1_l2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_enable  (write_enable[2] && write_window == 1'b1),
    .write_address (write_address[20:14]),
    .write_data    (write_data[191:128]),
    .read_enable   (read_enable[6]),
    .read_address  (rd_index[8:2]),
    .read_data     (lane_data[6])
  );

  rle_window_ram u_window_ram_w1_l3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_enable  (write_enable[3] && write_window == 1'b1),
    .write_address (write_address[27:21]),
    .write_data    (write_data[255:192]),
    .read_enable   (read_enable[7]),
    .read_address  (rd_index[8:2]),
    .read_data     (lane_data[7])
  );

  // request flop, macro, read register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending_q <= 3'd0;
    end else begin
      read_pending_q <= {read_pending_q[1:0], rd_req};
    end
  end

  always_ff @(posedge clk) begin
    window_q <= {window_q[1:0], rd_window};
    half_q <= {half_q[1:0], rd_index[1]};
  end

  assign rd_valid = read_pending_q[2];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (LANES == 4) begin
        rd_data[64*lane +: 64] = lane_data[{window_q[2], 2'(lane)}];
      end else begin
        rd_data[64*lane +: 64] = lane_data[{window_q[2], half_q[2], 1'(lane)}];
      end
    end
  end

endmodule
