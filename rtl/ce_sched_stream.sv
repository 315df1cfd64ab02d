module ce_sched_stream
  import ce_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        serve_ready,
  input  logic [3:0]  serve_port_enable,
  input  logic        serve_table,
  input  logic [1:0]  serve_class,
  input  logic [15:0] stat_port_ready,
  input  logic        interp_load_done,
  input  logic        interp_stream_done,
  input  logic        fifo_pop,
  input  logic        receive_last,

  output logic        serve_done,
  output logic        load_start,
  output logic        load_table,
  output logic [1:0]  load_class,
  output logic [3:0]  rd_request,
  output logic [1:0]  rd_port,
  output logic [3:0]  rd_credit,
  output logic [1:0]  receive_antenna,
  output logic [1:0]  receive_port
);

  localparam int CREDIT_DEPTH = 16;

  typedef enum logic [1:0] {
    SERVE_IDLE,
    SERVE_LOADING,
    SERVE_STREAMING
  } serve_state_t;

  serve_state_t serve_state;
  logic         request_active;
  logic [1:0]   request_port;
  logic [1:0]   request_antenna;
  logic [4:0]   streams_left;
  logic         credit_active;
  logic [1:0]   credit_antenna;
  logic [1:0]   credit_port;
  logic [7:0]   credit_count;
  logic [4:0]   outstanding;
  logic         receive_open;

  logic         issue;
  logic         credit_take;
  logic         next_port_found;
  logic [1:0]   next_port;
  logic [1:0]   first_port;
  logic [2:0]   enabled_ports;

  // lowest enabled port, and the next one above the current port
  always_comb begin
    first_port = 2'd0;
    for (int p = PORTS - 1; p >= 0; p--) begin
      if (serve_port_enable[p]) begin
        first_port = 2'(p);
      end
    end
    next_port_found = 1'b0;
    next_port = 2'd0;
    for (int p = PORTS - 1; p >= 0; p--) begin
      if (serve_port_enable[p] && (2'(p) > request_port)) begin
        next_port_found = 1'b1;
        next_port = 2'(p);
      end
    end
    enabled_ports = 3'(serve_port_enable[0]) + 3'(serve_port_enable[1]) + 3'(serve_port_enable[2]) + 3'(serve_port_enable[3]);
  end

  assign serve_done = (serve_state == SERVE_STREAMING) & interp_stream_done & (streams_left == 5'd1);

  // coefficient load, then the symbol's streams
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      serve_state <= SERVE_IDLE;
      load_start <= 1'b0;
      load_table <= 1'b0;
      load_class <= '0;
      streams_left <= '0;
    end else begin
      load_start <= 1'b0;
      case (serve_state)
        SERVE_IDLE: begin
          if (serve_ready) begin
            serve_state <= SERVE_LOADING;
            load_start <= 1'b1;
            load_table <= serve_table;
            load_class <= serve_class;
          end
        end
        SERVE_LOADING: begin
          if (interp_load_done) begin
            serve_state <= SERVE_STREAMING;
            streams_left <= {enabled_ports, 2'b00};
          end
        end
        default: begin
          if (serve_done) begin
            serve_state <= SERVE_IDLE;
          end
          if (interp_stream_done) begin
            streams_left <= streams_left - 5'd1;
          end
        end
      endcase
    end
  end

  // stream requests in port-major order
  assign issue = request_active & !credit_active & stat_port_ready[{request_antenna, request_port}];

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_active <= 1'b0;
      request_port <= '0;
      request_antenna <= '0;
      rd_request <= '0;
      rd_port <= '0;
    end else begin
      rd_request <= '0;
      if ((serve_state == SERVE_LOADING) & interp_load_done) begin
        request_active <= 1'b1;
        request_port <= first_port;
        request_antenna <= 2'd0;
      end else if (issue) begin
        rd_request[request_antenna] <= 1'b1;
        rd_port <= request_port;
        request_antenna <= request_antenna + 2'd1;
        if (request_antenna == 2'(ANTENNAS - 1)) begin
          request_active <= next_port_found;
          request_port <= next_port;
        end
      end
    end
  end

  // Words of two streams come from different partitions, whose latencies
  // may differ, so a stream's first credit waits until the previous
  // stream's last word has reached the FIFO.
  assign credit_take = credit_active & ((credit_count != 8'd0) | !receive_open) & ((outstanding != 5'(CREDIT_DEPTH)) | fifo_pop);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_active <= 1'b0;
      credit_antenna <= '0;
      credit_port <= '0;
      credit_count <= '0;
      outstanding <= '0;
      receive_open <= 1'b0;
      receive_antenna <= '0;
      receive_port <= '0;
      rd_credit <= '0;
    end else begin
      rd_credit <= '0;
      if (issue) begin
        credit_active <= 1'b1;
        credit_antenna <= request_antenna;
        credit_port <= request_port;
        credit_count <= '0;
      end else if (credit_take) begin
        rd_credit[credit_antenna] <= 1'b1;
        credit_count <= credit_count + 8'd1;
        credit_active <= (credit_count != 8'(COMB_TONES - 1));
      end
      outstanding <= outstanding + 5'(credit_take) - 5'(fifo_pop);
      if (credit_take & (credit_count == 8'd0)) begin
        receive_open <= 1'b1;
        receive_antenna <= credit_antenna;
        receive_port <= credit_port;
      end else if (receive_last) begin
        receive_open <= 1'b0;
      end
    end
  end

endmodule
