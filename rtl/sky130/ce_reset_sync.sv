module ce_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      stages <= 2'b00;
    else
      stages <= {stages[0], 1'b1};

  // test mode hands the raw reset to the scan controls
  assign sync_rst_n = test_mode ? rst_n : stages[1];

endmodule
