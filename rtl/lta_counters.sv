// Event counters on the core clock, loaded and cleared from the register block.
module lta_counters
  import lta_pkg::*;
#(
  parameter int NUM_LANES = 4,
  localparam int NUM_COUNTERS = NUM_LANES + 7
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       csr_edge,           // next clk edge is a csr_clk edge
  input  logic                       wr_en,
  input  logic [4:0]                 wr_index,
  input  logic [31:0]                wr_data,
  input  logic                       clear,
  input  logic [NUM_LANES-1:0]       lane_accept,
  input  logic [NUM_LANES-1:0]       field_errors,
  input  logic                       integration_event,
  input  logic                       record_event,
  input  logic                       zero_count_event,
  input  logic                       saturation_event,
  input  logic                       overrun_event,
  input  logic                       short_event,
  output logic [NUM_COUNTERS*32-1:0] counts
);

  // COUNTER INDICES
  localparam int INTEGRATIONS = NUM_LANES;
  localparam int RECORDS = NUM_LANES + 1;
  localparam int ZERO_COUNT_RECORDS = NUM_LANES + 2;
  localparam int OVERRUN_CYCLES = NUM_LANES + 3;
  localparam int FIELD_ERRORS = NUM_LANES + 4;
  localparam int SHORT_INTEGRATIONS = NUM_LANES + 5;
  localparam int SATURATED_RECORDS = NUM_LANES + 6;

  localparam int STEP_BITS = $clog2(NUM_LANES + 1);

  // EVENTS AND STEPS
  // Single events only enable their counter, and the increment is taken from the
  // counter alone, so a late event such as rec_tready stays off the adder.
  logic [NUM_COUNTERS-1:0] event_seen;
  logic [NUM_COUNTERS-1:0][STEP_BITS-1:0] step;
  logic [NUM_COUNTERS-1:0] saturating;

  always_comb begin
    event_seen = '0;
    step = '0;
    saturating = '0;

    for (int lane = 0; lane < NUM_LANES; lane++) begin
      event_seen[lane] = lane_accept[lane];
      step[lane] = STEP_BITS'(1);
    end
    event_seen[INTEGRATIONS] = integration_event;
    event_seen[RECORDS] = record_event;
    event_seen[ZERO_COUNT_RECORDS] = zero_count_event;
    event_seen[OVERRUN_CYCLES] = overrun_event;
    event_seen[SHORT_INTEGRATIONS] = short_event;
    event_seen[SATURATED_RECORDS] = saturation_event;
    step[INTEGRATIONS] = STEP_BITS'(1);
    step[RECORDS] = STEP_BITS'(1);
    step[ZERO_COUNT_RECORDS] = STEP_BITS'(1);
    step[OVERRUN_CYCLES] = STEP_BITS'(1);
    step[SHORT_INTEGRATIONS] = STEP_BITS'(1);
    step[SATURATED_RECORDS] = STEP_BITS'(1);

    // several lanes can drop a beat in one cycle
    event_seen[FIELD_ERRORS] = |field_errors;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      step[FIELD_ERRORS] = step[FIELD_ERRORS] + STEP_BITS'(field_errors[lane]);
    end

    saturating[FIELD_ERRORS] = 1'b1;
    saturating[SHORT_INTEGRATIONS] = 1'b1;
    saturating[SATURATED_RECORDS] = 1'b1;
  end

  // COUNTERS
  for (genvar index = 0; index < NUM_COUNTERS; index++) begin : g_counter
    logic [31:0] value;
    logic [32:0] sum;
    logic [31:0] next;
    logic load;
    logic wipe;
    logic bump;

    assign load = csr_edge & wr_en & (wr_index == 5'(index));
    assign wipe = csr_edge & clear;
    assign bump = event_seen[index];
    assign sum = {1'b0, value} + 33'(step[index]);

    // a load in the same cycle as an event wins and the event is lost
    always_comb begin
      if (load) begin
        next = wr_data;
      end else if (wipe) begin
        next = '0;
      end else if (saturating[index] && sum[32]) begin
        next = '1;
      end else begin
        next = sum[31:0];
      end
    end

    always_ff @(posedge clk) begin
      if (rst || load || wipe || bump) begin
        value <= rst ? '0 : next;
      end
    end

    assign counts[32*index +: 32] = value;
  end

endmodule
