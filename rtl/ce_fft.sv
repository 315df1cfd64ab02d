module ce_fft (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        inverse,
  input  logic        odd_port,
  input  logic [6:0]  window_pre,
  input  logic [7:0]  window_post,
  output logic        busy,
  output logic        done,
  output logic        first_stage,
  output logic        last_stage,
  output logic        read_enable,
  output logic [7:0]  read_address,
  input  logic [31:0] read_data,
  output logic        write_enable,
  output logic [7:0]  write_address,
  output logic [31:0] write_data
);

  // a stage is 256 reads, then the drain up to its last write
  localparam logic [8:0] LAST_STEP = 9'd267;
  localparam logic [7:0] BAND_END = 8'd228;

  // steps from an element's read to its twiddle index and to its write
  localparam logic [7:0] WRITE_LAG = 8'd12;
  localparam logic [7:0] FORWARD_TWIDDLE_LAG = 8'd2;
  localparam logic [7:0] INVERSE_TWIDDLE_LAG = 8'd7;

  logic               running;
  logic               inverse_q;
  logic               odd_port_q;
  logic [1:0]         stage;
  logic [8:0]         step;
  logic [1:0]         span_digit;
  logic [1:0]         read_pending;
  logic [7:0]         read_element;
  logic [7:0]         logical_address;
  logic [7:0]         window_address;
  logic               window_keep;
  logic               band_keep;
  logic [7:0]         write_element;
  logic [7:0]         twiddle_element;
  logic [1:0]         twiddle_input;
  logic [5:0]         twiddle_base;
  logic [7:0]         twiddle_index;
  logic               datapath_clk;
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [15:0] twiddle_i;
  logic signed [15:0] twiddle_q;
  logic signed [15:0] twiddle_sum;
  logic [1:0]         extra_shift;
  logic signed [17:0] operand_i;
  logic signed [17:0] operand_q;
  logic signed [16:0] product_i;
  logic signed [16:0] product_q;
  logic [1:0]         butterfly_phase;
  logic               next_inverse;
  logic [1:0]         next_step_digit;
  logic [1:0]         next_butterfly_phase;
  logic signed [16:0] butterfly_in_i;
  logic signed [16:0] butterfly_in_q;
  logic signed [18:0] butterfly_out_i;
  logic signed [18:0] butterfly_out_q;
  logic signed [15:0] halved_i;
  logic signed [15:0] halved_q;

  // address of butterfly input i: digit span_digit of the group number is i
  function automatic logic [7:0] butterfly_address(logic [5:0] group, logic [1:0] i, logic [1:0] digit);
    case (digit)
      2'd0: butterfly_address = {group, i};
      2'd1: butterfly_address = {group[5:2], i, group[1:0]};
      2'd2: butterfly_address = {group[5:4], i, group[3:0]};
      default: butterfly_address = {i, group};
    endcase
  endfunction

  // busy until the last write, which leaves one cycle after running falls
  assign busy = running || last_stage;

  // Step and stage wrap to zero at the end of every transform, so a start
  // needs to load neither.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      stage <= 2'd0;
      step <= 9'd0;
      inverse_q <= 1'b0;
      odd_port_q <= 1'b0;
    end else if (start && !busy) begin
      running <= 1'b1;
      inverse_q <= inverse;
      odd_port_q <= odd_port;
    end else if (running) begin
      if (step == LAST_STEP) begin
        step <= 9'd0;
        stage <= stage + 2'd1;
        running <= stage != 2'd3;
      end else begin
        step <= step + 9'd1;
      end
    end
  end

  // the inverse spans 64 down to 1, the forward 1 up to 64
  assign span_digit = inverse_q ? ~stage : stage;

  // reads in input order x0 to x3
  assign read_element = step[7:0];
  assign logical_address = butterfly_address(read_element[7:2], read_element[1:0], span_digit);
  assign band_keep = !(inverse_q && stage == 2'd0 && logical_address >= BAND_END);

  ce_window u_window (
    .enable       (!inverse_q && stage == 2'd0),
    .odd_port     (odd_port_q),
    .window_pre   (window_pre),
    .window_post  (window_post),
    .address      (logical_address),
    .read_address (window_address),
    .keep         (window_keep)
  );

  // writes in butterfly output order y0, y2, y1, y3
  assign write_element = step[7:0] - WRITE_LAG;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_address <= 8'd0;
      read_pending <= 2'd0;
      write_enable <= 1'b0;
      write_address <= 8'd0;
      first_stage <= 1'b0;
      last_stage <= 1'b0;
      done <= 1'b0;
    end else begin
      read_enable <= running && !step[8] && window_keep && band_keep;
      read_address <= window_address;
      read_pending <= {read_pending[0], read_enable};
      write_enable <= running && step >= {1'b0, WRITE_LAG};
      write_address <= butterfly_address(write_element[7:2], {write_element[0], write_element[1]}, span_digit);
      first_stage <= running && stage == 2'd0;
      last_stage <= running && stage == 2'd3;
      done <= last_stage && !running;
    end
  end

  // twiddle of inverse outputs and forward inputs, W(i * j * 4^(3 - span_digit))
  assign twiddle_element = step[7:0] - (inverse_q ? INVERSE_TWIDDLE_LAG : FORWARD_TWIDDLE_LAG);
  assign twiddle_input = inverse_q ? {twiddle_element[0], twiddle_element[1]} : twiddle_element[1:0];

  always_comb begin
    case (span_digit)
      2'd0: twiddle_base = 6'd0;
      2'd1: twiddle_base = {twiddle_element[3:2], 4'd0};
      2'd2: twiddle_base = {twiddle_element[5:2], 2'd0};
      default: twiddle_base = twiddle_element[7:2];
    endcase
  end

  assign twiddle_index = (twiddle_input[0] ? {2'b00, twiddle_base} : 8'd0)
                       + (twiddle_input[1] ? {1'b0, twiddle_base, 1'b0} : 8'd0);

  ce_fft_twiddle u_twiddle (
    .clk         (datapath_clk),
    .inverse     (inverse_q),
    .index       (twiddle_index),
    .twiddle_i   (twiddle_i),
    .twiddle_q   (twiddle_q),
    .twiddle_sum (twiddle_sum)
  );

  // datapath clock runs while a transform is in progress
  ce_clock_gate u_datapath_gate (
    .clk         (core_clk),
    .enable      (running),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // read data, zero where the read was skipped
  always_ff @(posedge datapath_clk) begin
    sample_i <= read_pending[1] ? read_data[31:16] : 16'sd0;
    sample_q <= read_pending[1] ? read_data[15:0] : 16'sd0;
  end

  // the inverse twiddles butterfly outputs, the forward butterfly inputs
  assign extra_shift = !inverse_q ? 2'd0 : (stage == 2'd0 ? 2'd2 : 2'd1);
  assign operand_i = inverse_q ? butterfly_out_i[17:0] : 18'(sample_i);
  assign operand_q = inverse_q ? butterfly_out_q[17:0] : 18'(sample_q);

  ce_fft_multiplier u_multiplier (
    .clk         (datapath_clk),
    .extra_shift (extra_shift),
    .operand_i   (operand_i),
    .operand_q   (operand_q),
    .twiddle_i   (twiddle_i),
    .twiddle_q   (twiddle_q),
    .twiddle_sum (twiddle_sum),
    .product_i   (product_i),
    .product_q   (product_q)
  );

  // x0 reaches the butterfly 4 steps after its read in the inverse, 7 in the forward
  assign butterfly_phase = inverse_q ? step[1:0] : step[1:0] + 2'd1;
  assign butterfly_in_i = inverse_q ? 17'(sample_i) : product_i;
  assign butterfly_in_q = inverse_q ? 17'(sample_q) : product_q;

  // The butterfly registers its output selects from the next cycle's phase.
  // The wrap from LAST_STEP to zero also adds one to the low digit of step,
  // because LAST_STEP ends in digit 3.
  assign next_inverse = start && !busy ? inverse : inverse_q;
  assign next_step_digit = step[1:0] + {1'b0, running};
  assign next_butterfly_phase = next_inverse ? next_step_digit : next_step_digit + 2'd1;

  ce_fft_butterfly u_butterfly (
    .clk          (datapath_clk),
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .phase        (butterfly_phase),
    .next_phase   (next_butterfly_phase),
    .next_inverse (next_inverse),
    .sample_i     (butterfly_in_i),
    .sample_q     (butterfly_in_q),
    .result_i     (butterfly_out_i),
    .result_q     (butterfly_out_q)
  );

  // forward outputs rnd(y / 2)
  assign halved_i = 16'((butterfly_out_i + 19'sd1) >>> 1);
  assign halved_q = 16'((butterfly_out_q + 19'sd1) >>> 1);

  // results keep their low 16 bits, which the scaling schedule makes exact
  always_ff @(posedge datapath_clk) begin
    if (inverse_q) begin
      write_data <= {product_i[15:0], product_q[15:0]};
    end else begin
      write_data <= {halved_i, halved_q};
    end
  end

endmodule
