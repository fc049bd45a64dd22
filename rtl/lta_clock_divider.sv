// Register clock at half the core clock rate, made by gating alternate core clock edges.
module lta_clock_divider (
  input  logic clk,
  input  logic rst_core,
  input  logic rst_csr,
  input  logic scan_en,
  output logic csr_clk,
  output logic phase
);

  logic both_reset;

  assign both_reset = rst_core & rst_csr;

  // PHASE
  // The phase keeps toggling under either reset alone, so csr_clk_phase stays a
  // valid marker for a neighbour that is not in reset.
  always_ff @(posedge clk) begin
    phase <= both_reset ? 1'b0 : ~phase;
  end

  // GATE
  // Held open while both resets are asserted, so the register flops see every
  // core clock edge and take their reset.
  lta_clock_gate u_gate (
    .clk        (clk),
    .enable     (phase | both_reset),
    .test_enable(scan_en),
    .gated_clk  (csr_clk)
  );

endmodule
