module ce_coef_bank
  import ce_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        table_rst_n,

  input  logic        load_start,
  input  logic        load_table,
  input  logic [1:0]  load_class,
  output logic        coef_valid,
  output logic [4:0]  coef_address,
  output logic [63:0] coef_data,
  output logic        interp_load_done,

  input  logic        table_request,
  input  logic        table_write,
  input  logic        table_number,
  input  logic [7:0]  table_address,
  input  logic [63:0] table_write_data,
  output logic        table_ack,
  output logic [63:0] table_read_data
);

  localparam int SET_WORDS = (TAPS + 3) / 4;

  logic             load_active;
  logic             load_bank;
  logic [1:0]       load_class_held;
  logic             load_phase;
  logic [2:0]       load_position;
  logic             load_word;
  logic             load_last;
  logic [4:0]       load_offset;
  logic [1:0]       load_valid_pipe;
  logic [1:0]       load_last_pipe;
  logic [1:0][4:0]  load_offset_pipe;

  logic             ring_start;
  logic [1:0]       ring_pipe;
  logic [1:0]       ring_bank_pipe;

  logic [1:0]       ram_enable;
  logic [1:0]       ram_write_enable;
  logic [1:0][7:0]  ram_address;
  logic [1:0][63:0] ram_read_data;

  // set (phase, position) word w sits at 32 class + 16 phase + 2 position + w
  assign load_offset = {load_phase, load_position, load_word};
  assign load_last = load_phase & (load_position == 3'(TAPS - 1)) & (load_word == 1'(SET_WORDS - 1));

  // The registers that drive the tables' pins take the table reset, whose
  // assertion is synchronized too, so that a core reset changes those pins
  // only at a clock edge and cannot break a table write.
  always_ff @(posedge core_clk) begin
    if (!table_rst_n) begin
      load_active <= 1'b0;
      load_bank <= 1'b0;
      load_class_held <= '0;
      load_phase <= 1'b0;
      load_position <= '0;
      load_word <= 1'b0;
    end else if (load_start) begin
      load_active <= 1'b1;
      load_bank <= load_table;
      load_class_held <= load_class;
      load_phase <= 1'b0;
      load_position <= '0;
      load_word <= 1'b0;
    end else if (load_active) begin
      load_active <= !load_last;
      if (load_word == 1'(SET_WORDS - 1)) begin
        load_word <= 1'b0;
        if (load_position == 3'(TAPS - 1)) begin
          load_position <= '0;
          load_phase <= 1'b1;
        end else begin
          load_position <= load_position + 3'd1;
        end
      end else begin
        load_word <= 1'b1;
      end
    end
  end

  // read data two cycles after the access
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid_pipe <= '0;
      load_last_pipe <= '0;
      load_offset_pipe <= '0;
      interp_load_done <= 1'b0;
    end else begin
      load_valid_pipe <= {load_valid_pipe[0], load_active};
      load_last_pipe <= {load_last_pipe[0], load_active & load_last};
      load_offset_pipe <= {load_offset_pipe[0], load_offset};
      interp_load_done <= load_valid_pipe[1] & load_last_pipe[1];
    end
  end

  assign coef_valid = load_valid_pipe[1];
  assign coef_address = load_offset_pipe[1];
  assign coef_data = ram_read_data[load_bank];

  // ring access, which waits while the load uses its table
  assign ring_start = table_request & !(|ring_pipe) & !(load_active & (load_bank == table_number));

  always_ff @(posedge core_clk) begin
    if (!table_rst_n) begin
      ring_pipe <= '0;
      ring_bank_pipe <= '0;
    end else begin
      ring_pipe <= {ring_pipe[0], ring_start};
      ring_bank_pipe <= {ring_bank_pipe[0], table_number};
    end
  end

  assign table_ack = ring_pipe[1];
  assign table_read_data = ram_read_data[ring_bank_pipe[1]];

  // coefficient tables
  for (genvar t = 0; t < 2; t++) begin : g_table
    assign ram_enable[t] = (load_active & (load_bank == 1'(t))) | (ring_start & (table_number == 1'(t)));
    assign ram_write_enable[t] = ring_start & table_write & (table_number == 1'(t));
    assign ram_address[t] = (load_active & (load_bank == 1'(t))) ? {1'b0, load_class_held, load_offset} : table_address;

    ce_ram_1p_256x64 u_table (
      .clk          (core_clk),
      .enable       (ram_enable[t]),
      .write_enable (ram_write_enable[t]),
      .address      (ram_address[t]),
      .write_data   (table_write_data),
      .read_data    (ram_read_data[t])
    );
  end

endmodule
