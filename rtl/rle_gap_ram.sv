module rle_gap_ram (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       wr_en,
  input  logic [1:0][5:0]  wr_addr,
  input  logic [1:0][63:0] wr_data,
  input  logic             rd_en,
  input  logic [5:0]       rd_addr,
  output logic [1:0][63:0] rd_data
);

  logic [1:0]       wen_q;
  logic [1:0][5:0]  waddr_q;
  logic [1:0][63:0] wdata_q;
  logic             ren_q;
  logic [5:0]       raddr_q;
  logic [1:0][63:0] macro_rdata;

  // macro input flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wen_q <= '0;
      ren_q <= 1'b0;
    end else begin
      wen_q <= wr_en;
      ren_q <= rd_en;
    end
  end

  always_ff @(posedge clk) begin
    waddr_q <= wr_addr;
    wdata_q <= wr_data;
    raddr_q <= rd_addr;
  end

  // macro output flops
  always_ff @(posedge clk) begin
    rd_data <= macro_rdata;
  end

  fakeregfile_64x64 u_gap_ram_0 (
    .wclk      (clk),
    .wen_in    (wen_q[0]),
    .waddr_in  (waddr_q[0]),
    .wdata_in  (wdata_q[0]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (ren_q),
    .raddr_in  (raddr_q),
    .rdata_out (macro_rdata[0])
  );

  fakeregfile_64x64 u_gap_ram_1 (
    .wclk      (clk),
    .wen_in    (wen_q[1]),
    .waddr_in  (waddr_q[1]),
    .wdata_in  (wdata_q[1]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (ren_q),
    .raddr_in  (raddr_q),
    .rdata_out (macro_rdata[1])
  );

endmodule
