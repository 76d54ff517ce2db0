// Behavioral model of the SG13G2 clock gate for the testbench build only
module sg13g2_slgcp_1 (
  output GCLK,
  input GATE,
  input CLK,
  input SCE
);
  reg enable_latched;

  always_latch
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;
endmodule
