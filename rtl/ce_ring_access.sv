module ce_ring_access (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        ring_rst_raw_n,

  input  logic        access_request,
  input  logic        access_write,
  input  logic [15:0] access_address,
  input  logic [31:0] access_write_data,
  output logic        access_acknowledge,
  output logic        access_error,
  output logic [31:0] access_read_data,

  output logic        reg_request,
  output logic        reg_write,
  output logic [15:0] reg_address,
  output logic [31:0] reg_write_data,
  input  logic        reg_busy,
  input  logic        reg_done,
  input  logic        reg_error,
  input  logic [31:0] reg_read_data
);

  logic request_seen;
  logic ring_reset_seen;
  logic waiting;

  // request and ring reset into the core domain
  ce_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (access_request),
    .q     (request_seen)
  );

  ce_sync u_ring_reset_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (!ring_rst_raw_n),
    .q     (ring_reset_seen)
  );

  wire take = request_seen && !reg_request && !waiting && !access_acknowledge && !reg_busy;

  // A ring reset abandons the handshake here, but an access already issued to
  // the register file runs to its end there, so it is performed whole.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_request <= 1'b0;
      waiting <= 1'b0;
      access_acknowledge <= 1'b0;
    end else if (ring_reset_seen) begin
      reg_request <= 1'b0;
      waiting <= 1'b0;
      access_acknowledge <= 1'b0;
    end else begin
      reg_request <= take;
      if (reg_request) begin
        waiting <= 1'b1;
      end else if (reg_done) begin
        waiting <= 1'b0;
      end
      if (waiting && reg_done) begin
        access_acknowledge <= 1'b1;
      end else if (!request_seen) begin
        access_acknowledge <= 1'b0;
      end
    end
  end

  // fields held by the ring side while its request is up
  always_ff @(posedge core_clk) begin
    if (take) begin
      reg_write <= access_write;
      reg_address <= access_address;
      reg_write_data <= access_write_data;
    end
  end

  assign access_error = reg_error;
  assign access_read_data = reg_read_data;

endmodule
