module ce_dse_decision (
  input  logic        clk,

  // step of the decision, 0 to 9, one a cycle
  input  logic [3:0]  step,

  // normalized accumulators: fraction below the leading one, shift count, zero
  input  logic [6:0]  fraction0,
  input  logic [6:0]  fraction1,
  input  logic [6:0]  fraction2,
  input  logic [4:0]  count0,
  input  logic [4:0]  count1,
  input  logic [4:0]  count2,
  input  logic        zero0,
  input  logic        zero1,
  input  logic        zero2,

  input  logic [15:0] threshold0,
  input  logic [15:0] threshold1,
  input  logic [15:0] threshold2,

  // valid in step 9
  output logic [1:0]  class_index
);

  logic [15:0] threshold;
  logic [3:0]  threshold_lead;
  logic [22:0] threshold_wide;
  logic [6:0]  fraction_a;
  logic [6:0]  fraction_b;
  logic [6:0]  down_x;
  logic [7:0]  down_y;
  logic [4:0]  down_next;
  logic        product_zero_next;

  logic [6:0]  limit_fraction;
  logic [3:0]  limit_lead;
  logic        limit_zero;
  logic [6:0]  operand_a;
  logic [6:0]  operand_b;
  logic [4:0]  operand_down;
  logic        operand_zero;
  logic [15:0] product_next;
  logic [15:0] product;
  logic [4:0]  down;
  logic        product_zero;
  logic [25:0] framed;
  logic [25:0] framed_product;
  logic [27:0] spread;
  logic        exceeds;
  logic [6:0]  square;
  logic        square_high;
  logic [1:0]  exceeded;

  // thresholds selected two steps ahead of use, then given their leading one at bit 7
  always_ff @(posedge clk) begin
    case (step)
      4'd1: threshold <= threshold0;
      4'd2: threshold <= threshold1;
      default: threshold <= threshold2;
    endcase
  end

  always_comb begin
    threshold_lead = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (threshold[i]) begin
        threshold_lead = 4'(i);
      end
    end
  end

  assign threshold_wide = {threshold, 7'd0} >> threshold_lead;

  always_ff @(posedge clk) begin
    limit_fraction <= threshold_wide[6:0];
    limit_lead <= threshold_lead;
    limit_zero <= ~|threshold;
  end

  // frame shifts: A0 A2 down by c2 - c0 + 4, A1 square by 2 (c1 - c0) + 4
  assign down_x = {2'd0, count2} - {2'd0, count0} + 7'd4;
  assign down_y = {2'd0, count1, 1'b0} - {2'd0, count0, 1'b0} + 8'd4;

  // operands of each step: the A0 square first, since the threshold products need it
  always_comb begin
    case (step)
      4'd0: begin
        fraction_a = fraction0;
        fraction_b = fraction0;
        product_zero_next = 1'b0;
        down_next = 5'd0;
      end
      4'd1: begin
        fraction_a = fraction0;
        fraction_b = fraction2;
        product_zero_next = zero2;
        if (down_x[6]) begin
          down_next = 5'd0;
        end else if (down_x[5]) begin
          down_next = 5'd31;
        end else begin
          down_next = down_x[4:0];
        end
      end
      4'd2: begin
        fraction_a = fraction1;
        fraction_b = fraction1;
        product_zero_next = zero1;
        if (down_y[7]) begin
          down_next = 5'd0;
        end else if (down_y[6] | down_y[5]) begin
          down_next = 5'd31;
        end else begin
          down_next = down_y[4:0];
        end
      end
      default: begin
        fraction_a = limit_fraction;
        fraction_b = square;
        product_zero_next = limit_zero;
        down_next = 5'd24 - {1'b0, limit_lead} - {4'd0, square_high};
      end
    endcase
  end

  // operands registered, so that the step decode and the multiplier take a cycle each
  always_ff @(posedge clk) begin
    operand_a <= fraction_a;
    operand_b <= fraction_b;
    operand_down <= down_next;
    operand_zero <= product_zero_next;
  end

  // the one multiplier, both leading ones known
  ce_logmul #(
    .WIDTH (8)
  ) u_product (
    .a       ({1'b1, operand_a}),
    .b       ({1'b1, operand_b}),
    .product (product_next)
  );

  always_ff @(posedge clk) begin
    product <= product_next;
    down <= operand_down;
    product_zero <= operand_zero;
  end

  // product in the frame, registered, then against the spread
  assign framed = product_zero ? 26'd0 : {product, 10'd0} >> down;
  assign exceeds = $signed(spread) > $signed({2'd0, framed_product});

  always_ff @(posedge clk) begin
    framed_product <= framed;
    case (step)
      4'd2: begin
        square <= product[15] ? product[14:8] : product[13:7];
        square_high <= product[15];
      end
      4'd4: begin
        spread <= {2'd0, framed_product};
      end
      4'd5: begin
        spread <= spread - {2'd0, framed_product};
      end
      4'd6: begin
        exceeded <= {1'b0, exceeds};
      end
      4'd7, 4'd8: begin
        exceeded <= exceeded + {1'b0, exceeds};
      end
      default: begin
      end
    endcase
  end

  assign class_index = zero0 ? 2'd0 : exceeded;

endmodule
