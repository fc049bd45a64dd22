// Drain and clear of the finished bank, lane mux and record FIFO.
module lta_drain
  import lta_pkg::*;
#(
  parameter int NUM_LANES = 4
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           dump_request,
  input  logic                           dump_bank,
  input  logic                           sweep,
  input  logic [CELL_BITS-1:0]           sweep_cell,
  input  logic                           advance,
  input  logic [NUM_LANES-1:0]           write_pending,
  input  logic [NUM_LANES*WORD_BITS-1:0] drain_data,
  output logic [NUM_LANES-1:0]           drain_read,
  output logic                           drain_bank,
  output logic [CELL_BITS-1:0]           drain_cell,
  output logic [NUM_LANES-1:0]           clear_write,
  output logic [CELL_BITS-1:0]           clear_cell,
  output logic                           dump_busy,
  output logic                           dump_done,
  output logic                           entry_valid,
  output logic [SUM_BITS-1:0]            entry_re_sum,
  output logic [SUM_BITS-1:0]            entry_im_sum,
  output logic [COUNT_BITS-1:0]          entry_count,
  output logic [RECORD_CELL_BITS-1:0]    entry_cell,
  output logic                           entry_last,
  output logic [INTEGRATION_BITS-1:0]    entry_integration
);

  localparam int LANE_BITS = $clog2(NUM_LANES);
  localparam int FIFO_DEPTH = 6;
  localparam int COUNT_WIDTH = $clog2(FIFO_DEPTH + 1);
  localparam int ENTRY_BITS = WORD_BITS + RECORD_CELL_BITS + 1;
  localparam logic [LANE_BITS-1:0] LAST_LANE = LANE_BITS'(NUM_LANES - 1);
  localparam logic [CELL_BITS-1:0] LAST_CELL = CELL_BITS'(CELLS_PER_LANE - 1);

  logic                         pending;        // waiting for the old bank's last writes
  logic                         start;
  logic                         reading;        // reads of this dump remain
  logic                         read_valid;
  logic                         read_last;
  logic [LANE_BITS-1:0]         read_lane;
  logic [CELL_BITS-1:0]         read_cell;
  logic                         clear_valid;
  logic [LANE_BITS-1:0]         clear_lane;
  logic [CELL_BITS-1:0]         clear_index;
  logic                         data_valid;
  logic [LANE_BITS-1:0]         data_lane;
  logic [CELL_BITS-1:0]         data_cell;
  logic                         mux_valid;
  logic [ENTRY_BITS-1:0]        mux_entry;
  logic [WORD_BITS-1:0]         selected;
  logic                         reading_next;
  logic [COUNT_WIDTH-1:0]       credits;        // FIFO slots not yet claimed by a read
  logic [COUNT_WIDTH-1:0]       credits_next;
  logic [COUNT_WIDTH-1:0]       fifo_count;
  logic [COUNT_WIDTH-1:0]       write_index;
  logic                         pop;
  logic [ENTRY_BITS-1:0]        fifo [FIFO_DEPTH];
  logic [INTEGRATION_BITS-1:0]  head_integration;

  // DUMP STATE
  always_ff @(posedge clk) begin
    if (rst || dump_request || dump_done) begin
      dump_busy <= ~rst & dump_request;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || dump_request) begin
      drain_bank <= ~rst & dump_bank;
    end
  end

  // The lanes compare their pending writes with drain_bank, which is valid
  // from the cycle after the request.
  always_ff @(posedge clk) begin
    if (rst || dump_request || start) begin
      pending <= ~rst & dump_request;
    end
  end

  assign start = pending & ~|write_pending;

  // READ SEQUENCE
  assign read_last = read_valid & (read_lane == LAST_LANE) & (read_cell == LAST_CELL);
  assign reading_next = start | (reading & ~read_last);
  assign pop = advance & (fifo_count != '0);
  assign credits_next = credits - COUNT_WIDTH'(read_valid) + COUNT_WIDTH'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      read_valid <= 1'b0;
      credits <= COUNT_WIDTH'(FIFO_DEPTH);
    end else begin
      reading <= reading_next;
      read_valid <= reading_next & (credits_next != '0);
      credits <= credits_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start || read_valid) begin
      {read_lane, read_cell} <= (rst || start) ? '0 : {read_lane, read_cell} + 1'b1;
    end
  end

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      drain_read[lane] = read_valid & (read_lane == LANE_BITS'(lane));
    end
  end

  assign drain_cell = read_cell;

  // CLEAR ONE CYCLE AFTER READ
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_valid <= 1'b0;
    end else begin
      clear_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      clear_lane <= read_lane;
      clear_index <= read_cell;
    end
  end

  assign dump_done = clear_valid & (clear_lane == LAST_LANE) & (clear_index == LAST_CELL);

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      clear_write[lane] = sweep | (clear_valid & (clear_lane == LANE_BITS'(lane)));
    end
  end

  assign clear_cell = sweep ? sweep_cell : clear_index;

  // LANE DRAIN REGISTER STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= clear_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_valid) begin
      data_lane <= clear_lane;
      data_cell <= clear_index;
    end
  end

  // DRAIN MUX
  always_comb begin
    selected = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (data_lane == LANE_BITS'(lane)) begin
        selected = selected | drain_data[lane*WORD_BITS +: WORD_BITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mux_valid <= 1'b0;
    end else begin
      mux_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      mux_entry[WORD_BITS-1:0] <= selected;
      mux_entry[WORD_BITS +: RECORD_CELL_BITS] <= RECORD_CELL_BITS'({data_lane, data_cell});
      mux_entry[ENTRY_BITS-1] <= (data_lane == LAST_LANE) & (data_cell == LAST_CELL);
    end
  end

  // RECORD FIFO
  // Entry 0 is the head, so the normalizer reads a register. The credits
  // cover the five-cycle loop from read to pop with one slot to spare.
  assign write_index = pop ? fifo_count - 1'b1 : fifo_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count <= '0;
    end else begin
      fifo_count <= fifo_count + COUNT_WIDTH'(mux_valid) - COUNT_WIDTH'(pop);
    end
  end

  for (genvar slot = 0; slot < FIFO_DEPTH; slot++) begin : g_fifo
    logic write_here;

    assign write_here = mux_valid & (write_index == COUNT_WIDTH'(slot));

    if (slot < FIFO_DEPTH - 1) begin : g_shift
      logic shift_here;

      assign shift_here = pop & (COUNT_WIDTH'(slot + 1) < fifo_count);

      always_ff @(posedge clk) begin
        if (write_here || shift_here) begin
          fifo[slot] <= write_here ? mux_entry : fifo[slot+1];
        end
      end
    end else begin : g_tail
      always_ff @(posedge clk) begin
        if (write_here) begin
          fifo[slot] <= mux_entry;
        end
      end
    end
  end

  // DUMP ENTRY
  assign entry_valid = fifo_count != '0;
  assign entry_re_sum = fifo[0][63:40];
  assign entry_im_sum = fifo[0][39:16];
  assign entry_count = fifo[0][15:0];
  assign entry_cell = fifo[0][WORD_BITS +: RECORD_CELL_BITS];
  assign entry_last = fifo[0][ENTRY_BITS-1];
  assign entry_integration = head_integration;

  // Dumps leave in integration order, so the head's number counts the
  // last entries that have gone into the normalizer.
  always_ff @(posedge clk) begin
    if (rst || (pop && entry_last)) begin
      head_integration <= rst ? '0 : head_integration + 1'b1;
    end
  end

endmodule
