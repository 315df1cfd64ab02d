module ce_ring_link #(
  parameter int unsigned NODE_ID = 1
) (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        core_rst_raw_n,
  input  logic        test_mode,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  output logic        access_request,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_acknowledge,
  input  logic        access_error,
  input  logic [31:0] access_read_data
);

  localparam logic [3:0] NODE = 4'(NODE_ID);
  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_ERROR = 2'd3;

  logic       valid_previous;
  logic       forwarding;
  logic       receiving;
  logic [2:0] flit_count;
  logic       request_write;
  logic [3:0] request_source;
  logic       access_pending;
  logic       response_pending;
  logic       response_error;
  logic [31:0] response_data;
  logic [1:0] send_step;
  logic       core_rst_ring_n;
  logic [3:0] core_release;
  logic       core_waiting;
  logic       acknowledge_seen;

  // The error window after a core reset lasts eight ring cycles: two in the
  // reset synchronizer, four here and two in the synchronizer below. A ring
  // reset leaves this count alone, so that after both resets the window
  // still follows the core release.
  ce_reset_sync u_core_reset_sync (
    .clk        (ring_clk),
    .rst_n      (core_rst_raw_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_ring_n)
  );

  always_ff @(posedge ring_clk or negedge core_rst_ring_n) begin
    if (!core_rst_ring_n) begin
      core_release <= '0;
    end else begin
      core_release <= {core_release[2:0], 1'b1};
    end
  end

  // the window's start is asynchronous to the node, so it is synchronized
  ce_sync u_core_waiting_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (!core_release[3]),
    .q     (core_waiting)
  );

  wire core_ready = !core_waiting;

  // acknowledge from the core side
  ce_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (access_acknowledge),
    .q     (acknowledge_seen)
  );

  // A packet starts after an idle cycle. This flop also samples during reset, so
  // that a header in the first cycle after the release is recognized and the
  // rest of a packet that was arriving then is not.
  always_ff @(posedge ring_clk) begin
    valid_previous <= ring_in_valid;
  end

  wire header = ring_in_valid && !valid_previous;
  wire header_for_node = ring_in_data[15:12] == NODE;
  wire header_request = !ring_in_data[7];

  // packet decisions
  wire node_busy = receiving || access_pending || access_request || response_pending || send_step != 2'd0;
  wire take = header && header_for_node && header_request && !node_busy;
  wire output_continues = ring_in_valid && !header && forwarding;
  wire response_start = response_pending && !output_continues;
  wire responding = response_start || send_step != 2'd0;
  wire forward = ring_in_valid && (header ? !header_for_node && !responding : forwarding);
  wire packet_end = receiving && !ring_in_valid;
  wire well_formed = request_write ? flit_count == 3'd4 : flit_count == 3'd2;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      forwarding <= 1'b0;
    end else begin
      forwarding <= forward;
    end
  end

  // request reception
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      receiving <= 1'b0;
      flit_count <= '0;
      request_write <= 1'b0;
      request_source <= '0;
    end else if (take) begin
      receiving <= 1'b1;
      flit_count <= 3'd1;
      request_write <= ring_in_data[6];
      request_source <= ring_in_data[11:8];
    end else if (packet_end) begin
      receiving <= 1'b0;
    end else if (receiving && flit_count != 3'd7) begin
      flit_count <= flit_count + 3'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (receiving && ring_in_valid) begin
      case (flit_count)
        3'd1: access_address <= ring_in_data;
        3'd2: access_write_data[31:16] <= ring_in_data;
        3'd3: access_write_data[15:0] <= ring_in_data;
        default: ;
      endcase
    end
  end

  assign access_write = request_write;

  // handshake and response
  wire access_abort = (access_pending || access_request) && !core_ready;
  wire access_done = access_request && acknowledge_seen && core_ready;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      access_request <= 1'b0;
      response_pending <= 1'b0;
      response_error <= 1'b0;
    end else if (packet_end && well_formed && core_ready) begin
      access_pending <= 1'b1;
    end else if (packet_end || access_abort) begin
      access_pending <= 1'b0;
      access_request <= 1'b0;
      response_pending <= 1'b1;
      response_error <= 1'b1;
    end else if (access_pending && !acknowledge_seen) begin
      access_pending <= 1'b0;
      access_request <= 1'b1;
    end else if (access_done) begin
      access_request <= 1'b0;
      response_pending <= 1'b1;
      response_error <= access_error;
    end else if (response_start) begin
      response_pending <= 1'b0;
    end
  end

  // Read data is held by the core side from acknowledge until its next access,
  // so it is taken in the cycle in which the synchronized acknowledge is seen.
  always_ff @(posedge ring_clk) begin
    if (packet_end) begin
      response_data <= '0;
    end else if (access_done) begin
      response_data <= access_read_data;
    end
  end

  // ring output
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      send_step <= '0;
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else if (response_start) begin
      send_step <= 2'd1;
      ring_out_valid <= 1'b1;
      ring_out_data <= {request_source, NODE, response_error ? KIND_ERROR : KIND_RESPONSE, 6'd0};
    end else if (send_step == 2'd1) begin
      send_step <= 2'd2;
      ring_out_data <= response_data[31:16];
    end else if (send_step == 2'd2) begin
      send_step <= 2'd0;
      ring_out_data <= response_data[15:0];
    end else begin
      ring_out_valid <= forward;
      ring_out_data <= ring_in_data;
    end
  end

endmodule
