`timescale 1ns/1ps

module shuksan_ce_xcheck;

  reg core_clk = 1'b0;
  reg ring_clk = 1'b0;
  reg core_rst_n = 1'b1;
  reg ring_rst_n = 1'b1;
  reg tone_start = 1'b0;
  reg [3:0] tone_valid = 4'b0;
  reg [23:0] tone_data = 24'h0;
  reg ring_in_valid = 1'b0;
  reg [15:0] ring_in_data = 16'h0;

  wire est_valid;
  wire [63:0] est_data;
  wire [1:0] est_antenna;
  wire [1:0] est_port;
  wire [7:0] est_index;
  wire est_last;
  wire ring_out_valid;
  wire [15:0] ring_out_data;
  wire [23:0] scan_out;

  reg checking = 1'b0;
  integer unknowns = 0;
  integer responses = 0;

  shuksan_ce dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .tone0_valid(tone_valid[0]),
    .tone0_data(tone_data),
    .tone1_valid(tone_valid[1]),
    .tone1_data(tone_data),
    .tone2_valid(tone_valid[2]),
    .tone2_data(tone_data),
    .tone3_valid(tone_valid[3]),
    .tone3_data(tone_data),
    .tone_start(tone_start),
    .tone_slot(5'd3),
    .tone_symbol(4'd2),
    .est_valid(est_valid),
    .est_ready(1'b1),
    .est_data(est_data),
    .est_antenna(est_antenna),
    .est_port(est_port),
    .est_index(est_index),
    .est_last(est_last),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(24'h0),
    .scan_out(scan_out)
  );

  always #3.571 core_clk = ~core_clk;

  initial begin
    #7.3;
    forever #20.0 ring_clk = ~ring_clk;
  end

  // control outputs at every edge of their clock once reset has acted
  always @(posedge core_clk)
    if (checking && ((est_valid !== 1'b0 && est_valid !== 1'b1) || (est_last !== 1'b0 && est_last !== 1'b1))) begin
      unknowns = unknowns + 1;
      if (unknowns <= 10)
        $display("unknown at %0.3f ns: est_valid %b est_last %b", $realtime, est_valid, est_last);
    end

  always @(posedge ring_clk) begin
    if (checking && ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
      unknowns = unknowns + 1;
      if (unknowns <= 10)
        $display("unknown at %0.3f ns: ring_out_valid %b", $realtime, ring_out_valid);
    end
    if (ring_out_valid === 1'b1)
      responses = responses + 1;
  end

  task ring_flit(input [15:0] flit);
    begin
      @(posedge ring_clk);
      #1.0;
      ring_in_valid = 1'b1;
      ring_in_data = flit;
    end
  endtask

  task ring_idle;
    begin
      @(posedge ring_clk);
      #1.0;
      ring_in_valid = 1'b0;
    end
  endtask

  initial begin
    #10.0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #1.0;
    checking = 1'b1;
    #200.0;
    ring_rst_n = 1'b1;
    #17.0;
    core_rst_n = 1'b1;
    repeat (12)
      @(posedge ring_clk);

    // a read of ID, a packet for another node and a header with tones
    ring_flit(16'h1000);
    ring_flit(16'h0000);
    ring_idle;
    repeat (20)
      @(posedge ring_clk);
    ring_flit(16'h3200);
    ring_flit(16'h0004);
    ring_idle;
    @(posedge core_clk);
    #0.5;
    tone_start = 1'b1;
    @(posedge core_clk);
    #0.5;
    tone_start = 1'b0;
    repeat (20)
      @(posedge core_clk);
    repeat (40) begin
      @(posedge core_clk);
      #0.5;
      tone_valid = 4'hF;
      tone_data = tone_data + 24'h123456;
    end
    @(posedge core_clk);
    #0.5;
    tone_valid = 4'h0;
    repeat (2000)
      @(posedge core_clk);

    if (responses < 5)
      $display("the ring gave %0d output flits, at least 5 expected", responses);
    if (unknowns == 0 && responses >= 5)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d unknown samples", unknowns);
    $finish(0);
  end

endmodule
