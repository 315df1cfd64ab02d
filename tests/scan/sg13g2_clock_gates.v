// Yosys's read_liberty leaves out the kit's clock gates, because their latch
// is given as a statetable. These follow that table: the enable latch is
// open while CLK is low, and GCLK is CLK and the latched enable.

module sg13g2_lgcp_1 (CLK, GATE, GCLK);
  input CLK;
  input GATE;
  output GCLK;
  reg enable;

  always @(CLK or GATE)
    if (!CLK)
      enable <= GATE;

  assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1 (CLK, GATE, SCE, GCLK);
  input CLK;
  input GATE;
  input SCE;
  output GCLK;
  reg enable;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable <= GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
