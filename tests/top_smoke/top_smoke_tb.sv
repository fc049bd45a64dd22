// Short integration check of the whole integrator: products, swaps, dumps and counters.
`timescale 1ns / 1ps

module top_smoke_tb;

  import lta_pkg::*;

  localparam int NUM_LANES = 4;
  localparam int LANE_BITS = $clog2(NUM_LANES);
  localparam int ADDR_BITS = CELL_BITS + LANE_BITS;
  localparam int RECORDS_PER_DUMP = NUM_LANES * CELLS_PER_LANE;

  // Slot numbers where the tag changes
  localparam int FIRST_SWAP = 1030;
  localparam int SHORT_SWAP = 1050;
  localparam int THIRD_SWAP = 2110;

  // DUT PORTS
  logic                              clk = 1'b0;
  logic                              rst_n = 1'b0;
  logic                              rst_csr_n = 1'b0;
  logic [NUM_LANES-1:0]              prod_valid = '0;
  logic [PRODUCT_BITS*NUM_LANES-1:0] prod_re = '0;
  logic [PRODUCT_BITS*NUM_LANES-1:0] prod_im = '0;
  logic [WEIGHT_BITS*NUM_LANES-1:0]  prod_weight = '0;
  logic [ADDR_BITS*NUM_LANES-1:0]    prod_addr = '0;
  logic                              prod_tag = 1'b0;
  logic                              prod_ready;
  logic                              rec_tvalid;
  logic [RECORD_BITS-1:0]            rec_tdata;
  logic                              rec_tlast;
  logic                              rec_tready = 1'b0;
  logic                              csr_awvalid = 1'b0;
  logic                              csr_awready;
  logic [7:0]                        csr_awaddr = '0;
  logic                              csr_wvalid = 1'b0;
  logic                              csr_wready;
  logic [31:0]                       csr_wdata = '0;
  logic [3:0]                        csr_wstrb = '0;
  logic                              csr_bvalid;
  logic                              csr_bready = 1'b0;
  logic [1:0]                        csr_bresp;
  logic                              csr_arvalid = 1'b0;
  logic                              csr_arready;
  logic [7:0]                        csr_araddr = '0;
  logic                              csr_rvalid;
  logic                              csr_rready = 1'b0;
  logic [31:0]                       csr_rdata;
  logic [1:0]                        csr_rresp;
  logic                              csr_clk_phase;
  logic                              scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0]            scan_in = '0;
  logic [SCAN_CHAINS-1:0]            scan_out;

  rigaudon_lta #(
    .NUM_LANES (NUM_LANES)
  ) dut (.*);

  always #0.4715 clk = ~clk;

  // BOOKKEEPING
  int     errors = 0;
  int     cycle = 0;
  int     slot = 0;
  int     records = 0;
  int     first_record_cycle [3];
  int     last_record_cycle [3];
  int     third_swap_cycle = -1;
  int     hold_first_cycle = -1;
  int     hold_cycles = 0;
  logic   hold_over = 1'b0;
  logic   ready_now;
  logic   valid_now;
  logic   tready_now;
  logic   [RECORD_BITS-1:0] data_now;
  logic   last_now;
  logic   [15:0] lfsr = 16'hace1;
  int     stall_start = -1;
  int     short_wait = 0;

  task automatic fail(input string message);
    $display("SMOKE ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // PRODUCT SCHEDULE
  task automatic put_beat(input int lane, input int field, input int entry, input int re,
                          input int im, input int weight);
    prod_valid[lane] = 1'b1;
    prod_re[PRODUCT_BITS*lane +: PRODUCT_BITS] = PRODUCT_BITS'(re);
    prod_im[PRODUCT_BITS*lane +: PRODUCT_BITS] = PRODUCT_BITS'(im);
    prod_weight[WEIGHT_BITS*lane +: WEIGHT_BITS] = WEIGHT_BITS'(weight);
    prod_addr[ADDR_BITS*lane +: ADDR_BITS] = ADDR_BITS'(field * CELLS_PER_LANE + entry);
  endtask

  task automatic present_slot(input int number);
    prod_valid = '0;
    prod_re = 'x;
    prod_im = 'x;
    prod_weight = 'x;
    prod_addr = 'x;
    prod_tag = (number >= FIRST_SWAP && number < SHORT_SWAP) || number >= THIRD_SWAP;
    case (number)
      10, 11: put_beat(0, 0, 5, 3, -2, 1);
      12: begin
        put_beat(NUM_LANES - 2, NUM_LANES - 2, 100, 1, 0, 3);
        put_beat(NUM_LANES - 1, NUM_LANES - 1, 127, 9, 0, 11);
      end
      20: put_beat(1, 0, 9, 1, 1, 1);
      FIRST_SWAP + 2: put_beat(1, 1, 7, -5, 5, 1);
      SHORT_SWAP, SHORT_SWAP + 1: put_beat(1, 1, 7, 2, 2, 1);
      SHORT_SWAP + 5: put_beat(0, 0, 0, -7, 3, 2);
      default: ;
    endcase
  endtask

  // EXPECTED RECORDS
  function automatic logic [95:0] expected(input int integration, input int entry);
    // count, imaginary, real
    logic [95:0] value = '0;
    case ({integration[1:0], 10'(entry)})
      {2'd0, 10'(0 * CELLS_PER_LANE + 5)}: value = {32'd2, 32'hc0000000, 32'h40400000};
      {2'd0, 10'((NUM_LANES - 2) * CELLS_PER_LANE + 100)}: value = {32'd3, 32'h00000000, 32'h3eaaaaab};
      {2'd0, 10'((NUM_LANES - 1) * CELLS_PER_LANE + 127)}: value = {32'd11, 32'h00000000, 32'h3f51745d};
      {2'd1, 10'(1 * CELLS_PER_LANE + 7)}: value = {32'd1, 32'h40a00000, 32'hc0a00000};
      {2'd2, 10'(1 * CELLS_PER_LANE + 7)}: value = {32'd2, 32'h40000000, 32'h40000000};
      {2'd2, 10'(0 * CELLS_PER_LANE + 0)}: value = {32'd2, 32'h3fc00000, 32'hc0600000};
      default: ;
    endcase
    return value;
  endfunction

  task automatic check_record(input logic [RECORD_BITS-1:0] data, input logic last);
    int          dump;
    int          entry;
    logic [95:0] want;

    dump = records / RECORDS_PER_DUMP;
    entry = records % RECORDS_PER_DUMP;
    want = expected(dump, entry);
    if (data[127:96] != 32'(dump)) fail($sformatf("record %0d integration %0d", records, data[127:96]));
    if (data[89:80] != 10'(entry)) fail($sformatf("record %0d entry %0d", records, data[89:80]));
    if (last != (entry == RECORDS_PER_DUMP - 1)) fail($sformatf("record %0d last %0b", records, last));
    if (data[95:91] != '0) fail($sformatf("record %0d flags %b", records, data[95:91]));
    if (data[79:64] != want[79:64]) fail($sformatf("record %0d count %0d", records, data[79:64]));
    if (data[90] != (want[79:64] == 0)) fail($sformatf("record %0d zero flag", records));
    if (data[63:0] != want[63:0]) fail($sformatf("record %0d value %h", records, data[63:0]));
    if (entry == 0) first_record_cycle[dump] = cycle;
    if (last) last_record_cycle[dump] = cycle;
    records++;
  endtask

  // CYCLE DRIVER
  // Inputs change and outputs are sampled at the falling edge, so each sample
  // is the value that the next rising edge takes.
  always @(negedge clk) begin
    cycle++;
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    ready_now = prod_ready;
    valid_now = rec_tvalid;
    data_now = rec_tdata;
    last_now = rec_tlast;

    // record stream, with the receiver held off during the third dump
    if (records < RECORDS_PER_DUMP) begin
      rec_tready = 1'b1;
    end else if (records < 2 * RECORDS_PER_DUMP) begin
      rec_tready = lfsr[0] | lfsr[1];
    end else if (stall_start < 0) begin
      rec_tready = 1'b0;
      if (valid_now) stall_start = cycle;
    end else begin
      rec_tready = cycle - stall_start > 1300;
    end
    tready_now = rec_tready;
    if (valid_now && tready_now) check_record(data_now, last_now);

    // overrun hold of the fourth integration
    if (third_swap_cycle >= 0 && !hold_over) begin
      if (!ready_now) begin
        if (hold_first_cycle < 0) hold_first_cycle = cycle;
        hold_cycles++;
      end else if (hold_first_cycle >= 0) begin
        hold_over = 1'b1;
      end
    end

    // short-integration stall
    if (!ready_now && slot > SHORT_SWAP && slot < THIRD_SWAP) short_wait++;

    present_slot(slot);
    if (ready_now) begin
      if (slot == THIRD_SWAP) third_swap_cycle = cycle;
      slot++;
    end
  end

  // REGISTER PORT
  // A clk edge is a register clock edge when csr_clk_phase was high before it.
  // Requests start at a falling edge, away from any register clock edge.
  logic phase_before_edge;

  always @(negedge clk) begin
    phase_before_edge = csr_clk_phase;
  end

  task automatic csr_edge();
    do begin
      @(posedge clk);
    end while (!phase_before_edge);
    #0.05;
  endtask

  task automatic csr_write(input logic [7:0] address, input logic [31:0] data);
    logic address_taken;
    logic data_taken;
    logic response;
    logic aw_ready;
    logic w_ready;
    logic b_valid;

    address_taken = 1'b0;
    data_taken = 1'b0;
    response = 1'b0;
    @(negedge clk);

    csr_awvalid = 1'b1;
    csr_awaddr = address;
    csr_wvalid = 1'b1;
    csr_wdata = data;
    csr_wstrb = 4'hf;
    csr_bready = 1'b1;
    while (!response) begin
      aw_ready = csr_awready;
      w_ready = csr_wready;
      b_valid = csr_bvalid;
      csr_edge();
      if (csr_awvalid && aw_ready) address_taken = 1'b1;
      if (csr_wvalid && w_ready) data_taken = 1'b1;
      if (b_valid) response = 1'b1;
      if (address_taken) csr_awvalid = 1'b0;
      if (data_taken) csr_wvalid = 1'b0;
    end
    csr_bready = 1'b0;
  endtask

  task automatic csr_read(input logic [7:0] address, output logic [31:0] data);
    logic done;
    logic address_taken;
    logic ar_ready;
    logic r_valid;
    logic [31:0] r_data;

    done = 1'b0;
    address_taken = 1'b0;
    @(negedge clk);

    csr_arvalid = 1'b1;
    csr_araddr = address;
    csr_rready = 1'b1;
    while (!done) begin
      ar_ready = csr_arready;
      r_valid = csr_rvalid;
      r_data = csr_rdata;
      csr_edge();
      if (csr_arvalid && ar_ready) address_taken = 1'b1;
      if (address_taken) csr_arvalid = 1'b0;
      if (r_valid) begin
        data = r_data;
        done = 1'b1;
      end
    end
    csr_rready = 1'b0;
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] want, input string name);
    logic [31:0] value;
    csr_read(address, value);
    if (value != want) fail($sformatf("%s reads %0d, expected %0d", name, value, want));
    else $display("SMOKE %s = %0d", name, value);
  endtask

  // SEQUENCE
  initial begin
    repeat (12) @(posedge clk);
    rst_n = 1'b1;
    rst_csr_n = 1'b1;
    repeat (6) @(posedge clk);
    csr_write(ADDR_CONTROL, {16'd0, 8'((1 << NUM_LANES) - 1), 8'd1});

    wait (records == 3 * RECORDS_PER_DUMP);
    repeat (10) @(posedge clk);

    // dump rate at full receiver speed
    $display("SMOKE dump 0 spans %0d cycles from first to last record",
             last_record_cycle[0] - first_record_cycle[0]);
    if (last_record_cycle[0] - first_record_cycle[0] != RECORDS_PER_DUMP - 1) fail("dump 0 has gaps");

    // the short swap waits for the end of dump 0
    $display("SMOKE short swap held ready low for %0d cycles", short_wait);
    if (short_wait < RECORDS_PER_DUMP * 3 / 4) fail("short swap did not wait for the dump");

    // overrun hold starts int_length - 2 cycles after the swap slot
    $display("SMOKE hold from cycle %0d for %0d cycles, swap slot at cycle %0d",
             hold_first_cycle, hold_cycles, third_swap_cycle);
    if (hold_first_cycle - third_swap_cycle != 1022) fail("overrun hold start");

    expect_register(ADDR_INTEGRATIONS, 32'd3, "INTEGRATIONS");
    expect_register(ADDR_SHORT_INTEGRATIONS, 32'd1, "SHORT_INTEGRATIONS");
    expect_register(ADDR_RECORDS, 32'(3 * RECORDS_PER_DUMP), "RECORDS");
    expect_register(ADDR_ZERO_COUNT_RECORDS, 32'(3 * RECORDS_PER_DUMP - 6), "ZERO_COUNT_RECORDS");
    expect_register(ADDR_OVERRUN_CYCLES, 32'(hold_cycles), "OVERRUN_CYCLES");
    expect_register(ADDR_FIELD_ERRORS, 32'd1, "FIELD_ERRORS");
    expect_register(ADDR_PRODUCTS + 8'd0, 32'd3, "PRODUCTS[0]");
    expect_register(ADDR_PRODUCTS + 8'd4, (NUM_LANES == 3) ? 32'd5 : 32'd4, "PRODUCTS[1]");
    expect_register(ADDR_INTEGRATION, 32'd3, "INTEGRATION");

    if (errors == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #20000;
    $display("SMOKE FAIL (watchdog, %0d records, slot %0d)", records, slot);
    $finish;
  end

endmodule
