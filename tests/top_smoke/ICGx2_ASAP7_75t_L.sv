// Behavioural stand-in for the kit clock gate in this test.
module ICGx2_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic open_gate;

  always_latch begin
    if (!CLK) begin
      open_gate = ENA | SE;
    end
  end

  assign GCLK = CLK & open_gate;

endmodule
