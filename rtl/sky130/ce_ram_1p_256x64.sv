module ce_ram_1p_256x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] macro_read_data;
  logic        read_pending;

  // two macros side by side on their read-write port
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro_low (
    .clk0   (clk),
    .csb0   (!enable),
    .web0   (!write_enable),
    .wmask0 (4'hf),
    .addr0  (address),
    .din0   (write_data[31:0]),
    .dout0  (macro_read_data[31:0]),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  ()
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro_high (
    .clk0   (clk),
    .csb0   (!enable),
    .web0   (!write_enable),
    .wmask0 (4'hf),
    .addr0  (address),
    .din0   (write_data[63:32]),
    .dout0  (macro_read_data[63:32]),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  ()
  );

  // capture at the rising edge after the read
  // The macros drive their outputs after the falling edge and only for a
  // read, so the flops load on a read issued one cycle earlier.
  always_ff @(posedge clk)
    read_pending <= enable && !write_enable;

  always_ff @(posedge clk)
    if (read_pending)
      read_data <= macro_read_data;

endmodule
