// Property wrapper of one lane, checked against a reference model of a single watched cell.
module lta_lane_check
  import lta_pkg::*;
#(
  parameter int NUM_LANES  = 4,
  parameter int LANE_INDEX = 2,
  localparam int LANE_BITS = $clog2(NUM_LANES),
  localparam int ADDR_BITS = CELL_BITS + LANE_BITS
) (
  input logic                    clk,
  input logic                    rst,
  input logic                    prod_valid,
  input logic [PRODUCT_BITS-1:0] prod_re,
  input logic [PRODUCT_BITS-1:0] prod_im,
  input logic [WEIGHT_BITS-1:0]  prod_weight,
  input logic [ADDR_BITS-1:0]    prod_addr,
  input logic                    accept,
  input logic                    load_input,
  input logic                    from_skid,
  input logic                    load_skid,
  input logic                    issue,
  input logic                    issue_bank,
  input logic                    lane_enable,
  input logic                    drain_read,
  input logic                    drain_bank,
  input logic [CELL_BITS-1:0]    drain_cell,
  input logic                    clear_write,
  input logic [CELL_BITS-1:0]    clear_cell,
  input logic                    sweep
);

  logic [WORD_BITS-1:0] drain_data;
  logic                 field_error;
  logic                 write_pending;

  lta_lane #(
    .NUM_LANES  (NUM_LANES),
    .LANE_INDEX (LANE_INDEX)
  ) dut (.*);

  // WATCHED CELL
  // Registers with no reset and no load keep the value they start with, so
  // the solver picks the watched bank and cell once for the whole trace.
  logic                 watch_bank;
  logic [CELL_BITS-1:0] watch_cell;

  always_ff @(posedge clk) begin
    watch_bank <= watch_bank;
    watch_cell <= watch_cell;
  end

  // The first cycle is a reset, and checks start on the cycle after it,
  // because a write on the first edge comes from the lane's power-up state.
  logic [1:0] phase = 2'd0;
  logic       checking;

  assign checking = phase != 2'd0;

  always_ff @(posedge clk) begin
    if (phase != 2'd2)
      phase <= phase + 2'd1;
  end

  // REFERENCE ACCUMULATION
  function automatic logic [WORD_BITS-1:0] accumulate(
    input logic [WORD_BITS-1:0]    word,
    input logic [PRODUCT_BITS-1:0] re,
    input logic [PRODUCT_BITS-1:0] im,
    input logic [WEIGHT_BITS-1:0]  weight
  );
    int real_sum;
    int imag_sum;
    int count;
    real_sum = int'($signed(word[63:40])) + int'($signed(re));
    imag_sum = int'($signed(word[39:16])) + int'($signed(im));
    count    = int'(word[15:0]) + int'(weight);
    if (real_sum > 8388607)
      real_sum = 8388607;
    if (real_sum < -8388608)
      real_sum = -8388608;
    if (imag_sum > 8388607)
      imag_sum = 8388607;
    if (imag_sum < -8388608)
      imag_sum = -8388608;
    if (count > 65535)
      count = 65535;
    return {real_sum[23:0], imag_sum[23:0], count[15:0]};
  endfunction

  // REFERENCE SKID AND INPUT REGISTERS
  // Age counts edges since acceptance and saturates at 7. A beat is late once
  // it has waited in either register. The lane enable is kept with the slot,
  // so a held slot is judged by the enable at its acceptance.
  logic                    ref_skid_valid = 1'b0;
  logic                    ref_skid_enable;
  logic [PRODUCT_BITS-1:0] ref_skid_re;
  logic [PRODUCT_BITS-1:0] ref_skid_im;
  logic [WEIGHT_BITS-1:0]  ref_skid_weight;
  logic [ADDR_BITS-1:0]    ref_skid_addr;
  logic [2:0]              ref_skid_age;

  logic                    ref_input_valid = 1'b0;
  logic                    ref_input_enable;
  logic [PRODUCT_BITS-1:0] ref_input_re;
  logic [PRODUCT_BITS-1:0] ref_input_im;
  logic [WEIGHT_BITS-1:0]  ref_input_weight;
  logic [ADDR_BITS-1:0]    ref_input_addr;
  logic [2:0]              ref_input_age;
  logic                    ref_input_late;

  always_ff @(posedge clk) begin
    if (rst)
      ref_skid_valid <= 1'b0;
    else if (load_skid)
      ref_skid_valid <= accept & prod_valid;
    else if (load_input && from_skid)
      ref_skid_valid <= 1'b0;

    if (load_skid) begin
      ref_skid_enable <= lane_enable;
      ref_skid_re     <= prod_re;
      ref_skid_im     <= prod_im;
      ref_skid_weight <= prod_weight;
      ref_skid_addr   <= prod_addr;
      ref_skid_age    <= 3'd1;
    end else if (ref_skid_age != 3'd7) begin
      ref_skid_age <= ref_skid_age + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      ref_input_valid <= 1'b0;
    else if (load_input)
      ref_input_valid <= from_skid ? ref_skid_valid : accept & prod_valid;
    else if (issue)
      ref_input_valid <= 1'b0;

    if (load_input && from_skid) begin
      ref_input_enable <= ref_skid_enable;
      ref_input_re     <= ref_skid_re;
      ref_input_im     <= ref_skid_im;
      ref_input_weight <= ref_skid_weight;
      ref_input_addr   <= ref_skid_addr;
      ref_input_age    <= ref_skid_age == 3'd7 ? 3'd7 : ref_skid_age + 3'd1;
      ref_input_late   <= 1'b1;
    end else if (load_input) begin
      ref_input_enable <= lane_enable;
      ref_input_re     <= prod_re;
      ref_input_im     <= prod_im;
      ref_input_weight <= prod_weight;
      ref_input_addr   <= prod_addr;
      ref_input_age    <= 3'd1;
      ref_input_late   <= 1'b0;
    end else begin
      if (ref_input_age != 3'd7)
        ref_input_age <= ref_input_age + 3'd1;
      if (!issue)
        ref_input_late <= 1'b1;
    end
  end

  // REFERENCE ISSUE
  logic                 lane_match;
  logic                 issues;
  logic                 issues_watched;
  logic [CELL_BITS-1:0] ref_input_cell;

  assign ref_input_cell = ref_input_addr[CELL_BITS-1:0];
  assign lane_match     = int'(ref_input_addr[ADDR_BITS-1:CELL_BITS]) == LANE_INDEX;
  assign issues         = !rst && issue && ref_input_valid && ref_input_enable && lane_match;
  assign issues_watched = issues && issue_bank == watch_bank && ref_input_cell == watch_cell;

  // REFERENCE PIPELINE OF EVERY BEAT
  // Stages 1 to 4 follow the issue cycle. Stage 3 drives the bank write and
  // stage 4 is the write register.
  logic [4:1]           flight_valid = '0;
  logic [4:1]           flight_bank;
  logic [CELL_BITS-1:0] flight_cell [1:4];

  always_ff @(posedge clk) begin
    flight_valid <= rst ? 4'b0 : {flight_valid[3:1], issues};
    flight_bank  <= {flight_bank[3:1], issue_bank};
    flight_cell[1] <= ref_input_cell;
    flight_cell[2] <= flight_cell[1];
    flight_cell[3] <= flight_cell[2];
    flight_cell[4] <= flight_cell[3];
  end

  // REFERENCE PIPELINE OF THE WATCHED CELL
  logic                 stage_valid [1:3] = '{1'b0, 1'b0, 1'b0};
  logic [WORD_BITS-1:0] stage_sum [1:3];
  logic [2:0]           stage_age [1:3];
  logic                 stage_late [1:3];

  logic [WORD_BITS-1:0] model_word;  // every issued beat included
  logic [WORD_BITS-1:0] ref_word;    // every landed beat included
  logic [WORD_BITS-1:0] next_ref_word;
  logic [WORD_BITS-1:0] issue_sum;
  logic                 clear_hit;
  logic                 lands;

  assign issue_sum = accumulate(model_word, ref_input_re, ref_input_im, ref_input_weight);
  assign clear_hit = clear_write && (sweep || drain_bank == watch_bank) && clear_cell == watch_cell;
  assign lands     = stage_valid[3];

  assign next_ref_word = lands ? stage_sum[3] : clear_hit ? '0 : ref_word;

  always_ff @(posedge clk) begin
    stage_valid[1] <= issues_watched;
    stage_valid[2] <= !rst && stage_valid[1];
    stage_valid[3] <= !rst && stage_valid[2];
    stage_sum[1]   <= issue_sum;
    stage_sum[2]   <= stage_sum[1];
    stage_sum[3]   <= stage_sum[2];
    stage_age[1]   <= ref_input_age == 3'd7 ? 3'd7 : ref_input_age + 3'd1;
    stage_age[2]   <= stage_age[1] == 3'd7 ? 3'd7 : stage_age[1] + 3'd1;
    stage_age[3]   <= stage_age[2] == 3'd7 ? 3'd7 : stage_age[2] + 3'd1;
    stage_late[1]  <= ref_input_late;
    stage_late[2]  <= stage_late[1];
    stage_late[3]  <= stage_late[2];

    ref_word <= next_ref_word;

    // A reset drops the beats in stages 1 and 2, while stage 3 still lands
    if (rst)
      model_word <= next_ref_word;
    else if (issues_watched)
      model_word <= issue_sum;
    else if (clear_hit)
      model_word <= '0;
  end

  // ENVIRONMENT
  // These are the duties of the control unit: every accepted beat is captured
  // once, no held beat is overwritten, and the drain and clear never touch a
  // bank while one of its beats issues or is in flight.
  logic [1:0] bank_busy;

  for (genvar bank = 0; bank < 2; bank++) begin : g_busy
    assign bank_busy[bank] = (issues && issue_bank == 1'(bank))
                           || (flight_valid[1] && flight_bank[1] == 1'(bank))
                           || (flight_valid[2] && flight_bank[2] == 1'(bank))
                           || (flight_valid[3] && flight_bank[3] == 1'(bank));
  end

  always_comb begin
    if (!checking)
      assume (rst);
    if (accept && prod_valid)
      assume ((load_input && !from_skid) || load_skid);
    assume (!(load_skid && load_input && !from_skid));
    if (load_input && ref_input_valid)
      assume (issue);
    if (load_skid && ref_skid_valid)
      assume (load_input && from_skid);
    if (drain_read)
      assume (!bank_busy[drain_bank]);
    if (clear_write)
      assume (!bank_busy[drain_bank]);
    if (clear_write && sweep)
      assume (bank_busy == 2'b00);
  end

  // WATCHED BANK PINS
  logic                 pin_write_enable;
  logic [CELL_BITS-1:0] pin_write_cell;
  logic [WORD_BITS-1:0] pin_write_data;
  logic [WORD_BITS-1:0] stored_word;

  assign pin_write_enable = watch_bank ? dut.u_pong.u_macro.wen_in : dut.u_ping.u_macro.wen_in;
  assign pin_write_cell   = watch_bank ? dut.u_pong.u_macro.waddr_in : dut.u_ping.u_macro.waddr_in;
  assign pin_write_data   = watch_bank ? dut.u_pong.u_macro.wdata_in : dut.u_ping.u_macro.wdata_in;
  assign stored_word      = watch_bank ? dut.u_pong.u_macro.watched_word : dut.u_ping.u_macro.watched_word;

  // DRAIN EXPECTATION
  // A clear of the same word on the read edge makes the read undefined, so
  // that case is not checked.
  logic                 drain_check [1:2] = '{1'b0, 1'b0};
  logic [WORD_BITS-1:0] drain_expect [1:2];
  logic                 field_expect;

  always_ff @(posedge clk) begin
    drain_check[1]  <= !rst && drain_read && drain_bank == watch_bank && drain_cell == watch_cell && !clear_hit;
    drain_check[2]  <= drain_check[1];
    drain_expect[1] <= ref_word;
    drain_expect[2] <= drain_expect[1];
    field_expect    <= !rst && issue && ref_input_valid && ref_input_enable && !lane_match;
  end

  // PROPERTIES
  always_comb begin
    if (phase == 2'd1)
      assume (stored_word == ref_word);

    if (checking) begin
      // sums: every write of the watched word is a landing beat or a clear
      assert ((pin_write_enable && pin_write_cell == watch_cell) == (lands || clear_hit));
      if (lands)
        assert (pin_write_data == stage_sum[3]);
      if (clear_hit)
        assert (pin_write_data == '0);
      assert (stored_word == ref_word);

      // latency: an unstalled beat is written on the fifth edge after acceptance
      if (lands && !stage_late[3])
        assert (stage_age[3] == 3'd4);

      // drain register and flags
      if (drain_check[2])
        assert (drain_data == drain_expect[2]);
      assert (field_error == field_expect);
      assert (write_pending == ((flight_valid[1] && flight_bank[1] == drain_bank)
                             || (flight_valid[2] && flight_bank[2] == drain_bank)
                             || (flight_valid[3] && flight_bank[3] == drain_bank)));

      // lane state follows the reference, which closes the induction
      assert (dut.skid_valid == ref_skid_valid);
      assert (dut.input_valid == ref_input_valid);
      if (ref_skid_valid)
        assert ({dut.skid_enable, dut.skid_re, dut.skid_im, dut.skid_weight, dut.skid_addr}
                == {ref_skid_enable, ref_skid_re, ref_skid_im, ref_skid_weight, ref_skid_addr});
      if (ref_input_valid) begin
        assert ({dut.input_enable, dut.input_re, dut.input_im, dut.input_weight, dut.input_addr}
                == {ref_input_enable, ref_input_re, ref_input_im, ref_input_weight, ref_input_addr});
        if (!ref_input_late)
          assert (ref_input_age == 3'd1);
      end
      assert ({dut.fetch_valid, dut.add_valid, dut.accumulate_valid, dut.write_valid}
              == {flight_valid[1], flight_valid[2], flight_valid[3], flight_valid[4]});
      if (flight_valid[1])
        assert ({dut.fetch_bank, dut.fetch_cell} == {flight_bank[1], flight_cell[1]});
      if (flight_valid[2])
        assert ({dut.add_bank, dut.add_cell} == {flight_bank[2], flight_cell[2]});
      if (flight_valid[3])
        assert ({dut.accumulate_bank, dut.accumulate_cell} == {flight_bank[3], flight_cell[3]});
      if (flight_valid[4])
        assert ({dut.write_bank, dut.write_cell} == {flight_bank[4], flight_cell[4]});
      assert (model_word == (stage_valid[1] ? stage_sum[1]
                           : stage_valid[2] ? stage_sum[2]
                           : stage_valid[3] ? stage_sum[3] : ref_word));
    end
  end

  // REACHABILITY
  // Gaps between watched beats of one to four cycles exercise each forward
  // source and the bank read. A bank change between two beats of one cell is
  // the swap case. A held slot that issues after the enable has changed is the
  // case of a short integration.
  logic [2:0] watched_gap = 3'd7;
  logic       last_issue_bank;
  logic       last_issued = 1'b0;

  always_ff @(posedge clk) begin
    if (issues_watched)
      watched_gap <= 3'd1;
    else if (watched_gap != 3'd7)
      watched_gap <= watched_gap + 3'd1;
    last_issued     <= issues && ref_input_cell == watch_cell;
    last_issue_bank <= issue_bank;
  end

  always_comb begin
    if (checking) begin
      cover (issues_watched && watched_gap == 3'd1);
      cover (issues_watched && watched_gap == 3'd2);
      cover (issues_watched && watched_gap == 3'd3);
      cover (issues_watched && watched_gap == 3'd4);
      cover (issues_watched && last_issued && last_issue_bank != issue_bank);
      cover (lands && stage_sum[3][63:40] == SUM_MAX);
      cover (lands && stage_sum[3][15:0] == COUNT_MAX);
      cover (drain_check[2] && drain_expect[2] != '0);
      cover (field_error);
      cover (issue && ref_input_valid && ref_input_late && ref_input_enable != lane_enable);
    end
  end

endmodule

// Abstract register file for the proof. It keeps only the watched cell and
// returns an arbitrary word for any other read, and for a read of a word
// written on the same edge.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] watched_word;
  logic [63:0] unknown_word;  // left undriven, so the solver picks it every cycle
  logic        read_watched;

  assign read_watched = raddr_in == lta_lane_check.watch_cell && !(wen_in && waddr_in == raddr_in);

  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= read_watched ? watched_word : unknown_word;
  end

  always_ff @(posedge wclk) begin
    if (wen_in && waddr_in == lta_lane_check.watch_cell)
      watched_word <= wdata_in;
  end

  always_comb begin
    assert (wmask_in == '1);
  end

endmodule
