// Approximate multiplier of "Design of Low-Power Approximate Logarithmic
// Multipliers with Improved Accuracy", section 3, Algorithm 1, with an exact
// final adder. Purely combinational.
module ce_logmul #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0]   a,
  input  logic [WIDTH-1:0]   b,
  output logic [2*WIDTH-1:0] product
);

  localparam int POSITION_BITS = $clog2(WIDTH);

  logic [WIDTH-1:0]         lead_a;
  logic [WIDTH-1:0]         lead_b;
  logic [WIDTH-2:0]         rest_a;
  logic [WIDTH-2:0]         rest_b;
  logic [POSITION_BITS-1:0] position_a;
  logic [POSITION_BITS-1:0] position_b;
  logic [POSITION_BITS-1:0] position_rest_a;
  logic [WIDTH-2:0]         lead_rest_b;
  logic                     seen_a;
  logic                     seen_b;
  logic                     seen_rest_b;
  logic                     zero;
  logic                     rest_a_zero;
  logic [2*WIDTH-1:0]       power;
  logic [2*WIDTH-1:0]       term1;
  logic [2*WIDTH-1:0]       term2;
  logic [2*WIDTH-1:0]       correction;
  logic [2*WIDTH-1:0]       term3;

  // leading-one detectors (steps 1 and 2)
  always_comb begin
    seen_a = 1'b0;
    seen_b = 1'b0;
    for (int i = WIDTH - 1; i >= 0; i--) begin
      lead_a[i] = a[i] & ~seen_a;
      lead_b[i] = b[i] & ~seen_b;
      seen_a = seen_a | a[i];
      seen_b = seen_b | b[i];
    end
  end

  // q1 and q2 (steps 3 and 4)
  assign rest_a = a[WIDTH-2:0] ^ lead_a[WIDTH-2:0];
  assign rest_b = b[WIDTH-2:0] ^ lead_b[WIDTH-2:0];

  // k1 and k2 from the one-hot leads (steps 5 and 6)
  always_comb begin
    position_a = '0;
    position_b = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (lead_a[i]) begin
        position_a = position_a | POSITION_BITS'(i);
      end
      if (lead_b[i]) begin
        position_b = position_b | POSITION_BITS'(i);
      end
    end
  end

  // m1 by priority encoder, 2^m2 by leading-one detector (steps 10 and 11)
  always_comb begin
    position_rest_a = '0;
    for (int i = 0; i < WIDTH - 1; i++) begin
      if (rest_a[i]) begin
        position_rest_a = POSITION_BITS'(i);
      end
    end
  end

  always_comb begin
    seen_rest_b = 1'b0;
    for (int i = WIDTH - 2; i >= 0; i--) begin
      lead_rest_b[i] = rest_b[i] & ~seen_rest_b;
      seen_rest_b = seen_rest_b | rest_b[i];
    end
  end

  // zero flags of the priority encoders
  assign zero = ~|a | ~|b;
  assign rest_a_zero = ~|rest_a;

  // shifted terms (steps 7 to 9, 12 and 13)
  assign power = (2*WIDTH)'(lead_a) << position_b;
  assign term1 = (2*WIDTH)'(rest_b) << position_a;
  assign term2 = (2*WIDTH)'(rest_a) << position_b;
  assign correction = rest_a_zero ? '0 : ((2*WIDTH)'(lead_rest_b) << position_rest_a) << 1;

  // the two powers of two never overlap (step 14)
  assign term3 = power | correction;

  // exact final adder (step 15)
  assign product = zero ? '0 : term1 + term2 + term3;

endmodule
