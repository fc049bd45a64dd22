// One accumulation lane with its input registers, forwarding pipeline and ping and pong banks.
module lta_lane
  import lta_pkg::*;
#(
  parameter int NUM_LANES  = 4,
  parameter int LANE_INDEX = 0,
  localparam int LANE_BITS = $clog2(NUM_LANES),
  localparam int ADDR_BITS = CELL_BITS + LANE_BITS
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    prod_valid,
  input  logic [PRODUCT_BITS-1:0] prod_re,
  input  logic [PRODUCT_BITS-1:0] prod_im,
  input  logic [WEIGHT_BITS-1:0]  prod_weight,
  input  logic [ADDR_BITS-1:0]    prod_addr,

  input  logic                    accept,
  input  logic                    load_input,
  input  logic                    from_skid,
  input  logic                    load_skid,
  input  logic                    issue,
  input  logic                    issue_bank,
  input  logic                    lane_enable,

  input  logic                    drain_read,
  input  logic                    drain_bank,
  input  logic [CELL_BITS-1:0]    drain_cell,
  input  logic                    clear_write,
  input  logic [CELL_BITS-1:0]    clear_cell,
  input  logic                    sweep,

  output logic [WORD_BITS-1:0]    drain_data,
  output logic                    field_error,
  output logic                    write_pending
);

  localparam logic [LANE_BITS-1:0] LANE_FIELD = LANE_BITS'(LANE_INDEX);

  // SKID REGISTER
  // The valid pin is stored like a data pin, and a separate flop with reset
  // records that the register holds an accepted slot. This keeps every port
  // pin one mux away from its flop. The lane enable is taken with the slot, so
  // a slot held until the end of a short integration is judged by the enable
  // in force when it was accepted.
  logic                    skid_valid;
  logic                    skid_live;
  logic                    skid_enable;
  logic                    skid_port_valid;
  logic [PRODUCT_BITS-1:0] skid_re;
  logic [PRODUCT_BITS-1:0] skid_im;
  logic [WEIGHT_BITS-1:0]  skid_weight;
  logic [ADDR_BITS-1:0]    skid_addr;

  always_ff @(posedge clk) begin
    if (rst)
      skid_live <= 1'b0;
    else if (load_skid)
      skid_live <= accept;
    else if (load_input && from_skid)
      skid_live <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (load_skid) begin
      skid_enable     <= lane_enable;
      skid_port_valid <= prod_valid;
      skid_re         <= prod_re;
      skid_im         <= prod_im;
      skid_weight     <= prod_weight;
      skid_addr       <= prod_addr;
    end
  end

  assign skid_valid = skid_live & skid_port_valid;

  // INPUT REGISTER (S1)
  logic                    input_valid;
  logic                    input_live;
  logic                    input_enable;
  logic                    input_port_valid;
  logic [PRODUCT_BITS-1:0] input_re;
  logic [PRODUCT_BITS-1:0] input_im;
  logic [WEIGHT_BITS-1:0]  input_weight;
  logic [ADDR_BITS-1:0]    input_addr;

  always_ff @(posedge clk) begin
    if (rst)
      input_live <= 1'b0;
    else if (load_input)
      input_live <= from_skid | accept;
    else if (issue)
      input_live <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (load_input) begin
      input_enable     <= from_skid ? skid_enable : lane_enable;
      input_port_valid <= from_skid ? skid_valid : prod_valid;
      input_re         <= from_skid ? skid_re : prod_re;
      input_im         <= from_skid ? skid_im : prod_im;
      input_weight     <= from_skid ? skid_weight : prod_weight;
      input_addr       <= from_skid ? skid_addr : prod_addr;
    end
  end

  assign input_valid = input_live & input_port_valid;

  // LANE CHECK AND ISSUE
  logic                 field_match;
  logic                 issue_go;
  logic [CELL_BITS-1:0] input_cell;

  assign field_match = input_addr[ADDR_BITS-1:CELL_BITS] == LANE_FIELD;
  assign input_cell  = input_addr[CELL_BITS-1:0];
  assign issue_go    = issue & input_valid & input_enable & field_match;

  always_ff @(posedge clk) begin
    if (rst)
      field_error <= 1'b0;
    else
      field_error <= issue & input_valid & input_enable & ~field_match;
  end

  // FETCH STAGE (S2)
  logic                    fetch_valid;
  logic                    fetch_bank;
  logic [CELL_BITS-1:0]    fetch_cell;
  logic [PRODUCT_BITS-1:0] fetch_re;
  logic [PRODUCT_BITS-1:0] fetch_im;
  logic [WEIGHT_BITS-1:0]  fetch_weight;

  always_ff @(posedge clk) begin
    if (rst)
      fetch_valid <= 1'b0;
    else
      fetch_valid <= issue_go;
  end

  always_ff @(posedge clk) begin
    if (issue_go) begin
      fetch_bank   <= issue_bank;
      fetch_cell   <= input_cell;
      fetch_re     <= input_re;
      fetch_im     <= input_im;
      fetch_weight <= input_weight;
    end
  end

  // ADD STAGE (S3)
  logic                    add_valid;
  logic                    add_bank;
  logic [CELL_BITS-1:0]    add_cell;
  logic [PRODUCT_BITS-1:0] add_re;
  logic [PRODUCT_BITS-1:0] add_im;
  logic [WEIGHT_BITS-1:0]  add_weight;
  logic [WORD_BITS-1:0]    read_data;

  logic [WORD_BITS-1:0]    bank_read_data [2];

  always_ff @(posedge clk) begin
    if (rst)
      add_valid <= 1'b0;
    else
      add_valid <= fetch_valid;
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      add_bank   <= fetch_bank;
      add_cell   <= fetch_cell;
      add_re     <= fetch_re;
      add_im     <= fetch_im;
      add_weight <= fetch_weight;
      read_data  <= bank_read_data[fetch_bank];
    end
  end

  // ACCUMULATE, WRITE AND HISTORY REGISTERS
  logic                 accumulate_valid;
  logic                 accumulate_bank;
  logic [CELL_BITS-1:0] accumulate_cell;
  logic [WORD_BITS-1:0] accumulate_data;

  logic                 write_valid;
  logic                 write_bank;
  logic [CELL_BITS-1:0] write_cell;
  logic [WORD_BITS-1:0] write_data;

  logic [WORD_BITS-1:0] history_data;  // matched through the write register's address

  // FORWARD SELECT
  // The compares run in S2 against the stages that will sit one, two and three
  // places ahead in S3, so the add stage sees a registered one-hot select.
  // The select is registered once per field (real, imaginary, count), so each
  // copy drives only its own operand bits and can be placed beside them. The
  // synthesis script keeps the copies from being merged.
  localparam int FIELDS = 3;  // real, imaginary, count

  logic hit_one;
  logic hit_two;
  logic hit_three;
  logic [FIELDS-1:0] take_accumulate;
  logic [FIELDS-1:0] take_write;
  logic [FIELDS-1:0] take_history;
  logic [FIELDS-1:0] take_read;

  assign hit_one   = add_valid & add_bank == fetch_bank & add_cell == fetch_cell;
  assign hit_two   = accumulate_valid & accumulate_bank == fetch_bank & accumulate_cell == fetch_cell;
  assign hit_three = write_valid & write_bank == fetch_bank & write_cell == fetch_cell;

  for (genvar field = 0; field < FIELDS; field++) begin : g_select
    always_ff @(posedge clk) begin
      take_accumulate[field] <= hit_one;
      take_write[field]      <= ~hit_one & hit_two;
      take_history[field]    <= ~hit_one & ~hit_two & hit_three;
      take_read[field]       <= ~hit_one & ~hit_two & ~hit_three;
    end
  end

  // ACCUMULATE LOOP
  logic [WORD_BITS-1:0]         operand;
  logic signed [SUM_BITS-1:0]   operand_re;
  logic signed [SUM_BITS-1:0]   operand_im;
  logic [COUNT_BITS-1:0]        operand_count;
  logic signed [SUM_BITS:0]     total_re;
  logic signed [SUM_BITS:0]     total_im;
  logic [COUNT_BITS:0]          total_count;
  logic signed [SUM_BITS-1:0]   next_re;
  logic signed [SUM_BITS-1:0]   next_im;
  logic [COUNT_BITS-1:0]        next_count;

  for (genvar field = 0; field < FIELDS; field++) begin : g_operand
    localparam int LOW = field == 0 ? COUNT_BITS + SUM_BITS : field == 1 ? COUNT_BITS : 0;
    localparam int WIDTH = field == 2 ? COUNT_BITS : SUM_BITS;

    assign operand[LOW +: WIDTH] = ({WIDTH{take_accumulate[field]}} & accumulate_data[LOW +: WIDTH])
                                 | ({WIDTH{take_write[field]}} & write_data[LOW +: WIDTH])
                                 | ({WIDTH{take_history[field]}} & history_data[LOW +: WIDTH])
                                 | ({WIDTH{take_read[field]}} & read_data[LOW +: WIDTH]);
  end

  assign operand_re    = operand[WORD_BITS-1 -: SUM_BITS];
  assign operand_im    = operand[COUNT_BITS +: SUM_BITS];
  assign operand_count = operand[COUNT_BITS-1:0];

  assign total_re    = (SUM_BITS+1)'(operand_re) + (SUM_BITS+1)'($signed(add_re));
  assign total_im    = (SUM_BITS+1)'(operand_im) + (SUM_BITS+1)'($signed(add_im));
  assign total_count = (COUNT_BITS+1)'(operand_count) + (COUNT_BITS+1)'(add_weight);

  // An overflow shows as the two top bits of the widened sum differing
  assign next_re    = total_re[SUM_BITS] == total_re[SUM_BITS-1] ? total_re[SUM_BITS-1:0]
                    : total_re[SUM_BITS] ? SUM_MIN : SUM_MAX;
  assign next_im    = total_im[SUM_BITS] == total_im[SUM_BITS-1] ? total_im[SUM_BITS-1:0]
                    : total_im[SUM_BITS] ? SUM_MIN : SUM_MAX;
  assign next_count = total_count[COUNT_BITS] ? COUNT_MAX : total_count[COUNT_BITS-1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      accumulate_valid <= 1'b0;
      write_valid      <= 1'b0;
    end else begin
      accumulate_valid <= add_valid;
      write_valid      <= accumulate_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (add_valid) begin
      accumulate_bank <= add_bank;
      accumulate_cell <= add_cell;
      accumulate_data <= {next_re, next_im, next_count};
    end
  end

  always_ff @(posedge clk) begin
    if (accumulate_valid) begin
      write_bank <= accumulate_bank;
      write_cell <= accumulate_cell;
      write_data <= accumulate_data;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid)
      history_data <= write_data;
  end

  // Only beats bound for the bank being drained count, because the other bank
  // goes on integrating through the swap and would keep the flag high.
  assign write_pending = (fetch_valid & fetch_bank == drain_bank)
                       | (add_valid & add_bank == drain_bank)
                       | (accumulate_valid & accumulate_bank == drain_bank);

  // BANK PORTS
  // The integrating pipeline and the drain never use one bank in the same
  // cycle. The pipeline write still wins the write port, so a stray clear
  // can't overwrite a sum.
  logic [1:0]           bank_read_enable;
  logic [CELL_BITS-1:0] bank_read_cell [2];
  logic [1:0]           bank_write_enable;
  logic [CELL_BITS-1:0] bank_write_cell [2];
  logic [WORD_BITS-1:0] bank_write_data [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_port
    logic pipe_read;
    logic drain_reads;
    logic pipe_write;
    logic clear_writes;

    assign pipe_read    = issue_go & issue_bank == 1'(bank);
    assign drain_reads  = drain_read & drain_bank == 1'(bank);
    assign pipe_write   = accumulate_valid & accumulate_bank == 1'(bank);
    assign clear_writes = clear_write & (sweep | drain_bank == 1'(bank));

    assign bank_read_enable[bank]  = pipe_read | drain_reads;
    assign bank_read_cell[bank]    = drain_reads ? drain_cell : input_cell;
    assign bank_write_enable[bank] = pipe_write | clear_writes;
    assign bank_write_cell[bank]   = pipe_write ? accumulate_cell : clear_cell;
    assign bank_write_data[bank]   = pipe_write ? accumulate_data : '0;
  end

  lta_bank_ram u_ping (
    .clk          (clk),
    .read_enable  (bank_read_enable[0]),
    .read_cell    (bank_read_cell[0]),
    .write_enable (bank_write_enable[0]),
    .write_cell   (bank_write_cell[0]),
    .write_data   (bank_write_data[0]),
    .read_data    (bank_read_data[0])
  );

  lta_bank_ram u_pong (
    .clk          (clk),
    .read_enable  (bank_read_enable[1]),
    .read_cell    (bank_read_cell[1]),
    .write_enable (bank_write_enable[1]),
    .write_cell   (bank_write_cell[1]),
    .write_data   (bank_write_data[1]),
    .read_data    (bank_read_data[1])
  );

  // DRAIN REGISTER
  // The word is taken two edges after the read request, once the macro output
  // has settled from the first edge.
  logic drain_pending;
  logic drain_from_pong;

  always_ff @(posedge clk) begin
    if (rst)
      drain_pending <= 1'b0;
    else
      drain_pending <= drain_read;
  end

  always_ff @(posedge clk) begin
    drain_from_pong <= drain_bank;
  end

  always_ff @(posedge clk) begin
    if (drain_pending)
      drain_data <= bank_read_data[drain_from_pong];
  end

endmodule
