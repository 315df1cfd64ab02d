module ce_dse (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // symbol context, stable from start to class_valid
  input  logic         start,
  input  logic [3:0]   port_enable,
  input  logic [6:0]   window_pre,
  input  logic [7:0]   window_post,
  input  logic [15:0]  threshold0,
  input  logic [15:0]  threshold1,
  input  logic [15:0]  threshold2,

  // impulse response taps of the four partitions
  input  logic [3:0]   cir_valid,
  input  logic [3:0]   cir_comb,
  input  logic [3:0]   cir_last,
  input  logic [31:0]  cir_index,
  input  logic [127:0] cir_data,

  output logic         class_valid,
  output logic [1:0]   class_index
);

  typedef enum logic [1:0] {
    IDLE,
    COLLECT,
    NORMALIZE,
    DECIDE
  } state_t;

  localparam int NORMALIZE_CYCLES = 27;

  state_t      state;
  logic [4:0]  cycle;
  logic [3:0]  armed;
  logic        gated_clk;
  logic        clock_enable;

  logic [3:0]  lane_busy;
  logic [3:0]  lane_term_valid;
  logic [3:0][22:0] term0;
  logic [3:0][24:0] term1;
  logic [3:0]       term1_negative;
  logic [3:0][24:0] term2;

  logic        pair_valid;
  logic [1:0][23:0] pair0;
  logic [1:0][25:0] pair1;
  logic [1:0][25:0] pair2;

  logic        total_valid;
  logic [24:0] total0;
  logic [26:0] total1;
  logic [26:0] total2;

  logic [25:0] accumulator0;
  logic [27:0] accumulator1;
  logic [27:0] accumulator2;
  logic [4:0]  count0;
  logic [4:0]  count1;
  logic [4:0]  count2;
  logic        shift0;
  logic        shift1;
  logic        shift2;
  logic [1:0]  decided;

  // datapath clock, running while taps, sums or the decision are in flight
  assign clock_enable = start | |lane_busy | pair_valid | total_valid | (state == NORMALIZE) | (state == DECIDE);

  ce_clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // sequence
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      cycle <= 5'd0;
      armed <= 4'd0;
      class_valid <= 1'b0;
      class_index <= 2'd0;
    end else begin
      class_valid <= 1'b0;
      if (start) begin
        state <= COLLECT;
        armed <= 4'hF;
      end else begin
        armed <= armed & ~(cir_valid & cir_last);
        case (state)
          COLLECT: begin
            // the last total is added in the cycle that leaves COLLECT
            if (armed == 4'd0 && lane_busy == 4'd0 && !pair_valid) begin
              state <= NORMALIZE;
              cycle <= 5'd0;
            end
          end
          NORMALIZE: begin
            cycle <= cycle + 5'd1;
            if (cycle == 5'(NORMALIZE_CYCLES - 1)) begin
              state <= DECIDE;
              cycle <= 5'd0;
            end
          end
          DECIDE: begin
            cycle <= cycle + 5'd1;
            if (cycle == 5'd9) begin
              state <= IDLE;
              class_valid <= 1'b1;
              class_index <= decided;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // one lane per partition
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    ce_dse_lane u_lane (
      .clk            (gated_clk),
      .rst_n          (rst_n),
      .tap_valid      (cir_valid[lane] & armed[lane]),
      .tap_comb       (cir_comb[lane]),
      .tap_index      (cir_index[8*lane +: 8]),
      .tap_data       (cir_data[32*lane +: 32]),
      .port_enable    (port_enable),
      .window_pre     (window_pre),
      .window_post    (window_post),
      .busy           (lane_busy[lane]),
      .term_valid     (lane_term_valid[lane]),
      .term0          (term0[lane]),
      .term1          (term1[lane]),
      .term1_negative (term1_negative[lane]),
      .term2          (term2[lane])
    );
  end

  // lanes summed in pairs, zero between taps, so the accumulators add the sums unconditionally
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      for (int pair = 0; pair < 2; pair++) begin
        pair0[pair] <= 24'd0;
        pair1[pair] <= 26'd0;
        pair2[pair] <= 26'd0;
      end
    end else begin
      pair_valid <= |lane_term_valid;
      for (int pair = 0; pair < 2; pair++) begin
        pair0[pair] <= 24'(term0[2*pair]) + 24'(term0[2*pair+1]);
        pair1[pair] <= 26'($signed(term1[2*pair])) + 26'($signed(term1[2*pair+1])) + 26'(term1_negative[2*pair]) + 26'(term1_negative[2*pair+1]);
        pair2[pair] <= 26'(term2[2*pair]) + 26'(term2[2*pair+1]);
      end
    end
  end

  // pairs summed, so that each accumulator adds one operand
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
      total0 <= 25'd0;
      total1 <= 27'd0;
      total2 <= 27'd0;
    end else begin
      total_valid <= pair_valid;
      total0 <= 25'(pair0[0]) + 25'(pair0[1]);
      total1 <= 27'($signed(pair1[0])) + 27'($signed(pair1[1]));
      total2 <= 27'(pair2[0]) + 27'(pair2[1]);
    end
  end

  // normalization moves each leading one to the top, A1 by its sign
  assign shift0 = ~accumulator0[25];
  assign shift1 = accumulator1[27] == accumulator1[26];
  assign shift2 = ~accumulator2[27];

  // accumulators: cleared by start, summed while collecting, then normalized
  always_ff @(posedge gated_clk) begin
    if (start) begin
      accumulator0 <= 26'd0;
      accumulator1 <= 28'd0;
      accumulator2 <= 28'd0;
      count0 <= 5'd0;
      count1 <= 5'd0;
      count2 <= 5'd0;
    end else if (state == COLLECT) begin
      accumulator0 <= accumulator0 + 26'(total0);
      accumulator1 <= accumulator1 + 28'($signed(total1));
      accumulator2 <= accumulator2 + 28'(total2);
    end else if (state == NORMALIZE) begin
      if (shift0) begin
        accumulator0 <= {accumulator0[24:0], 1'b0};
        count0 <= count0 + 5'd1;
      end
      if (shift1) begin
        accumulator1 <= {accumulator1[26:0], accumulator1[27]};
        count1 <= count1 + 5'd1;
      end
      if (shift2) begin
        accumulator2 <= {accumulator2[26:0], 1'b0};
        count2 <= count2 + 5'd1;
      end
    end
  end

  ce_dse_decision u_decision (
    .clk         (gated_clk),
    .step        (cycle[3:0]),
    .fraction0   (accumulator0[24:18]),
    .fraction1   (accumulator1[25:19] ^ {7{accumulator1[27]}}),
    .fraction2   (accumulator2[26:20]),
    .count0      (count0),
    .count1      (count1),
    .count2      (count2),
    .zero0       (shift0),
    .zero1       (shift1),
    .zero2       (shift2),
    .threshold0  (threshold0),
    .threshold1  (threshold1),
    .threshold2  (threshold2),
    .class_index (decided)
  );

endmodule
