module ce_cinit (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        tone_start_pin,
  input  logic [4:0]  tone_slot_pin,
  input  logic [3:0]  tone_symbol_pin,

  input  logic [15:0] n_id,
  input  logic        n_scid,
  input  logic [3:0]  port_enable,
  input  logic [6:0]  window_pre,
  input  logic [7:0]  window_post,
  input  logic [15:0] threshold0,
  input  logic [15:0] threshold1,
  input  logic [15:0] threshold2,
  input  logic        table_select_next,
  input  logic [30:0] gold_x1,
  input  logic [30:0] gold_r2,

  output logic        header_valid,
  output logic [30:0] header_gold_x1,
  output logic [30:0] header_gold_x2,
  output logic [3:0]  header_port_enable,
  output logic [6:0]  header_window_pre,
  output logic [7:0]  header_window_post,
  output logic [15:0] header_threshold0,
  output logic [15:0] header_threshold1,
  output logic [15:0] header_threshold2,
  output logic        header_table_select
);

  logic [3:0]  step;
  logic [8:0]  symbol_count;
  logic [15:0] snapshot_n_id;
  logic        snapshot_n_scid;
  logic [30:0] snapshot_r2;
  logic [13:0] product_low;
  logic [8:0]  product_high;
  logic [30:0] c_init;
  logic [60:0] window_bits;
  logic [7:0]  lane;

  // header snapshot
  always_ff @(posedge core_clk) begin
    if (tone_start_pin) begin
      symbol_count <= {tone_slot_pin, 4'd0} - {3'd0, tone_slot_pin, 1'b0} + {5'd0, tone_symbol_pin} + 9'd1;
      snapshot_n_id <= n_id;
      snapshot_n_scid <= n_scid;
      snapshot_r2 <= gold_r2;
      header_gold_x1 <= gold_x1;
      header_port_enable <= port_enable;
      header_window_pre <= window_pre;
      header_window_post <= window_post;
      header_threshold0 <= threshold0;
      header_threshold1 <= threshold1;
      header_threshold2 <= threshold2;
      header_table_select <= table_select_next;
    end
  end

  // Steps after the snapshot: 1 and 2 form c_init, 3 extends it, 4 to 7 give
  // eight bits of x2 each. A new tone_start_pin restarts the sequence.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      header_valid <= 1'b0;
    end else begin
      header_valid <= step == 4'd7 && !tone_start_pin;
      if (tone_start_pin) begin
        step <= 4'd1;
      end else if (step == 4'd7) begin
        step <= '0;
      end else if (step != 4'd0) begin
        step <= step + 4'd1;
      end
    end
  end

  // c_init = 2^17 ((14 n_s + l + 1)(2 N_ID + 1) mod 2^14) + 2 N_ID + n_SCID
  wire [13:0] id_factor = {snapshot_n_id[12:0], 1'b1};

  always_ff @(posedge core_clk) begin
    if (step == 4'd1) begin
      product_low <= id_factor * {9'd0, symbol_count[4:0]};
      product_high <= id_factor[8:0] * {5'd0, symbol_count[8:5]};
    end
    if (step == 4'd2) begin
      c_init <= {product_low + {product_high, 5'd0}, snapshot_n_id, snapshot_n_scid};
    end
  end

  // x2(0) to x2(60) from c_init, then shifted by eight a step
  function automatic logic [60:0] x2_extension(input logic [30:0] init);
    logic [60:0] bits;
    bits = {30'd0, init};
    for (int n = 0; n < 30; n++) begin
      bits[n + 31] = bits[n + 3] ^ bits[n + 2] ^ bits[n + 1] ^ bits[n];
    end
    return bits;
  endfunction

  always_ff @(posedge core_clk) begin
    if (step == 4'd3) begin
      window_bits <= x2_extension(c_init);
    end else begin
      window_bits <= {8'd0, window_bits[60:8]};
    end
  end

  // x2(N + i) = parity of r2 and x2(i) to x2(i + 30)
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      lane[j] = ^(snapshot_r2 & window_bits[j +: 31]);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 31; i++) begin
      if (step == 4'(4 + i / 8)) begin
        header_gold_x2[i] <= lane[i % 8];
      end
    end
  end

endmodule
