module rle_skid_buffer #(parameter int WIDTH = 8, parameter int CONTROL_WIDTH = 1) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_pin_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             out_free;

  assign in_ready = !skid_valid;
  assign out_free = !out_valid || out_ready;

  // valid flags, cleared at the pin's first reset edge
  always_ff @(posedge clk) begin
    if (!rst_n || !rst_pin_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid  <= skid_valid || in_valid;
      skid_valid <= 1'b0;
    end else if (in_valid && !skid_valid) begin
      skid_valid <= 1'b1;
    end
  end

  // control bits, cleared so they are never unknown after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data[WIDTH-1 -: CONTROL_WIDTH] <= '0;
    end else if (out_free) begin
      if (skid_valid) begin
        out_data[WIDTH-1 -: CONTROL_WIDTH] <= skid_data[WIDTH-1 -: CONTROL_WIDTH];
      end else if (in_valid) begin
        out_data[WIDTH-1 -: CONTROL_WIDTH] <= in_data[WIDTH-1 -: CONTROL_WIDTH];
      end
    end
  end

  // data
  always_ff @(posedge clk) begin
    if (out_free) begin
      if (skid_valid) begin
        out_data[WIDTH-CONTROL_WIDTH-1:0] <= skid_data[WIDTH-CONTROL_WIDTH-1:0];
      end else if (in_valid) begin
        out_data[WIDTH-CONTROL_WIDTH-1:0] <= in_data[WIDTH-CONTROL_WIDTH-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!out_free && in_valid && !skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
