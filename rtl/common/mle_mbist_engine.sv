// =============================================================================
// mle_mbist_engine.sv  March C- engine for one SRAM
// =============================================================================

module mle_mbist_engine #(
  parameter int ADDR_WIDTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  enable,

  // SRAM BIST port
  output logic                  bist_ce,
  output logic                  bist_we,
  output logic [ADDR_WIDTH-1:0] bist_addr,
  output logic [63:0]           bist_wdata,
  input  logic [63:0]           rd_data,

  output logic                  done,
  output logic                  fail
);

  // March elements: w0 up, r0w1 up, r1w0 up, r0w1 down, r1w0 down, r0 up
  localparam logic [2:0] ELEMENT_W0     = 3'd0;
  localparam logic [2:0] ELEMENT_R0W1_U = 3'd1;
  localparam logic [2:0] ELEMENT_R1W0_U = 3'd2;
  localparam logic [2:0] ELEMENT_R0W1_D = 3'd3;
  localparam logic [2:0] ELEMENT_R1W0_D = 3'd4;
  localparam logic [2:0] ELEMENT_R0     = 3'd5;
  localparam logic [2:0] ELEMENT_DRAIN  = 3'd6;
  localparam logic [2:0] ELEMENT_DONE   = 3'd7;

  localparam logic [ADDR_WIDTH-1:0] ADDR_LAST = '1;

  logic [2:0]            element;
  logic [ADDR_WIDTH-1:0] addr;
  logic                  phase;
  logic                  active;
  logic                  paired;
  logic                  descending;
  logic                  is_read;
  logic                  data_value;
  logic                  last_op;
  logic                  last_addr;
  logic                  check;
  logic                  check_value;

  // Operation decode. An operation is active only out of reset: element w0
  // is the sequencer's reset state, and without the reset term the engine
  // would enable its SRAM and write word 0 on every cycle that the reset is
  // held with the BIST enabled.
  assign active      = enable & rst_n & (element < ELEMENT_DRAIN);
  assign paired      = (element != ELEMENT_W0) & (element != ELEMENT_R0);
  assign descending  = (element == ELEMENT_R0W1_D) | (element == ELEMENT_R1W0_D);
  assign is_read     = (element == ELEMENT_R0) | (paired & ~phase);
  assign last_op     = ~paired | phase;
  assign last_addr   = descending ? (addr == '0) : (addr == ADDR_LAST);

  // Value written, or expected on a read, at this operation
  always_comb begin
    case (element)
      ELEMENT_R0W1_U: data_value = phase;
      ELEMENT_R1W0_U: data_value = ~phase;
      ELEMENT_R0W1_D: data_value = phase;
      ELEMENT_R1W0_D: data_value = ~phase;
      default:        data_value = 1'b0;
    endcase
  end

  // SRAM port
  assign bist_ce    = active;
  assign bist_we    = active & ~is_read;
  assign bist_addr  = addr;
  assign bist_wdata = {64{data_value}};

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      element <= ELEMENT_W0;
      addr    <= '0;
      phase   <= 1'b0;
    end
    else if (element == ELEMENT_DRAIN) begin
      element <= ELEMENT_DONE;
    end
    else if (active) begin
      phase <= paired & ~phase;
      if (last_op) begin
        if (last_addr) begin
          element <= element + 3'd1;
          addr    <= ((element == ELEMENT_R1W0_U) || (element == ELEMENT_R0W1_D)) ? ADDR_LAST : '0;
        end
        else begin
          addr <= descending ? addr - 1'b1 : addr + 1'b1;
        end
      end
    end
  end

  // Read check, one cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check       <= 1'b0;
      check_value <= 1'b0;
      fail        <= 1'b0;
    end
    else begin
      check       <= active & is_read;
      check_value <= data_value;
      if (check && (rd_data != {64{check_value}})) begin
        fail <= 1'b1;
      end
    end
  end

  assign done = (element == ELEMENT_DONE);

endmodule
