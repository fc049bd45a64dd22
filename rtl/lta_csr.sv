// AXI4-Lite register block of the integrator, clocked by the register clock.
module lta_csr
  import lta_pkg::*;
#(
  parameter int NUM_LANES = 4,
  localparam int NUM_COUNTERS = NUM_LANES + 7
) (
  input  logic                       csr_clk,
  input  logic                       rst,                // synchronized register reset, clk domain
  input  logic                       core_rst,           // synchronized core reset, clk domain

  // AXI4-LITE SLAVE
  input  logic                       csr_awvalid,
  output logic                       csr_awready,
  input  logic [7:0]                 csr_awaddr,
  input  logic                       csr_wvalid,
  output logic                       csr_wready,
  input  logic [31:0]                csr_wdata,
  input  logic [3:0]                 csr_wstrb,
  output logic                       csr_bvalid,
  input  logic                       csr_bready,
  output logic [1:0]                 csr_bresp,
  input  logic                       csr_arvalid,
  output logic                       csr_arready,
  input  logic [7:0]                 csr_araddr,
  output logic                       csr_rvalid,
  input  logic                       csr_rready,
  output logic [31:0]                csr_rdata,
  output logic [1:0]                 csr_rresp,

  // CORE STATUS
  input  logic                       status_ready,
  input  logic                       status_sweep,
  input  logic                       status_dump,
  input  logic                       status_overrun,
  input  logic                       status_parity,
  input  logic [31:0]                integration,
  input  logic [NUM_COUNTERS*32-1:0] counts,

  // CORE CONTROL
  output logic                       enable,
  output logic [NUM_LANES-1:0]       lane_enable,
  output logic [31:0]                int_length,
  output logic                       counter_wr_en,
  output logic [4:0]                 counter_wr_index,
  output logic [31:0]                counter_wr_data,
  output logic                       counter_clear
);

  // ADDRESS DECODE
  typedef enum logic [2:0] {
    TARGET_NONE,
    TARGET_CONTROL,
    TARGET_INT_LENGTH,
    TARGET_STATUS,
    TARGET_COUNTER_CLEAR,
    TARGET_INTEGRATION,
    TARGET_COUNTER
  } target_e;

  typedef struct packed {
    target_e    kind;
    logic [4:0] counter;
  } target_t;

  // a byte address that is not word aligned is unmapped
  function automatic target_t decode(input logic [7:0] address);
    logic [5:0] word;
    target_t target;

    word = address[7:2];
    target.kind = TARGET_NONE;
    target.counter = '0;

    if (word >= ADDR_PRODUCTS[7:2] && word < ADDR_PRODUCTS[7:2] + 6'(NUM_LANES)) begin
      target.kind = TARGET_COUNTER;
      target.counter = 5'(word - ADDR_PRODUCTS[7:2]);
    end

    case (word)
      ADDR_CONTROL[7:2]: target.kind = TARGET_CONTROL;
      ADDR_INT_LENGTH[7:2]: target.kind = TARGET_INT_LENGTH;
      ADDR_STATUS[7:2]: target.kind = TARGET_STATUS;
      ADDR_COUNTER_CLEAR[7:2]: target.kind = TARGET_COUNTER_CLEAR;
      ADDR_INTEGRATION[7:2]: target.kind = TARGET_INTEGRATION;
      ADDR_INTEGRATIONS[7:2],
      ADDR_RECORDS[7:2],
      ADDR_ZERO_COUNT_RECORDS[7:2],
      ADDR_OVERRUN_CYCLES[7:2],
      ADDR_FIELD_ERRORS[7:2],
      ADDR_SHORT_INTEGRATIONS[7:2],
      ADDR_SATURATED_RECORDS[7:2]: begin
        target.kind = TARGET_COUNTER;
        target.counter = 5'(NUM_LANES) + 5'(word - ADDR_INTEGRATIONS[7:2]);
      end
      default: ;
    endcase

    if (address[1:0] != 2'b00) begin
      target.kind = TARGET_NONE;
    end

    return target;
  endfunction

  // RESET ON THE REGISTER CLOCK
  // The synchronized reset comes from a clk flop. Retiming it on csr_clk keeps the
  // paths to the ready outputs inside one register-clock period, and every flop
  // here resets one edge later, so no transfer is taken at an edge that resets.
  logic reset;

  always_ff @(posedge csr_clk) begin
    reset <= rst;
  end

  // WRITE HANDSHAKE
  logic        b_pending;                                // write response waiting
  logic [1:0]  b_code;
  logic        aw_held;                                  // address taken, data awaited
  logic [7:0]  aw_addr;
  logic        w_held;                                   // data taken, address awaited
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        aw_take;
  logic        w_take;
  logic        write_go;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  target_t     write_target;

  assign csr_awready = ~reset & ~aw_held & ~b_pending;
  assign csr_wready = ~reset & ~w_held & ~b_pending;
  assign aw_take = csr_awvalid & csr_awready;
  assign w_take = csr_wvalid & csr_wready;
  assign write_go = (aw_held | aw_take) & (w_held | w_take);

  assign write_address = aw_held ? aw_addr : csr_awaddr;
  assign write_data = w_held ? w_data : csr_wdata;
  assign write_strobe = w_held ? w_strb : csr_wstrb;
  assign write_target = decode(write_address);

  always_ff @(posedge csr_clk) begin
    if (reset || write_go) begin
      aw_held <= 1'b0;
    end else if (aw_take) begin
      aw_held <= 1'b1;
    end
  end

  always_ff @(posedge csr_clk) begin
    if (reset || write_go) begin
      w_held <= 1'b0;
    end else if (w_take) begin
      w_held <= 1'b1;
    end
  end

  always_ff @(posedge csr_clk) begin
    if (aw_take) begin
      aw_addr <= csr_awaddr;
    end
  end

  always_ff @(posedge csr_clk) begin
    if (w_take) begin
      w_data <= csr_wdata;
      w_strb <= csr_wstrb;
    end
  end

  // WRITE DECODE
  logic        control_write;
  logic        length_write;
  logic [31:0] length_merged;
  logic        length_refused;
  logic        counter_load;
  logic        write_error;

  assign control_write = write_go && write_target.kind == TARGET_CONTROL;
  assign length_write = write_go && write_target.kind == TARGET_INT_LENGTH;

  for (genvar byte_lane = 0; byte_lane < 4; byte_lane++) begin : g_merge
    assign length_merged[8*byte_lane +: 8] = write_strobe[byte_lane] ? write_data[8*byte_lane +: 8]
                                                                     : int_length[8*byte_lane +: 8];
  end

  assign length_refused = length_merged < INT_LENGTH_MIN;
  assign counter_load = write_go && write_target.kind == TARGET_COUNTER && write_strobe == 4'hf && !core_rst;

  always_comb begin
    unique case (write_target.kind)
      TARGET_CONTROL: write_error = 1'b0;
      TARGET_COUNTER_CLEAR: write_error = core_rst;
      TARGET_INT_LENGTH: write_error = length_refused;
      TARGET_COUNTER: write_error = write_strobe != 4'hf || core_rst;
      default: write_error = 1'b1;
    endcase
  end

  // WRITE RESPONSE
  always_ff @(posedge csr_clk) begin
    if (reset) begin
      b_pending <= 1'b0;
    end else if (write_go) begin
      b_pending <= 1'b1;
    end else if (csr_bready) begin
      b_pending <= 1'b0;
    end
  end

  // The response falls with the retimed reset, so no response is completed at
  // the edge where the block resets.
  assign csr_bvalid = b_pending & ~reset;

  always_ff @(posedge csr_clk) begin
    if (reset || write_go) begin
      b_code <= reset ? RESP_OKAY : (write_error ? RESP_SLVERR : RESP_OKAY);
    end
  end

  assign csr_bresp = reset ? RESP_OKAY : b_code;

  // CONTROL REGISTER
  always_ff @(posedge csr_clk) begin
    if (reset || (control_write && write_strobe[0])) begin
      enable <= reset ? 1'b0 : write_data[0];
    end
  end

  always_ff @(posedge csr_clk) begin
    if (reset || (control_write && write_strobe[1])) begin
      lane_enable <= reset ? '1 : write_data[8 +: NUM_LANES];
    end
  end

  // INTEGRATION LENGTH
  always_ff @(posedge csr_clk) begin
    if (reset || (length_write && !length_refused)) begin
      int_length <= reset ? INT_LENGTH_DEFAULT : length_merged;
    end
  end

  // COUNTER LOAD AND CLEAR
  // The strobes stay up for one csr_clk period, and the counters act on them at
  // the single core clock edge that is also the next csr_clk edge.
  always_ff @(posedge csr_clk) begin
    if (reset) begin
      counter_wr_en <= 1'b0;
      counter_clear <= 1'b0;
    end else begin
      counter_wr_en <= counter_load;
      counter_clear <= write_go && write_target.kind == TARGET_COUNTER_CLEAR && write_strobe[0] && write_data[0] && !core_rst;
    end
  end

  always_ff @(posedge csr_clk) begin
    if (counter_load) begin
      counter_wr_index <= write_target.counter;
      counter_wr_data <= write_data;
    end
  end

  // READ HANDSHAKE
  logic        r_pending;                                // read response waiting
  logic [1:0]  r_code;
  logic        ar_take;
  target_t     read_target;
  logic [31:0] read_value;
  logic        read_error;

  assign csr_arready = ~reset & ~r_pending;
  assign ar_take = csr_arvalid & csr_arready;
  assign read_target = decode(csr_araddr);

  always_comb begin
    read_value = '0;
    read_error = 1'b0;

    unique case (read_target.kind)
      TARGET_CONTROL: begin
        read_value[0] = enable;
        read_value[8 +: NUM_LANES] = lane_enable;
      end
      TARGET_INT_LENGTH: read_value = int_length;
      TARGET_STATUS: begin
        read_value[0] = status_ready;
        read_value[1] = status_sweep;
        read_value[2] = status_dump;
        read_value[3] = status_overrun;
        read_value[4] = status_parity;
        read_value[11:8] = 4'(NUM_LANES);
      end
      TARGET_COUNTER_CLEAR: ;
      TARGET_INTEGRATION: read_value = integration;
      TARGET_COUNTER: read_value = counts[32*read_target.counter +: 32];
      default: read_error = 1'b1;
    endcase
  end

  // READ RESPONSE
  // Data is taken at the edge that accepts the address, so a write accepted at
  // the same edge is not yet visible.
  always_ff @(posedge csr_clk) begin
    if (reset) begin
      r_pending <= 1'b0;
    end else if (ar_take) begin
      r_pending <= 1'b1;
    end else if (csr_rready) begin
      r_pending <= 1'b0;
    end
  end

  assign csr_rvalid = r_pending & ~reset;

  always_ff @(posedge csr_clk) begin
    if (ar_take) begin
      csr_rdata <= read_value;
    end
  end

  always_ff @(posedge csr_clk) begin
    if (reset || ar_take) begin
      r_code <= reset ? RESP_OKAY : (read_error ? RESP_SLVERR : RESP_OKAY);
    end
  end

  assign csr_rresp = reset ? RESP_OKAY : r_code;

endmodule
