`timescale 1ps / 1ps

module startup_tb;

  // The top and its lane count come from the run script, which fails the run
  // when Icarus pads or drops bits of a port.
  localparam int NUM_LANES = `LTA_LANES;
  localparam int ADDR_BITS = 7 + $clog2(NUM_LANES);
  localparam int HALF_PERIOD = 471;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int CSR_RESET_CYCLES = 8;
  localparam int CONTROL_OUTPUTS = 17;

  int check_cycles = 400;

  // CLOCK
  logic clk = 1'b0;
  always #(HALF_PERIOD) clk = ~clk;

  // IDLE INPUTS
  logic                      rst_n = 1'b0;
  logic                      rst_csr_n = 1'b0;
  logic [NUM_LANES-1:0]      prod_valid = '0;
  logic [13*NUM_LANES-1:0]   prod_re = '0;
  logic [13*NUM_LANES-1:0]   prod_im = '0;
  logic [4*NUM_LANES-1:0]    prod_weight = '0;
  logic [ADDR_BITS*NUM_LANES-1:0] prod_addr = '0;
  logic                      prod_tag = 1'b0;
  logic                      rec_tready = 1'b1;
  logic                      csr_awvalid = 1'b0;
  logic [7:0]                csr_awaddr = '0;
  logic                      csr_wvalid = 1'b0;
  logic [31:0]               csr_wdata = '0;
  logic [3:0]                csr_wstrb = '0;
  logic                      csr_bready = 1'b1;
  logic                      csr_arvalid = 1'b0;
  logic [7:0]                csr_araddr = '0;
  logic                      csr_rready = 1'b1;
  logic                      scan_en = 1'b0;
  logic [7:0]                scan_in = '0;

  // OUTPUTS
  logic                      prod_ready;
  logic                      rec_tvalid;
  logic [127:0]              rec_tdata;
  logic                      rec_tlast;
  logic                      csr_awready;
  logic                      csr_wready;
  logic                      csr_bvalid;
  logic [1:0]                csr_bresp;
  logic                      csr_arready;
  logic                      csr_rvalid;
  logic [31:0]               csr_rdata;
  logic [1:0]                csr_rresp;
  logic                      csr_clk_phase;
  logic [7:0]                scan_out;

  `LTA_TOP dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_csr_n     (rst_csr_n),
    .prod_valid    (prod_valid),
    .prod_re       (prod_re),
    .prod_im       (prod_im),
    .prod_weight   (prod_weight),
    .prod_addr     (prod_addr),
    .prod_tag      (prod_tag),
    .prod_ready    (prod_ready),
    .rec_tvalid    (rec_tvalid),
    .rec_tdata     (rec_tdata),
    .rec_tlast     (rec_tlast),
    .rec_tready    (rec_tready),
    .csr_awvalid   (csr_awvalid),
    .csr_awready   (csr_awready),
    .csr_awaddr    (csr_awaddr),
    .csr_wvalid    (csr_wvalid),
    .csr_wready    (csr_wready),
    .csr_wdata     (csr_wdata),
    .csr_wstrb     (csr_wstrb),
    .csr_bvalid    (csr_bvalid),
    .csr_bready    (csr_bready),
    .csr_bresp     (csr_bresp),
    .csr_arvalid   (csr_arvalid),
    .csr_arready   (csr_arready),
    .csr_araddr    (csr_araddr),
    .csr_rvalid    (csr_rvalid),
    .csr_rready    (csr_rready),
    .csr_rdata     (csr_rdata),
    .csr_rresp     (csr_rresp),
    .csr_clk_phase (csr_clk_phase),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CONTROL OUTPUTS
  logic [CONTROL_OUTPUTS-1:0] control;
  string names [CONTROL_OUTPUTS];

  assign control = {scan_out, csr_clk_phase, csr_rvalid, csr_arready, csr_bvalid, csr_wready, csr_awready,
                    rec_tlast, rec_tvalid, prod_ready};

  initial begin
    names[0] = "prod_ready";
    names[1] = "rec_tvalid";
    names[2] = "rec_tlast";
    names[3] = "csr_awready";
    names[4] = "csr_wready";
    names[5] = "csr_bvalid";
    names[6] = "csr_arready";
    names[7] = "csr_rvalid";
    names[8] = "csr_clk_phase";
    for (int chain = 0; chain < 8; chain++)
      names[9 + chain] = $sformatf("scan_out[%0d]", chain);
  end

  // RESETS
  // Both pins are asserted from power-up and each is released after its
  // minimum length, away from the rising edge.
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    if (cycle == CORE_RESET_CYCLES)
      rst_n <= 1'b1;
    if (cycle == CSR_RESET_CYCLES)
      rst_csr_n <= 1'b1;
  end

  // UNKNOWN OUTPUT CHECK
  int first_known [CONTROL_OUTPUTS];
  int unknown_count [CONTROL_OUTPUTS];
  int first_unknown [CONTROL_OUTPUTS];
  int last_unknown [CONTROL_OUTPUTS];
  int unknown_samples = 0;
  int checked_cycles = 0;
  int phase_toggles = 0;
  logic last_phase = 1'bx;

  initial begin
    void'($value$plusargs("cycles=%d", check_cycles));
    for (int index = 0; index < CONTROL_OUTPUTS; index++) begin
      first_known[index] = -1;
      unknown_count[index] = 0;
      first_unknown[index] = -1;
      last_unknown[index] = -1;
    end
  end

  always @(negedge clk) begin
    for (int index = 0; index < CONTROL_OUTPUTS; index++) begin
      if ($isunknown(control[index])) begin
        first_known[index] = -1;
        if (cycle >= CSR_RESET_CYCLES) begin
          if (first_unknown[index] < 0)
            first_unknown[index] = cycle;
          last_unknown[index] = cycle;
          unknown_count[index]++;
          unknown_samples++;
        end
      end else if (first_known[index] < 0) begin
        first_known[index] = cycle;
      end
    end
    if (cycle >= CSR_RESET_CYCLES) begin
      checked_cycles++;
      if (csr_clk_phase !== last_phase)
        phase_toggles++;
    end
    last_phase = csr_clk_phase;

    if (checked_cycles == check_cycles) begin
      for (int index = 0; index < CONTROL_OUTPUTS; index++)
        if (unknown_count[index] > 0)
          $display("UNKNOWN %s in %0d cycles, first %0d, last %0d", names[index], unknown_count[index],
                   first_unknown[index], last_unknown[index]);
        else
          $display("KNOWN %s from cycle %0d", names[index], first_known[index]);
      $display("SUMMARY checked_cycles=%0d outputs=%0d unknown_samples=%0d phase_toggles=%0d", checked_cycles,
               CONTROL_OUTPUTS, unknown_samples, phase_toggles);
      $finish;
    end
  end

endmodule
