// Unit testbench of the register block, event counters, clock divider and reset synchronizers.
`timescale 1ns / 1ps

module csr_tb;
  import lta_pkg::*;

  localparam int NUM_LANES = 4;
  localparam int NUM_COUNTERS = NUM_LANES + 7;
  localparam int INTEGRATIONS = NUM_LANES;
  localparam int FIELD_ERRORS = NUM_LANES + 4;
  localparam int SHORT_INTEGRATIONS = NUM_LANES + 5;
  localparam int SATURATED_RECORDS = NUM_LANES + 6;

  localparam logic [7:0] UNMAPPED [12] = '{8'h14, 8'h18, 8'h1c, 8'h30, 8'h3c, 8'h5c, 8'h60, 8'h80, 8'hfc, 8'h01,
                                           8'h22, 8'h43};

  localparam int TOGETHER = 0;
  localparam int AW_FIRST = 1;
  localparam int W_FIRST = 2;

  // CLOCK AND RESET PINS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_csr_n = 1'b0;
  logic scan_en = 1'b0;

  always begin
    #0.471 clk = 1'b1;
    #0.472 clk = 1'b0;
  end

  // AXI4-LITE
  logic        csr_awvalid = 1'b0;
  logic        csr_awready;
  logic [7:0]  csr_awaddr = '0;
  logic        csr_wvalid = 1'b0;
  logic        csr_wready;
  logic [31:0] csr_wdata = '0;
  logic [3:0]  csr_wstrb = '0;
  logic        csr_bvalid;
  logic        csr_bready = 1'b1;
  logic [1:0]  csr_bresp;
  logic        csr_arvalid = 1'b0;
  logic        csr_arready;
  logic [7:0]  csr_araddr = '0;
  logic        csr_rvalid;
  logic        csr_rready = 1'b1;
  logic [31:0] csr_rdata;
  logic [1:0]  csr_rresp;

  // CORE SIDE
  logic                       status_ready = 1'b1;
  logic                       status_sweep = 1'b0;
  logic                       status_dump = 1'b0;
  logic                       status_overrun = 1'b0;
  logic                       status_parity = 1'b1;
  logic [31:0]                integration = 32'ha5a5_0001;
  logic [NUM_LANES-1:0]       lane_accept = '0;
  logic [NUM_LANES-1:0]       field_errors = '0;
  logic                       integration_event = 1'b0;
  logic                       record_event = 1'b0;
  logic                       zero_count_event = 1'b0;
  logic                       saturation_event = 1'b0;
  logic                       overrun_event = 1'b0;
  logic                       short_event = 1'b0;
  logic [NUM_COUNTERS*32-1:0] counts;
  logic                       enable;
  logic [NUM_LANES-1:0]       lane_enable;
  logic [31:0]                int_length;
  logic                       counter_wr_en;
  logic [4:0]                 counter_wr_index;
  logic [31:0]                counter_wr_data;
  logic                       counter_clear;
  logic                       rst_core;
  logic                       rst_csr;
  logic                       csr_clk;
  logic                       phase;

  // UNITS UNDER TEST
  lta_reset_sync u_core_sync (
    .clk      (clk),
    .rst_n_pin(rst_n),
    .rst      (rst_core)
  );

  lta_reset_sync u_csr_sync (
    .clk      (clk),
    .rst_n_pin(rst_csr_n),
    .rst      (rst_csr)
  );

  lta_clock_divider u_divider (
    .clk     (clk),
    .rst_core(rst_core),
    .rst_csr (rst_csr),
    .scan_en (scan_en),
    .csr_clk (csr_clk),
    .phase   (phase)
  );

  lta_csr #(.NUM_LANES(NUM_LANES)) u_csr (
    .csr_clk         (csr_clk),
    .rst             (rst_csr),
    .csr_awvalid     (csr_awvalid),
    .csr_awready     (csr_awready),
    .csr_awaddr      (csr_awaddr),
    .csr_wvalid      (csr_wvalid),
    .csr_wready      (csr_wready),
    .csr_wdata       (csr_wdata),
    .csr_wstrb       (csr_wstrb),
    .csr_bvalid      (csr_bvalid),
    .csr_bready      (csr_bready),
    .csr_bresp       (csr_bresp),
    .csr_arvalid     (csr_arvalid),
    .csr_arready     (csr_arready),
    .csr_araddr      (csr_araddr),
    .csr_rvalid      (csr_rvalid),
    .csr_rready      (csr_rready),
    .csr_rdata       (csr_rdata),
    .csr_rresp       (csr_rresp),
    .status_ready    (status_ready),
    .status_sweep    (status_sweep),
    .status_dump     (status_dump),
    .status_overrun  (status_overrun),
    .status_parity   (status_parity),
    .integration     (integration),
    .counts          (counts),
    .enable          (enable),
    .lane_enable     (lane_enable),
    .int_length      (int_length),
    .counter_wr_en   (counter_wr_en),
    .counter_wr_index(counter_wr_index),
    .counter_wr_data (counter_wr_data),
    .counter_clear   (counter_clear)
  );

  lta_counters #(.NUM_LANES(NUM_LANES)) u_counters (
    .clk              (clk),
    .rst              (rst_core),
    .csr_edge         (phase),
    .wr_en            (counter_wr_en),
    .wr_index         (counter_wr_index),
    .wr_data          (counter_wr_data),
    .clear            (counter_clear),
    .lane_accept      (lane_accept),
    .field_errors     (field_errors),
    .integration_event(integration_event),
    .record_event     (record_event),
    .zero_count_event (zero_count_event),
    .saturation_event (saturation_event),
    .overrun_event    (overrun_event),
    .short_event      (short_event),
    .counts           (counts)
  );

  // ERROR REPORTING
  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors <= 20) begin
        $display("FAIL at %t: %s", $realtime, what);
      end
    end
  endtask

  // SAMPLES BEFORE EACH CLOCK EDGE
  // Every input changes shortly after a rising clk edge, so the values at the
  // falling edge are those that the next rising edge takes.
  logic                       s_phase = 1'b0;
  logic                       s_gate_open = 1'b0;
  logic                       s_both = 1'b0;
  logic                       s_rst_core = 1'b0;
  logic                       s_wr_en = 1'b0;
  logic [4:0]                 s_wr_index = '0;
  logic [31:0]                s_wr_data = '0;
  logic                       s_clear = 1'b0;
  logic [NUM_COUNTERS-1:0][2:0] s_step = '0;
  logic                       aw_seen = 1'b0;
  logic                       w_seen = 1'b0;
  logic                       b_seen = 1'b0;
  logic                       ar_seen = 1'b0;
  logic                       r_seen = 1'b0;
  logic [1:0]                 b_resp_seen = '0;
  logic [31:0]                r_data_seen = '0;
  logic [1:0]                 r_resp_seen = '0;
  logic [NUM_COUNTERS*32-1:0] ar_counts = '0;            // counters just before the address edge
  bit                         tracking = 1'b0;       // set once both resets were seen together
  bit                         model_on = 1'b0;
  bit                         load_pending = 1'b0;
  int                         load_index = 0;
  logic [31:0]                load_value = '0;
  int                         loads_seen = 0;
  int                         clears_seen = 0;
  int                         expected_edges = 0;
  int                         csr_edges = 0;
  int                         clk_edges = 0;
  logic [31:0]                model [NUM_COUNTERS];

  function automatic logic [31:0] count_of(input int index);
    return counts[32*index +: 32];
  endfunction

  function automatic bit saturating(input int index);
    return index == FIELD_ERRORS || index == SHORT_INTEGRATIONS || index == SATURATED_RECORDS;
  endfunction

  function automatic logic gate_open_now();
    return (rst_core && rst_csr) || scan_en;
  endfunction

  // register reset as the register block sees it, one csr_clk edge late
  logic csr_reset_seen;

  always @(posedge csr_clk) begin
    csr_reset_seen <= rst_csr;
  end

  always @(negedge clk) begin
    // divider
    if (tracking) begin
      check(phase == (s_both ? 1'b0 : ~s_phase), "phase flop sequence");
      check(csr_edges == expected_edges, $sformatf("csr_clk edges %0d, expected %0d", csr_edges, expected_edges));
    end
    check(csr_clk == 1'b0, "csr_clk high while clk is low");

    // counters against the model
    if (model_on) begin
      for (int k = 0; k < NUM_COUNTERS; k++) begin
        check(count_of(k) == model[k], $sformatf("counter %0d is %08h, model %08h", k, count_of(k), model[k]));
      end
    end
    if (load_pending && tracking) begin
      check(count_of(load_index) == load_value, $sformatf("counter %0d not loaded", load_index));
      load_pending = 1'b0;
    end

    // handshakes at the coming csr_clk edge
    if (phase || gate_open_now()) begin
      aw_seen = csr_awvalid && csr_awready;
      w_seen = csr_wvalid && csr_wready;
      b_seen = csr_bvalid && csr_bready;
      ar_seen = csr_arvalid && csr_arready;
      r_seen = csr_rvalid && csr_rready;
      b_resp_seen = csr_bresp;
      r_data_seen = csr_rdata;
      r_resp_seen = csr_rresp;
      if (csr_arvalid && csr_arready) begin
        ar_counts = counts;
      end
    end

    if (csr_reset_seen) begin
      check(!csr_awready && !csr_wready && !csr_arready, "handshake ready during register reset");
    end

    s_phase = phase;
    s_gate_open = gate_open_now();
    s_rst_core = rst_core;
    s_both = rst_core && rst_csr;
    s_wr_en = counter_wr_en;
    s_wr_index = counter_wr_index;
    s_wr_data = counter_wr_data;
    s_clear = counter_clear;
    for (int k = 0; k < NUM_COUNTERS; k++) begin
      s_step[k] = '0;
    end
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      s_step[lane] = 3'(lane_accept[lane]);
      s_step[FIELD_ERRORS] = s_step[FIELD_ERRORS] + 3'(field_errors[lane]);
    end
    s_step[INTEGRATIONS] = 3'(integration_event);
    s_step[INTEGRATIONS + 1] = 3'(record_event);
    s_step[INTEGRATIONS + 2] = 3'(zero_count_event);
    s_step[INTEGRATIONS + 3] = 3'(overrun_event);
    s_step[SHORT_INTEGRATIONS] = 3'(short_event);
    s_step[SATURATED_RECORDS] = 3'(saturation_event);
    // edge counts start from the first double reset, as the flops start at random
    if (rst_core && rst_csr && !tracking) begin
      tracking = 1'b1;
      expected_edges = csr_edges;
    end
  end

  always @(posedge clk) begin
    clk_edges++;
    if (s_phase || s_gate_open) begin
      expected_edges++;
    end

    // counter model
    if (s_rst_core) begin
      model_on = 1'b1;
    end
    for (int k = 0; k < NUM_COUNTERS; k++) begin
      logic [32:0] sum;
      sum = {1'b0, model[k]} + 33'(s_step[k]);
      if (s_rst_core) begin
        model[k] = '0;
      end else if (s_phase && s_wr_en && int'(s_wr_index) == k) begin
        model[k] = s_wr_data;
      end else if (s_phase && s_clear) begin
        model[k] = '0;
      end else if (saturating(k) && sum[32]) begin
        model[k] = '1;
      end else begin
        model[k] = sum[31:0];
      end
    end
    if (tracking && !s_rst_core && s_phase && s_wr_en) begin
      loads_seen++;
      load_pending = 1'b1;
      load_index = int'(s_wr_index);
      load_value = s_wr_data;
    end
    if (tracking && !s_rst_core && s_phase && s_clear) begin
      clears_seen++;
    end
  end

  always @(posedge csr_clk) begin
    csr_edges++;
  end

  // AXI MASTER
  task automatic tick();
    @(posedge csr_clk);
    #0.05;
  endtask

  task automatic clocks(input int count);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, output logic [1:0] response);
    bit aw_done;
    bit w_done;
    int guard;

    aw_done = 1'b0;
    w_done = 1'b0;
    guard = 0;
    csr_bready = 1'b1;
    if (order != W_FIRST) begin
      csr_awvalid = 1'b1;
      csr_awaddr = address;
    end
    if (order != AW_FIRST) begin
      csr_wvalid = 1'b1;
      csr_wdata = data;
      csr_wstrb = strobe;
    end

    while (!(aw_done && w_done)) begin
      tick();
      guard++;
      if (aw_seen && !aw_done) begin
        aw_done = 1'b1;
        csr_awvalid = 1'b0;
        csr_awaddr = 8'hxx;
      end
      if (w_seen && !w_done) begin
        w_done = 1'b1;
        csr_wvalid = 1'b0;
        csr_wdata = 32'hxxxx_xxxx;
      end

      // the second channel comes a few cycles late, and nothing may answer before it
      if (order == AW_FIRST && aw_done && !w_done && !csr_wvalid) begin
        repeat (3) begin
          tick();
          check(!csr_bvalid && !csr_awready, "write answered before its data");
        end
        csr_wvalid = 1'b1;
        csr_wdata = data;
        csr_wstrb = strobe;
      end
      if (order == W_FIRST && w_done && !aw_done && !csr_awvalid) begin
        repeat (3) begin
          tick();
          check(!csr_bvalid && !csr_wready, "write answered before its address");
        end
        csr_awvalid = 1'b1;
        csr_awaddr = address;
      end
      if (guard > 50) begin
        check(1'b0, "write handshake timed out");
        break;
      end
    end

    guard = 0;
    do begin
      tick();
      guard++;
    end while (!b_seen && guard < 50);
    check(b_seen, "no write response");
    response = b_resp_seen;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    int guard;

    guard = 0;
    csr_rready = 1'b1;
    csr_arvalid = 1'b1;
    csr_araddr = address;
    do begin
      tick();
      guard++;
    end while (!ar_seen && guard < 50);
    csr_arvalid = 1'b0;
    csr_araddr = 8'hxx;
    do begin
      tick();
      guard++;
    end while (!r_seen && guard < 50);
    check(r_seen, "no read response");
    data = r_data_seen;
    response = r_resp_seen;
  endtask

  task automatic write_expect(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected);
    logic [1:0] response;

    axi_write(address, data, strobe, TOGETHER, response);
    check(response == expected, $sformatf("write %02h data %08h strobe %h: response %0d, expected %0d",
                                          address, data, strobe, response, expected));
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [31:0] expected_data,
                             input logic [1:0] expected);
    logic [31:0] data;
    logic [1:0] response;

    axi_read(address, data, response);
    check(response == expected && data == expected_data,
          $sformatf("read %02h: %08h response %0d, expected %08h response %0d",
                    address, data, response, expected_data, expected));
  endtask

  function automatic logic [7:0] counter_address(input int index);
    if (index < NUM_LANES) begin
      return ADDR_PRODUCTS + 8'(4 * index);
    end
    return ADDR_INTEGRATIONS + 8'(4 * (index - NUM_LANES));
  endfunction

  task automatic quiet_events();
    lane_accept = '0;
    field_errors = '0;
    integration_event = 1'b0;
    record_event = 1'b0;
    zero_count_event = 1'b0;
    saturation_event = 1'b0;
    overrun_event = 1'b0;
    short_event = 1'b0;
  endtask

  // one cycle of events, driven just after a rising clk edge
  task automatic pulse(input logic [NUM_LANES-1:0] accept, input logic [NUM_LANES-1:0] field,
                       input logic [5:0] single);
    lane_accept = accept;
    field_errors = field;
    {integration_event, record_event, zero_count_event, overrun_event, short_event, saturation_event} = single;
    clocks(1);
    quiet_events();
  endtask

  // csr_clk edges over a number of clk edges
  task automatic count_edges(input int clk_count, output int edges);
    int start;

    @(negedge clk);
    start = csr_edges;
    repeat (clk_count) @(negedge clk);
    edges = csr_edges - start;
  endtask

  // RANDOM EVENTS
  bit random_events = 1'b0;

  always @(posedge clk) begin
    if (random_events) begin
      #0.1;
      lane_accept = 4'($urandom);
      field_errors = 4'($urandom) & 4'($urandom);
      {integration_event, record_event, zero_count_event, overrun_event, short_event, saturation_event} =
          6'($urandom);
    end
  end

  // TEST SEQUENCE
  logic [31:0] data;
  logic [1:0] response;
  int edges;
  int loads_before;
  bit phase_moved;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    for (int k = 0; k < NUM_COUNTERS; k++) begin
      model[k] = '0;
    end

    // both resets: gate open, phase held
    clocks(4);
    count_edges(8, edges);
    check(edges == 8, $sformatf("both resets: %0d csr_clk edges over 8 clk edges", edges));
    check(phase == 1'b0, "both resets: phase not held at 0");
    rst_n = 1'b1;
    rst_csr_n = 1'b1;
    clocks(6);
    loads_seen = 0;
    clears_seen = 0;

    // halved clock
    count_edges(20, edges);
    check(edges == 10, $sformatf("running: %0d csr_clk edges over 20 clk edges", edges));

    // reset values
    read_expect(ADDR_CONTROL, 32'h0000_0f00, RESP_OKAY);
    read_expect(ADDR_INT_LENGTH, 32'd1024, RESP_OKAY);
    read_expect(ADDR_STATUS, 32'h0000_0411, RESP_OKAY);
    read_expect(ADDR_COUNTER_CLEAR, 32'h0, RESP_OKAY);
    read_expect(ADDR_INTEGRATION, 32'ha5a5_0001, RESP_OKAY);
    for (int k = 0; k < NUM_COUNTERS; k++) begin
      read_expect(counter_address(k), 32'h0, RESP_OKAY);
    end
    check(enable == 1'b0 && lane_enable == 4'hf && int_length == 32'd1024, "control outputs after reset");

    // status bits follow the core
    {status_ready, status_sweep, status_dump, status_overrun, status_parity} = 5'b01110;
    integration = 32'h0000_0007;
    read_expect(ADDR_STATUS, 32'h0000_040e, RESP_OKAY);
    read_expect(ADDR_INTEGRATION, 32'h0000_0007, RESP_OKAY);

    // CONTROL and its byte strobes
    write_expect(ADDR_CONTROL, 32'h0000_0a01, 4'hf, RESP_OKAY);
    read_expect(ADDR_CONTROL, 32'h0000_0a01, RESP_OKAY);
    check(enable == 1'b1 && lane_enable == 4'ha, "CONTROL outputs after write");
    write_expect(ADDR_CONTROL, 32'h0000_0500, 4'h1, RESP_OKAY);
    read_expect(ADDR_CONTROL, 32'h0000_0a00, RESP_OKAY);
    write_expect(ADDR_CONTROL, 32'h0000_0501, 4'h2, RESP_OKAY);
    read_expect(ADDR_CONTROL, 32'h0000_0500, RESP_OKAY);
    write_expect(ADDR_CONTROL, 32'hffff_ffff, 4'hf, RESP_OKAY);
    read_expect(ADDR_CONTROL, 32'h0000_0f01, RESP_OKAY);
    check(enable == 1'b1 && lane_enable == 4'hf, "CONTROL outputs after full write");

    // INT_LENGTH and its lower limit
    write_expect(ADDR_INT_LENGTH, 32'd2000, 4'hf, RESP_OKAY);
    check(int_length == 32'd2000, "int_length after write");
    write_expect(ADDR_INT_LENGTH, 32'd1023, 4'hf, RESP_SLVERR);
    write_expect(ADDR_INT_LENGTH, 32'd0, 4'hf, RESP_SLVERR);
    read_expect(ADDR_INT_LENGTH, 32'd2000, RESP_OKAY);
    write_expect(ADDR_INT_LENGTH, 32'h0000_0000, 4'h2, RESP_SLVERR);
    read_expect(ADDR_INT_LENGTH, 32'd2000, RESP_OKAY);
    write_expect(ADDR_INT_LENGTH, 32'h0001_0000, 4'h4, RESP_OKAY);
    read_expect(ADDR_INT_LENGTH, 32'h0001_07d0, RESP_OKAY);
    write_expect(ADDR_INT_LENGTH, 32'h0000_0000, 4'h4, RESP_OKAY);
    write_expect(ADDR_INT_LENGTH, 32'd1024, 4'hf, RESP_OKAY);
    check(int_length == 32'd1024, "int_length at the minimum");
    write_expect(ADDR_INT_LENGTH, 32'hffff_ffff, 4'hf, RESP_OKAY);
    read_expect(ADDR_INT_LENGTH, 32'hffff_ffff, RESP_OKAY);

    // SLVERR cases
    write_expect(ADDR_STATUS, 32'hffff_ffff, 4'hf, RESP_SLVERR);
    write_expect(ADDR_INTEGRATION, 32'h1234_5678, 4'hf, RESP_SLVERR);
    read_expect(ADDR_STATUS, 32'h0000_040e, RESP_OKAY);
    read_expect(ADDR_INTEGRATION, 32'h0000_0007, RESP_OKAY);
    foreach (UNMAPPED[i]) begin
      read_expect(UNMAPPED[i], 32'h0, RESP_SLVERR);
      write_expect(UNMAPPED[i], 32'h0000_0001, 4'hf, RESP_SLVERR);
    end
    read_expect(ADDR_CONTROL, 32'h0000_0f01, RESP_OKAY);
    read_expect(ADDR_INT_LENGTH, 32'hffff_ffff, RESP_OKAY);
    check(loads_seen == 0 && clears_seen == 0, "counter strobe from a refused write");
    write_expect(ADDR_PRODUCTS, 32'h1234_5678, 4'h7, RESP_SLVERR);
    write_expect(ADDR_RECORDS, 32'h1234_5678, 4'h0, RESP_SLVERR);
    read_expect(ADDR_PRODUCTS, 32'h0, RESP_OKAY);
    check(loads_seen == 0, "partial counter write loaded a counter");

    // write orders
    axi_write(ADDR_CONTROL, 32'h0000_0300, 4'hf, AW_FIRST, response);
    check(response == RESP_OKAY, "AW before W: response");
    read_expect(ADDR_CONTROL, 32'h0000_0300, RESP_OKAY);
    axi_write(ADDR_CONTROL, 32'h0000_0c01, 4'hf, W_FIRST, response);
    check(response == RESP_OKAY, "W before AW: response");
    read_expect(ADDR_CONTROL, 32'h0000_0c01, RESP_OKAY);
    axi_write(ADDR_INT_LENGTH, 32'd100, 4'hf, AW_FIRST, response);
    check(response == RESP_SLVERR, "AW before W: refused length");
    axi_write(ADDR_SATURATED_RECORDS, 32'h0000_0042, 4'hf, W_FIRST, response);
    check(response == RESP_OKAY, "W before AW: counter load");
    read_expect(ADDR_SATURATED_RECORDS, 32'h0000_0042, RESP_OKAY);

    // no new write while a response waits
    csr_bready = 1'b0;
    csr_awvalid = 1'b1;
    csr_awaddr = ADDR_INT_LENGTH;
    csr_wvalid = 1'b1;
    csr_wdata = 32'd3000;
    csr_wstrb = 4'hf;
    tick();
    check(aw_seen && w_seen, "write not taken when idle");
    csr_awaddr = ADDR_CONTROL;
    csr_wdata = 32'h0000_0000;
    repeat (4) begin
      tick();
      check(csr_bvalid && !aw_seen && !w_seen, "write taken while a response waits");
    end
    csr_bready = 1'b1;
    tick();
    check(b_seen && b_resp_seen == RESP_OKAY, "held write response");
    do begin
      tick();
    end while (!(aw_seen && w_seen));
    csr_awvalid = 1'b0;
    csr_wvalid = 1'b0;
    do begin
      tick();
    end while (!b_seen);
    read_expect(ADDR_INT_LENGTH, 32'd3000, RESP_OKAY);
    read_expect(ADDR_CONTROL, 32'h0000_0000, RESP_OKAY);

    // read and write of one address on the same edge
    csr_awvalid = 1'b1;
    csr_awaddr = ADDR_INT_LENGTH;
    csr_wvalid = 1'b1;
    csr_wdata = 32'd5000;
    csr_wstrb = 4'hf;
    csr_arvalid = 1'b1;
    csr_araddr = ADDR_INT_LENGTH;
    tick();
    check(aw_seen && w_seen && ar_seen, "read and write not taken on one edge");
    csr_awvalid = 1'b0;
    csr_wvalid = 1'b0;
    csr_arvalid = 1'b0;
    tick();
    check(r_seen && r_data_seen == 32'd3000 && b_seen, "read on the write edge did not return the old value");
    check(int_length == 32'd5000, "write on the read edge lost");
    read_expect(ADDR_INT_LENGTH, 32'd5000, RESP_OKAY);

    // same for a counter
    write_expect(ADDR_RECORDS, 32'h0000_0011, 4'hf, RESP_OKAY);
    csr_awvalid = 1'b1;
    csr_awaddr = ADDR_RECORDS;
    csr_wvalid = 1'b1;
    csr_wdata = 32'h0000_0022;
    csr_arvalid = 1'b1;
    csr_araddr = ADDR_RECORDS;
    tick();
    csr_awvalid = 1'b0;
    csr_wvalid = 1'b0;
    csr_arvalid = 1'b0;
    tick();
    check(r_seen && r_data_seen == 32'h0000_0011, "counter read on the load edge did not return the old value");
    read_expect(ADDR_RECORDS, 32'h0000_0022, RESP_OKAY);

    // every counter loadable and readable
    loads_before = loads_seen;
    for (int k = 0; k < NUM_COUNTERS; k++) begin
      write_expect(counter_address(k), 32'h1000_0000 + 32'h0101_0101 * k, 4'hf, RESP_OKAY);
    end
    check(loads_seen == loads_before + NUM_COUNTERS, "one load per counter write");
    for (int k = 0; k < NUM_COUNTERS; k++) begin
      read_expect(counter_address(k), 32'h1000_0000 + 32'h0101_0101 * k, RESP_OKAY);
    end

    // clear
    write_expect(ADDR_COUNTER_CLEAR, 32'h0000_0000, 4'hf, RESP_OKAY);
    write_expect(ADDR_COUNTER_CLEAR, 32'h0000_0001, 4'he, RESP_OKAY);
    check(clears_seen == 0, "clear without bit 0");
    read_expect(ADDR_FIELD_ERRORS, 32'h1808_0808, RESP_OKAY);
    write_expect(ADDR_COUNTER_CLEAR, 32'h0000_0001, 4'hf, RESP_OKAY);
    check(clears_seen == 1, "clear not applied once");
    for (int k = 0; k < NUM_COUNTERS; k++) begin
      read_expect(counter_address(k), 32'h0, RESP_OKAY);
    end

    // one count per clk cycle, not per csr_clk cycle
    lane_accept = 4'b0100;
    overrun_event = 1'b1;
    clocks(37);
    quiet_events();
    read_expect(ADDR_PRODUCTS + 8'h8, 32'd37, RESP_OKAY);
    read_expect(ADDR_OVERRUN_CYCLES, 32'd37, RESP_OKAY);

    // wrap of a rate counter from a preload
    write_expect(ADDR_PRODUCTS, 32'hffff_fffe, 4'hf, RESP_OKAY);
    pulse(4'b0001, 4'b0000, 6'b000000);
    read_expect(ADDR_PRODUCTS, 32'hffff_ffff, RESP_OKAY);
    pulse(4'b0001, 4'b0000, 6'b000000);
    pulse(4'b0001, 4'b0000, 6'b000000);
    read_expect(ADDR_PRODUCTS, 32'h0000_0001, RESP_OKAY);
    for (int k = NUM_LANES; k < NUM_LANES + 4; k++) begin
      write_expect(counter_address(k), 32'hffff_ffff, 4'hf, RESP_OKAY);
    end
    pulse(4'b0000, 4'b0000, 6'b111100);
    for (int k = NUM_LANES; k < NUM_LANES + 4; k++) begin
      read_expect(counter_address(k), 32'h0, RESP_OKAY);
    end

    // saturation of the error counters
    write_expect(ADDR_FIELD_ERRORS, 32'd10, 4'hf, RESP_OKAY);
    pulse(4'b0000, 4'b1111, 6'b000000);
    read_expect(ADDR_FIELD_ERRORS, 32'd14, RESP_OKAY);
    pulse(4'b0000, 4'b0101, 6'b000000);
    read_expect(ADDR_FIELD_ERRORS, 32'd16, RESP_OKAY);
    write_expect(ADDR_FIELD_ERRORS, 32'hffff_fffd, 4'hf, RESP_OKAY);
    pulse(4'b0000, 4'b1110, 6'b000000);
    read_expect(ADDR_FIELD_ERRORS, 32'hffff_ffff, RESP_OKAY);
    pulse(4'b0000, 4'b1111, 6'b000000);
    read_expect(ADDR_FIELD_ERRORS, 32'hffff_ffff, RESP_OKAY);
    write_expect(ADDR_SHORT_INTEGRATIONS, 32'hffff_fffe, 4'hf, RESP_OKAY);
    write_expect(ADDR_SATURATED_RECORDS, 32'hffff_fffe, 4'hf, RESP_OKAY);
    repeat (3) begin
      pulse(4'b0000, 4'b0000, 6'b000011);
    end
    read_expect(ADDR_SHORT_INTEGRATIONS, 32'hffff_ffff, RESP_OKAY);
    read_expect(ADDR_SATURATED_RECORDS, 32'hffff_ffff, RESP_OKAY);

    // load and clear against a steady stream of events
    lane_accept = 4'b1111;
    field_errors = 4'b0011;
    record_event = 1'b1;
    loads_before = loads_seen;
    write_expect(ADDR_PRODUCTS + 8'h4, 32'h0000_0100, 4'hf, RESP_OKAY);
    write_expect(ADDR_FIELD_ERRORS, 32'h0000_0200, 4'hf, RESP_OKAY);
    write_expect(ADDR_COUNTER_CLEAR, 32'h0000_0001, 4'hf, RESP_OKAY);
    check(loads_seen == loads_before + 2 && clears_seen == 2, "loads or clear under events");
    quiet_events();

    // random events with loads, checked by the model every cycle
    random_events = 1'b1;
    for (int round = 0; round < 2 * NUM_COUNTERS; round++) begin
      write_expect(counter_address(round % NUM_COUNTERS), $urandom, 4'hf, RESP_OKAY);
      clocks($urandom_range(0, 9));
      axi_read(counter_address(round % NUM_COUNTERS), data, response);
      check(data == ar_counts[32*(round % NUM_COUNTERS) +: 32] && response == RESP_OKAY,
            "counter read under events is not the value before the address edge");
    end
    random_events = 1'b0;
    clocks(1);
    quiet_events();
    clocks(4);

    // register reset alone: phase keeps running, registers reset, counters kept
    write_expect(ADDR_CONTROL, 32'h0000_0301, 4'hf, RESP_OKAY);
    write_expect(ADDR_INT_LENGTH, 32'd4096, 4'hf, RESP_OKAY);
    write_expect(ADDR_PRODUCTS, 32'd77, 4'hf, RESP_OKAY);
    clocks(1);
    rst_csr_n = 1'b0;
    clocks(1);
    check(!rst_csr, "register reset after one stage");
    clocks(1);
    check(rst_csr && !rst_core, "register reset not through two stages");
    clocks(1);
    count_edges(10, edges);
    check(edges == 5, $sformatf("register reset alone: %0d csr_clk edges over 10 clk edges", edges));
    check(!csr_bvalid && !csr_rvalid, "response valid during register reset");
    check(enable == 1'b0 && lane_enable == 4'hf && int_length == 32'd1024, "register reset did not act");
    rst_csr_n = 1'b1;
    clocks(1);
    check(rst_csr, "register reset released after one stage");
    clocks(1);
    check(!rst_csr, "register reset not released through two stages");
    clocks(2);
    read_expect(ADDR_CONTROL, 32'h0000_0f00, RESP_OKAY);
    read_expect(ADDR_INT_LENGTH, 32'd1024, RESP_OKAY);
    read_expect(ADDR_PRODUCTS, 32'd77, RESP_OKAY);

    // core reset alone: phase keeps running, counters reset, registers kept
    write_expect(ADDR_CONTROL, 32'h0000_0501, 4'hf, RESP_OKAY);
    write_expect(ADDR_INT_LENGTH, 32'd2048, 4'hf, RESP_OKAY);
    clocks(1);
    rst_n = 1'b0;
    clocks(1);
    check(!rst_core, "core reset after one stage");
    clocks(1);
    check(rst_core && !rst_csr, "core reset not through two stages");
    clocks(1);
    count_edges(10, edges);
    check(edges == 5, $sformatf("core reset alone: %0d csr_clk edges over 10 clk edges", edges));
    read_expect(ADDR_CONTROL, 32'h0000_0501, RESP_OKAY);
    read_expect(ADDR_PRODUCTS, 32'd0, RESP_OKAY);
    rst_n = 1'b1;
    clocks(4);
    read_expect(ADDR_INT_LENGTH, 32'd2048, RESP_OKAY);
    check(enable && lane_enable == 4'h5, "core reset changed the registers");

    // both resets again
    rst_n = 1'b0;
    rst_csr_n = 1'b0;
    clocks(4);
    count_edges(8, edges);
    check(edges == 8 && phase == 1'b0, $sformatf("both resets: %0d csr_clk edges, phase %b", edges, phase));
    check(enable == 1'b0 && lane_enable == 4'hf && int_length == 32'd1024, "both resets: registers");
    rst_csr_n = 1'b1;
    clocks(4);
    phase_moved = 1'b0;
    for (int cycle = 0; cycle < 4; cycle++) begin
      if (phase != s_phase) begin
        phase_moved = 1'b1;
      end
      clocks(1);
    end
    check(phase_moved, "phase stopped after leaving the double reset");
    rst_n = 1'b1;
    clocks(4);

    // scan shift opens the gate
    scan_en = 1'b1;
    count_edges(6, edges);
    check(edges == 6, $sformatf("scan_en: %0d csr_clk edges over 6 clk edges", edges));
    scan_en = 1'b0;
    clocks(4);
    count_edges(20, edges);
    check(edges == 10, $sformatf("after scan: %0d csr_clk edges over 20 clk edges", edges));
    read_expect(ADDR_CONTROL, 32'h0000_0f00, RESP_OKAY);

    check(tracking && model_on, "monitors never started");
    $display("%0d checks, csr_clk edges %0d, clk edges %0d, counter loads %0d, clears %0d", checks, csr_edges,
             clk_edges, loads_seen, clears_seen);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #200000;
    $display("TEST FAIL (watchdog)");
    $finish;
  end

endmodule
