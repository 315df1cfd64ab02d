// Yosys's read_liberty leaves out the kit's clock gates, because their latch
// is given as a statetable. These follow that table: the enable latch is
// open while CLK is low, and GCLK is CLK and the latched enable.

module sky130_fd_sc_hd__dlclkp_1 (CLK, GATE, GCLK);
  input CLK;
  input GATE;
  output GCLK;
  reg enable;

  always @(CLK or GATE)
    if (!CLK)
      enable <= GATE;

  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__dlclkp_2 (CLK, GATE, GCLK);
  input CLK;
  input GATE;
  output GCLK;
  reg enable;

  always @(CLK or GATE)
    if (!CLK)
      enable <= GATE;

  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__dlclkp_4 (CLK, GATE, GCLK);
  input CLK;
  input GATE;
  output GCLK;
  reg enable;

  always @(CLK or GATE)
    if (!CLK)
      enable <= GATE;

  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__sdlclkp_1 (CLK, GATE, SCE, GCLK);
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

module sky130_fd_sc_hd__sdlclkp_2 (CLK, GATE, SCE, GCLK);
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

module sky130_fd_sc_hd__sdlclkp_4 (CLK, GATE, SCE, GCLK);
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
