module ce_interp_pair (
  input  logic [15:0] sample0,
  input  logic [15:0] sample1,
  input  logic [15:0] coefficient0,
  input  logic [15:0] coefficient1,
  output logic [33:0] sum,
  output logic [33:0] carry
);

  localparam int DIGITS = 8;
  localparam int PRODUCT_ROWS = DIGITS + 1;
  localparam int WIDTH = 34;

  logic [2*PRODUCT_ROWS-1:0][WIDTH-1:0] rows;

  // One radix-4 Booth row, d x with d in -2..2, as an 18-bit value plus
  // 2^17, so that every row is positive. Each product then carries a
  // constant offset of -2^17 (1 + 4 + ... + 4^7), which the interpolator
  // removes once for all taps together with the rounding constant.
  function automatic logic [17:0] booth_row(input logic [15:0] sample, input logic [2:0] digit);
    logic        one;
    logic        two;
    logic [17:0] select;
    logic [17:0] flipped;
    one = digit[1] ^ digit[0];
    two = (digit[2] & !digit[1] & !digit[0]) | (!digit[2] & digit[1] & digit[0]);
    select = one ? {{2{sample[15]}}, sample} : (two ? {sample[15], sample, 1'b0} : 18'd0);
    flipped = select ^ {18{digit[2]}};
    return {!flipped[17], flipped[16:0]};
  endfunction

  function automatic logic [PRODUCT_ROWS-1:0][WIDTH-1:0] product_rows(input logic [15:0] sample, input logic [15:0] coefficient);
    logic [16:0]                       extended;
    logic [WIDTH-1:0]                  negate;
    logic [PRODUCT_ROWS-1:0][WIDTH-1:0] result;
    extended = {coefficient, 1'b0};
    negate = '0;
    for (int i = 0; i < DIGITS; i++) begin
      result[i] = WIDTH'(booth_row(sample, extended[2*i +: 3])) << (2 * i);
      negate[2 * i] = coefficient[2 * i + 1];
    end
    result[DIGITS] = negate;
    return result;
  endfunction

  // partial products of both taps
  assign rows[PRODUCT_ROWS-1:0] = product_rows(sample0, coefficient0);
  assign rows[2*PRODUCT_ROWS-1:PRODUCT_ROWS] = product_rows(sample1, coefficient1);

  ce_interp_compressor #(
    .ROWS  (2 * PRODUCT_ROWS),
    .WIDTH (WIDTH)
  ) u_compressor (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
