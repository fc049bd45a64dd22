// Exact sum-by-count division to FP32 and record packing for the dump stream.
module lta_normalizer
  import lta_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        advance,
  input  logic                        in_valid,
  input  logic [SUM_BITS-1:0]         in_re_sum,
  input  logic [SUM_BITS-1:0]         in_im_sum,
  input  logic [COUNT_BITS-1:0]       in_count,
  input  logic [RECORD_CELL_BITS-1:0] in_cell,
  input  logic                        in_last,
  input  logic [INTEGRATION_BITS-1:0] in_integration,
  output logic                        out_valid,
  output logic [RECORD_BITS-1:0]      out_record,
  output logic                        out_last
);

  // PIPELINE SHAPE
  localparam int QUOTIENT_BITS = 26;
  localparam int DIVIDE_STAGES = QUOTIENT_BITS / 2;   // one radix-4 step each
  localparam int REMAINDER_BITS = SUM_BITS;
  localparam int EXPONENT_BIAS = 127;

  typedef struct packed {
    logic [COUNT_BITS-1:0]       count;
    logic [RECORD_CELL_BITS-1:0] cell_address;
    logic                        last;
    logic [INTEGRATION_BITS-1:0] integration;
    logic                        zero_count;
    logic                        saturated;
  } carried_t;

  typedef struct packed {
    logic                      sign;
    logic                      zero;
    logic [7:0]                exponent;   // biased, for a quotient at or above one
    logic [REMAINDER_BITS-1:0] remainder;
    logic [QUOTIENT_BITS-1:0]  quotient;
  } field_t;

  // HELPERS
  function automatic logic [28:0] normalize_sum(input logic [SUM_BITS-1:0] value);
    logic [SUM_BITS-1:0] shifted;
    logic [4:0] zeros;
    shifted = value;
    zeros = '0;
    if (shifted[23:8] == '0) begin
      shifted = shifted << 16;
      zeros[4] = 1'b1;
    end
    if (shifted[23:16] == '0) begin
      shifted = shifted << 8;
      zeros[3] = 1'b1;
    end
    if (shifted[23:20] == '0) begin
      shifted = shifted << 4;
      zeros[2] = 1'b1;
    end
    if (shifted[23:22] == '0) begin
      shifted = shifted << 2;
      zeros[1] = 1'b1;
    end
    if (!shifted[23]) begin
      shifted = shifted << 1;
      zeros[0] = 1'b1;
    end
    return {zeros, shifted};
  endfunction

  function automatic logic [19:0] normalize_count(input logic [COUNT_BITS-1:0] value);
    logic [COUNT_BITS-1:0] shifted;
    logic [3:0] zeros;
    shifted = value;
    zeros = '0;
    if (shifted[15:8] == '0) begin
      shifted = shifted << 8;
      zeros[3] = 1'b1;
    end
    if (shifted[15:12] == '0) begin
      shifted = shifted << 4;
      zeros[2] = 1'b1;
    end
    if (shifted[15:14] == '0) begin
      shifted = shifted << 2;
      zeros[1] = 1'b1;
    end
    if (!shifted[15]) begin
      shifted = shifted << 1;
      zeros[0] = 1'b1;
    end
    return {zeros, shifted};
  endfunction

  // Restoring division two quotient bits at a time. The three trial
  // subtractions of one, two and three divisors run side by side, so a stage
  // costs one subtraction and a 4:1 select. The divisor lines up with bit 8
  // of the remainder, and the eight bits below it pass straight through.
  function automatic field_t divide_step(input field_t field, input logic [REMAINDER_BITS+1:0] scaled,
                                         input logic [COUNT_BITS-1:0] divisor,
                                         input logic [COUNT_BITS+1:0] divisor_triple);
    logic [COUNT_BITS+1:0] upper;
    logic [COUNT_BITS+2:0] once;
    logic [COUNT_BITS+2:0] twice;
    logic [COUNT_BITS+2:0] thrice;
    logic [1:0] digit;
    field_t next;
    upper = scaled[REMAINDER_BITS+1:8];
    once = {1'b0, upper} - {3'b000, divisor};
    twice = {1'b0, upper} - {2'b00, divisor, 1'b0};
    thrice = {1'b0, upper} - {1'b0, divisor_triple};
    next = field;
    if (!thrice[COUNT_BITS+2]) begin
      digit = 2'd3;
      next.remainder = {thrice[COUNT_BITS-1:0], scaled[7:0]};
    end else if (!twice[COUNT_BITS+2]) begin
      digit = 2'd2;
      next.remainder = {twice[COUNT_BITS-1:0], scaled[7:0]};
    end else if (!once[COUNT_BITS+2]) begin
      digit = 2'd1;
      next.remainder = {once[COUNT_BITS-1:0], scaled[7:0]};
    end else begin
      digit = 2'd0;
      next.remainder = {upper[COUNT_BITS-1:0], scaled[7:0]};
    end
    next.quotient = {field.quotient[QUOTIENT_BITS-3:0], digit};
    return next;
  endfunction

  function automatic logic [31:0] round_pack(input field_t field, input logic zero_count);
    logic above_one;
    logic [22:0] fraction;
    logic round_bit;
    logic sticky;
    logic [7:0] exponent;
    logic [30:0] exponent_fraction;
    above_one = field.quotient[25];
    fraction = above_one ? field.quotient[24:2] : field.quotient[23:1];
    round_bit = above_one ? field.quotient[1] : field.quotient[0];
    sticky = (above_one && field.quotient[0]) || (field.remainder != '0);
    exponent = field.exponent - {7'd0, !above_one};
    exponent_fraction = {exponent, fraction} + {30'd0, round_bit && (sticky || fraction[0])};
    if (field.zero || zero_count)
      return '0;
    return {field.sign, exponent_fraction};
  endfunction

  // INPUT STAGE
  logic                        input_valid;
  logic [SUM_BITS-1:0]         input_re_sum;
  logic [SUM_BITS-1:0]         input_im_sum;
  logic [COUNT_BITS-1:0]       input_count;
  logic [RECORD_CELL_BITS-1:0] input_cell;
  logic                        input_last;
  logic [INTEGRATION_BITS-1:0] input_integration;

  always_ff @(posedge clk)
    if (rst || advance)
      input_valid <= rst ? 1'b0 : in_valid;

  always_ff @(posedge clk)
    if (advance && in_valid) begin
      input_re_sum <= in_re_sum;
      input_im_sum <= in_im_sum;
      input_count <= in_count;
      input_cell <= in_cell;
      input_last <= in_last;
      input_integration <= in_integration;
    end

  // MAGNITUDE STAGE
  logic                        magnitude_valid;
  logic [SUM_BITS-1:0]         magnitude_re;
  logic [SUM_BITS-1:0]         magnitude_im;
  logic                        magnitude_re_sign;
  logic                        magnitude_im_sign;
  logic                        magnitude_re_zero;
  logic                        magnitude_im_zero;
  logic [COUNT_BITS-1:0]       magnitude_divisor;
  logic [3:0]                  magnitude_count_zeros;
  carried_t                    magnitude_carried;
  logic [19:0]                 count_normalized;
  logic                        input_saturated;

  assign count_normalized = normalize_count(input_count);
  assign input_saturated = input_re_sum == SUM_MAX || input_re_sum == SUM_MIN
                        || input_im_sum == SUM_MAX || input_im_sum == SUM_MIN
                        || input_count == COUNT_MAX;

  always_ff @(posedge clk)
    if (rst || advance)
      magnitude_valid <= rst ? 1'b0 : input_valid;

  always_ff @(posedge clk)
    if (advance && input_valid) begin
      magnitude_re <= input_re_sum[SUM_BITS-1] ? -input_re_sum : input_re_sum;
      magnitude_im <= input_im_sum[SUM_BITS-1] ? -input_im_sum : input_im_sum;
      magnitude_re_sign <= input_re_sum[SUM_BITS-1];
      magnitude_im_sign <= input_im_sum[SUM_BITS-1];
      magnitude_re_zero <= input_re_sum == '0;
      magnitude_im_zero <= input_im_sum == '0;
      magnitude_divisor <= count_normalized[15:0];
      magnitude_count_zeros <= count_normalized[19:16];
      magnitude_carried.count <= input_count;
      magnitude_carried.cell_address <= input_cell;
      magnitude_carried.last <= input_last;
      magnitude_carried.integration <= input_integration;
      magnitude_carried.zero_count <= input_count == '0;
      magnitude_carried.saturated <= input_saturated;
    end

  // NORMALIZE STAGE
  logic                        normal_valid;
  field_t                      normal_re;
  field_t                      normal_im;
  logic [COUNT_BITS-1:0]       normal_divisor;
  logic [COUNT_BITS+1:0]       normal_divisor_triple;
  carried_t                    normal_carried;
  logic [28:0]                 re_normalized;
  logic [28:0]                 im_normalized;
  logic [7:0]                  exponent_base;

  assign re_normalized = normalize_sum(magnitude_re);
  assign im_normalized = normalize_sum(magnitude_im);
  assign exponent_base = 8'(EXPONENT_BIAS + SUM_BITS - COUNT_BITS) + {4'd0, magnitude_count_zeros};

  always_ff @(posedge clk)
    if (rst || advance)
      normal_valid <= rst ? 1'b0 : magnitude_valid;

  always_ff @(posedge clk)
    if (advance && magnitude_valid) begin
      normal_re.sign <= magnitude_re_sign;
      normal_re.zero <= magnitude_re_zero;
      normal_re.exponent <= exponent_base - {3'd0, re_normalized[28:24]};
      normal_re.remainder <= re_normalized[23:0];
      normal_re.quotient <= '0;
      normal_im.sign <= magnitude_im_sign;
      normal_im.zero <= magnitude_im_zero;
      normal_im.exponent <= exponent_base - {3'd0, im_normalized[28:24]};
      normal_im.remainder <= im_normalized[23:0];
      normal_im.quotient <= '0;
      normal_divisor <= magnitude_divisor;
      normal_divisor_triple <= {2'b00, magnitude_divisor} + {1'b0, magnitude_divisor, 1'b0};
      normal_carried <= magnitude_carried;
    end

  // DIVIDE STAGES
  logic                        divide_valid [DIVIDE_STAGES+1];
  field_t                      divide_re [DIVIDE_STAGES+1];
  field_t                      divide_im [DIVIDE_STAGES+1];
  logic [COUNT_BITS-1:0]       divide_divisor [DIVIDE_STAGES+1];
  logic [COUNT_BITS+1:0]       divide_divisor_triple [DIVIDE_STAGES+1];
  carried_t                    divide_carried [DIVIDE_STAGES+1];

  assign divide_valid[0] = normal_valid;
  assign divide_re[0] = normal_re;
  assign divide_im[0] = normal_im;
  assign divide_divisor[0] = normal_divisor;
  assign divide_divisor_triple[0] = normal_divisor_triple;
  assign divide_carried[0] = normal_carried;

  for (genvar stage = 0; stage < DIVIDE_STAGES; stage++) begin : g_divide
    logic [REMAINDER_BITS+1:0] scaled_re;
    logic [REMAINDER_BITS+1:0] scaled_im;

    // first digit holds the bits of weight 1 and 1/2
    if (stage == 0) begin : g_first
      assign scaled_re = {1'b0, divide_re[stage].remainder, 1'b0};
      assign scaled_im = {1'b0, divide_im[stage].remainder, 1'b0};
    end else begin : g_next
      assign scaled_re = {divide_re[stage].remainder, 2'b00};
      assign scaled_im = {divide_im[stage].remainder, 2'b00};
    end

    always_ff @(posedge clk)
      if (rst || advance)
        divide_valid[stage+1] <= rst ? 1'b0 : divide_valid[stage];

    always_ff @(posedge clk)
      if (advance && divide_valid[stage]) begin
        divide_re[stage+1] <= divide_step(divide_re[stage], scaled_re, divide_divisor[stage],
                                          divide_divisor_triple[stage]);
        divide_im[stage+1] <= divide_step(divide_im[stage], scaled_im, divide_divisor[stage],
                                          divide_divisor_triple[stage]);
        divide_divisor[stage+1] <= divide_divisor[stage];
        divide_divisor_triple[stage+1] <= divide_divisor_triple[stage];
        divide_carried[stage+1] <= divide_carried[stage];
      end
  end

  // ROUND AND PACK
  logic                        record_valid;
  logic [RECORD_BITS-1:0]      record_data;
  logic                        record_last;
  carried_t                    finished;

  assign finished = divide_carried[DIVIDE_STAGES];

  always_ff @(posedge clk)
    if (rst || advance)
      record_valid <= rst ? 1'b0 : divide_valid[DIVIDE_STAGES];

  always_ff @(posedge clk)
    if (advance && divide_valid[DIVIDE_STAGES]) begin
      record_data[31:0] <= round_pack(divide_re[DIVIDE_STAGES], finished.zero_count);
      record_data[63:32] <= round_pack(divide_im[DIVIDE_STAGES], finished.zero_count);
      record_data[79:64] <= finished.count;
      record_data[89:80] <= finished.cell_address;
      record_data[90] <= finished.zero_count;
      record_data[91] <= finished.saturated;
      record_data[95:92] <= 4'd0;
      record_data[127:96] <= finished.integration;
      record_last <= finished.last;
    end

  assign out_valid = record_valid;
  assign out_record = record_data;
  assign out_last = record_last;

endmodule
