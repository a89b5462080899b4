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

  // Window sums, complete when valid
  input  logic [1:0]   window_valid,
  input  logic [20:0]  window_sum_buf0,
  input  logic [20:0]  window_sum_buf1,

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
    SETUP_WINDOW,
    SETUP_WINDOW_START,
    SETUP_WINDOW_DIVIDE,
    SETUP_FINISH,
    SETUP_RANGE,
    SETUP_READY
  } setup_state_t;

  setup_state_t state;
  logic         buffer;
  logic [63:0]  header0;
  logic [63:0]  header1;
  logic         window_ready;
  logic [20:0]  window_sum;

  assign header0      = buffer ? header0_buf1 : header0_buf0;
  assign header1      = buffer ? header1_buf1 : header1_buf0;
  assign window_ready = buffer ? window_valid[1] : window_valid[0];
  assign window_sum   = buffer ? window_sum_buf1 : window_sum_buf0;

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
  logic [12:0]         window_middle;
  logic [6:0]          middle_high;

  assign bg_window = ((peak == 6'd0) || (peak == 6'd63)) ? {1'b0, bg_q, 1'b0} : {1'b0, bg_q, 1'b0} + 14'(bg_q);

  // mid2 = 64 (first + last + 1) - 1, twice the window centre
  assign middle_high = (peak == 6'd0) ? 7'd1 : ((peak == 6'd63) ? 7'd125 : {peak, 1'b0});

  always_ff @(posedge clk) begin
    if (state == SETUP_PREPARE) begin
      window_count  <= 12'(n_peak) + 12'(n_left) + 12'(n_right);
      bg_window_q   <= bg_window;
      offset_sign   <= $signed({1'b0, n_right}) - $signed({1'b0, n_left});
      window_middle <= {middle_high, 6'h3F};
    end
    if (state == SETUP_SUM) begin
      signal_raw <= $signed({2'b00, window_count, 8'd0}) - $signed({8'd0, bg_window_q});
    end
  end

  // n3 * mid2, one bit of mid2 a cycle while the dividers run
  logic [12:0] middle_bits;
  logic [24:0] count_shifted;
  logic [24:0] count_middle;

  always_ff @(posedge clk) begin
    if (state == SETUP_SUM) begin
      middle_bits   <= window_middle;
      count_shifted <= 25'(window_count);
      count_middle  <= '0;
    end
    else if (middle_bits != '0) begin
      middle_bits   <= middle_bits >> 1;
      count_shifted <= count_shifted << 1;
      if (middle_bits[0]) begin
        count_middle <= count_middle + count_shifted;
      end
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
    .invert   (1'b0),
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
    .invert   (1'b0),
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
    .invert   (1'b0),
    .dividend ({offset_magnitude, 14'd0}),
    .divisor  (window_count),
    .done     (offset_done),
    .quotient (offset_quotient)
  );

  // ---------------------------------------------------------------------------
  // Window start offset, floor(32768 (2 tsum - n3 mid2) / S_q)
  // ---------------------------------------------------------------------------

  // A negative numerator x is divided as floor(x / S) = -floor((-x - 1) / S) - 1,
  // in which -x - 1 and the final -q - 1 are bit inversions, the second made
  // by the divider. Only 20 quotient bits are formed, because any larger
  // offset takes the start past 0 or 2^20 - 1.
  logic signed [25:0] window_numerator;
  logic               window_negative;
  logic [24:0]        window_magnitude;
  logic               window_overflow;
  logic               window_divide;
  logic               window_done;
  logic [19:0]        window_quotient;

  assign window_numerator = $signed({4'd0, window_sum, 1'b0}) - $signed({1'b0, count_middle});
  assign window_divide    = (state == SETUP_WINDOW_START);

  always_ff @(posedge clk) begin
    if (state == SETUP_WINDOW) begin
      window_negative  <= window_numerator[25];
      window_magnitude <= window_numerator[24:0] ^ {25{window_numerator[25]}};
    end
    if (window_divide) begin
      window_overflow <= window_magnitude[24:5] >= signal_clamped;
    end
  end

  mle_divider #(
    .DIVIDEND_WIDTH (40),
    .DIVISOR_WIDTH  (20),
    .QUOTIENT_WIDTH (20),
    .STEP           (2)
  ) u_window_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (window_divide),
    .invert   (window_negative),
    .dividend ({window_magnitude, {15{window_negative}}}),
    .divisor  (signal_clamped),
    .done     (window_done),
    .quotient (window_quotient)
  );

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  logic signed [25:0] coarse_start;
  logic signed [25:0] window_offset;
  logic signed [25:0] window_range;
  logic signed [25:0] tau_raw;
  logic               rho_high;

  assign rho_high = rho_quotient > RHO_DIVIDEND'((1 << (W - 1)) - 1);

  assign coarse_start  = $signed({6'd0, peak, 14'd0}) + 26'sd8192
                       + (offset_sign[10] ? -$signed({2'b00, offset_quotient}) : $signed({2'b00, offset_quotient}));
  assign window_offset = $signed({{6{window_negative}}, window_quotient});
  assign window_range  = $signed({6'd0, window_middle, 7'd0}) + window_offset;

  // The coarse start is formed while the window divider runs
  always_ff @(posedge clk) begin
    if (state == SETUP_WINDOW_START) begin
      tau_raw <= coarse_start;
    end
    if ((state == SETUP_FINISH) && !low_signal) begin
      if (window_overflow) begin
        tau_raw <= window_negative ? -26'sd1 : 26'sd1048576;
      end
      else begin
        tau_raw <= window_range;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == SETUP_START) begin
      low_signal <= signal_floor;
    end
    if (state == SETUP_WINDOW) begin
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
          if (level_done && rho_done && offset_done && (middle_bits == '0)) begin
            state <= SETUP_WINDOW;
          end
        end
        SETUP_WINDOW: begin
          if (window_ready) begin
            state <= SETUP_WINDOW_START;
          end
        end
        SETUP_WINDOW_START: begin
          state <= SETUP_WINDOW_DIVIDE;
        end
        SETUP_WINDOW_DIVIDE: begin
          if (window_done) begin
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
