module ce_out (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic [1:0]  in_antenna,
  input  logic [1:0]  in_port,
  input  logic        in_last,
  output logic        in_ready,

  output logic        est_valid,
  output logic [63:0] est_data,
  output logic [1:0]  est_antenna,
  output logic [1:0]  est_port,
  output logic [7:0]  est_index,
  output logic        est_last,
  input  logic        est_ready
);

  logic        skid_valid;
  logic [63:0] skid_data;
  logic [1:0]  skid_antenna;
  logic [1:0]  skid_port;
  logic        skid_last;
  logic        push;
  logic        output_free;

  // ready to the interpolator comes straight from a flop
  assign in_ready = !skid_valid;
  assign push = in_valid & in_ready;
  assign output_free = !est_valid | est_ready;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      est_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      est_valid <= skid_valid | push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (output_free) begin
      if (skid_valid) begin
        est_data <= skid_data;
      end else if (push) begin
        est_data <= in_data;
      end
    end else if (push) begin
      skid_data <= in_data;
      skid_antenna <= in_antenna;
      skid_port <= in_port;
      skid_last <= in_last;
    end
  end

  // stream tags, known from reset
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      est_antenna <= '0;
      est_port <= '0;
      est_last <= 1'b0;
    end else if (output_free) begin
      if (skid_valid) begin
        est_antenna <= skid_antenna;
        est_port <= skid_port;
        est_last <= skid_last;
      end else if (push) begin
        est_antenna <= in_antenna;
        est_port <= in_port;
        est_last <= in_last;
      end
    end
  end

  // index of the word on the port
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      est_index <= '0;
    end else if (est_valid & est_ready) begin
      est_index <= est_last ? 8'd0 : est_index + 8'd1;
    end
  end

endmodule
