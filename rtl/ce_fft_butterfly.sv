module ce_fft_butterfly (
  input  logic               clk,
  input  logic               core_clk,
  input  logic               rst_n,
  input  logic [1:0]         phase,
  input  logic [1:0]         next_phase,
  input  logic               next_inverse,
  input  logic signed [16:0] sample_i,
  input  logic signed [16:0] sample_q,
  output logic signed [18:0] result_i,
  output logic signed [18:0] result_q
);

  logic signed [16:0] delay1_i;
  logic signed [16:0] delay1_q;
  logic signed [16:0] delay2_i;
  logic signed [16:0] delay2_q;
  logic signed [17:0] first_sum_i;
  logic signed [17:0] first_sum_q;
  logic signed [17:0] first_difference_i;
  logic signed [17:0] first_difference_q;
  logic signed [17:0] held_sum_i;
  logic signed [17:0] held_sum_q;
  logic signed [17:0] held_difference_i;
  logic signed [17:0] held_difference_q;
  logic signed [17:0] left_i;
  logic signed [17:0] left_q;
  logic signed [17:0] right_i;
  logic signed [17:0] right_q;
  logic signed [18:0] second_sum_i;
  logic signed [18:0] second_sum_q;
  logic signed [18:0] second_difference_i;
  logic signed [18:0] second_difference_q;
  logic               next_second_of_pair;
  logic               next_second_pair;
  logic               pick_difference_i;
  logic               pick_difference_q;

  // inputs x0 to x3 arrive in phases 0 to 3
  always_ff @(posedge clk) begin
    delay1_i <= sample_i;
    delay1_q <= sample_q;
    delay2_i <= delay1_i;
    delay2_q <= delay1_q;
  end

  // A, B = x0 +- x2 in phase 2, then C, D = x1 +- x3 in phase 3
  always_ff @(posedge clk) begin
    if (phase[1]) begin
      first_sum_i <= delay2_i + sample_i;
      first_sum_q <= delay2_q + sample_q;
      first_difference_i <= delay2_i - sample_i;
      first_difference_q <= delay2_q - sample_q;
    end
  end

  // hold A and B
  always_ff @(posedge clk) begin
    if (phase == 2'd3) begin
      held_sum_i <= first_sum_i;
      held_sum_q <= first_sum_q;
      held_difference_i <= first_difference_i;
      held_difference_q <= first_difference_q;
    end
  end

  // A +- C in phase 0, B +- jD in phase 2
  always_comb begin
    if (phase[1]) begin
      left_i = held_difference_i;
      left_q = held_difference_q;
      right_i = first_difference_q;
      right_q = first_difference_i;
    end else begin
      left_i = held_sum_i;
      left_q = held_sum_q;
      right_i = first_sum_i;
      right_q = first_sum_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!phase[0]) begin
      second_sum_i <= left_i + right_i;
      second_sum_q <= left_q + right_q;
      second_difference_i <= left_i - right_i;
      second_difference_q <= left_q - right_q;
    end
  end

  // outputs y0, y2, y1, y3 in phases 1, 2, 3, 0
  // B +- jD was formed with D's parts swapped, so the sign of jD decides
  // whether the sum or the difference of each part is y1.
  assign next_second_of_pair = !next_phase[0];
  assign next_second_pair = next_phase[1] == next_phase[0];

  // The selects are decoded a cycle ahead, so that the multiplier's operand
  // adder sees them straight from flops. They run on the ungated clock with
  // a reset, because a start changes the direction while the datapath clock
  // is stopped.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_difference_i <= 1'b0;
      pick_difference_q <= 1'b0;
    end else begin
      pick_difference_i <= next_second_of_pair ^ (next_second_pair && next_inverse);
      pick_difference_q <= next_second_of_pair ^ (next_second_pair && !next_inverse);
    end
  end

  assign result_i = pick_difference_i ? second_difference_i : second_sum_i;
  assign result_q = pick_difference_q ? second_difference_q : second_sum_q;

endmodule
