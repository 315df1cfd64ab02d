module ce_fft_multiplier (
  input  logic               clk,
  input  logic [1:0]         extra_shift,
  input  logic signed [17:0] operand_i,
  input  logic signed [17:0] operand_q,
  input  logic signed [15:0] twiddle_i,
  input  logic signed [15:0] twiddle_q,
  input  logic signed [15:0] twiddle_sum,
  output logic signed [16:0] product_i,
  output logic signed [16:0] product_q
);

  logic signed [17:0] operand_i_q;
  logic signed [18:0] operand_sum_q;
  logic signed [18:0] operand_difference_q;
  logic signed [25:0] common_high;
  logic signed [25:0] common_low;
  logic signed [26:0] real_high;
  logic signed [26:0] real_low;
  logic signed [26:0] imaginary_high;
  logic signed [26:0] imaginary_low;
  logic signed [32:0] rounding;
  logic signed [32:0] sum_i;
  logic signed [32:0] sum_q;
  logic signed [18:0] rounded_i;
  logic signed [18:0] rounded_q;

  // three real products: a(c + d) - d(a + b) and a(c + d) + c(b - a)
  always_ff @(posedge clk) begin
    operand_i_q <= operand_i;
    operand_sum_q <= 19'(operand_i) + 19'(operand_q);
    operand_difference_q <= 19'(operand_q) - 19'(operand_i);
  end

  // partial products by twiddle byte, the low byte unsigned
  always_ff @(posedge clk) begin
    common_high <= operand_i_q * $signed(twiddle_sum[15:8]);
    common_low <= operand_i_q * $signed({1'b0, twiddle_sum[7:0]});
    real_high <= operand_sum_q * $signed(twiddle_q[15:8]);
    real_low <= operand_sum_q * $signed({1'b0, twiddle_q[7:0]});
    imaginary_high <= operand_difference_q * $signed(twiddle_i[15:8]);
    imaginary_low <= operand_difference_q * $signed({1'b0, twiddle_i[7:0]});
  end

  // exact complex product plus half an output step, modulo 2^33
  assign rounding = 33'sd8192 <<< extra_shift;
  assign sum_i = ((33'(common_high) - 33'(real_high)) <<< 8) + 33'(common_low) - 33'(real_low) + rounding;
  assign sum_q = ((33'(common_high) + 33'(imaginary_high)) <<< 8) + 33'(common_low) + 33'(imaginary_low) + rounding;

  always_ff @(posedge clk) begin
    rounded_i <= sum_i[32:14];
    rounded_q <= sum_q[32:14];
  end

  // shift by 14 + extra_shift
  assign product_i = 17'(rounded_i >>> extra_shift);
  assign product_q = 17'(rounded_q >>> extra_shift);

endmodule
