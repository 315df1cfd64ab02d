module ce_readback
  import ce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // transform writes
  input  logic        fft_write_enable,
  input  logic        fft_last_stage,
  input  logic        fft_inverse,
  input  logic        fft_comb,
  input  logic [7:0]  fft_write_address,
  input  logic [31:0] fft_write_data,

  // impulse response taps
  output logic        cir_valid,
  output logic        cir_comb,
  output logic [7:0]  cir_index,
  output logic [31:0] cir_data,
  output logic        cir_last,

  // port stream control
  input  logic        stream_start,
  input  logic [1:0]  stream_port,
  input  logic        credit,
  output logic        stream_done,
  output logic [1:0]  done_port,

  // bank reads, port 2c from I1 and port 2c + 1 from W
  output logic        read_enable,
  output logic        read_odd,
  output logic [7:0]  read_address,
  input  logic [31:0] read_data_i1,
  input  logic [31:0] read_data_w,

  // port stream
  output logic        rd_valid,
  output logic [31:0] rd_data,
  output logic        rd_last
);

  logic       tap_valid;
  logic [7:0] tap_count;
  logic [7:0] tap_index;

  logic       active;
  logic [1:0] port;
  logic [7:0] word_index;
  logic [7:0] credits;
  logic       issue;
  logic       last_read;
  logic [1:0] issued;
  logic [1:0] issued_last;
  logic [1:0] issued_odd;

  // taps of the inverse's last stage
  assign tap_valid = fft_write_enable && fft_last_stage && fft_inverse;

  // delay index, base-4 digits of the address reversed
  assign tap_index = {fft_write_address[1:0], fft_write_address[3:2], fft_write_address[5:4], fft_write_address[7:6]};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tap_count <= 8'd0;
      cir_valid <= 1'b0;
      cir_comb <= 1'b0;
      cir_last <= 1'b0;
    end else begin
      cir_valid <= tap_valid;
      cir_last <= tap_valid && fft_comb && tap_count == 8'd255;
      if (tap_valid) begin
        tap_count <= tap_count + 8'd1;
        cir_comb <= fft_comb;
      end
    end

  always_ff @(posedge clk)
    if (tap_valid) begin
      cir_index <= tap_index;
      cir_data <= fft_write_data;
    end

  // one read for each credit
  assign issue = active && credits != 8'd0;
  assign last_read = word_index == 8'(COMB_TONES - 1);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      active <= 1'b0;
      port <= 2'd0;
      word_index <= 8'd0;
      credits <= 8'd0;
      stream_done <= 1'b0;
    end else begin
      stream_done <= issue && last_read;

      if (stream_start) begin
        active <= 1'b1;
        port <= stream_port;
        word_index <= 8'd0;
      end else if (issue) begin
        word_index <= word_index + 8'd1;
        if (last_read)
          active <= 1'b0;
      end

      // a credit in the cycle of the request counts for the new stream
      if (stream_start)
        credits <= {7'd0, credit};
      else if (credit && !issue)
        credits <= credits + 8'd1;
      else if (!credit && issue)
        credits <= credits - 8'd1;
    end

  assign done_port = port;
  assign read_enable = issue;
  assign read_odd = port[0];
  assign read_address = word_index;

  // read data returns two cycles after the read
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      issued <= 2'b00;
      issued_last <= 2'b00;
      rd_valid <= 1'b0;
      rd_last <= 1'b0;
    end else begin
      issued <= {issued[0], issue};
      issued_last <= {issued_last[0], issue && last_read};
      rd_valid <= issued[1];
      rd_last <= issued_last[1];
    end

  always_ff @(posedge clk)
    issued_odd <= {issued_odd[0], port[0]};

  always_ff @(posedge clk)
    if (issued[1])
      rd_data <= issued_odd[1] ? read_data_w : read_data_i1;

endmodule
