# Parts of the sign-off configuration that both speed grades share.

related_clocks = [["clk", "clk_lite"]]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement; the enable is low in functional mode"

[[allow]]
what = "unread_input"
names = [
  "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wstrb[1]", "s_axil_wstrb[2]",
  "s_axil_wstrb[3]", "s_axil_wdata[3]", "s_axil_wdata[4]", "s_axil_wdata[5]", "s_axil_wdata[6]", "s_axil_wdata[7]",
  "s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]",
  "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]",
  "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]",
  "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"
]
reason = "registers are 32-bit words at word addresses, so the byte offset bits are ignored; no register field lies above bit 2 or outside byte lane 0, so those data bits and strobes are never stored"
