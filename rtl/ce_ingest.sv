module ce_ingest
  import ce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        open,
  input  logic        discard,
  input  logic        tone_valid,
  input  logic [23:0] tone_data,
  input  logic        c_even,
  input  logic        c_odd,
  output logic        advance,
  output logic        done,
  output logic [1:0]  write_enable,
  output logic [7:0]  write_address,
  output logic [31:0] write_data
);

  logic              active;
  logic [8:0]        tone_index;
  logic              take;
  logic              last_tone;
  logic signed [13:0] tone_i;
  logic signed [13:0] tone_q;
  logic signed [13:0] term_ai;
  logic signed [13:0] term_bq;
  logic signed [13:0] term_aq;
  logic signed [13:0] term_bi;
  logic signed [13:0] despread_i;
  logic signed [13:0] despread_q;

  // tone acceptance
  assign take = tone_valid && active && !discard;
  assign last_tone = tone_index == 9'(TONES - 1);
  assign advance = take && tone_index[0];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      active <= 1'b0;
      tone_index <= 9'd0;
      done <= 1'b0;
    end else begin
      done <= take && last_tone;

      // open comes a cycle after its sym_start, so a discard with it is newer
      if (discard || (take && last_tone))
        active <= 1'b0;
      else if (open)
        active <= 1'b1;

      if (open)
        tone_index <= 9'd0;
      else if (take)
        tone_index <= tone_index + 9'd1;
    end

  // reference removal
  // I = Q = -2048 with a = b = -1 gives 4096, so the sum is kept in 14 bits.
  assign tone_i = 14'(signed'(tone_data[23:12]));
  assign tone_q = 14'(signed'(tone_data[11:0]));
  assign term_ai = c_even ? -tone_i : tone_i;
  assign term_bq = c_odd ? -tone_q : tone_q;
  assign term_aq = c_even ? -tone_q : tone_q;
  assign term_bi = c_odd ? tone_i : -tone_i;
  assign despread_i = term_ai + term_bq;
  assign despread_q = term_aq + term_bi;

  // buffer write, comb k mod 2 at address k div 2
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      write_enable <= 2'b00;
    else
      write_enable <= {take && tone_index[0], take && !tone_index[0]};

  always_ff @(posedge clk)
    if (take) begin
      write_address <= tone_index[8:1];
      write_data <= {{2{despread_i[13]}}, despread_i, {2{despread_q[13]}}, despread_q};
    end

endmodule
