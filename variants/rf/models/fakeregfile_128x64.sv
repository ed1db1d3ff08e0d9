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

  // The check starts in the block's first reset. Before it the wrapper's flops hold their
  // power-up state, and the bench's runs that start without a reset drive the block freely for
  // a while. rst_n reaches the wrapper's enable flops through one synchronizing flop, so from
  // the third clk edge of a reset the port gates are closed. The model is only used inside
  // rle_slice, so its clk and rst_n are found there.
  bit armed = 1'b0;
  int reset_edges = 0;

  always @(negedge rle_slice.clk) begin
    if (rle_slice.rst_n === 1'b0) begin
      reset_edges++;
    end
    if (reset_edges >= 3) begin
      armed = 1'b1;
    end
  end

  always @(posedge wclk) begin
    if (wen_in && collision_check && armed) begin
      if (read_time == $time && read_address == waddr_in) begin
        $error("fakeregfile_128x64 %m: read and write of row %0d in one cycle", waddr_in);
      end
      write_time = $time;
      write_address = waddr_in;
    end
  end

  always @(posedge rclk) begin
    if (ren_in && collision_check && armed) begin
      if (write_time == $time && write_address == raddr_in) begin
        $error("fakeregfile_128x64 %m: read and write of row %0d in one cycle", raddr_in);
      end
      read_time = $time;
      read_address = raddr_in;
    end
  end

endmodule
