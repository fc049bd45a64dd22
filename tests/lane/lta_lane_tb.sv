// Directed testbench of one lane, read back through its drain register against a word model.
`timescale 1ns / 1ps

module lta_lane_tb;

  import lta_pkg::*;

  localparam int NUM_LANES  = 4;
  localparam int LANE_INDEX = 1;
  localparam int LANE_BITS  = $clog2(NUM_LANES);
  localparam int ADDR_BITS  = CELL_BITS + LANE_BITS;

  logic                    clk = 1'b0;
  logic                    rst = 1'b1;
  logic                    prod_valid = 1'b0;
  logic [PRODUCT_BITS-1:0] prod_re = '0;
  logic [PRODUCT_BITS-1:0] prod_im = '0;
  logic [WEIGHT_BITS-1:0]  prod_weight = '0;
  logic [ADDR_BITS-1:0]    prod_addr = '0;
  logic                    accept = 1'b0;
  logic                    load_input = 1'b0;
  logic                    from_skid = 1'b0;
  logic                    load_skid = 1'b0;
  logic                    issue = 1'b0;
  logic                    issue_bank = 1'b0;
  logic                    lane_enable = 1'b1;
  logic                    drain_read = 1'b0;
  logic                    drain_bank = 1'b0;
  logic [CELL_BITS-1:0]    drain_cell = '0;
  logic                    clear_write = 1'b0;
  logic [CELL_BITS-1:0]    clear_cell = '0;
  logic                    sweep = 1'b0;
  logic [WORD_BITS-1:0]    drain_data;
  logic                    field_error;
  logic                    write_pending;

  lta_lane #(
    .NUM_LANES  (NUM_LANES),
    .LANE_INDEX (LANE_INDEX)
  ) dut (.*);

  always #0.5 clk = ~clk;

  initial begin
    #2000000;
    $fatal(1, "BENCH FAIL watchdog");
  end

  // MODEL
  typedef struct packed {
    logic                    valid;
    logic                    enable;  // lane enable at acceptance
    logic [PRODUCT_BITS-1:0] re;
    logic [PRODUCT_BITS-1:0] im;
    logic [WEIGHT_BITS-1:0]  weight;
    logic [ADDR_BITS-1:0]    addr;
  } beat_t;

  logic [WORD_BITS-1:0] model [2][128];
  beat_t                held_input;
  beat_t                held_skid;
  logic                 drain_due [1:2];
  logic [WORD_BITS-1:0] drain_word [1:2];
  int                   errors;
  int                   field_errors_seen;
  int                   drains_checked;

  function automatic logic [WORD_BITS-1:0] accumulate(logic [WORD_BITS-1:0] word, beat_t beat);
    longint real_sum;
    longint imag_sum;
    longint count;
    real_sum = longint'($signed(word[63:40])) + longint'($signed(beat.re));
    imag_sum = longint'($signed(word[39:16])) + longint'($signed(beat.im));
    count    = longint'(word[15:0]) + longint'(beat.weight);
    real_sum = real_sum > 8388607 ? 8388607 : real_sum < -8388608 ? -8388608 : real_sum;
    imag_sum = imag_sum > 8388607 ? 8388607 : imag_sum < -8388608 ? -8388608 : imag_sum;
    count    = count > 65535 ? 65535 : count;
    return {real_sum[23:0], imag_sum[23:0], count[15:0]};
  endfunction

  // One clock cycle with the drives as set. The model takes the issuing beat
  // and any clear before the edge, then the outputs are checked after it.
  task automatic tick();
    logic  error_due;
    beat_t port_beat;

    port_beat = '{prod_valid & accept, lane_enable, prod_re, prod_im, prod_weight, prod_addr};
    error_due = 1'b0;

    if (issue && held_input.valid && held_input.enable) begin
      if (int'(held_input.addr[ADDR_BITS-1:CELL_BITS]) == LANE_INDEX)
        model[issue_bank][held_input.addr[CELL_BITS-1:0]] =
          accumulate(model[issue_bank][held_input.addr[CELL_BITS-1:0]], held_input);
      else
        error_due = 1'b1;
    end

    drain_due[2]  = drain_due[1];
    drain_word[2] = drain_word[1];
    drain_due[1]  = drain_read;
    drain_word[1] = model[drain_bank][drain_cell];

    if (clear_write) begin
      if (sweep || drain_bank == 1'b0)
        model[0][clear_cell] = '0;
      if (sweep || drain_bank == 1'b1)
        model[1][clear_cell] = '0;
    end

    if (load_input)
      held_input = from_skid ? held_skid : port_beat;
    else if (issue)
      held_input.valid = 1'b0;
    if (load_skid)
      held_skid = port_beat;
    else if (load_input && from_skid)
      held_skid.valid = 1'b0;

    @(posedge clk);
    #0.1;

    if (field_error !== error_due) begin
      $display("ERROR: field_error %b, expected %b at %0t", field_error, error_due, $time);
      errors++;
    end
    field_errors_seen += int'(field_error);
    if (drain_due[2]) begin
      drains_checked++;
      if (drain_data !== drain_word[2]) begin
        $display("ERROR: drain word %h, expected %h at %0t", drain_data, drain_word[2], $time);
        errors++;
      end
    end
  endtask

  // Put one beat on the port in a streaming cycle: the held beat issues and
  // the port beat is loaded behind it.
  task automatic stream(logic valid, int index, int re = 0, int im = 0, int weight = 1, int lane = LANE_INDEX);
    prod_valid  = valid;
    prod_re     = PRODUCT_BITS'(re);
    prod_im     = PRODUCT_BITS'(im);
    prod_weight = WEIGHT_BITS'(weight);
    prod_addr   = {LANE_BITS'(lane), CELL_BITS'(index)};
    accept      = 1'b1;
    load_input  = 1'b1;
    from_skid   = 1'b0;
    load_skid   = 1'b0;
    issue       = 1'b1;
    tick();
  endtask

  task automatic idle(int cycles);
    repeat (cycles)
      stream(1'b0, 0);
  endtask

  task automatic random_beat(int cells);
    stream($urandom_range(9) < 8, $urandom_range(cells - 1), $signed(13'($urandom)), $signed(13'($urandom)),
           $urandom_range(15), $urandom_range(99) < 3 ? (LANE_INDEX + 1) % NUM_LANES : LANE_INDEX);
  endtask

  task automatic next_beat(logic traffic, int cells);
    if (traffic)
      random_beat(cells);
    else
      idle(1);
  endtask

  // Two slots held in the input and skid registers, as behind a running
  // dump, with the lane enable changed before they issue. Each slot keeps
  // the enable that it was accepted with.
  task automatic held_pair(int index, int input_lane, int skid_lane, logic hold_enable);
    stream(1'b1, index, 300, -200, 7, input_lane);

    prod_valid  = 1'b1;
    prod_re     = PRODUCT_BITS'(-50);
    prod_im     = PRODUCT_BITS'(80);
    prod_weight = WEIGHT_BITS'(3);
    prod_addr   = {LANE_BITS'(skid_lane), CELL_BITS'(index + 1)};
    issue       = 1'b0;
    load_input  = 1'b0;
    load_skid   = 1'b1;
    tick();

    accept      = 1'b0;
    load_skid   = 1'b0;
    lane_enable = hold_enable;
    repeat (6) begin
      prod_valid = ~prod_valid;
      tick();
    end

    issue      = 1'b1;
    load_input = 1'b1;
    from_skid  = 1'b1;
    tick();
    stream(1'b0, 0);
  endtask

  // Drain and clear one bank, with or without beats streaming into the
  // other. Every word is read, then written zero on the next cycle.
  task automatic drain_and_clear(logic bank, logic traffic, int cells);
    int waited;

    drain_bank = bank;
    #0.1;
    waited = 0;
    while (write_pending) begin
      next_beat(traffic, cells);
      waited++;
      if (waited > 4) begin
        $display("ERROR: write_pending held for %0d cycles", waited);
        errors++;
        break;
      end
    end

    for (int step = 0; step <= 129; step++) begin
      drain_read  = step < 128;
      drain_cell  = CELL_BITS'(step);
      clear_write = step >= 1 && step <= 128;
      clear_cell  = CELL_BITS'(step - 1);
      next_beat(traffic, cells);
    end
    drain_read  = 1'b0;
    clear_write = 1'b0;
    idle(2);
  endtask

  initial begin
    errors = 0;
    field_errors_seen = 0;
    drains_checked = 0;
    held_input = '0;
    held_skid = '0;
    drain_due = '{1'b0, 1'b0};

    // RESET AND START-UP SWEEP
    repeat (3) @(posedge clk);
    #0.1;
    rst = 1'b0;
    sweep = 1'b1;
    clear_write = 1'b1;
    for (int index = 0; index < 128; index++) begin
      clear_cell = CELL_BITS'(index);
      idle(1);
    end
    sweep = 1'b0;
    clear_write = 1'b0;

    // SAME CELL ONE TO FIVE CYCLES APART
    issue_bank = 1'b0;
    for (int gap = 1; gap <= 5; gap++) begin
      repeat (4) begin
        stream(1'b1, 5, $signed(13'($urandom)), $signed(13'($urandom)), $urandom_range(15));
        for (int other = 1; other < gap; other++)
          stream(1'b1, 6 + other, 11, -7, 2);
      end
      idle(4);
    end

    // LANE FIELD ERROR AND DISABLED LANE
    stream(1'b1, 9, 100, 100, 3, (LANE_INDEX + 2) % NUM_LANES);
    stream(1'b1, 9, 5, 5, 1);
    idle(2);
    if (field_errors_seen != 1) begin
      $display("ERROR: %0d field errors, expected 1", field_errors_seen);
      errors++;
    end
    lane_enable = 1'b0;
    stream(1'b1, 9, 1000, 1000, 15);
    stream(1'b1, 9, 1000, 1000, 15, (LANE_INDEX + 1) % NUM_LANES);
    idle(1);
    lane_enable = 1'b1;
    stream(1'b1, 9, 1, 1, 1);
    idle(4);

    // SKID REGISTER
    stream(1'b1, 12, 40, 41, 4);
    prod_valid = 1'b1;
    prod_re = 13'd50;
    prod_addr = {LANE_BITS'(LANE_INDEX), CELL_BITS'(12)};
    issue = 1'b0;
    load_input = 1'b0;
    load_skid = 1'b1;
    tick();
    accept = 1'b0;
    load_skid = 1'b0;
    issue = 1'b1;
    load_input = 1'b1;
    from_skid = 1'b1;
    tick();
    idle(4);

    // HELD SLOTS WITH AN ENABLE CHANGE
    for (int accepted = 0; accepted < 2; accepted++) begin
      for (int error_in_skid = 0; error_in_skid < 2; error_in_skid++) begin
        lane_enable = 1'(accepted);
        idle(1);
        if (error_in_skid == 1)
          held_pair(40 + 4 * accepted, LANE_INDEX, (LANE_INDEX + 1) % NUM_LANES, ~lane_enable);
        else
          held_pair(42 + 4 * accepted, (LANE_INDEX + 3) % NUM_LANES, LANE_INDEX, ~lane_enable);
        idle(4);
      end
    end
    lane_enable = 1'b1;
    idle(1);

    // SATURATION
    repeat (4400)
      stream(1'b1, 3, 4095, -4096, 15);
    repeat (3)
      stream(1'b1, 4, -4096, 4095, 15);

    // ONE CELL IN BOTH BANKS, ONE TO THREE CYCLES APART
    // A beat issues on the tick after it is streamed, so the bank is changed
    // right after the second beat is put on the port.
    for (int gap = 1; gap <= 3; gap++) begin
      issue_bank = 1'b0;
      stream(1'b1, 20, 300, -300, 5);
      for (int other = 1; other < gap; other++)
        stream(1'b1, 21 + other, 1, 1, 1);
      stream(1'b1, 20, 7, 9, 1);
      issue_bank = 1'b1;
      stream(1'b0, 0);
    end
    idle(4);

    // SWAPS WITH BEATS IN FLIGHT
    for (int swap = 0; swap < 6; swap++) begin
      repeat (20)
        random_beat(4);
      issue_bank = ~issue_bank;
      drain_and_clear(~issue_bank, 1'b1, 4);
      repeat (40)
        random_beat(4);
    end

    // FINAL DUMP OF BOTH BANKS
    issue_bank = ~issue_bank;
    drain_and_clear(~issue_bank, 1'b0, 4);
    drain_and_clear(issue_bank, 1'b0, 4);

    if (drains_checked != 8 * 128) begin
      $display("ERROR: %0d drain words checked, expected %0d", drains_checked, 8 * 128);
      errors++;
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $fatal(1, "BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
