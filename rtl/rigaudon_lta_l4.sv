// Four-lane derivative of the long-term integrator.
module rigaudon_lta_l4
  import lta_pkg::*;
#(
  localparam int NUM_LANES = 4,
  localparam int ADDR_BITS = CELL_BITS + $clog2(NUM_LANES)
) (
  // CLOCK AND RESETS
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              rst_csr_n,

  // PRODUCT INPUT
  input  logic [NUM_LANES-1:0]              prod_valid,
  input  logic [PRODUCT_BITS*NUM_LANES-1:0] prod_re,
  input  logic [PRODUCT_BITS*NUM_LANES-1:0] prod_im,
  input  logic [WEIGHT_BITS*NUM_LANES-1:0]  prod_weight,
  input  logic [ADDR_BITS*NUM_LANES-1:0]    prod_addr,
  input  logic                              prod_tag,
  output logic                              prod_ready,

  // RECORD STREAM
  output logic                              rec_tvalid,
  output logic [RECORD_BITS-1:0]            rec_tdata,
  output logic                              rec_tlast,
  input  logic                              rec_tready,

  // REGISTER PORT
  input  logic                              csr_awvalid,
  output logic                              csr_awready,
  input  logic [7:0]                        csr_awaddr,
  input  logic                              csr_wvalid,
  output logic                              csr_wready,
  input  logic [31:0]                       csr_wdata,
  input  logic [3:0]                        csr_wstrb,
  output logic                              csr_bvalid,
  input  logic                              csr_bready,
  output logic [1:0]                        csr_bresp,
  input  logic                              csr_arvalid,
  output logic                              csr_arready,
  input  logic [7:0]                        csr_araddr,
  output logic                              csr_rvalid,
  input  logic                              csr_rready,
  output logic [31:0]                       csr_rdata,
  output logic [1:0]                        csr_rresp,
  output logic                              csr_clk_phase,

  // SCAN
  input  logic                              scan_en,
  input  logic [SCAN_CHAINS-1:0]            scan_in,
  output logic [SCAN_CHAINS-1:0]            scan_out
);

  rigaudon_lta #(
    .NUM_LANES (NUM_LANES)
  ) u_core (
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

endmodule
