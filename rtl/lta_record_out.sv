// Two-entry skid slice driving the record stream from flops.
module lta_record_out
  import lta_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   in_valid,
  input  logic [RECORD_BITS-1:0] in_record,
  input  logic                   in_last,
  output logic                   full,
  output logic                   rec_tvalid,
  output logic [RECORD_BITS-1:0] rec_tdata,
  output logic                   rec_tlast,
  input  logic                   rec_tready
);

  // ENTRIES
  logic                   head_valid;       // drives the stream
  logic [RECORD_BITS-1:0] head_record;
  logic                   head_last;
  logic                   skid_valid;       // second entry, set only behind a held head
  logic [RECORD_BITS-1:0] skid_record;
  logic                   skid_last;

  logic push;
  logic pop;
  logic head_load;
  logic skid_load;

  // TRANSFERS
  assign push = in_valid && !skid_valid;
  assign pop = head_valid && rec_tready;

  // The head takes the skid entry first, so its data select is a register
  // and rec_tready only reaches the load enables.
  assign head_load = (!head_valid || pop) && (skid_valid || push);
  assign skid_load = push && head_valid && !pop;

  // CONTROL
  always_ff @(posedge clk)
    if (rst || head_load || pop)
      head_valid <= rst ? 1'b0 : head_load;

  always_ff @(posedge clk)
    if (rst || skid_load || pop)
      skid_valid <= rst ? 1'b0 : skid_load;

  // DATA
  always_ff @(posedge clk)
    if (head_load)
      head_record <= skid_valid ? skid_record : in_record;

  // rec_tlast is a control output, so it is low after reset like rec_tvalid
  always_ff @(posedge clk)
    if (rst || head_load)
      head_last <= rst ? 1'b0 : (skid_valid ? skid_last : in_last);

  always_ff @(posedge clk)
    if (skid_load) begin
      skid_record <= in_record;
      skid_last <= in_last;
    end

  // OUTPUTS
  assign full = skid_valid;
  assign rec_tvalid = head_valid;
  assign rec_tdata = head_record;
  assign rec_tlast = head_last;

endmodule
