// netlist of the bad views, in which every input but scan_en reaches a cell
module views_bad (clk, scan_en, rst_n, s_axis_tvalid, s_axis_tdata, s_axis_tready, m_axis_tvalid, m_axis_tlast,
    m_axis_tready);
  input clk;
  input scan_en;
  input rst_n;
  input s_axis_tvalid;
  input [1:0] s_axis_tdata;
  output s_axis_tready;
  output m_axis_tvalid;
  output m_axis_tlast;
  input m_axis_tready;
  wire n_valid;
  wire n_data;
  wire n_data_spare;
  wire n_ready;
  DFFHQNx1_ASAP7_75t_R u_valid (.CLK(clk), .D(s_axis_tvalid), .QN(n_valid));
  DFFHQNx1_ASAP7_75t_R u_data (.CLK(clk), .D(s_axis_tdata[0]), .QN(n_data));
  DFFHQNx1_ASAP7_75t_R u_data_spare (.CLK(clk), .D(s_axis_tdata[1]), .QN(n_data_spare));
  DFFHQNx1_ASAP7_75t_R u_ready (.CLK(clk), .D(m_axis_tready), .QN(n_ready));
  DFFHQNx1_ASAP7_75t_R u_reset (.CLK(clk), .D(rst_n), .QN(s_axis_tready));
  INVx1_ASAP7_75t_R u_out_valid (.A(n_valid), .Y(m_axis_tvalid));
  INVx1_ASAP7_75t_R u_out_last (.A(n_data), .Y(m_axis_tlast));
endmodule
