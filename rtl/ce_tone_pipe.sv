module ce_tone_pipe (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic [3:0]  tone_valid,
  input  logic [95:0] tone_data,
  input  logic        tone_start,
  input  logic [4:0]  tone_slot,
  input  logic [3:0]  tone_symbol,

  output logic        tone_start_pin,
  output logic [4:0]  tone_slot_pin,
  output logic [3:0]  tone_symbol_pin,
  output logic [3:0]  tone_seen,

  output logic [3:0]  partition_tone_valid,
  output logic [95:0] partition_tone_data
);

  logic [95:0] pin_data;

  // stage P at the pins
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_seen <= '0;
      tone_start_pin <= 1'b0;
    end else begin
      tone_seen <= tone_valid;
      tone_start_pin <= tone_start;
    end
  end

  always_ff @(posedge core_clk) begin
    pin_data <= tone_data;
    tone_slot_pin <= tone_slot;
    tone_symbol_pin <= tone_symbol;
  end

  // stage N, one register group beside each partition
  for (genvar a = 0; a < 4; a++) begin : g_near
    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        partition_tone_valid[a] <= 1'b0;
      end else begin
        partition_tone_valid[a] <= tone_seen[a];
      end
    end

    always_ff @(posedge core_clk) begin
      partition_tone_data[24 * a +: 24] <= pin_data[24 * a +: 24];
    end
  end

endmodule
