// Slot tracking, bank swap, start-up clear and product flow control.
module lta_control
  import lta_pkg::*;
#(
  parameter int NUM_LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        enable,
  input  logic [31:0]                 int_length,
  input  logic                        prod_tag,
  input  logic [NUM_LANES-1:0]        prod_valid,
  input  logic                        dump_busy,
  input  logic                        dump_done,
  output logic                        prod_ready,
  output logic                        load_input,
  output logic                        from_skid,
  output logic                        load_skid,
  output logic                        issue,
  output logic                        issue_bank,
  output logic                        sweep,
  output logic [CELL_BITS-1:0]        sweep_cell,
  output logic                        dump_request,
  output logic                        dump_bank,
  output logic                        parity,
  output logic                        overrun,
  output logic [INTEGRATION_BITS-1:0] integration,
  output logic [NUM_LANES-1:0]        accept_event,
  output logic                        integration_event,
  output logic                        short_event,
  output logic                        overrun_event
);

  logic        input_slot;     // input register holds a slot
  logic        input_tag;
  logic        skid_slot;      // skid register holds a slot
  logic        skid_tag;
  logic        waiting;        // input register was held last cycle
  logic        started;        // parity of integration 0 is known
  logic        bank;           // integrating bank
  logic [31:0] elapsed;        // cycles since the integration's first slot
  logic        swap;
  logic        stall;
  logic        swap_issue;
  logic        first_issue;
  logic        restart;
  logic        short_length;
  logic        hold_next;
  logic        sweep_next;
  logic [31:0] hold_start;

  // SLOT DECODE
  assign swap = input_slot & started & (input_tag != parity);
  assign stall = swap & dump_busy;
  assign swap_issue = swap & ~dump_busy;
  assign first_issue = input_slot & ~started;
  assign restart = swap_issue | first_issue;

  // LANE STEERING
  assign issue = input_slot & ~stall;
  assign issue_bank = bank ^ swap;
  assign load_input = ~stall;
  assign from_skid = waiting;
  assign load_skid = stall & ~waiting;

  // INPUT AND SKID SLOTS
  always_ff @(posedge clk) begin
    if (rst || load_input) begin
      input_slot <= rst ? 1'b0 : (from_skid ? skid_slot : prod_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (load_input) begin
      input_tag <= from_skid ? skid_tag : prod_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || load_skid) begin
      skid_slot <= rst ? 1'b0 : prod_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (load_skid) begin
      skid_tag <= prod_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 1'b0;
    end else begin
      waiting <= stall;
    end
  end

  // PARITY AND BANK
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      started <= ~rst;
      parity <= ~rst & input_tag;
      bank <= ~rst & (bank ^ swap_issue);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || swap_issue) begin
      integration <= rst ? '0 : integration + 1'b1;
    end
  end

  assign dump_request = swap_issue;
  assign dump_bank = bank;

  // INTEGRATION LENGTH
  // A slot in the input register was accepted one cycle earlier, so the
  // count restarts at 2 and a swap is short while the count is at most int_length.
  always_ff @(posedge clk) begin
    if (rst || restart || elapsed != '1) begin
      elapsed <= rst ? '0 : (restart ? 32'd2 : elapsed + 1'b1);
    end
  end

  assign short_length = elapsed <= int_length;

  // OVERRUN HOLD
  // Ready is low in every cycle from int_length - 2 after the first slot
  // while the last dump runs, so a legal swap never waits for its bank.
  assign hold_start = int_length - 32'd3;
  assign hold_next = dump_busy & ~dump_done & (elapsed >= hold_start);

  always_ff @(posedge clk) begin
    if (rst) begin
      overrun <= 1'b0;
    end else begin
      overrun <= hold_next;
    end
  end

  // START-UP SWEEP
  assign sweep_next = sweep & (sweep_cell != CELL_BITS'(CELLS_PER_LANE - 1));

  always_ff @(posedge clk) begin
    if (rst || sweep) begin
      sweep <= rst | sweep_next;
      sweep_cell <= rst ? '0 : sweep_cell + 1'b1;
    end
  end

  // READY
  always_ff @(posedge clk) begin
    if (rst) begin
      prod_ready <= 1'b0;
    end else begin
      prod_ready <= enable & ~sweep_next & ~hold_next & ~stall;
    end
  end

  // COUNTER EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      accept_event <= '0;
      integration_event <= 1'b0;
      short_event <= 1'b0;
    end else begin
      accept_event <= prod_valid & {NUM_LANES{prod_ready}};
      integration_event <= swap_issue;
      short_event <= swap & ~waiting & short_length;
    end
  end

  assign overrun_event = overrun;

endmodule
