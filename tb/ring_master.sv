`timescale 1ns/1ps

module ring_master #(
  parameter int NODE = 1
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [15:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [15:0] ring_out_data
);

  localparam int KIND_READ = 0;
  localparam int KIND_WRITE = 1;
  localparam int KIND_RESPONSE = 2;
  localparam int KIND_ERROR = 3;

  localparam int RESULT_FULL = 0;
  localparam int RESULT_TRUNCATED = 1;
  localparam int RESULT_NONE = 2;
  localparam int RESULT_MALFORMED = 3;

  // inputs change this long after the edge, never at it
  localparam real DRIVE_DELAY = 1.0;

  int errors = 0;
  int accesses = 0;
  int passed_flits = 0;
  int response_cycles_max = 0;
  longint ring_cycle = 0;
  bit armed = 0;
  bit busy = 0;
  int last_source = 0;
  int resets_seen = 0;

  // ring edge after which the last packet's first flit was driven
  int packets_sent = 0;
  real packet_edge = 0.0;

  // a packet marked here must not come out of the node
  logic ring_in_mark = 1'b0;

  // node packets seen on ring_out, flattened
  logic [15:0] received_flits[$];
  int received_lengths[$];
  longint received_first_cycle[$];

  // input as the node samples it
  logic last_in_valid = 1'b0;
  bit in_packet_live = 0;
  bit in_packet_pass = 0;
  bit in_packet_marked = 0;
  int live_edges = 0;
  bit expect_pass = 0;
  logic [15:0] expect_pass_data = '0;
  longint request_end_cycle = 0;

  // node output under assembly
  logic [15:0] out_flits[$];
  longint out_first_cycle = 0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  function automatic void error(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR ring %0d: %s", ring_cycle, message);
  endfunction

  function automatic void close_output();
    if (out_flits.size() != 0) begin
      foreach (out_flits[i])
        received_flits.push_back(out_flits[i]);
      received_lengths.push_back(out_flits.size());
      received_first_cycle.push_back(out_first_cycle);
      out_flits.delete();
    end
  endfunction

  // reset cuts a packet on the way out and cancels forwarding
  always @(negedge ring_rst_n) begin
    resets_seen++;
    close_output();
    expect_pass = 0;
    in_packet_live = 0;
    live_edges = 0;
  end

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (!ring_rst_n) begin
      if (armed && ring_out_valid)
        error("ring_out_valid high while ring_rst_n is asserted");
      close_output();
      expect_pass = 0;
      in_packet_live = 0;
      live_edges = 0;
      last_in_valid = ring_in_valid;
    end else begin

      // output side
      if (expect_pass) begin
        if (!ring_out_valid || ring_out_data !== expect_pass_data)
          error($sformatf("passing flit %h expected, ring_out valid %b data %h",
                          expect_pass_data, ring_out_valid, ring_out_data));
        else
          passed_flits++;
        close_output();
      end else if (ring_out_valid) begin
        if (out_flits.size() == 0) begin
          out_first_cycle = ring_cycle;
          if (ring_cycle - request_end_cycle > response_cycles_max)
            response_cycles_max = int'(ring_cycle - request_end_cycle);
        end
        out_flits.push_back(ring_out_data);
      end else begin
        close_output();
      end

      // input side, taken by the node from the third edge after the raw release
      expect_pass = 0;
      if (ring_in_valid) begin
        if (!last_in_valid) begin
          in_packet_live = live_edges >= 2;
          in_packet_pass = ring_in_data[15:12] != NODE[3:0];
          in_packet_marked = ring_in_mark;
        end else if (live_edges < 2) begin
          in_packet_live = 0;
        end
        if (in_packet_live && in_packet_pass && !in_packet_marked) begin
          expect_pass = 1;
          expect_pass_data = ring_in_data;
        end
        if (in_packet_live && !in_packet_pass)
          request_end_cycle = ring_cycle;
      end
      last_in_valid = ring_in_valid;
      live_edges++;
    end
  end

  task automatic acquire();
    while (busy)
      @(posedge ring_clk);
    busy = 1;
  endtask

  task automatic release_bus();
    busy = 0;
  endtask

  // flits on consecutive cycles from the next edge, then one idle cycle
  task automatic send(input logic [15:0] flits[$], input bit mark);
    foreach (flits[i]) begin
      @(posedge ring_clk);
      if (i == 0) begin
        packet_edge = $realtime;
        packets_sent++;
      end
      #(DRIVE_DELAY);
      ring_in_valid = 1'b1;
      ring_in_data = flits[i];
      ring_in_mark = mark;
    end
    @(posedge ring_clk);
    #(DRIVE_DELAY);
    ring_in_valid = 1'b0;
    ring_in_data = 16'($urandom);
    ring_in_mark = 1'b0;
  endtask

  task automatic send_packet(input logic [15:0] flits[$], input bit mark);
    acquire();
    send(flits, mark);
    release_bus();
  endtask

  function automatic logic [15:0] header(input int destination, input int source, input int kind);
    return {destination[3:0], source[3:0], kind[1:0], 6'b0};
  endfunction

  // a source other than this node and the previous source, so late responses stand out
  function automatic int pick_source();
    int source;
    do
      source = $urandom % 16;
    while (source == NODE || source == last_source);
    last_source = source;
    return source;
  endfunction

  task automatic check_unsolicited();
    while (received_lengths.size() != 0) begin
      int length = received_lengths.pop_front();
      error($sformatf("unsolicited packet of %0d flits from the node, header %h",
                      length, received_flits[0]));
      repeat (length)
        void'(received_flits.pop_front());
      void'(received_first_cycle.pop_front());
    end
  endtask

  // waits for one node packet, or until the release of a ring reset that came meanwhile
  task automatic wait_response(input int source, input int timeout_cycles, input int resets_before,
                               output int result, output int kind, output logic [31:0] data);
    int waited = 0;
    bit reset_seen = 0;
    result = RESULT_NONE;
    kind = -1;
    data = '0;
    while (received_lengths.size() == 0) begin
      if (!ring_rst_n || resets_seen != resets_before)
        reset_seen = 1;
      if (reset_seen && ring_rst_n)
        break;
      if (!reset_seen && waited >= timeout_cycles)
        break;
      @(posedge ring_clk);
      waited++;
    end
    if (received_lengths.size() != 0) begin
      logic [15:0] flits[$];
      int length = received_lengths.pop_front();
      void'(received_first_cycle.pop_front());
      repeat (length)
        flits.push_back(received_flits.pop_front());
      if (length < 3 && (reset_seen || !ring_rst_n || resets_seen != resets_before)) begin
        result = RESULT_TRUNCATED;
      end else if (length != 3 || flits[0][15:12] != source[3:0] || flits[0][11:8] != NODE[3:0]
                   || flits[0][7:6] < KIND_RESPONSE || flits[0][5:0] != 6'b0) begin
        result = RESULT_MALFORMED;
        error($sformatf("malformed response of %0d flits, header %h, to source %0d",
                        length, flits[0], source));
      end else begin
        result = RESULT_FULL;
        kind = flits[0][7:6];
        data = {flits[1], flits[2]};
        if (kind == KIND_ERROR && data != '0)
          error($sformatf("error response with data %h", data));
      end
    end
  endtask

  // one register access with the response it got
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        input int timeout_cycles,
                        output int result, output int kind, output logic [31:0] response_data);
    logic [15:0] flits[$];
    int source;
    int resets_before;
    acquire();
    check_unsolicited();
    resets_before = resets_seen;
    source = pick_source();
    flits.push_back(header(NODE, source, write ? KIND_WRITE : KIND_READ));
    flits.push_back(address);
    if (write) begin
      flits.push_back(data[31:16]);
      flits.push_back(data[15:0]);
    end
    send(flits, 0);
    wait_response(source, timeout_cycles, resets_before, result, kind, response_data);
    if (result == RESULT_FULL && write && kind == KIND_RESPONSE && response_data != '0)
      error($sformatf("write response with data %h", response_data));
    accesses++;
    release_bus();
  endtask

  // a flit for another node arrives while the response leaves, and must be dropped
  task automatic read_with_collision(input logic [15:0] address, input int other_node,
                                     output int result, output int kind, output logic [31:0] response_data);
    logic [15:0] flits[$];
    int source;
    int resets_before;
    acquire();
    check_unsolicited();
    resets_before = resets_seen;
    source = pick_source();
    flits.push_back(header(NODE, source, KIND_READ));
    flits.push_back(address);
    send(flits, 0);
    while (!ring_out_valid)
      @(posedge ring_clk);
    #(DRIVE_DELAY);
    ring_in_valid = 1'b1;
    ring_in_data = header(other_node, source, KIND_READ);
    ring_in_mark = 1'b1;
    @(posedge ring_clk);
    #(DRIVE_DELAY);
    ring_in_valid = 1'b0;
    ring_in_mark = 1'b0;
    wait_response(source, 60, resets_before, result, kind, response_data);
    accesses++;
    release_bus();
  endtask

  // a request of any shape, answered or not
  task automatic raw_request(input logic [15:0] flits[$], input int source, input int timeout_cycles,
                             output int result, output int kind, output logic [31:0] response_data);
    int resets_before;
    acquire();
    check_unsolicited();
    resets_before = resets_seen;
    send(flits, 0);
    wait_response(source, timeout_cycles, resets_before, result, kind, response_data);
    accesses++;
    release_bus();
  endtask

endmodule
