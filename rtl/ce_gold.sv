module ce_gold (
  input  logic        clk,
  input  logic        load,
  input  logic [30:0] x1_start,
  input  logic [30:0] x2_start,
  input  logic        advance,
  output logic        c_even,
  output logic        c_odd
);

  // bit i holds x(2m + i) for the current tone pair m
  logic [30:0] x1;
  logic [30:0] x2;

  // two steps of each register per tone pair
  always_ff @(posedge clk)
    if (load) begin
      x1 <= x1_start;
      x2 <= x2_start;
    end else if (advance) begin
      x1 <= {x1[4] ^ x1[1], x1[3] ^ x1[0], x1[30:2]};
      x2 <= {x2[4] ^ x2[3] ^ x2[2] ^ x2[1], x2[3] ^ x2[2] ^ x2[1] ^ x2[0], x2[30:2]};
    end

  // c(2m) and c(2m + 1)
  assign c_even = x1[0] ^ x2[0];
  assign c_odd = x1[1] ^ x2[1];

endmodule
