// Latch-based clock gate, test enable on scan_en
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // The instance name is a Verilog keyword, so it is escaped
  sg13g2_slgcp_1 \cell  (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (scan_en),
    .GCLK (gated_clk)
  );

endmodule
