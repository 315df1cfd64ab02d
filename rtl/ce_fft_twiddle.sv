module ce_fft_twiddle (
  input  logic               clk,
  input  logic               inverse,
  input  logic [7:0]         index,
  output logic signed [15:0] twiddle_i,
  output logic signed [15:0] twiddle_q,
  output logic signed [15:0] twiddle_sum
);

  logic [7:0]         index_q;
  logic [14:0]        cosine;
  logic [14:0]        sine;
  logic [15:0]        magnitude_i;
  logic [15:0]        magnitude_q;
  logic               negate_i;
  logic               negate_q;
  logic signed [15:0] folded_i;
  logic signed [15:0] folded_q;

  always_ff @(posedge clk) begin
    index_q <= index;
  end

  ce_fft_twiddle_rom u_rom (
    .index  (index_q[5:0]),
    .cosine (cosine),
    .sine   (sine)
  );

  // fold the quarter wave into quadrant index_q[7:6]
  assign magnitude_i = {1'b0, index_q[6] ? sine : cosine};
  assign magnitude_q = {1'b0, index_q[6] ? cosine : sine};
  assign negate_i = index_q[7] ^ index_q[6];
  assign negate_q = index_q[7] ^ !inverse;

  always_ff @(posedge clk) begin
    folded_i <= negate_i ? -magnitude_i : magnitude_i;
    folded_q <= negate_q ? -magnitude_q : magnitude_q;
  end

  // |c + d| is at most 2^14 sqrt(2), so the sum fits 16 bits
  always_ff @(posedge clk) begin
    twiddle_i <= folded_i;
    twiddle_q <= folded_q;
    twiddle_sum <= folded_i + folded_q;
  end

endmodule
