// One accumulation bank: a 128x64 register-file macro with one read and one write port.
module lta_bank_ram
  import lta_pkg::*;
(
  input  logic                 clk,
  input  logic                 read_enable,
  input  logic [CELL_BITS-1:0] read_cell,
  input  logic                 write_enable,
  input  logic [CELL_BITS-1:0] write_cell,
  input  logic [WORD_BITS-1:0] write_data,
  output logic [WORD_BITS-1:0] read_data
);

  // Both macro clocks stay on the lane clock without a gate. An idle bank is
  // held by its enables instead, to keep the macro off a gated leaf.
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_cell),
    .waddr_in  (write_cell),
    .wdata_in  (write_data),
    .wmask_in  ({WORD_BITS{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
