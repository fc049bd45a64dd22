// Double-buffered long-term integrator with lane banks, drain, normalizer and register port.
module rigaudon_lta
  import lta_pkg::*;
#(
  parameter int NUM_LANES = 5,
  localparam int LANE_BITS = $clog2(NUM_LANES),
  localparam int ADDR_BITS = CELL_BITS + LANE_BITS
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

  localparam int NUM_COUNTERS = NUM_LANES + 7;

  // CLOCKS AND RESETS
  logic rst_core;
  logic rst_csr;
  logic csr_clk;

  lta_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .rst       (rst_core)
  );

  lta_reset_sync u_csr_reset (
    .clk       (clk),
    .rst_n_pin (rst_csr_n),
    .rst       (rst_csr)
  );

  lta_clock_divider u_divider (
    .clk      (clk),
    .rst_core (rst_core),
    .rst_csr  (rst_csr),
    .scan_en  (scan_en),
    .csr_clk  (csr_clk),
    .phase    (csr_clk_phase)
  );

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // CONTROL
  logic                        enable;
  logic [NUM_LANES-1:0]        lane_enable;
  logic [31:0]                 int_length;
  logic                        load_input;
  logic                        from_skid;
  logic                        load_skid;
  logic                        issue;
  logic                        issue_bank;
  logic                        sweep;
  logic [CELL_BITS-1:0]        sweep_cell;
  logic                        dump_request;
  logic                        dump_bank;
  logic                        dump_busy;
  logic                        dump_done;
  logic                        parity;
  logic                        overrun;
  logic [INTEGRATION_BITS-1:0] integration;
  logic [NUM_LANES-1:0]        accept_event;
  logic                        integration_event;
  logic                        short_event;
  logic                        overrun_event;

  lta_control #(
    .NUM_LANES (NUM_LANES)
  ) u_control (
    .clk               (clk),
    .rst               (rst_core),
    .enable            (enable),
    .int_length        (int_length),
    .prod_tag          (prod_tag),
    .prod_valid        (prod_valid),
    .dump_busy         (dump_busy),
    .dump_done         (dump_done),
    .prod_ready        (prod_ready),
    .load_input        (load_input),
    .from_skid         (from_skid),
    .load_skid         (load_skid),
    .issue             (issue),
    .issue_bank        (issue_bank),
    .sweep             (sweep),
    .sweep_cell        (sweep_cell),
    .dump_request      (dump_request),
    .dump_bank         (dump_bank),
    .parity            (parity),
    .overrun           (overrun),
    .integration       (integration),
    .accept_event      (accept_event),
    .integration_event (integration_event),
    .short_event       (short_event),
    .overrun_event     (overrun_event)
  );

  // LANES
  logic [NUM_LANES-1:0]           drain_read;
  logic                           drain_bank;
  logic [CELL_BITS-1:0]           drain_cell;
  logic [NUM_LANES-1:0]           clear_write;
  logic [CELL_BITS-1:0]           clear_cell;
  logic [NUM_LANES*WORD_BITS-1:0] drain_data;
  logic [NUM_LANES-1:0]           field_error;
  logic [NUM_LANES-1:0]           write_pending;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    lta_lane #(
      .NUM_LANES  (NUM_LANES),
      .LANE_INDEX (lane)
    ) u_lane (
      .clk           (clk),
      .rst           (rst_core),
      .prod_valid    (prod_valid[lane]),
      .prod_re       (prod_re[PRODUCT_BITS*lane +: PRODUCT_BITS]),
      .prod_im       (prod_im[PRODUCT_BITS*lane +: PRODUCT_BITS]),
      .prod_weight   (prod_weight[WEIGHT_BITS*lane +: WEIGHT_BITS]),
      .prod_addr     (prod_addr[ADDR_BITS*lane +: ADDR_BITS]),
      .accept        (prod_ready),
      .load_input    (load_input),
      .from_skid     (from_skid),
      .load_skid     (load_skid),
      .issue         (issue),
      .issue_bank    (issue_bank),
      .lane_enable   (lane_enable[lane]),
      .drain_read    (drain_read[lane]),
      .drain_bank    (drain_bank),
      .drain_cell    (drain_cell),
      .clear_write   (clear_write[lane]),
      .clear_cell    (clear_cell),
      .sweep         (sweep),
      .drain_data    (drain_data[WORD_BITS*lane +: WORD_BITS]),
      .field_error   (field_error[lane]),
      .write_pending (write_pending[lane])
    );
  end

  // DRAIN
  logic                        advance;
  logic                        entry_valid;
  logic [SUM_BITS-1:0]         entry_re_sum;
  logic [SUM_BITS-1:0]         entry_im_sum;
  logic [COUNT_BITS-1:0]       entry_count;
  logic [RECORD_CELL_BITS-1:0] entry_cell;
  logic                        entry_last;
  logic [INTEGRATION_BITS-1:0] entry_integration;

  lta_drain #(
    .NUM_LANES (NUM_LANES)
  ) u_drain (
    .clk               (clk),
    .rst               (rst_core),
    .dump_request      (dump_request),
    .dump_bank         (dump_bank),
    .sweep             (sweep),
    .sweep_cell        (sweep_cell),
    .advance           (advance),
    .write_pending     (write_pending),
    .drain_data        (drain_data),
    .drain_read        (drain_read),
    .drain_bank        (drain_bank),
    .drain_cell        (drain_cell),
    .clear_write       (clear_write),
    .clear_cell        (clear_cell),
    .dump_busy         (dump_busy),
    .dump_done         (dump_done),
    .entry_valid       (entry_valid),
    .entry_re_sum      (entry_re_sum),
    .entry_im_sum      (entry_im_sum),
    .entry_count       (entry_count),
    .entry_cell        (entry_cell),
    .entry_last        (entry_last),
    .entry_integration (entry_integration)
  );

  // NORMALIZER AND RECORD SLICE
  logic                   record_valid;
  logic [RECORD_BITS-1:0] record;
  logic                   record_last;
  logic                   slice_full;

  assign advance = ~slice_full;

  lta_normalizer u_normalizer (
    .clk            (clk),
    .rst            (rst_core),
    .advance        (advance),
    .in_valid       (entry_valid),
    .in_re_sum      (entry_re_sum),
    .in_im_sum      (entry_im_sum),
    .in_count       (entry_count),
    .in_cell        (entry_cell),
    .in_last        (entry_last),
    .in_integration (entry_integration),
    .out_valid      (record_valid),
    .out_record     (record),
    .out_last       (record_last)
  );

  lta_record_out u_record_out (
    .clk        (clk),
    .rst        (rst_core),
    .in_valid   (record_valid & ~slice_full),
    .in_record  (record),
    .in_last    (record_last),
    .full       (slice_full),
    .rec_tvalid (rec_tvalid),
    .rec_tdata  (rec_tdata),
    .rec_tlast  (rec_tlast),
    .rec_tready (rec_tready)
  );

  // EVENT COUNTERS
  logic                       record_event;
  logic                       counter_wr_en;
  logic [4:0]                 counter_wr_index;
  logic [31:0]                counter_wr_data;
  logic                       counter_clear;
  logic [NUM_COUNTERS*32-1:0] counts;

  assign record_event = rec_tvalid & rec_tready;

  lta_counters #(
    .NUM_LANES (NUM_LANES)
  ) u_counters (
    .clk               (clk),
    .rst               (rst_core),
    .csr_edge          (csr_clk_phase),
    .wr_en             (counter_wr_en),
    .wr_index          (counter_wr_index),
    .wr_data           (counter_wr_data),
    .clear             (counter_clear),
    .lane_accept       (accept_event),
    .field_errors      (field_error),
    .integration_event (integration_event),
    .record_event      (record_event),
    .zero_count_event  (record_event & rec_tdata[90]),
    .saturation_event  (record_event & rec_tdata[91]),
    .overrun_event     (overrun_event),
    .short_event       (short_event),
    .counts            (counts)
  );

  // REGISTERS
  lta_csr #(
    .NUM_LANES (NUM_LANES)
  ) u_csr (
    .csr_clk          (csr_clk),
    .rst              (rst_csr),
    .core_rst         (rst_core),
    .csr_awvalid      (csr_awvalid),
    .csr_awready      (csr_awready),
    .csr_awaddr       (csr_awaddr),
    .csr_wvalid       (csr_wvalid),
    .csr_wready       (csr_wready),
    .csr_wdata        (csr_wdata),
    .csr_wstrb        (csr_wstrb),
    .csr_bvalid       (csr_bvalid),
    .csr_bready       (csr_bready),
    .csr_bresp        (csr_bresp),
    .csr_arvalid      (csr_arvalid),
    .csr_arready      (csr_arready),
    .csr_araddr       (csr_araddr),
    .csr_rvalid       (csr_rvalid),
    .csr_rready       (csr_rready),
    .csr_rdata        (csr_rdata),
    .csr_rresp        (csr_rresp),
    .status_ready     (prod_ready),
    .status_sweep     (sweep),
    .status_dump      (dump_busy),
    .status_overrun   (overrun),
    .status_parity    (parity),
    .integration      (integration),
    .counts           (counts),
    .enable           (enable),
    .lane_enable      (lane_enable),
    .int_length       (int_length),
    .counter_wr_en    (counter_wr_en),
    .counter_wr_index (counter_wr_index),
    .counter_wr_data  (counter_wr_data),
    .counter_clear    (counter_clear)
  );

endmodule
