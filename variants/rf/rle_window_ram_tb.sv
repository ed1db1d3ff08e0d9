module rle_window_ram_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int ASKS = 4;
  localparam int SAME_ROW = 16;
  localparam int WRITE_ROW = 32;
  localparam int READ_ROW = 96;
  localparam int CYCLES = 100;

  // clock
  logic clk = 1'b0;
  int   cycle = 0;
  time  rise_time = 0;

  always begin
    #5;
    clk = 1'b1;
    cycle = cycle + 1;
    rise_time = $time;
    #5;
    clk = 1'b0;
  end

  // wrapper
  // The reset stays high from the start, so the first cycles run with the flops at their
  // power-up state, before any reset.
  logic        rst_n = 1'b1;
  logic        write_enable = 1'b0;
  logic [6:0]  write_address = '0;
  logic [63:0] write_data = '0;
  logic        read_enable = 1'b0;
  logic [6:0]  read_address = '0;
  logic [63:0] read_data;

  rle_window_ram dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  int errors = 0;

  function automatic void fail(string message);
    errors = errors + 1;
    $display("rf-priority: FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic logic [63:0] row_data(int row);
    logic [31:0] mixed;
    mixed = 32'(row + 1) * 32'h9E37_79B9;
    return {mixed, ~mixed};
  endfunction

  // file port edges
  time        write_edge = 0;
  time        read_edge = 0;
  logic [6:0] write_edge_row;
  logic [6:0] read_edge_row;
  int         write_edges = 0;
  int         read_edges = 0;
  int         collisions = 0;

  always @(posedge dut.u_macro.wclk) begin
    if (dut.u_macro.wen_in === 1'b1) begin
      write_edge = $time;
      write_edge_row = dut.u_macro.waddr_in;
      write_edges = write_edges + 1;
    end
  end

  always @(posedge dut.u_macro.rclk) begin
    if (dut.u_macro.ren_in === 1'b1) begin
      read_edge = $time;
      read_edge_row = dut.u_macro.raddr_in;
      read_edges = read_edges + 1;
    end
  end

  // read and write on one edge
  always @(negedge clk) begin
    if (rise_time > 0 && write_edge == rise_time && read_edge == rise_time) begin
      collisions = collisions + 1;
      fail($sformatf("file read and written in one cycle, write row %0d, read row %0d", write_edge_row,
                     read_edge_row));
    end
  end

  task automatic ask(logic write, int write_row, logic read, int read_row);
    write_enable = write;
    write_address = 7'(write_row);
    write_data = row_data(write_row);
    read_enable = read;
    read_address = 7'(read_row);
    @(negedge clk);
  endtask

  task automatic check_row(int row);
    ask(1'b0, 0, 1'b1, row);
    ask(1'b0, 0, 1'b0, 0);
    repeat (2) @(negedge clk);
    if (read_data !== row_data(row)) begin
      fail($sformatf("row %0d reads %h after reset, written %h before it", row, read_data, row_data(row)));
    end
  endtask

  initial begin
    $display("rf-priority: %0d writes with a read of the same row and %0d with a read of another row, before reset",
             ASKS, ASKS);

    // both asked before the first reset
    // The wrapper's assertion is on from time 0 and must not fire on these asks, which come
    // before its first reset.
    for (int index = 0; index < ASKS; index++) begin
      ask(1'b1, SAME_ROW + index, 1'b1, SAME_ROW + index);
    end
    for (int index = 0; index < ASKS; index++) begin
      ask(1'b1, WRITE_ROW + index, 1'b1, READ_ROW + index);
    end
    repeat (3) ask(1'b0, 0, 1'b0, 0);
    if (write_edges != 2 * ASKS) begin
      fail($sformatf("%0d file writes for %0d asked", write_edges, 2 * ASKS));
    end

    // reset
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // read back
    for (int index = 0; index < ASKS; index++) begin
      check_row(SAME_ROW + index);
      check_row(WRITE_ROW + index);
    end

    // results
    $display("rf-priority: %0d cycles, %0d file writes, %0d file reads, %0d in one cycle, %0d errors", cycle,
             write_edges, read_edges, collisions, errors);
    if (errors > 0) begin
      $display("rf-priority: FAIL, %0d errors", errors);
      $fatal(1);
    end
    $display("rf-priority: PASS, writes asked with reads before reset take the file alone and land");
    $finish;
  end

  // time limit
  initial begin
    #(10 * CYCLES * 1ns);
    $display("rf-priority: FAIL, no end after %0d cycles", CYCLES);
    $fatal(1);
  end

endmodule
