module ce_dse_lane (
  input  logic        clk,
  input  logic        rst_n,

  // one impulse response tap, counted only while the lane is armed
  input  logic        tap_valid,
  input  logic        tap_comb,
  input  logic [7:0]  tap_index,
  input  logic [31:0] tap_data,

  // symbol context
  input  logic [3:0]  port_enable,
  input  logic [6:0]  window_pre,
  input  logic [7:0]  window_post,

  // contributions to the three accumulators, zero between taps
  output logic        busy,
  output logic        term_valid,
  output logic [22:0] term0,
  output logic [24:0] term1,
  output logic        term1_negative,
  output logic [24:0] term2
);

  logic        inside_even;
  logic        inside_odd;
  logic        hit_even;
  logic        hit_odd;
  logic [7:0]  delay;
  logic [14:0] magnitude_i;
  logic [14:0] magnitude_q;
  logic [14:0] either;
  logic [3:0]  lead;
  logic [3:0]  shift;
  logic [14:0] shifted_i;
  logic [14:0] shifted_q;

  logic        valid1;
  logic [7:0]  delay1;
  logic [3:0]  shift1;
  logic [4:0]  component_i1;
  logic [4:0]  component_q1;

  logic [6:0]  distance;
  logic [2:0]  distance_lead;
  logic [6:0]  distance_normal;

  logic [9:0]  square_i;
  logic [9:0]  square_q;

  logic       valid2;
  logic [9:0] square_i2;
  logic [9:0] square_q2;
  logic [3:0] shift2;
  logic       negative2;
  logic       zero2;
  logic [2:0] delay_lead2;
  logic [5:0] delay_fraction2;

  logic [10:0] power;

  logic       valid3;
  logic [4:0] fraction0_3;
  logic [4:0] exponent0_3;
  logic       negative3;
  logic       zero3;
  logic [2:0] delay_lead3;
  logic [5:0] delay_fraction3;

  logic [13:0] product1;

  logic       valid4;
  logic [4:0] fraction0_4;
  logic [4:0] exponent0_4;
  logic [4:0] fraction1_4;
  logic [5:0] exponent1_4;
  logic       negative4;
  logic       zero4;
  logic [2:0] delay_lead4;
  logic [5:0] delay_fraction4;

  logic [13:0] product2;

  logic       valid5;
  logic [4:0] fraction0_5;
  logic [4:0] exponent0_5;
  logic [4:0] fraction1_5;
  logic [5:0] exponent1_5;
  logic [4:0] fraction2_5;
  logic [5:0] exponent2_5;
  logic       negative5;
  logic       zero5;

  logic       take1;
  logic       take2;
  logic [8:0] early0;
  logic [8:0] early1;
  logic [8:0] early2;

  logic       valid6;
  logic [8:0] early0_6;
  logic [2:0] late0_6;
  logic [8:0] early1_6;
  logic [2:0] late1_6;
  logic [8:0] early2_6;
  logic [2:0] late2_6;
  logic       subtract6;

  logic [27:0] shifted0;
  logic [56:0] shifted1;
  logic [30:0] shifted2;

  // window of each port of the comb, port 2c at delay 0 and 2c + 1 at 128
  assign inside_even = (tap_index < window_post) | (~tap_index < {1'b0, window_pre});
  assign inside_odd = ({~tap_index[7], tap_index[6:0]} < window_post) | ({tap_index[7], ~tap_index[6:0]} < {1'b0, window_pre});
  assign hit_even = port_enable[{tap_comb, 1'b0}] & inside_even;
  assign hit_odd = port_enable[{tap_comb, 1'b1}] & inside_odd;

  // the even port takes a tap that both windows hold
  assign delay = {tap_index[7] ^ ~hit_even, tap_index[6:0]};

  // ones' complement magnitudes and their common exponent
  assign magnitude_i = tap_data[30:16] ^ {15{tap_data[31]}};
  assign magnitude_q = tap_data[14:0] ^ {15{tap_data[15]}};
  assign either = magnitude_i | magnitude_q;

  always_comb begin
    lead = 4'd0;
    for (int i = 0; i < 15; i++) begin
      if (either[i]) begin
        lead = 4'(i);
      end
    end
  end

  assign shift = lead - 4'd4;
  assign shifted_i = magnitude_i >> shift;
  assign shifted_q = magnitude_q >> shift;

  // stage 1: taps outside the windows or below the floor leave here
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= tap_valid & (hit_even | hit_odd) & |either[14:4];
    end
  end

  always_ff @(posedge clk) begin
    delay1 <= delay;
    shift1 <= shift;
    component_i1 <= shifted_i[4:0];
    component_q1 <= shifted_q[4:0];
  end

  // delay magnitude with its leading one at bit 6
  assign distance = delay1[7] ? 7'(-delay1) : delay1[6:0];

  always_comb begin
    distance_lead = 3'd0;
    for (int i = 0; i < 7; i++) begin
      if (distance[i]) begin
        distance_lead = 3'(i);
      end
    end
  end

  assign distance_normal = distance << (3'd6 - distance_lead);

  // tap power
  ce_logmul #(
    .WIDTH (5)
  ) u_square_i (
    .a       (component_i1),
    .b       (component_i1),
    .product (square_i)
  );

  ce_logmul #(
    .WIDTH (5)
  ) u_square_q (
    .a       (component_q1),
    .b       (component_q1),
    .product (square_q)
  );

  // stage 2: the squares, and the delay magnitude with its leading one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    square_i2 <= square_i;
    square_q2 <= square_q;
    shift2 <= shift1;
    negative2 <= delay1[7];
    zero2 <= ~|delay1;
    delay_lead2 <= distance_lead;
    delay_fraction2 <= distance_normal[5:0];
  end

  assign power = square_i2 + square_q2;

  // stage 3: power mantissa, leading one at bit 8, 9 or 10. Exponents are kept
  // from the lowest grid position a mantissa can reach: X0 - 3, X1 - 9, X2 - 14.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    if (power[10]) begin
      fraction0_3 <= power[9:5];
    end else if (power[9]) begin
      fraction0_3 <= power[8:4];
    end else begin
      fraction0_3 <= power[7:3];
    end
    exponent0_3 <= {shift2, 1'b0} + {3'd0, power[10], power[9] & ~power[10]};
    negative3 <= negative2;
    zero3 <= zero2;
    delay_lead3 <= delay_lead2;
    delay_fraction3 <= delay_fraction2;
  end

  // power times delay
  ce_logmul #(
    .WIDTH (7)
  ) u_product1 (
    .a       ({2'b01, fraction0_3}),
    .b       ({1'b1, delay_fraction3}),
    .product (product1)
  );

  // stage 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid4 <= 1'b0;
    end else begin
      valid4 <= valid3;
    end
  end

  always_ff @(posedge clk) begin
    fraction0_4 <= fraction0_3;
    exponent0_4 <= exponent0_3;
    fraction1_4 <= product1[12] ? product1[11:7] : product1[10:6];
    exponent1_4 <= {1'b0, exponent0_3} + {3'd0, delay_lead3} + {5'd0, product1[12]} - 6'd6;
    negative4 <= negative3;
    zero4 <= zero3;
    delay_lead4 <= delay_lead3;
    delay_fraction4 <= delay_fraction3;
  end

  // power times the square of the delay
  ce_logmul #(
    .WIDTH (7)
  ) u_product2 (
    .a       ({2'b01, fraction1_4}),
    .b       ({1'b1, delay_fraction4}),
    .product (product2)
  );

  // stage 5
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid5 <= 1'b0;
    end else begin
      valid5 <= valid4;
    end
  end

  always_ff @(posedge clk) begin
    fraction0_5 <= fraction0_4;
    exponent0_5 <= exponent0_4;
    fraction1_5 <= fraction1_4;
    exponent1_5 <= exponent1_4;
    fraction2_5 <= product2[12] ? product2[11:7] : product2[10:6];
    exponent2_5 <= exponent1_4 + {3'd0, delay_lead4} + {5'd0, product2[12]} - 6'd5;
    negative5 <= negative4;
    zero5 <= zero4;
  end

  // a term is dropped below its grid, and P1 and P2 at delay zero
  assign take1 = valid5 & ~zero5 & ~exponent1_5[5];
  assign take2 = valid5 & ~zero5 & ~exponent2_5[5];

  // first two shift steps here, to shorten the sum's path
  assign early0 = 9'(valid5 ? {1'b1, fraction0_5} : 6'd0) << exponent0_5[1:0];
  assign early1 = 9'(take1 ? {1'b1, fraction1_5} : 6'd0) << exponent1_5[1:0];
  assign early2 = 9'(take2 ? {1'b1, fraction2_5} : 6'd0) << exponent2_5[1:0];

  // stage 6: the mantissas feed the sums directly, so they are reset to keep power-up contents out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid6 <= 1'b0;
      early0_6 <= 9'd0;
      early1_6 <= 9'd0;
      early2_6 <= 9'd0;
      subtract6 <= 1'b0;
    end else begin
      valid6 <= valid5;
      early0_6 <= early0;
      early1_6 <= early1 ^ {9{take1 & negative5}};
      early2_6 <= early2;
      subtract6 <= take1 & negative5;
    end
  end

  always_ff @(posedge clk) begin
    late0_6 <= exponent0_5[4:2];
    late1_6 <= exponent1_5[4:2];
    late2_6 <= exponent2_5[4:2];
  end

  // terms on the accumulator grids
  assign shifted0 = 28'(early0_6) << {late0_6, 2'b00};
  assign shifted1 = {{20{subtract6}}, early1_6, {28{subtract6}}} >> (5'd28 - {late1_6, 2'b00});
  assign shifted2 = 31'(early2_6) << {late2_6, 2'b00};

  // P1 terms of negative delays in ones' complement, filled with ones, the +1 added by the sum
  assign term0 = shifted0[27:5];
  assign term1 = {subtract6, shifted1[28:5]};
  assign term1_negative = subtract6;
  assign term2 = shifted2[30:6];

  assign busy = tap_valid | valid1 | valid2 | valid3 | valid4 | valid5 | valid6;
  assign term_valid = valid6;

endmodule
