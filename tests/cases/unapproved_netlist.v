// cells that the approved list removes, beside approved ones and the macros
module rle_cells_lane (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVxp33_ASAP7_75t_L u_inv_fractional (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_SL u_flop_slvt (.CLK(clk), .D(n2), .QN(y));
endmodule

module unapproved_netlist (clk, en, a, b, y, q);
  input clk;
  input en;
  input [1:0] a;
  input [1:0] b;
  output [1:0] y;
  output q;
  wire gclk;
  wire \lane[0].x ;
  wire [63:0] rd;
  wire n3;
  ICGx1_ASAP7_75t_SL u_gate_slvt (.CLK(clk), .ENA(en), .SE(1'b0), .GCLK(gclk));
  rle_cells_lane \u_lane[0] (.clk(gclk), .a(a[0]), .b(b[0]), .y(\lane[0].x ));
  rle_cells_lane \u_lane[1] (.clk(gclk), .a(a[1]), .b(b[1]), .y(y[1]));
  BUFx2_ASAP7_75t_SL u_buf (.A(\lane[0].x ), .Y(y[0]));
  AO333x1_ASAP7_75t_R u_ao333 (.A1(a[0]), .A2(a[1]), .A3(b[0]), .B1(b[1]), .B2(a[0]), .B3(a[1]),
    .C1(b[0]), .C2(b[1]), .C3(en), .Y(n3));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n3), .QN(q));
  fakeram7_128x64 u_ram (.clk(clk), .ce_in(en), .we_in(1'b0), .addr_in(7'd0), .wd_in(64'd0), .rd_out(rd));
endmodule
