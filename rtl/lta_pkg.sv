// Shared widths and register map of the long-term integrator.
package lta_pkg;

  // DATA WIDTHS
  localparam int PRODUCT_BITS = 13;
  localparam int WEIGHT_BITS = 4;
  localparam int CELL_BITS = 7;
  localparam int CELLS_PER_LANE = 128;
  localparam int SUM_BITS = 24;
  localparam int COUNT_BITS = 16;
  localparam int WORD_BITS = 64;
  localparam int RECORD_CELL_BITS = 10;
  localparam int INTEGRATION_BITS = 32;
  localparam int RECORD_BITS = 128;
  localparam int SCAN_CHAINS = 8;

  // SATURATION LIMITS
  localparam logic signed [SUM_BITS-1:0] SUM_MAX = 24'sh7fffff;
  localparam logic signed [SUM_BITS-1:0] SUM_MIN = -24'sh800000;
  localparam logic [COUNT_BITS-1:0] COUNT_MAX = 16'hffff;

  // REGISTER ADDRESSES
  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_INT_LENGTH = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_COUNTER_CLEAR = 8'h0c;
  localparam logic [7:0] ADDR_INTEGRATION = 8'h10;
  localparam logic [7:0] ADDR_PRODUCTS = 8'h20;
  localparam logic [7:0] ADDR_INTEGRATIONS = 8'h40;
  localparam logic [7:0] ADDR_RECORDS = 8'h44;
  localparam logic [7:0] ADDR_ZERO_COUNT_RECORDS = 8'h48;
  localparam logic [7:0] ADDR_OVERRUN_CYCLES = 8'h4c;
  localparam logic [7:0] ADDR_FIELD_ERRORS = 8'h50;
  localparam logic [7:0] ADDR_SHORT_INTEGRATIONS = 8'h54;
  localparam logic [7:0] ADDR_SATURATED_RECORDS = 8'h58;

  // INTEGRATION LENGTH
  localparam logic [31:0] INT_LENGTH_DEFAULT = 32'd1024;
  localparam logic [31:0] INT_LENGTH_MIN = 32'd1024;

  // AXI RESPONSES
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

endpackage
