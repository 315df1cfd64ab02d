module ce_regs_jump (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [8:0]  crb_offset,
  output logic        done,

  output logic [30:0] gold_x1,
  output logic [30:0] gold_r2
);

  // feedback terms of p1 = x^31 + x^3 + 1 and p2 = x^31 + x^3 + x^2 + x + 1
  localparam logic [30:0] P1_TAPS = 31'h9;
  localparam logic [30:0] P2_TAPS = 31'hF;

  localparam logic [12:0] RESET_EXPONENT = 13'd1600;

  function automatic logic [30:0] times_x(input logic [30:0] value, input logic [30:0] taps);
    return {value[29:0], 1'b0} ^ (value[30] ? taps : 31'd0);
  endfunction

  function automatic logic [30:0] square_mod(input logic [30:0] value, input logic [30:0] taps);
    logic [61:0] product;
    product = '0;
    for (int k = 0; k < 31; k++) begin
      product[2 * k] = value[k];
    end
    for (int j = 60; j >= 31; j--) begin
      if (product[j]) begin
        product[j] = 1'b0;
        product[j - 31 +: 31] = product[j - 31 +: 31] ^ taps;
      end
    end
    return product[30:0];
  endfunction

  function automatic logic [30:0] power_of_x(input logic [12:0] exponent, input logic [30:0] taps);
    logic [30:0] value;
    value = 31'd1;
    for (int b = 12; b >= 0; b--) begin
      value = square_mod(value, taps);
      if (exponent[b]) begin
        value = times_x(value, taps);
      end
    end
    return value;
  endfunction

  // x1 starts from 1 followed by 30 zeros: bits x1(0) to x1(60)
  function automatic logic [60:0] x1_extension();
    logic [60:0] bits;
    bits = 61'd1;
    for (int n = 0; n < 30; n++) begin
      bits[n + 31] = bits[n + 3] ^ bits[n];
    end
    return bits;
  endfunction

  // x1(N + i) from r1 = x^N mod p1
  function automatic logic [30:0] x1_at(input logic [30:0] remainder);
    logic [60:0] bits;
    logic [30:0] state;
    bits = x1_extension();
    for (int i = 0; i < 31; i++) begin
      state[i] = ^(remainder & bits[i +: 31]);
    end
    return state;
  endfunction

  localparam logic [30:0] RESET_X1 = x1_at(power_of_x(RESET_EXPONENT, P1_TAPS));
  localparam logic [30:0] RESET_R2 = power_of_x(RESET_EXPONENT, P2_TAPS);

  logic [12:0] exponent;
  logic [3:0]  bits_left;
  logic        finish;
  logic [30:0] remainder1;
  logic [30:0] remainder2;

  // sequence offset N = 1600 + 12 CRB_OFFSET
  wire [12:0] start_exponent = RESET_EXPONENT + {1'b0, crb_offset, 3'd0} + {2'b0, crb_offset, 2'd0};

  // square-and-multiply control, one exponent bit a cycle from bit 12
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      bits_left <= '0;
      finish <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= finish;
      finish <= bits_left == 4'd1;
      if (start) begin
        bits_left <= 4'd13;
      end else if (bits_left != 4'd0) begin
        bits_left <= bits_left - 4'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      exponent <= start_exponent;
      remainder1 <= 31'd1;
      remainder2 <= 31'd1;
    end else if (bits_left != 4'd0) begin
      exponent <= {exponent[11:0], 1'b0};
      remainder1 <= exponent[12] ? times_x(square_mod(remainder1, P1_TAPS), P1_TAPS) : square_mod(remainder1, P1_TAPS);
      remainder2 <= exponent[12] ? times_x(square_mod(remainder2, P2_TAPS), P2_TAPS) : square_mod(remainder2, P2_TAPS);
    end
  end

  // both results change in one cycle, so a header never sees a mixed pair
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      gold_x1 <= RESET_X1;
      gold_r2 <= RESET_R2;
    end else if (finish) begin
      gold_x1 <= x1_at(remainder1);
      gold_r2 <= remainder2;
    end
  end

endmodule
