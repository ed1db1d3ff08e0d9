module rle_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_n
);

  always_ff @(posedge clk) begin
    rst_n <= rst_pin_n;
  end

endmodule
