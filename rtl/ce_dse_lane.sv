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

  logic        valid1;
  logic [7:0]  delay1;
  logic [14:0] magnitude_i1;
  logic [14:0] magnitude_q1;

  logic [14:0] either;
  logic [15:0] padded;
  logic [3:0]  nibble_any;
  logic [3:0]  nibble_lead;
  logic [15:0] nibble_bit_lead;
  logic [14:0] leading;
  logic [3:0]  lead;
  logic [4:0]  shifted_i;
  logic [4:0]  shifted_q;

  logic        valid2;
  logic [7:0]  delay2;
  logic [3:0]  lead2;
  logic [4:0]  component_i2;
  logic [4:0]  component_q2;

  logic [6:0]  distance;
  logic [2:0]  distance_lead;
  logic [6:0]  distance_normal;

  logic [9:0]  square_i;
  logic [9:0]  square_q;

  logic       valid3;
  logic [9:0] square_i3;
  logic [9:0] square_q3;
  logic [3:0] shift3;
  logic       negative3;
  logic       zero3;
  logic [2:0] delay_lead3;
  logic [5:0] delay_fraction3;

  logic [10:0] power;

  logic       valid4;
  logic [4:0] fraction0_4;
  logic [4:0] exponent0_4;
  logic       negative4;
  logic       zero4;
  logic [2:0] delay_lead4;
  logic [5:0] delay_fraction4;

  logic [13:0] product1;

  logic       valid5;
  logic [4:0] fraction0_5;
  logic [4:0] exponent0_5;
  logic [4:0] fraction1_5;
  logic [5:0] exponent1_5;
  logic       negative5;
  logic       zero5;
  logic [2:0] delay_lead5;
  logic [5:0] delay_fraction5;

  logic [13:0] product2;

  logic       valid6;
  logic [4:0] fraction0_6;
  logic [4:0] exponent0_6;
  logic [4:0] fraction1_6;
  logic [5:0] exponent1_6;
  logic [4:0] fraction2_6;
  logic [5:0] exponent2_6;
  logic       negative6;
  logic       zero6;

  logic       take1;
  logic       take2;
  logic [8:0] early0;
  logic [8:0] early1;
  logic [8:0] early2;

  logic       valid7;
  logic [8:0] early0_7;
  logic [2:0] late0_7;
  logic [8:0] early1_7;
  logic [2:0] late1_7;
  logic [8:0] early2_7;
  logic [2:0] late2_7;
  logic       subtract7;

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

  // ones' complement magnitudes
  assign magnitude_i = tap_data[30:16] ^ {15{tap_data[31]}};
  assign magnitude_q = tap_data[14:0] ^ {15{tap_data[15]}};

  // stage 1: taps outside the windows or below the floor leave here. The taps
  // come from registers far across the top, so this stage holds only the window
  // and floor tests.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= tap_valid & (hit_even | hit_odd) & |(magnitude_i[14:4] | magnitude_q[14:4]);
    end
  end

  always_ff @(posedge clk) begin
    delay1 <= delay;
    magnitude_i1 <= magnitude_i;
    magnitude_q1 <= magnitude_q;
  end

  // common exponent of the magnitudes
  assign either = magnitude_i1 | magnitude_q1;

  // The leading one is found as a one-hot word in two levels, the highest
  // non-empty nibble and the highest bit inside each nibble, and it selects
  // the five bits below it directly. A priority chain into a shifter was
  // mapped as 15 gates in series.
  assign padded = {1'b0, either};

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      nibble_any[g] = |padded[4 * g +: 4];
    end
  end

  assign nibble_lead[3] = nibble_any[3];
  assign nibble_lead[2] = nibble_any[2] & ~nibble_any[3];
  assign nibble_lead[1] = nibble_any[1] & ~(nibble_any[3] | nibble_any[2]);
  assign nibble_lead[0] = nibble_any[0] & ~(nibble_any[3] | nibble_any[2] | nibble_any[1]);

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      nibble_bit_lead[i] = padded[i];
      for (int j = i + 1; j < 4 * (i / 4) + 4; j++) begin
        nibble_bit_lead[i] = nibble_bit_lead[i] & ~padded[j];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 15; i++) begin
      leading[i] = nibble_lead[i / 4] & nibble_bit_lead[i];
    end
  end

  always_comb begin
    lead = 4'd0;
    for (int i = 0; i < 15; i++) begin
      lead = lead | ({4{leading[i]}} & 4'(i));
    end
  end

  // magnitudes shifted down to 5 bits, zero below the tap floor
  always_comb begin
    shifted_i = 5'd0;
    shifted_q = 5'd0;
    for (int i = 4; i < 15; i++) begin
      shifted_i = shifted_i | ({5{leading[i]}} & magnitude_i1[i - 4 +: 5]);
      shifted_q = shifted_q | ({5{leading[i]}} & magnitude_q1[i - 4 +: 5]);
    end
  end

  // stage 2: the magnitudes shifted down to 5 bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    delay2 <= delay1;
    lead2 <= lead;
    component_i2 <= shifted_i;
    component_q2 <= shifted_q;
  end

  // delay magnitude with its leading one at bit 6
  assign distance = delay2[7] ? 7'(-delay2) : delay2[6:0];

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
    .a       (component_i2),
    .b       (component_i2),
    .product (square_i)
  );

  ce_logmul #(
    .WIDTH (5)
  ) u_square_q (
    .a       (component_q2),
    .b       (component_q2),
    .product (square_q)
  );

  // stage 3: the squares, and the delay magnitude with its leading one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    square_i3 <= square_i;
    square_q3 <= square_q;
    shift3 <= lead2 - 4'd4;
    negative3 <= delay2[7];
    zero3 <= ~|delay2;
    delay_lead3 <= distance_lead;
    delay_fraction3 <= distance_normal[5:0];
  end

  assign power = square_i3 + square_q3;

  // stage 4: power mantissa, leading one at bit 8, 9 or 10. Exponents are kept
  // from the lowest grid position a mantissa can reach: X0 - 3, X1 - 9, X2 - 14.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid4 <= 1'b0;
    end else begin
      valid4 <= valid3;
    end
  end

  always_ff @(posedge clk) begin
    if (power[10]) begin
      fraction0_4 <= power[9:5];
    end else if (power[9]) begin
      fraction0_4 <= power[8:4];
    end else begin
      fraction0_4 <= power[7:3];
    end
    exponent0_4 <= {shift3, 1'b0} + {3'd0, power[10], power[9] & ~power[10]};
    negative4 <= negative3;
    zero4 <= zero3;
    delay_lead4 <= delay_lead3;
    delay_fraction4 <= delay_fraction3;
  end

  // power times delay
  ce_logmul #(
    .WIDTH (7)
  ) u_product1 (
    .a       ({2'b01, fraction0_4}),
    .b       ({1'b1, delay_fraction4}),
    .product (product1)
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
    fraction1_5 <= product1[12] ? product1[11:7] : product1[10:6];
    exponent1_5 <= {1'b0, exponent0_4} + {3'd0, delay_lead4} + {5'd0, product1[12]} - 6'd6;
    negative5 <= negative4;
    zero5 <= zero4;
    delay_lead5 <= delay_lead4;
    delay_fraction5 <= delay_fraction4;
  end

  // power times the square of the delay
  ce_logmul #(
    .WIDTH (7)
  ) u_product2 (
    .a       ({2'b01, fraction1_5}),
    .b       ({1'b1, delay_fraction5}),
    .product (product2)
  );

  // stage 6
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid6 <= 1'b0;
    end else begin
      valid6 <= valid5;
    end
  end

  always_ff @(posedge clk) begin
    fraction0_6 <= fraction0_5;
    exponent0_6 <= exponent0_5;
    fraction1_6 <= fraction1_5;
    exponent1_6 <= exponent1_5;
    fraction2_6 <= product2[12] ? product2[11:7] : product2[10:6];
    exponent2_6 <= exponent1_5 + {3'd0, delay_lead5} + {5'd0, product2[12]} - 6'd5;
    negative6 <= negative5;
    zero6 <= zero5;
  end

  // a term is dropped below its grid, and P1 and P2 at delay zero
  assign take1 = valid6 & ~zero6 & ~exponent1_6[5];
  assign take2 = valid6 & ~zero6 & ~exponent2_6[5];

  // first two shift steps here, to shorten the sum's path
  assign early0 = 9'(valid6 ? {1'b1, fraction0_6} : 6'd0) << exponent0_6[1:0];
  assign early1 = 9'(take1 ? {1'b1, fraction1_6} : 6'd0) << exponent1_6[1:0];
  assign early2 = 9'(take2 ? {1'b1, fraction2_6} : 6'd0) << exponent2_6[1:0];

  // stage 7: the mantissas feed the sums directly, so they are reset to keep power-up contents out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid7 <= 1'b0;
      early0_7 <= 9'd0;
      early1_7 <= 9'd0;
      early2_7 <= 9'd0;
      subtract7 <= 1'b0;
    end else begin
      valid7 <= valid6;
      early0_7 <= early0;
      early1_7 <= early1 ^ {9{take1 & negative6}};
      early2_7 <= early2;
      subtract7 <= take1 & negative6;
    end
  end

  always_ff @(posedge clk) begin
    late0_7 <= exponent0_6[4:2];
    late1_7 <= exponent1_6[4:2];
    late2_7 <= exponent2_6[4:2];
  end

  // terms on the accumulator grids
  assign shifted0 = 28'(early0_7) << {late0_7, 2'b00};
  assign shifted1 = {{20{subtract7}}, early1_7, {28{subtract7}}} >> (5'd28 - {late1_7, 2'b00});
  assign shifted2 = 31'(early2_7) << {late2_7, 2'b00};

  // P1 terms of negative delays in ones' complement, filled with ones, the +1 added by the sum
  assign term0 = shifted0[27:5];
  assign term1 = {subtract7, shifted1[28:5]};
  assign term1_negative = subtract7;
  assign term2 = shifted2[30:6];

  assign busy = tap_valid | valid1 | valid2 | valid3 | valid4 | valid5 | valid6 | valid7;
  assign term_valid = valid7;

endmodule
