module rle_percentile_search #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [9:0]            count,
  input  logic                  code_valid,
  input  logic                  code_first,
  input  logic                  code_last,
  input  logic [LANES-1:0][31:1] zz_above,
  input  logic [LANES-1:0][31:1] br_above,
  output logic                  pct_valid,
  output logic [4:0]            zz90_code,
  output logic [4:0]            br95_code,
  output logic [4:0]            br100_code,
  output logic [31:1][4:0]      br_count
);

  // percentile lengths, exactly floor((n-1)/10) and floor(n/20) for n = 1..512
  logic [7:0] half_less_q;
  logic [7:0] quarter_q;
  logic [5:0] per_len90_q;
  logic [4:0] per_len95_q;

  always_ff @(posedge clk) begin
    half_less_q <= 8'((count - 10'd1) >> 1);
    quarter_q <= 8'(count >> 2);
    per_len90_q <= 6'((18'(half_less_q) * 18'd205) >> 10);
    per_len95_q <= 5'((18'(quarter_q) * 18'd205) >> 10);
  end

  // suffix counts: values whose width code is at least c. They saturate above the largest percentile
  // length (51 and 25), and a patch list never holds more than 25 values, so the narrow counts suffice.
  logic [31:1][5:0] zz_count;

  always_ff @(posedge clk) begin
    if (code_valid) begin
      for (int c = 1; c < 32; c++) begin
        logic [2:0] zz_step;
        logic [2:0] br_step;
        logic [6:0] zz_sum;
        logic [5:0] br_sum;
        zz_step = '0;
        br_step = '0;
        for (int j = 0; j < LANES; j++) begin
          zz_step = zz_step + 3'(zz_above[j][c]);
          br_step = br_step + 3'(br_above[j][c]);
        end
        zz_sum = 7'(code_first ? 6'd0 : zz_count[c]) + 7'(zz_step);
        br_sum = 6'(code_first ? 5'd0 : br_count[c]) + 6'(br_step);
        zz_count[c] <= zz_sum[6] ? 6'h3f : zz_sum[5:0];
        br_count[c] <= br_sum[5] ? 5'h1f : br_sum[4:0];
      end
    end
  end

  // compare against the percentile lengths
  logic        done_q;
  logic        compare_q;
  logic [31:1] zz_over90_q;
  logic [31:1] br_over95_q;
  logic [31:1] br_present_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      compare_q <= 1'b0;
      pct_valid <= 1'b0;
    end else begin
      done_q <= code_valid && code_last;
      compare_q <= done_q;
      pct_valid <= compare_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 1; c < 32; c++) begin
      zz_over90_q[c]  <= zz_count[c] > per_len90_q;
      br_over95_q[c]  <= br_count[c] > per_len95_q;
      br_present_q[c] <= br_count[c] != '0;
    end
  end

  // highest code over the threshold
  function automatic logic [4:0] highest(input logic [31:1] over);
    logic [4:0] code;
    code = '0;
    for (int c = 1; c < 32; c++) begin
      if (over[c]) begin
        code = 5'(c);
      end
    end
    return code;
  endfunction

  always_ff @(posedge clk) begin
    zz90_code  <= highest(zz_over90_q);
    br95_code  <= highest(br_over95_q);
    br100_code <= highest(br_present_q);
  end

endmodule
