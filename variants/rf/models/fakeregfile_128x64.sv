module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [128];
  time         write_time = -1;
  time         read_time = -1;
  logic [6:0]  write_address;
  logic [6:0]  read_address;

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  // same-address collision
  // The file leaves a read undefined when the same row is written on the same edge. The
  // port clocks rise together, so whichever edge is seen second compares with the first.
  // Scan shift clocks the files with whatever the chains hold, and its bench turns the check
  // off, because the read registers shift then and never take the file's data.
  bit collision_check = !$test$plusargs("file_collisions_allowed");

  // The first edge is not checked: it clocks the files with the power-up state of the
  // wrapper's flops, which gate-level runs set to all ones.
  bit   edge_seen = 1'b0;
  time  first_edge;

  always @(posedge wclk) begin
    if (!edge_seen) begin
      edge_seen = 1'b1;
      first_edge = $time;
    end
    if (wen_in && collision_check && $time != first_edge) begin
      if (read_time == $time && read_address == waddr_in) begin
        $error("fakeregfile_128x64 %m: read and write of row %0d in one cycle", waddr_in);
      end
      write_time = $time;
      write_address = waddr_in;
    end
  end

  always @(posedge rclk) begin
    if (!edge_seen) begin
      edge_seen = 1'b1;
      first_edge = $time;
    end
    if (ren_in && collision_check && $time != first_edge) begin
      if (write_time == $time && write_address == raddr_in) begin
        $error("fakeregfile_128x64 %m: read and write of row %0d in one cycle", raddr_in);
      end
      read_time = $time;
      read_address = raddr_in;
    end
  end

endmodule
