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

  logic        ce_q;
  logic        we_q;
  logic [6:0]  address_q;
  logic [63:0] data_q;
  logic [63:0] macro_data;

  // macro pins from flops, writes take the port when both ask
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= write_enable || read_enable;
      we_q <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= write_enable ? write_address : read_address;
    data_q <= write_data;
  end

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (ce_q),
    .we_in   (we_q),
    .addr_in (address_q),
    .wd_in   (data_q),
    .rd_out  (macro_data)
  );

  // read register, the macro holds its output until the next read
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_enable && read_enable));
    end
  end

endmodule
