// Unit testbench of the normalizer and record slice against exact vectors.
module normalizer_tb;
  import lta_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam string VECTOR_FILE = "tests/cases/normalizer_vectors.hex";
  localparam int MAX_VECTORS = 8192;
  localparam int MIN_VECTORS = 1000;
  localparam int VECTOR_BITS = 240;
  localparam int TIMEOUT_CYCLES = 100000;
  localparam int RESET_TRIALS = 12;

  // PHASES BY RECORD INDEX
  localparam int RANDOM_END = 800;      // random ready, advance stalls and bubbles
  localparam int WAITING_END = 1600;    // receiver waits for TVALID before TREADY
  localparam int GAPS_END = 2400;       // long ready gaps, then full rate to the end

  typedef enum logic [1:0] {
    RANDOM,
    WAITING,
    GAPS,
    FULL_RATE
  } phase_t;

  // CLOCK AND RESET
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic rst = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DEVICE
  logic                        advance;
  logic                        stall;
  logic                        in_valid;
  logic [SUM_BITS-1:0]         in_re_sum;
  logic [SUM_BITS-1:0]         in_im_sum;
  logic [COUNT_BITS-1:0]       in_count;
  logic [RECORD_CELL_BITS-1:0] in_cell;
  logic                        in_last;
  logic [INTEGRATION_BITS-1:0] in_integration;
  logic                        out_valid;
  logic [RECORD_BITS-1:0]      out_record;
  logic                        out_last;
  logic                        full;
  logic                        rec_tvalid;
  logic [RECORD_BITS-1:0]      rec_tdata;
  logic                        rec_tlast;
  logic                        rec_tready;

  // Extra stalls hold the normalizer and withhold its push together. Without
  // them the hookup is the top one (advance = ~full, push = out_valid & ~full).
  assign advance = !full && !stall;

  lta_normalizer dut (
    .clk,
    .rst,
    .advance,
    .in_valid,
    .in_re_sum,
    .in_im_sum,
    .in_count,
    .in_cell,
    .in_last,
    .in_integration,
    .out_valid,
    .out_record,
    .out_last
  );

  lta_record_out slice (
    .clk,
    .rst,
    .in_valid(out_valid && !stall),
    .in_record(out_record),
    .in_last(out_last),
    .full,
    .rec_tvalid,
    .rec_tdata,
    .rec_tlast,
    .rec_tready
  );

  // VECTORS
  // {real[23:0], imag[23:0], count[15:0], 2'b0, cell[9:0], 3'b0, last, integration[31:0], record[127:0]}
  logic [VECTOR_BITS-1:0] vectors [MAX_VECTORS];
  int vector_count = 0;
  int failures = 0;

  function automatic logic is_end_marker(input logic [VECTOR_BITS-1:0] vector);
    return vector[175:174] != 2'b00 || vector[163:161] != 3'b000;
  endfunction

  task automatic fail(input string message);
    $display("BENCH FAIL %s", message);
    failures++;
    if (failures >= 10)
      $finish;
  endtask

  // SOURCE
  int send_index = 0;
  logic send_random;
  logic source_enable = 1'b1;
  logic restart = 1'b0;

  assign send_random = send_index < RANDOM_END;

  always @(posedge clk) begin
    int next_index;
    logic [VECTOR_BITS-1:0] vector;
    next_index = restart ? 0 : send_index + int'(!rst && advance && in_valid);
    vector = vectors[next_index % MAX_VECTORS];
    send_index <= next_index;
    in_valid <= !rst && source_enable && next_index < vector_count
             && (!send_random || $urandom_range(0, 99) >= 20);
    stall <= send_random && $urandom_range(0, 99) < 15;
    in_re_sum <= vector[239:216];
    in_im_sum <= vector[215:192];
    in_count <= vector[191:176];
    in_cell <= vector[173:164];
    in_last <= vector[160];
    in_integration <= vector[159:128];
  end

  // RECEIVER
  int receive_index = 0;
  int gap_left = 0;
  int last_transfer_cycle = 0;
  int cycle = 0;
  phase_t receive_phase;
  logic receiver_enable = 1'b1;
  logic held = 1'b0;
  logic reset_seen = 1'b0;
  logic quiet = 1'b0;
  logic [RECORD_BITS-1:0] held_data;
  logic held_last;

  assign receive_phase = receive_index < RANDOM_END ? RANDOM
                       : receive_index < WAITING_END ? WAITING
                       : receive_index < GAPS_END ? GAPS : FULL_RATE;

  always @(posedge clk) begin
    logic transfer;
    logic [VECTOR_BITS-1:0] expected;
    transfer = rec_tvalid && rec_tready;
    expected = vectors[receive_index % MAX_VECTORS];
    cycle <= cycle + 1;

    // stream rules
    if (reset_seen && rst && rec_tvalid)
      fail("rec_tvalid high during reset");
    if (quiet && (rec_tvalid || out_valid || full))
      fail("record left after reset");
    reset_seen <= rst;
    if (held && !rst && (!rec_tvalid || rec_tdata != held_data || rec_tlast != held_last))
      fail($sformatf("record %0d changed while stalled", receive_index));
    held <= rec_tvalid && !rec_tready && !rst;
    held_data <= rec_tdata;
    held_last <= rec_tlast;

    // record compare
    if (transfer) begin
      if (receive_index >= vector_count)
        fail("record beyond the last vector");
      else if (rec_tdata !== expected[127:0] || rec_tlast !== expected[160])
        fail($sformatf("record %0d: sums %h %h count %h gave %h last %b, expected %h last %b", receive_index,
                       expected[239:216], expected[215:192], expected[191:176], rec_tdata, rec_tlast,
                       expected[127:0], expected[160]));
      if (receive_phase == FULL_RATE && receive_index > GAPS_END && cycle != last_transfer_cycle + 1)
        fail($sformatf("record %0d left %0d cycles after the one before at full rate", receive_index,
                       cycle - last_transfer_cycle));
      receive_index <= receive_index + 1;
      last_transfer_cycle <= cycle;
    end
    if (restart)
      receive_index <= 0;

    // ready for the next cycle
    case (receive_phase)
      RANDOM:
        rec_tready <= $urandom_range(0, 99) < 60;
      WAITING:
        rec_tready <= rec_tvalid && !transfer;
      GAPS: begin
        if (gap_left > 0) begin
          gap_left <= gap_left - 1;
          rec_tready <= 1'b0;
        end else begin
          rec_tready <= 1'b1;
          if ($urandom_range(0, 99) < 5)
            gap_left <= $urandom_range(10, 90);
        end
      end
      default:
        rec_tready <= 1'b1;
    endcase
    if (!receiver_enable)
      rec_tready <= 1'b0;
  end

  // SEQUENCE
  initial begin
    int fd;
    int seed;
    int stuck;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    fd = $fopen(VECTOR_FILE, "r");
    if (fd == 0) begin
      $display("BENCH FAIL cannot open %s", VECTOR_FILE);
      $fatal(1);
    end
    $fclose(fd);
    foreach (vectors[index])
      vectors[index] = '0;
    $readmemh(VECTOR_FILE, vectors);
    while (vector_count < MAX_VECTORS && !is_end_marker(vectors[vector_count]))
      vector_count++;
    if (vector_count == MAX_VECTORS || vector_count < MIN_VECTORS) begin
      $display("BENCH FAIL %s holds %0d vectors or lacks its end marker", VECTOR_FILE, vector_count);
      $fatal(1);
    end

    // stream every vector
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    stuck = 0;
    while (receive_index < vector_count && stuck < TIMEOUT_CYCLES) begin
      @(posedge clk);
      stuck++;
    end
    if (receive_index < vector_count)
      fail($sformatf("timeout with %0d of %0d records", receive_index, vector_count));
    repeat (40) @(posedge clk);
    if (receive_index != vector_count)
      fail($sformatf("%0d records for %0d vectors", receive_index, vector_count));

    // one-cycle resets in a stream, the first with both entries held
    for (int trial = 0; trial < RESET_TRIALS; trial++) begin
      restart <= 1'b1;
      receiver_enable <= trial != 0;
      @(posedge clk);
      restart <= 1'b0;
      repeat (trial == 0 ? 40 : $urandom_range(2, 40)) @(posedge clk);
      if (trial == 0 && (!full || !rec_tvalid))
        fail("slice not full under a held receiver");
      source_enable <= 1'b0;
      rst <= 1'b1;
      @(posedge clk);
      rst <= 1'b0;
      receiver_enable <= 1'b1;
      quiet <= 1'b1;
      repeat (40) @(posedge clk);
      quiet <= 1'b0;
      source_enable <= 1'b1;
    end

    $display("normalizer_tb: %0d records checked in %0d cycles", vector_count, cycle);
    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
