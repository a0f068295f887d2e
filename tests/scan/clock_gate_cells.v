// yosys read_liberty leaves out the integrated clock gates, whose liberty holds a statetable
module sg13g2_lgcp_1 (CLK, GATE, GCLK);
  input CLK;
  input GATE;
  output GCLK;
  reg enable;

  always @*
    if (!CLK)
      enable = GATE;

  assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1 (CLK, GATE, SCE, GCLK);
  input CLK;
  input GATE;
  input SCE;
  output GCLK;
  reg enable;

  always @*
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
