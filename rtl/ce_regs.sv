module ce_regs (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        table_rst_n,

  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic        reg_busy,
  output logic        reg_done,
  output logic        reg_error,
  output logic [31:0] reg_read_data,

  output logic        table_request,
  output logic        table_write,
  output logic        table_number,
  output logic [7:0]  table_address,
  output logic [63:0] table_write_data,
  input  logic        table_ack,
  input  logic [63:0] table_read_data,

  input  logic        header_snapshot,
  input  logic        event_overrun,
  input  logic        event_discard,
  input  logic        event_lead,
  input  logic        event_stray,
  input  logic        event_accepted,
  input  logic        event_dropped,
  input  logic        event_class_valid,
  input  logic [1:0]  class_index,
  input  logic [1:0]  table_in_use,

  output logic [15:0] n_id,
  output logic        n_scid,
  output logic [3:0]  port_enable,
  output logic [6:0]  window_pre,
  output logic [7:0]  window_post,
  output logic [15:0] threshold0,
  output logic [15:0] threshold1,
  output logic [15:0] threshold2,
  output logic        table_select_next,
  output logic [30:0] gold_x1,
  output logic [30:0] gold_r2
);

  localparam logic [31:0] BLOCK_ID = 32'h5CE0_0001;

  localparam logic [3:0] ADDRESS_ID = 4'h0;
  localparam logic [3:0] ADDRESS_DMRS_ID = 4'h1;
  localparam logic [3:0] ADDRESS_CRB_OFFSET = 4'h2;
  localparam logic [3:0] ADDRESS_PORT_ENABLE = 4'h3;
  localparam logic [3:0] ADDRESS_WINDOW = 4'h4;
  localparam logic [3:0] ADDRESS_THRESHOLD0 = 4'h5;
  localparam logic [3:0] ADDRESS_THRESHOLD1 = 4'h6;
  localparam logic [3:0] ADDRESS_THRESHOLD2 = 4'h7;
  localparam logic [3:0] ADDRESS_TABLE_CONTROL = 4'h8;
  localparam logic [3:0] ADDRESS_STATUS = 4'h9;
  localparam logic [3:0] ADDRESS_CLASS = 4'hA;
  localparam logic [3:0] ADDRESS_TABLE_HIGH = 4'hB;
  localparam logic [3:0] ADDRESS_SYMBOLS = 4'hC;

  logic [8:0]  crb_offset;
  logic        swap_pending;
  logic [3:0]  status;
  logic [1:0]  class_last;
  logic        class_decided;
  logic [31:0] table_high;
  logic [15:0] symbols_accepted;
  logic [15:0] symbols_dropped;
  logic        table_wait;
  logic        jump_wait;
  logic        jump_done;

  // address decode
  wire register_space = reg_address[15:4] == 12'h000 && reg_address[3:0] <= ADDRESS_SYMBOLS;
  wire table_space = reg_address[15:9] == 7'b0001_000;
  wire table_refused = reg_write && table_in_use[reg_address[8]];
  wire window_bad = {2'b0, reg_write_data[6:0]} + {1'b0, reg_write_data[15:8]} > 9'd128 || reg_write_data[15:8] == 8'd0;

  wire write_access = reg_request && reg_write && register_space;
  wire write_dmrs_id = write_access && reg_address[3:0] == ADDRESS_DMRS_ID;
  wire write_crb_offset = write_access && reg_address[3:0] == ADDRESS_CRB_OFFSET;
  wire write_port_enable = write_access && reg_address[3:0] == ADDRESS_PORT_ENABLE;
  wire write_window = write_access && reg_address[3:0] == ADDRESS_WINDOW && !window_bad;
  wire write_threshold0 = write_access && reg_address[3:0] == ADDRESS_THRESHOLD0;
  wire write_threshold1 = write_access && reg_address[3:0] == ADDRESS_THRESHOLD1;
  wire write_threshold2 = write_access && reg_address[3:0] == ADDRESS_THRESHOLD2;
  wire write_table_control = write_access && reg_address[3:0] == ADDRESS_TABLE_CONTROL;
  wire write_status = write_access && reg_address[3:0] == ADDRESS_STATUS;
  wire write_table_high = write_access && reg_address[3:0] == ADDRESS_TABLE_HIGH;
  wire swap_request = write_table_control && reg_write_data[8];
  wire table_start = reg_request && table_space && !table_refused;

  // read multiplexer
  logic [31:0] register_value;

  always_comb begin
    case (reg_address[3:0])
      ADDRESS_ID: register_value = BLOCK_ID;
      ADDRESS_DMRS_ID: register_value = {15'd0, n_scid, n_id};
      ADDRESS_CRB_OFFSET: register_value = {23'd0, crb_offset};
      ADDRESS_PORT_ENABLE: register_value = {28'd0, port_enable};
      ADDRESS_WINDOW: register_value = {16'd0, window_post, 1'b0, window_pre};
      ADDRESS_THRESHOLD0: register_value = {16'd0, threshold0};
      ADDRESS_THRESHOLD1: register_value = {16'd0, threshold1};
      ADDRESS_THRESHOLD2: register_value = {16'd0, threshold2};
      ADDRESS_TABLE_CONTROL: register_value = {28'd0, table_in_use, swap_pending, table_select_next};
      ADDRESS_STATUS: register_value = {28'd0, status};
      ADDRESS_CLASS: register_value = {23'd0, class_decided, 6'd0, class_last};
      ADDRESS_TABLE_HIGH: register_value = table_high;
      default: register_value = {symbols_dropped, symbols_accepted};
    endcase
  end

  // access sequencing
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_done <= 1'b0;
      jump_wait <= 1'b0;
    end else begin
      reg_done <= (reg_request && !table_start && !write_crb_offset) || (table_wait && table_ack) || (jump_wait && jump_done);
      if (write_crb_offset) begin
        jump_wait <= 1'b1;
      end else if (jump_done) begin
        jump_wait <= 1'b0;
      end
    end
  end

  // table access, cleared by the table reset like the registers of the
  // coefficient bank that drive the tables' pins
  always_ff @(posedge core_clk) begin
    if (!table_rst_n) begin
      table_wait <= 1'b0;
    end else if (table_start) begin
      table_wait <= 1'b1;
    end else if (table_ack) begin
      table_wait <= 1'b0;
    end
  end

  assign reg_busy = table_wait || jump_wait || reg_done;
  assign table_request = table_wait;

  // The response holds until the next access starts and has no reset, so
  // that a core reset cannot change data that the ring side is still taking.
  always_ff @(posedge core_clk) begin
    if (reg_request) begin
      reg_error <= !(register_space || table_space) || (table_space && table_refused) || (write_access && reg_address[3:0] == ADDRESS_WINDOW && window_bad);
      reg_read_data <= (reg_write || !register_space) ? 32'd0 : register_value;
    end else if (table_wait && table_ack && !reg_write) begin
      reg_read_data <= table_read_data[31:0];
    end
  end

  // coefficient table access
  assign table_write = reg_write;
  assign table_number = reg_address[8];
  assign table_address = reg_address[7:0];
  assign table_write_data = {table_high, reg_write_data};

  // configuration registers
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      n_id <= '0;
      n_scid <= 1'b0;
      crb_offset <= '0;
      port_enable <= 4'hF;
      window_pre <= 7'd8;
      window_post <= 8'd64;
      threshold0 <= '0;
      threshold1 <= '0;
      threshold2 <= '0;
    end else begin
      if (write_dmrs_id) begin
        n_id <= reg_write_data[15:0];
        n_scid <= reg_write_data[16];
      end
      if (write_crb_offset) begin
        crb_offset <= reg_write_data[8:0];
      end
      if (write_port_enable) begin
        port_enable <= reg_write_data[3:0];
      end
      if (write_window) begin
        window_pre <= reg_write_data[6:0];
        window_post <= reg_write_data[15:8];
      end
      if (write_threshold0) begin
        threshold0 <= reg_write_data[15:0];
      end
      if (write_threshold1) begin
        threshold1 <= reg_write_data[15:0];
      end
      if (write_threshold2) begin
        threshold2 <= reg_write_data[15:0];
      end
    end
  end

  // upper half of a table word, which drives the tables' data pins
  always_ff @(posedge core_clk) begin
    if (!table_rst_n) begin
      table_high <= '0;
    end else if (write_table_high) begin
      table_high <= reg_write_data;
    end else if (table_wait && table_ack && !reg_write) begin
      table_high <= table_read_data[63:32];
    end
  end

  // Two swaps before a header cancel. A swap in the cycle of the header
  // snapshot is not in that snapshot, so it stays pending.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_select_next <= 1'b0;
      swap_pending <= 1'b0;
    end else begin
      table_select_next <= table_select_next ^ swap_request;
      swap_pending <= header_snapshot ? swap_request : swap_pending ^ swap_request;
    end
  end

  // sticky flags, an event wins over a clear in the same cycle
  wire [3:0] status_events = {event_stray, event_lead, event_discard, event_overrun};
  wire [3:0] status_clear = write_status ? reg_write_data[3:0] : 4'd0;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_events;
    end
  end

  // class and symbol counters
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      class_last <= '0;
      class_decided <= 1'b0;
      symbols_accepted <= '0;
      symbols_dropped <= '0;
    end else begin
      if (event_class_valid) begin
        class_last <= class_index;
        class_decided <= 1'b1;
      end
      if (event_accepted) begin
        symbols_accepted <= symbols_accepted + 16'd1;
      end
      if (event_dropped) begin
        symbols_dropped <= symbols_dropped + 16'd1;
      end
    end
  end

  // Gold sequence jump for the carrier offset
  ce_regs_jump u_jump (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .start      (write_crb_offset),
    .crb_offset (reg_write_data[8:0]),
    .done       (jump_done),
    .gold_x1    (gold_x1),
    .gold_r2    (gold_r2)
  );

endmodule
