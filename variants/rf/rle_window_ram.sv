module rle_window_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic        write_enable_q;
  logic        read_enable_q;
  logic [6:0]  write_address_q;
  logic [6:0]  read_address_q;
  logic [63:0] write_data_q;
  logic        write_clk;
  logic        read_clk;
  logic [63:0] macro_data;

  // file pins from flops, writes take the file when both ask
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable_q <= 1'b0;
      read_enable_q <= 1'b0;
    end else begin
      write_enable_q <= write_enable;
      read_enable_q <= read_enable && !write_enable;
    end
  end

  always_ff @(posedge clk) begin
    write_address_q <= write_address;
    read_address_q <= read_address;
    write_data_q <= write_data;
  end

  // port clocks
  // Each file clock pin draws its energy on every edge, so each port is clocked only in
  // the cycles that use it. The scan step joins the test enables to scan_en.
  rle_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable_q),
    .test_enable (1'b0),
    .gated_clk   (write_clk)
  );

  rle_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable_q),
    .test_enable (1'b0),
    .gated_clk   (read_clk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (write_enable_q),
    .waddr_in  (write_address_q),
    .wdata_in  (write_data_q),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read_enable_q),
    .raddr_in  (read_address_q),
    .rdata_out (macro_data)
  );

  // read register, the file holds its output until the next read
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

  // The check is armed by the first reset, since the requests before it can be anything and
  // the write then takes the file alone.
  logic request_check_armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_check_armed <= 1'b1;
    end else if (request_check_armed) begin
      assert (!(write_enable && read_enable));
    end
  end

endmodule
