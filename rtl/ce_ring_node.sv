module ce_ring_node #(
  parameter int unsigned NODE_ID = 1
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_rst_raw_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_rst_raw_n,
  input  logic        test_mode,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  output logic        reg_request,
  output logic        reg_write,
  output logic [15:0] reg_address,
  output logic [31:0] reg_write_data,
  input  logic        reg_busy,
  input  logic        reg_done,
  input  logic        reg_error,
  input  logic [31:0] reg_read_data
);

  logic        access_request;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_write_data;
  logic        access_acknowledge;
  logic        access_error;
  logic [31:0] access_read_data;

  // ring_clk side
  ce_ring_link #(
    .NODE_ID (NODE_ID)
  ) u_link (
    .ring_clk           (ring_clk),
    .rst_n              (ring_rst_n),
    .core_rst_raw_n     (core_rst_raw_n),
    .test_mode          (test_mode),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_error       (access_error),
    .access_read_data   (access_read_data)
  );

  // core_clk side
  ce_ring_access u_access (
    .core_clk           (core_clk),
    .rst_n              (core_rst_n),
    .ring_rst_raw_n     (ring_rst_raw_n),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_error       (access_error),
    .access_read_data   (access_read_data),
    .reg_request        (reg_request),
    .reg_write          (reg_write),
    .reg_address        (reg_address),
    .reg_write_data     (reg_write_data),
    .reg_busy           (reg_busy),
    .reg_done           (reg_done),
    .reg_error          (reg_error),
    .reg_read_data      (reg_read_data)
  );

endmodule
