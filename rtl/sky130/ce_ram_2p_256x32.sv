module ce_ram_2p_256x32 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] macro_read_data;
  logic        read_pending;

  // port 0 writes, port 1 reads
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (!write_enable),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (!read_enable),
    .addr1  (read_address),
    .dout1  (macro_read_data)
  );

  // capture at the rising edge after the read
  // The macro drives its output after the falling edge and only for a read,
  // so the flop loads on a read issued one cycle earlier and holds otherwise.
  // That matches the registered read of the production kit cycle for cycle.
  always_ff @(posedge clk)
    read_pending <= read_enable;

  always_ff @(posedge clk)
    if (read_pending)
      read_data <= macro_read_data;

  // the macro does not resolve a read and a write of one address
  always_ff @(posedge clk)
    if (write_enable && read_enable)
      assert (write_address != read_address);

endmodule
