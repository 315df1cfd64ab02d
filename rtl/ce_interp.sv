module ce_interp
  import ce_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        fifo_valid,
  input  logic [31:0] fifo_data,
  output logic        fifo_pop,
  input  logic [1:0]  receive_antenna,
  input  logic [1:0]  receive_port,

  input  logic        coef_valid,
  input  logic [4:0]  coef_address,
  input  logic [63:0] coef_data,

  input  logic        out_ready,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic [1:0]  out_antenna,
  output logic [1:0]  out_port,
  output logic        out_last,
  output logic        interp_stream_done
);

  localparam int HEAD = TAPS / 2 - 1;
  localparam int TAIL = TAPS / 2;
  localparam int PAIRS = TAPS / 2;
  localparam int SET_WORDS = (TAPS + 3) / 4;
  localparam int SUM_WIDTH = 35;

  // rounding constant less the Booth row offsets of all taps
  localparam longint BOOTH_OFFSET = 64'd2863267840;
  localparam logic [SUM_WIDTH-1:0] SUM_CONSTANT = SUM_WIDTH'((64'd1 << 13) - 64'(TAPS) * BOOTH_OFFSET);

  logic [1:0][TAPS-1:0][TAPS-1:0][15:0] coefficient;

  logic                                 stream_open;
  logic [7:0]                           in_count;
  logic [1:0]                           stream_antenna;
  logic [1:0]                           stream_port;
  logic                                 flushing;
  logic                                 input_event;
  logic                                 first;
  logic                                 event_comb;
  logic [2:0]                           flush_length;
  logic                                 last_event;
  logic                                 produce;
  logic [2:0]                           position;
  logic [31:0]                          in_word;

  logic                                 window_clk;
  logic                                 pipe_clk;
  logic [1:0][TAPS-1:0][31:0]           window;
  logic [1:0][1:0][TAPS-1:0][15:0]      selected;
  logic                                 valid_window;
  logic                                 valid_pair;
  logic                                 valid_sum;
  logic                                 last_window;
  logic                                 last_pair;
  logic                                 last_sum;
  logic [1:0]                           antenna_window;
  logic [1:0]                           antenna_pair;
  logic [1:0]                           antenna_sum;
  logic [1:0]                           port_window;
  logic [1:0]                           port_pair;
  logic [1:0]                           port_sum;

  logic [1:0][1:0][PAIRS-1:0][33:0]     pair_sum;
  logic [1:0][1:0][PAIRS-1:0][33:0]     pair_carry;
  logic [1:0][1:0][20:0]                rounded;
  logic [1:0][31:0]                     lane;

  // coefficient sets, one gated clock per table word
  for (genvar phase = 0; phase < 2; phase++) begin : g_phase
    for (genvar set = 0; set < TAPS; set++) begin : g_set
      for (genvar word = 0; word < SET_WORDS; word++) begin : g_word
        localparam int FIRST = 4 * word;
        localparam int COUNT = (TAPS - FIRST < 4) ? TAPS - FIRST : 4;

        logic                  word_clk;
        logic [COUNT-1:0][15:0] word_coefficients;

        ce_clock_gate u_gate (
          .clk         (core_clk),
          .enable      (coef_valid & (coef_address == 5'(16 * phase + 2 * set + word))),
          .test_enable (scan_en),
          .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk) begin
          word_coefficients <= coef_data[16*COUNT-1:0];
        end

        for (genvar j = 0; j < COUNT; j++) begin : g_tap
          assign coefficient[phase][set][FIRST + j] = word_coefficients[j];
        end
      end
    end
  end

  // stream input: 228 words, then a flush of zeros
  assign flushing = stream_open & (in_count[7:2] == 6'(COMB_TONES / 4));
  assign input_event = out_ready & (flushing | fifo_valid);
  assign fifo_pop = out_ready & !flushing & fifo_valid;
  assign first = !stream_open;
  assign event_comb = first ? receive_port[1] : stream_port[1];
  assign flush_length = stream_port[1] ? 3'(HEAD) : 3'(TAIL);
  assign last_event = stream_open & (in_count == 8'(COMB_TONES - 1) + 8'(flush_length));
  assign produce = stream_open & (in_count >= 8'(flush_length));
  assign in_word = flushing ? 32'd0 : fifo_data;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_open <= 1'b0;
      in_count <= '0;
      stream_antenna <= '0;
      stream_port <= '0;
    end else if (input_event) begin
      stream_open <= !last_event;
      in_count <= last_event ? 8'd0 : in_count + 8'd1;
      if (first) begin
        stream_antenna <= receive_antenna;
        stream_port <= receive_port;
      end
    end
  end

  // Band-edge set of the estimate that this input completes. Comb 1 runs
  // through the mirrored band, so its edges come in reverse order.
  always_comb begin
    position = 3'd0;
    if (produce & (in_count < 8'(TAPS - 1))) begin
      position = stream_port[1] ? 3'(TAPS - 1 + HEAD) - in_count[2:0] : 3'(1 - TAIL) + in_count[2:0];
    end else if (produce & (in_count >= 8'(COMB_TONES))) begin
      position = stream_port[1] ? 3'(HEAD) - {1'b0, in_count[1:0]} : 3'(HEAD + 1) + {1'b0, in_count[1:0]};
    end
  end

  ce_clock_gate u_window_gate (
    .clk         (core_clk),
    .enable      (input_event),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  // Comb 0 enters at the top of the window and comb 1 at the bottom, so
  // that tap j always meets window[j] and comb 1 gets the taps reversed.
  // Each lane keeps its own window and each lane and part its own
  // coefficients, so that the four product groups share no register and
  // can be placed apart. The flow keeps the copies from being merged. The
  // lanes are written out, since Icarus takes no loop variable as the lane
  // index of the packed window.
  always_ff @(posedge window_clk) begin
    for (int k = 0; k < TAPS; k++) begin
      if (event_comb) begin
        window[0][k] <= (k == 0) ? in_word : (first ? 32'd0 : window[0][(k + TAPS - 1) % TAPS]);
      end else begin
        window[0][k] <= (k == TAPS - 1) ? in_word : (first ? 32'd0 : window[0][(k + 1) % TAPS]);
      end
    end
    selected[0][0] <= coefficient[0][position];
    selected[0][1] <= coefficient[0][position];
    for (int k = 0; k < TAPS; k++) begin
      if (event_comb) begin
        window[1][k] <= (k == 0) ? in_word : (first ? 32'd0 : window[1][(k + TAPS - 1) % TAPS]);
      end else begin
        window[1][k] <= (k == TAPS - 1) ? in_word : (first ? 32'd0 : window[1][(k + 1) % TAPS]);
      end
    end
    selected[1][0] <= coefficient[1][position];
    selected[1][1] <= coefficient[1][position];
    last_window <= last_event;
    antenna_window <= first ? receive_antenna : stream_antenna;
    port_window <= first ? receive_port : stream_port;
  end

  // pipeline valid bits, all held while out_ready is low
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_window <= 1'b0;
      valid_pair <= 1'b0;
      valid_sum <= 1'b0;
    end else if (out_ready) begin
      valid_window <= input_event & produce;
      valid_pair <= valid_window;
      valid_sum <= valid_pair;
    end
  end

  ce_clock_gate u_pipe_gate (
    .clk         (core_clk),
    .enable      (out_ready & (valid_window | valid_pair)),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // products of tap pairs in carry-save form
  for (genvar l = 0; l < 2; l++) begin : g_lane
    for (genvar part = 0; part < 2; part++) begin : g_part
      logic [PAIRS*2:0][SUM_WIDTH-1:0] sum_rows;
      logic [SUM_WIDTH-1:0]            total_sum;
      logic [SUM_WIDTH-1:0]            total_carry;

      for (genvar q = 0; q < PAIRS; q++) begin : g_pair
        logic [33:0] sum;
        logic [33:0] carry;

        ce_interp_pair u_pair (
          .sample0      (window[l][2 * q][16 * (1 - part) +: 16]),
          .sample1      (window[l][2 * q + 1][16 * (1 - part) +: 16]),
          .coefficient0 (selected[l][part][2 * q]),
          .coefficient1 (selected[l][part][2 * q + 1]),
          .sum          (sum),
          .carry        (carry)
        );

        always_ff @(posedge pipe_clk) begin
          pair_sum[l][part][q] <= sum;
          pair_carry[l][part][q] <= carry;
        end

        assign sum_rows[2 * q] = SUM_WIDTH'(pair_sum[l][part][q]);
        assign sum_rows[2 * q + 1] = SUM_WIDTH'(pair_carry[l][part][q]);
      end

      // sum of all taps, rounded to nearest
      assign sum_rows[2 * PAIRS] = SUM_CONSTANT;

      ce_interp_compressor #(
        .ROWS  (2 * PAIRS + 1),
        .WIDTH (SUM_WIDTH)
      ) u_total (
        .rows  (sum_rows),
        .sum   (total_sum),
        .carry (total_carry)
      );

      always_ff @(posedge pipe_clk) begin
        rounded[l][part] <= 21'((total_sum + total_carry) >> 14);
      end

      // saturation to 16 bits
      always_comb begin
        if (!rounded[l][part][20] & (rounded[l][part][19:15] != 5'b00000)) begin
          lane[l][16 * (1 - part) +: 16] = 16'h7fff;
        end else if (rounded[l][part][20] & (rounded[l][part][19:15] != 5'b11111)) begin
          lane[l][16 * (1 - part) +: 16] = 16'h8000;
        end else begin
          lane[l][16 * (1 - part) +: 16] = rounded[l][part][15:0];
        end
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    last_pair <= last_window;
    last_sum <= last_pair;
    antenna_pair <= antenna_window;
    antenna_sum <= antenna_pair;
    port_pair <= port_window;
    port_sum <= port_pair;
  end

  // subcarrier 2m in the low half
  assign out_valid = valid_sum;
  assign out_data = port_sum[1] ? {lane[0], lane[1]} : {lane[1], lane[0]};
  assign out_antenna = antenna_sum;
  assign out_port = port_sum;
  assign out_last = last_sum;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      interp_stream_done <= 1'b0;
    end else begin
      interp_stream_done <= out_valid & out_ready & out_last;
    end
  end

endmodule
