module ce_antenna_banks (
  input  logic        clk,

  // ingest writes, comb 0 to I0 and comb 1 to I1
  input  logic [1:0]  ingest_write_enable,
  input  logic [7:0]  ingest_write_address,
  input  logic [31:0] ingest_write_data,

  // transform, banks one-hot with I0 in bit 0, I1 in bit 1 and W in bit 2
  input  logic [2:0]  fft_source,
  input  logic [2:0]  fft_destination,
  input  logic        fft_first_stage,
  input  logic        fft_read_enable,
  input  logic [7:0]  fft_read_address,
  output logic [31:0] fft_read_data,
  input  logic        fft_write_enable,
  input  logic [7:0]  fft_write_address,
  input  logic [31:0] fft_write_data,

  // port streams
  input  logic        readback_read_enable,
  input  logic        readback_read_odd,
  input  logic [7:0]  readback_read_address,
  output logic [31:0] read_data_i1,
  output logic [31:0] read_data_w
);

  logic [2:0]  fft_read_bank;
  logic [2:0]  fft_read_bank_first;
  logic [2:0]  fft_read_bank_second;

  logic        i0_write_enable;
  logic [7:0]  i0_write_address;
  logic [31:0] i0_write_data;
  logic        i0_read_enable;
  logic [31:0] i0_read_data;

  logic        i1_write_enable;
  logic [7:0]  i1_write_address;
  logic [31:0] i1_write_data;
  logic        i1_read_enable;
  logic [7:0]  i1_read_address;

  logic        w_write_enable;
  logic        w_read_enable;
  logic [7:0]  w_read_address;

  // the first stage reads the source, later stages the destination
  assign fft_read_bank = fft_first_stage ? fft_source : fft_destination;

  // I0: ingest comb 0, transform
  assign i0_write_enable = ingest_write_enable[0] || (fft_destination[0] && fft_write_enable);
  assign i0_write_address = fft_destination[0] ? fft_write_address : ingest_write_address;
  assign i0_write_data = fft_destination[0] ? fft_write_data : ingest_write_data;
  assign i0_read_enable = fft_read_bank[0] && fft_read_enable;

  ce_ram_2p_256x32 u_ram_i0 (
    .clk           (clk),
    .write_enable  (i0_write_enable),
    .write_address (i0_write_address),
    .write_data    (i0_write_data),
    .read_enable   (i0_read_enable),
    .read_address  (fft_read_address),
    .read_data     (i0_read_data)
  );

  // I1: ingest comb 1, transform, streams of ports 0 and 2
  assign i1_write_enable = ingest_write_enable[1] || (fft_destination[1] && fft_write_enable);
  assign i1_write_address = fft_destination[1] ? fft_write_address : ingest_write_address;
  assign i1_write_data = fft_destination[1] ? fft_write_data : ingest_write_data;
  assign i1_read_enable = (fft_read_bank[1] && fft_read_enable) || (!readback_read_odd && readback_read_enable);
  assign i1_read_address = fft_read_bank[1] ? fft_read_address : readback_read_address;

  ce_ram_2p_256x32 u_ram_i1 (
    .clk           (clk),
    .write_enable  (i1_write_enable),
    .write_address (i1_write_address),
    .write_data    (i1_write_data),
    .read_enable   (i1_read_enable),
    .read_address  (i1_read_address),
    .read_data     (read_data_i1)
  );

  // W: transform, streams of ports 1 and 3
  assign w_write_enable = fft_destination[2] && fft_write_enable;
  assign w_read_enable = (fft_read_bank[2] && fft_read_enable) || (readback_read_odd && readback_read_enable);
  assign w_read_address = fft_read_bank[2] ? fft_read_address : readback_read_address;

  ce_ram_2p_256x32 u_ram_w (
    .clk           (clk),
    .write_enable  (w_write_enable),
    .write_address (fft_write_address),
    .write_data    (fft_write_data),
    .read_enable   (w_read_enable),
    .read_address  (w_read_address),
    .read_data     (read_data_w)
  );

  // read data follows its read by two cycles
  always_ff @(posedge clk) begin
    fft_read_bank_first <= fft_read_bank;
    fft_read_bank_second <= fft_read_bank_first;
  end

  assign fft_read_data = ({32{fft_read_bank_second[0]}} & i0_read_data)
                       | ({32{fft_read_bank_second[1]}} & read_data_i1)
                       | ({32{fft_read_bank_second[2]}} & read_data_w);

endmodule
