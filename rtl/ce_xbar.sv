module ce_xbar (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [3:0]   rd_valid,
  input  logic [127:0] rd_data,
  input  logic [3:0]   rd_last,
  input  logic [1:0]   receive_antenna,
  output logic         receive_last,

  input  logic         fifo_pop,
  output logic         fifo_valid,
  output logic [31:0]  fifo_data
);

  localparam int CREDIT_DEPTH = 16;

  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  fill;
  logic        write;
  logic [31:0] write_data;
  logic [CREDIT_DEPTH-1:0][31:0] entry;

  // stream of the partition that holds the credits
  assign write = rd_valid[receive_antenna];
  assign write_data = rd_data[32 * receive_antenna +: 32];
  assign receive_last = write & rd_last[receive_antenna];

  // credit FIFO, one gated clock per entry
  for (genvar e = 0; e < CREDIT_DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [31:0] entry_data;

    ce_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (write & (write_pointer == 4'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= write_data;
    end

    assign entry[e] = entry_data;
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (fifo_pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      fill <= fill + 5'(write) - 5'(fifo_pop);
    end
  end

  assign fifo_valid = (fill != 5'd0);
  assign fifo_data = entry[read_pointer];

endmodule
