// Simulation stand-in for the low-threshold integrated clock gate.
module ICGx2_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  // The kit has Verilog models for its regular-threshold cells only. Both cells
  // have the same Liberty function, so the regular-threshold model is used.
  ICGx2_ASAP7_75t_R u_cell (
    .GCLK(GCLK),
    .ENA (ENA),
    .SE  (SE),
    .CLK (CLK)
  );

endmodule
