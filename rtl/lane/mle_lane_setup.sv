// =============================================================================
// mle_lane_setup.sv  Pixel setup: signal level, rho and start range
// =============================================================================

module mle_lane_setup
  import mle_pkg::*;
#(
  parameter int W = MUL_WIDTH
) (
  input  logic         clk,
  input  logic         rst_n,

  // Headers of both photon buffers
  input  logic [1:0]   header_valid,
  input  logic [63:0]  header0_buf0,
  input  logic [63:0]  header1_buf0,
  input  logic [63:0]  header0_buf1,
  input  logic [63:0]  header1_buf1,

  // Result for the next pixel in buffer order
  input  logic         take,
  output logic         ready,
  output logic [19:0]  tau0,
  output logic [35:0]  signal_level,
  output logic [W-1:0] rho,
  output logic         low_signal
);

  localparam int RHO_DIVIDEND = W + 5;

  typedef enum logic [3:0] {
    SETUP_IDLE,
    SETUP_PREPARE,
    SETUP_SUM,
    SETUP_START,
    SETUP_DIVIDE,
    SETUP_FINISH,
    SETUP_RANGE,
    SETUP_READY
  } setup_state_t;

  setup_state_t state;
  logic         buffer;
  logic [63:0]  header0;
  logic [63:0]  header1;

  assign header0 = buffer ? header0_buf1 : header0_buf0;
  assign header1 = buffer ? header1_buf1 : header1_buf0;

  // ---------------------------------------------------------------------------
  // Header terms
  // ---------------------------------------------------------------------------

  logic [5:0]          peak;
  logic [9:0]          n_peak;
  logic [9:0]          n_left;
  logic [9:0]          n_right;
  logic [15:0]         shot_count;
  logic [15:0]         shots;
  logic [11:0]         bg_q;

  assign shots = (shot_count == '0) ? 16'd1 : shot_count;

  // The fields are taken from the selected header while idle, so that the
  // buffer select does not reach the adders of the first step.
  always_ff @(posedge clk) begin
    if (state == SETUP_IDLE) begin
      peak       <= header0[5:0];
      n_peak     <= header0[15:6];
      n_left     <= header0[25:16];
      n_right    <= header0[35:26];
      shot_count <= header0[61:46];
      bg_q       <= header1[19:8];
    end
  end

  logic [11:0]         window_count;
  logic [13:0]         bg_window_q;
  logic signed [21:0]  signal_raw;
  logic signed [10:0]  offset_sign;
  logic [13:0]         bg_window;

  assign bg_window = ((peak == 6'd0) || (peak == 6'd63)) ? {1'b0, bg_q, 1'b0} : {1'b0, bg_q, 1'b0} + 14'(bg_q);

  always_ff @(posedge clk) begin
    if (state == SETUP_PREPARE) begin
      window_count <= 12'(n_peak) + 12'(n_left) + 12'(n_right);
      bg_window_q  <= bg_window;
      offset_sign  <= $signed({1'b0, n_right}) - $signed({1'b0, n_left});
    end
    if (state == SETUP_SUM) begin
      signal_raw <= $signed({2'b00, window_count, 8'd0}) - $signed({8'd0, bg_window_q});
    end
  end

  // ---------------------------------------------------------------------------
  // Three dividers in parallel
  // ---------------------------------------------------------------------------

  logic                    signal_floor;
  logic [19:0]             signal_clamped;
  logic [9:0]              offset_magnitude;
  logic                    divide_start;
  logic                    level_done;
  logic                    rho_done;
  logic                    offset_done;
  logic [35:0]             level_quotient;
  logic [RHO_DIVIDEND-1:0] rho_quotient;
  logic [23:0]             offset_quotient;

  assign signal_floor     = signal_raw < 22'sd256;
  assign signal_clamped   = signal_floor ? 20'd256 : signal_raw[19:0];
  assign offset_magnitude = offset_sign[10] ? 10'(-offset_sign) : offset_sign[9:0];
  assign divide_start     = (state == SETUP_START);

  mle_divider #(
    .DIVIDEND_WIDTH (36),
    .DIVISOR_WIDTH  (16)
  ) u_level_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (divide_start),
    .dividend ({signal_clamped, 16'd0}),
    .divisor  (shots),
    .done     (level_done),
    .quotient (level_quotient)
  );

  mle_divider #(
    .DIVIDEND_WIDTH (RHO_DIVIDEND),
    .DIVISOR_WIDTH  (20)
  ) u_rho_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (divide_start),
    .dividend ({bg_q, {(W-7){1'b0}}}),
    .divisor  (signal_clamped),
    .done     (rho_done),
    .quotient (rho_quotient)
  );

  mle_divider #(
    .DIVIDEND_WIDTH (24),
    .DIVISOR_WIDTH  (12)
  ) u_offset_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (divide_start),
    .dividend ({offset_magnitude, 14'd0}),
    .divisor  (window_count),
    .done     (offset_done),
    .quotient (offset_quotient)
  );

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  logic signed [25:0] tau_raw;
  logic               rho_high;

  assign rho_high = rho_quotient > RHO_DIVIDEND'((1 << (W - 1)) - 1);

  always_ff @(posedge clk) begin
    if (state == SETUP_FINISH) begin
      tau_raw <= $signed({6'd0, peak, 14'd0}) + 26'sd8192
               + (offset_sign[10] ? -$signed({2'b00, offset_quotient}) : $signed({2'b00, offset_quotient}));
    end
  end

  always_ff @(posedge clk) begin
    if (state == SETUP_START) begin
      low_signal <= signal_floor;
    end
    if (state == SETUP_FINISH) begin
      signal_level <= level_quotient;
      rho          <= rho_high ? {1'b0, {(W-1){1'b1}}} : rho_quotient[W-1:0];
      if (rho_high) begin
        low_signal <= 1'b1;
      end
    end
    if (state == SETUP_RANGE) begin
      if (tau_raw < 0) begin
        tau0 <= '0;
      end
      else if (tau_raw > 26'sd1048575) begin
        tau0 <= 20'hFFFFF;
      end
      else begin
        tau0 <= tau_raw[19:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state  <= SETUP_IDLE;
      buffer <= 1'b0;
    end
    else begin
      case (state)
        SETUP_IDLE: begin
          if (header_valid[buffer]) begin
            state <= SETUP_PREPARE;
          end
        end
        SETUP_PREPARE: begin
          state <= SETUP_SUM;
        end
        SETUP_SUM: begin
          state <= SETUP_START;
        end
        SETUP_START: begin
          state <= SETUP_DIVIDE;
        end
        SETUP_DIVIDE: begin
          if (level_done && rho_done && offset_done) begin
            state <= SETUP_FINISH;
          end
        end
        SETUP_FINISH: begin
          state <= SETUP_RANGE;
        end
        SETUP_RANGE: begin
          state <= SETUP_READY;
        end
        default: begin
          if (take) begin
            state  <= SETUP_IDLE;
            buffer <= ~buffer;
          end
        end
      endcase
    end
  end

  assign ready = (state == SETUP_READY);

endmodule
